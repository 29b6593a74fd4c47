# Subcarrier equalizer partition, port drivers

# Keep the drivers out of the mode files, because a timing view written with a
# driver on the clock port counts that cell into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
