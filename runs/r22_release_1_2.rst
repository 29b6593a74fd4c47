Run 22: release 1.2, the adaptation hold in metal only
=======================================================

Run 22 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 203cb2c, with its history, an empty build folder and the default of
4 threads. The RTL of that commit carries the adaptation hold of CONTROL
bits 5:2. The run rebuilt release 1.1 from commit f47eff3 in
``build/base``, checked both of its DEF files against the hashes of run 20,
built the partition from the new RTL, formed the patch from the new netlist
and made the change in metal only on the base, then ran the sign-off of
both levels, the project's checks and their bad cases. It took 44 minutes.

.. code-block:: text

   base: subcarrier_eq final.def matches the release record (1220c2da...b910)
   base: cursa_eq final.def matches the release record (a723b57b...8b3e)
   eco_patch: every patched next state is proved equal to the new netlist's (341 SAT calls in all)
   eco_patch: spares used: 14 and2, 11 ao22, 4 buf2, 8 buf4, 12 flop, 8 inv, 12 nand2, 10 nor2, 7 oa22, 11 or2
   metal: 184 nets touched by the patch
   metal: 33571 cells, as in the base
   SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cursa_eq: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: every level and every check passed

The partition's ``final.def`` is byte for byte release 1.1's
(``partition_unchanged``), and the top's has the SHA-256
``eecd6decf7b6da71a8a82e2bb473d07da2f92175b466b18799c2aeb01ec556f0``, the
same as a development build in another checkout. The sign-off
command's ``frozen`` check passed on the top with ``base_layers``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept: no cell was
added, removed, resized or moved, and the only change to the clock tree is
the twelve newly clocked spare flops under ``except``. It counted 444 nets
rerouted. ``equiv`` proved all 1,725 registers and 141 outputs of the
layout equal to the new netlist, and ``rtl`` the new netlist to the RTL.
Every project check passed and failed on its own bad case
(``runs/excerpts/checks.txt``).

The change
----------

