# Top settings of the three-tap derivative

# Pin order
# Every pin on the four-tap top's edge and in its order.
set pin_order_reference signoff/cursa_eq.frozen.def

# Bump map
set bump_map signoff/cursa_eq_t3.bumps.toml

# Fences
# The partitions are 10.2 um narrower, so the row channel east of the
# crossing is too. The ring, its crossings and the monitor (about 350 um2)
# keep their 43 um of it by starting 9 um further west, and the sparse
# crossing gives up those 9 um.
set crossing_reach 31.0
set ring_offset 33.0

# M8 lattice
# The lattice may move up to 1.2 um to bridge more partition straps, since
# with it centred the south half of the vertical channel had a single VSS
# bridge.
set m8_shift_limit 1.2
