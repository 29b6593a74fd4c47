# Slew limit far under any routed net
set_max_transition 20 [current_design]
