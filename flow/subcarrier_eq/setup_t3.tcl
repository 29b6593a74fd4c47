# Partition settings of the three-tap derivative

# Outline
# The four-tap partition of release 1.5 grew from 2,595.0 um2 of scan
# netlist to 2,885.5 um2 of cells and taps in its routed, spared layout
# (55.33% of its 5,532.5 um2 core with the RAMs), 11.2%. The derivative's
# rows come down to 188 (50.76 um), so that its die is 1.8 to 2.2 times as
# wide as it is tall.
set outline_growth 1.112
set outline_rows 188

# East pins
# A register file of 33.6 um in a row of 50.76 um leaves 17.16 um beside it.
set facing_edge 17.1

# Spare cells
# About 2% of the derivative's cells in clusters of 16.
set spare_clusters 20

# Pin order
# Every pin on the four-tap partition's edge and in its order.
set pin_order_reference signoff/subcarrier_eq.frozen.def
