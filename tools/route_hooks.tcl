# Router hooks

# Keep nets to a range of layers
# The router keeps to it as far as it can, so what it left is checked after.
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Mend the markers that a route left, and return how many remain
proc mend_route {} {
  finish_route -verbose
}

# Count the opens, dead ends and rings of wire, each listed in the log
proc wiring_faults {} {
  check_wiring -verbose
}
