Run 01: partition outline from the first synthesis
===================================================

The first synthesis of the full partition RTL (``NUM_TAPS`` = 4) gave 16,605
cells and 2,540 um2, against the plan's estimate of 27,000 cells. The
floorplan sized the core from the scan netlist's area times 1.15 at 54%, with
the plan's aspect of 132 by 69 um, and gave a die of 106.6 by 56.2 um.

That height breaks the rule that a row of partitions must be at least 69 um
tall, because two stacked 33.6 um register files stand beside each row in the
top's west column. The floorplan now fixes the height at 69 um (252 rows) and
takes the width from the area. The aspect of the whole die then follows from
the partition, and it is no longer twice as wide as tall.

========================= ================== ==================
Figure                    Aspect 132:69      Height 69 um
========================= ================== ==================
Partition die             106.6 x 56.2 um    86.6 x 69.1 um
Cells after placement     17,264             17,260
Utilization at placement  49.2%              49.2%
WNS at SS (889 ps)        +26.3 ps           +28.7 ps
Top die                   not built          208.9 x 154.1 um
========================= ================== ==================

``NUM_TAPS`` is already at its upper limit of 4, and no logic is added to
reach a size, so the outline's aspect of 1.36 stays open against the
requirement of about 2 (signoff/pending, ``outline_aspect``).
