Run 19: spare cells at both levels
==================================

Run 19 is the first build with spare cells, on the flow of commit 9228e51,
followed by a whole sign-off run of each level and the project's checks on
what those runs wrote. The RTL, the constraints and every other stage are
those of release 1.0.

Two faults of the first passes
------------------------------

The first top build stopped in the clock tree stage:

.. code-block:: text

   Error: cts.tcl, 239 invalid command name ""

The search for register leaves traces every buffer of the clock buffer
masters back to its root port. A spare ``BUFx4`` is such a master, and its
input traced back to its tie, which has no input. The search now skips a
buffer whose output is open before it traces it, which leaves the tree of
every real leaf as it was.

The first partition sign-off run then stopped in every check that reads the
netlist:

.. code-block:: text

   ERROR rtl  ... ERROR: Cannot add cell `\spare_c00_tie0' because a signal
   with the same name was already created

Each tie's net had the tie's own name, which a Verilog netlist can't hold.
The nets are now named ``spare_cNN_lowK``, and the spare check holds them to
that name.

Spare sites at the top
----------------------

The partition's 24 clusters keep every register within 16.2 um of a cluster.
At the top, 14 clusters (2% of its cells) left registers up to 34 um away,
because the top's registers lie along about 600 um of 12 um channels. The
check of the spare cells measured the worst register against the count:

============= ==================== ======================
Top clusters  Worst register (um)  Registers over 20 um
============= ==================== ======================
14            33.9                 399
20            25.7                 86
24            21.0                 6
28            16.3                 0
============= ==================== ======================

The top now has 28 clusters, set in its ``setup.tcl``, which is 4.0% of its
own cells and 2.3% of all cells with the four partitions.

Before and after
----------------

Release 1.0 is run 17. Sign-off figures come from the sign-off command, the
others from the project's checks on the sign-off runs' netlists, layouts and
parasitics.

======================================= =================== ===================
Figure                                  Release 1.0         Run 19
======================================= =================== ===================
Partition cells, routed                 18,726              19,152 (384 spares)
Partition cell area                     2,792.3 um2         2,847.5 um2
Partition utilization                   54.11%              55.10%
Top cells, routed                       10,937              11,334 (448 spares)
Top cell area                           1,399.5 um2         1,460.9 um2
Setup / hold, partition (sign-off)      +23.7 / +5.5 ps     +27.6 / +3.4 ps
Setup / hold, top (sign-off)            +72.6 / +8.3 ps     +78.6 / +8.3 ps
Setup at SS / hold at FF, flat          +23.6 / +5.5 ps     +25.3 / +6.8 ps
Skew, flat, SS / FF                     62.8 / 38.8 ps      60.0 / 35.1 ps
Insertion, flat, SS / FF                318.7 / 184.9 ps    325.0 / 189.3 ps
East registers before the mean, SS      14.4 ps             13.3 ps
Hold buffers, overall / top             4.28% / 6.76%       4.37% / 6.79%
SLVT share, overall                     18.74%              19.60%
Drop, partition, VDD / VSS (sign-off)   0.40% / 0.39%       0.40% / 0.47%
Drop, top, VDD / VSS (sign-off)         1.51% / 1.45%       1.51% / 1.45%
Drop, top, own check at spec power      0.93%               0.80%
Power in the workload, top              114.0 mW            114.1 mW
======================================= =================== ===================

Both sign-off runs passed every check but ``record`` at the top, whose cell
area moved by 4.4% from the recorded figure. That is the spares' own area,
and the release run records the new figures.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 1460.9, recorded as 1399.5 (within 28)
   spare_cells: PASS (subcarrier_eq 384 spares in 24 clusters, 2.01% of 19152 cells, worst register 16.17 um from a cluster)
   spare_cells: PASS (cursa_eq 448 spares in 28 clusters, 3.95% of 11334 cells, overall 1984, 2.26%, worst register 16.34 um from a cluster)

The partition's VSS drop rose from 0.39% to 0.47% of its 0.5% share. Its
worst point is the clock gate of the sample history, about 5 um from the
cluster ``spare_c19``, and the cause was not traced further. The partition's
sign-off hold fell from +5.5 to +3.4 ps, while flat hold at FF rose from
+5.5 to +6.8 ps.

The partition's drc was also run with the seeds 2 to 12 (``signoff run
signoff/subcarrier_eq.toml --only drc --seed N``), each on 36 of the 66
windows and each passing. ``scripts/drc_windows.py`` counts the windows of
these runs and of the whole run together: 62 of the 66.

Not checked here: the equivalence of the top's placed netlist (CI runs the
partition's), and any layout other than these two.
