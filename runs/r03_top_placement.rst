Run 03 and 06: the top, placed and routed
==========================================

Run 03 placed the top's 8,802 cells in their channels on the die derived from
the first partition abstract (208.9 by 154.1 um). It met 889 ps at SS with
57.7 ps to spare under ideal clocks. The worst paths ran in the adaptation
monitor (``u_adapt_monitor.elapsed`` to ``refresh_max``); the interfaces had
between 62 ps (symbol outputs) and 690 ps (buffer RAM inputs) of slack.

Run 06 took the top through the clock tree, routing, the ECO stage and finish
on the partition of 82.4 by 69.1 um (die 200.5 by 154.1 um). Getting there
took several causes, each fixed in the flow:

=============================== ============================================== ================================================
Symptom                         Cause                                          Fix
=============================== ============================================== ================================================
setup -154 ps after the tree    the main-domain control copies drifted to the  fenced into the row channel
                                edge rows, and their gated branch spanned the
                                die
hold repair took 12% of the     the sample buffers' RAM inputs need 50 ps of   the sample buffers are clocked one level early,
cells and broke setup           hold in the crowded west column                and hold repair may use delay cells (8.5%)
global route overflow           the tap store at the channel crossing blocked  the tap store moved to the two ends of the row
                                M1 to M4 where most nets cross the die         channel
detailed route violations       the edge rows beside the partitions, M5        no cells in the edge rows; M5 straps at 5.4 um;
                                straps at 2.16 um, the grid against the        the grid kept 0.5 um off the partitions' control
                                partitions' M5 pins, south pins on the straps  edges; south pins on M3
=============================== ============================================== ================================================

=============================== ========== =========
Stage                           WNS SS     Hold FF
=============================== ========== =========
place (ideal clock)             +74.7 ps   -
clock tree                      +66.1 ps   +6.0 ps
global route (no overflow)      +55.0 ps   +7.5 ps
route (no violation)            +71.1 ps   +4.9 ps
ECO (26 port pads)              +55.3 ps   +7.8 ps
sign-off (extracted)            +84.8 ps   +7.5 ps
=============================== ========== =========

The flat timing of both levels gave setup +20.3 ps at SS and hold +6.9 ps at
FF, and the flat clock report a skew of 43.9 ps and an insertion of 331 ps at
SS. The partitions' own trees are 145 to 177 ps deep, not the planned 250 ps,
so the domain arrives at about 300 ps. The east-edge registers arrive 18 ps
before the flat mean, inside the sign-off command's clocks limit.

The whole sign-off of run 06 stayed open on crossings, ir, drc, lvs, levels
and record. The mirrored partitions were placed a block height too low in
the merged GDS, which failed drc and lvs; the merge now places each block
from its DEF transform. The west column dropped 29.7% (VDD) and 46.7% (VSS)
against 2.5%, because the sample buffers' macro grids replaced the top grid
there and left few ways up to M8. The via stacks from M6 to M9 over the
partitions broke the M6 and M7 width and V6 spacing rules.
