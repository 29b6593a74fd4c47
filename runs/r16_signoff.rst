Run 16: both levels signed off
==============================

Run 16 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
1a143e2, with an empty build folder and the default of 4 threads. It
synthesized and laid out both levels from the RTL, wrote their GDS and views,
ran the sign-off command on each level, the project's own checks on what
those runs wrote, and every check's bad case. It took 37 minutes.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cursa_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and every check passed

The record check only wrote its figures in this run, since ``--record``
replaces ``runs/signoff.csv``; later runs compare with them.

======================================= ===================== =====================
Figure                                  Run 08 (old outline)  Run 16
======================================= ===================== =====================
Die                                     200.5 x 154.1 um      246.9 x 123.9 um
Setup, top (sign-off)                   +38.9 ps              +72.6 ps
Hold, top (sign-off)                    +7.6 ps               +8.3 ps
Flat setup at SS, flat hold at FF       +20.3 ps, +6.9 ps     +23.6 ps, +5.5 ps
Skew and insertion, flat, SS            47.6 ps, 338 ps       62.8 ps, 319 ps
Static drop, top (VDD, VSS)             2.91%, 5.83%          1.51%, 1.45%
M4.W.3 markers in the top's GDS         1,714                 0
Reset crossing of the top               open                  passes
Hold buffers, overall                   4.64%                 4.28%
======================================= ===================== =====================

The partition's figures are those of run 13 to the picosecond, because its
layout is the same bit for bit at 4 and 8 threads. The flat skew of 62.8 ps runs
from the register files' clock pins, which the top's tree drives one level
early for the hold of their inputs, to the capture RAMs' clock pins inside
the partitions (the clock report in ``runs/excerpts/``). It is 15 ps more
than on the old outline and stays within the 100 ps limit.

Not run in this run: the hand-off target (``make handoff``), which reads the
same build folder and ran after it.
