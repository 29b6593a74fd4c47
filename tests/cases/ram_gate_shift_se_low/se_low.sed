# Tie the test enable of every RAM clock gate low
/^ *ICGx[0-9]*_ASAP7_75t_[A-Z]* \\\(u_capture_ram_[a-z]*\|u_tap_store\.u_ram_[a-z]*\)\.u_clock_gate\.u_icg /,/;$/ s/\.SE([^)]*)/.SE(1'b0)/
