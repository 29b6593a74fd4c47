# Partition settings of the 1.2 GHz grade

# Clock tree
# Fill each register leaf with up to 40 clock pins. The tree builder then
# keeps release 1.3's four to five levels, where the stock clusters gave the
# tree of this grade a sixth level and 20 ps more insertion, which the top
# carried on to the east-edge registers.
set clock_tree_options {-sink_clustering_size 40}