The patch found 12 new registers (CONTROL bits 2 to 5 in the ring domain,
and bits 26 to 29 of the held and of the main control word of the
crossing) and 8 changed ones (``capture_start`` of the four subcarriers in
the sequencer and ``read_low`` bits 2 to 5 of the ring's read path). Every
patched next state was proved equal to the new netlist's by SAT before the
patch was written. It uses 97 of the top's 392 usable spares:

========== ======= ========== =======
Kind       Used    Kind       Used
========== ======= ========== =======
Flop       12      NOR2       10
AND2       14      Inverter   8
AO22       11      BUFx4      8
OR2        11      BUFx2      4
OA22       7       XOR2       0
NAND2      12      XNOR2      0
HB1xp67    0       All        97
========== ======= ========== =======

Eleven of the AO22 stand in for an AND2, the seven OA22 for an OR2 and one
NOR2 for an inverter, each with its inputs doubled, because they stood
nearer than a free cell of the kind itself. Twelve nets of the patch over 75
um got a spare buffer at their driver. A development build of the patch
without the refined places and the buffers had left 56 pins over the slew
limit at SS in the sign-off command's electrical check. The spares left in
each cluster (of 14, ties not counted) are:

=========================== ================================================
Left                        Clusters
=========================== ================================================
14 (none used)              c00, c01, c03, c04, c06, c07, c09, c10, c15,
                            c22, c25, c26, c27
12 to 9                     c12 (11), c13 (10), c14 (10), c17 (9), c19 (12),
                            c20 (11), c21 (12)
8 to 6                      c02 (7), c08 (6), c23 (7), c24 (6)
3                           c05, c11, c16, c18
=========================== ================================================

The four clusters beside the register ring and the crossing (c05, c11,
c16, c18) are down to three spares each, so a later change in that corner
of the row channel will have to reach farther.

The twelve new flops and their chains:

=============================== ================== ==================== =====
Register                        Spares             Clock                Chain
=============================== ================== ==================== =====
CONTROL bits 2 to 5             c05 flop1, c18     ``ring_clk`` leaves  9
                                flop0 and flop1,
                                c11 flop0
Held word bits 26 to 29         c16 flop1 and      ``ring_clk`` leaves  9
                                flop0, c05 flop0,
                                c11 flop1
Main word bits 26 to 29         c17 flop0 and      gated ``clk`` leaves 8
                                flop1, c02 flop0,  of the main word
                                c12 flop1
=============================== ================== ==================== =====

Chain 8 grew from 1,468 to 1,472 flops and chain 9 from 245 to 253, and the
shift check ran every bit through all ten chains.

Masks
-----

``scripts/mask_diff.py`` compared the base's GDS with release 1.2's, layer
by layer, flattened:

.. code-block:: text

   mask_diff: 12 of 51 layers changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   mask_diff: PASS: only expected layers changed (12 of 13 expected)

So twelve masks are cut again: V1 to V6 and M2 to M7. M1, every
front-end layer, V7 and the power layers M8 and M9 are unchanged. The
route difference gives 97 nets added, 87 reconnected and 347 rerouted that
kept their pins, 444 in all:

.. code-block:: text

   route_diff: 97 nets added, 0 removed, 87 reconnected, 347 rerouted (0 of them special)
   route_diff: PASS: components, pins, rows and die held, 444 nets new or rerouted

The 347 nets that kept their pins were ripped up by the detailed router
while it made room for the 184 touched nets. Seventeen of them are clock
nets, the roots of ``clk`` and ``ring_clk`` among them, where the patch
touched only six leaf nets. Skew and insertion stay inside their limits,
and the frozen check's ``clock_tree`` compares cells, places and sinks, not
wires. Holding the untouched nets' wires in the router was not tried.

Timing on the sign-off parasitics
---------------------------------

``make eco-timing`` timed the layout with the SPEF that the top's sign-off
run extracted, one corner a session. The worst paths through the spares in
use:

.. code-block:: text

   eco_timing: worst setup slack through the new logic 392.3 ps, from u_adapt_sequencer.initializing$_SDFFE_PP1P_/QN through spare_c12_ao22 to u_adapt_sequencer.capture_start[3]$_SDFF_PP0_/D
   eco_timing: worst hold slack through the new logic 18.1 ps, from spare_c12_flop1/QN through spare_c12_flop1 to u_control_crossing.main_word[0]$_SDFF_PP1_/SI

The first is at SS and the second at FF. No pin is over a slew or load
limit at either corner. The top's worst hold at FF fell from +8.3 to
+2.8 ps, on the scan stitch from ``u_status_crossing.ring_word[31]`` to
``u_register_ring.read_low[3]/SI``, which flat timing also shows (+2.9 ps).
``read_low[3]`` is one of the changed registers and sits beside the ring
leaves that took the new flops. The path meets hold and was left alone.
Its cause was not traced against the base, whose sign-off parasitics were
not extracted in this run.

Release 1.1 and release 1.2
---------------------------

=========================================== ===================== =====================
Figure                                      Release 1.1 (run 20)  Release 1.2 (run 22)
=========================================== ===================== =====================
Setup at SS, top (sign-off)                 +78.6 ps              +79.0 ps
Hold at FF, top (sign-off)                  +8.3 ps               +2.8 ps
Setup at SS, flat                           +25.3 ps              +25.3 ps
Hold at FF, flat                            +6.8 ps               +2.9 ps
Clock skew, flat (SS, FF)                   60.0, 35.1 ps         59.6, 34.9 ps
Clock insertion, flat (SS, FF)              325.0, 189.3 ps       325.3, 189.4 ps
East registers before the mean (SS, FF)     13.3, 6.9 ps          12.8, 6.5 ps
Hold buffers (overall, top)                 4.37%, 6.79%          4.37%, 6.79%
SLVT share (overall)                        19.60%                19.60%
Top cells, cell area                        11,334, 1,460.9 um2   11,334, 1,460.9 um2
Top wire length                             108,270 um            114,140 um
Top power (TT, workload)                    114.14 mW             114.16 mW
Static drop, top (sign-off, VDD and VSS)    1.51%, 1.45%          1.51%, 1.45%
Static drop, partition (VDD and VSS)        0.40%, 0.47%          0.40%, 0.47%
Top registers (synthesis)                   1,713                 1,725
Excepted endpoints, top                     1,148                 1,180
Spares in use, top                          0                     97
Chains 8 and 9                              1,468, 245            1,472, 253
Throughput, tap refresh (bench, workload)   4.0, 391 cycles       4.0, 391 cycles
=========================================== ===================== =====================

The partition's figures are those of release 1.1, as its layout is. The
top's wire grew by 5.4% with the 444 nets routed again. The excepted
endpoints rose by 32 with the new registers, and their list was not
compared with release 1.1's.

DRC of the changed metal
------------------------

The top's drc of the sign-off run checked 65 of the 325 windows. The
further runs ``signoff run signoff/cursa_eq.toml --only drc --seed N`` of
``make drc-seeds`` ran on a build in another checkout whose ``final.def``
has the SHA-256 of runs 22 and 23, and every one passed.
``scripts/drc_windows.py`` counts the windows that the 444 rerouted nets
cross and those of them that some run checked. Run 22's own drc gave:

.. code-block:: text

   drc_windows: 39 of 72 windows crossed by rerouted nets checked

With the runs of the seeds 1 to 8, all of which passed, seven windows were
still unchecked: six in the row channel, three of them on the output of the
spare flop ``spare_c02_flop0``, and one on a tie net whose loads had moved.
The seeds 9 to 21 were run on the same layout as well, all 21 runs passed,
and with the drc of run 23's sign-off every window that the changed metal
crosses has been checked:

.. code-block:: text

   drc_windows: 276 of 325 windows checked, 26580 um2 of 30597 um2 (86.9%)
   drc_windows: 444 new or rerouted nets, 23475 wires, vias and patches
   drc_windows: 72 of 72 windows crossed by rerouted nets checked

The runs together cover 276 of the die's 325 windows, so a fault of
the base outside the changed metal in one of the other 49 would pass
unseen, as in release 1.1.

Run 23: the release commit
--------------------------

Run 23 repeated run 22 in a clean clone of commit ca0b555, the release,
which differs from 203cb2c in documents, the run record, the clock
report's rows for the spare flops in use and the hand-off's choice of the
level's own layout among the DEF files that a sign-off run records. It was
followed by ``make handoff`` in the same clone.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cursa_eq: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: every level and every check passed
   handoff_manifest: PASS (26 files, commit ca0b5551ffa0, clean tree), manifest in build/handoff/manifest.txt

Both DEF files have the hashes of run 22, the figures that the run wrote to
``runs/signoff.csv`` are those of run 22, and every result line of the
project's checks is that of run 22. The hand-off's clock reports equal the
project check's, and list the four new ``clk`` flops and the eight new
``ring_clk`` flops in rows of their own (``runs/excerpts/clock_report.txt``).
The whole run took 43 minutes. ``.ci/run`` on the same commit, in a clean
clone with an empty home folder and only ``PATH`` set, passed in 10 minutes
22 seconds.

What was not checked
--------------------

The deck samples windows, so a fault in one of the 49 windows that no run
drew passes unseen, though none of them is crossed by the changed metal. The cause of the smaller hold margin at FF was not
traced against the base. The bench covers the hold with the ``adapt_hold``
run, and the mutants of the new logic were made by hand outside the
sign-off command's draw, which picked none there (``tb/README.rst``).
