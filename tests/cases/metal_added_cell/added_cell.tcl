# A hand edit of the patch that adds a buffer
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_added_buffer
