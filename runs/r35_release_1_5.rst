Runs 35 and 36: release 1.5, the phase hold in metal only at both tops
=======================================================================

Release 1.5 adds the phase hold (CONTROL bit 6, STATUS bits 12:9) at the top
of both grades, on release 1.4.1's layouts, with the spare cells alone. Run
35 is the development of the change: the bench and its mutants on the new
RTL, the patch, route and sign-off timing of both tops, and the checks of
the procedure with their bad cases. Run 36 is the whole ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of the release commit.

The function
------------

The RTL (commit 246ab62) keeps a phase record of each subcarrier in the
sequencer, set by the valid of the phase station that drives the
partition's ``phase_valid`` and cleared at every slot, and a sticky flag of
each subcarrier in the monitor. A slot whose record is 0 is skipped when
phase hold is 1, exactly as a hold bit skips it. The control word grows to
31 bits and the status word to 141, each new field at the top, so that
every earlier field keeps its register names for the patch. The documents
state the record, the reaction time and every case where requests meet
(specification, Phase hold; interface, Where requests meet; integration
notes, Carrier recovery and Loss of lock).

Bench
-----

The top model carries the function, and a process of the bench checks the
phase record of every run against the words that the bench drove at the
pins. The new tests (``phase_bounds``, ``phase_control``,
``phase_resets``) follow ``adapt_hold`` in its run, because the sign-off
command takes at most twelve runs. ``control_resets`` and ``adapt_hold``
write 0xFF81 and 0xFF89 where they wrote 0xFFC1 and 0xFFC9, because bit 6
now sets phase hold, and read bit 6 back. On the merged bench (commit
7920f22):

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 558 s
   PASS  bench        16 of 16 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 855 s
           note: survivor 110 (control): rtl/capture_control.sv:43: '!busy' stuck at 1 in 'start && !busy', in the logic of u_subcarrier2.u_capture_control.window_start
   period_sweep: PASS all 156 runs pass at every period

Lines and branches are at 100%, and the mutants at 100% and 95% (control),
as in release 1.4.1, with the same survivor. The 1.2 GHz grade's design
and bench checks passed on the same commit. Extra mutant seeds 3, 4 and 5
drew three mutants in the new logic, and each was caught; twenty mutants
of the new logic made by hand each failed the ``adapt_hold`` run
(``tb/README.rst``, Mutants). The extra seeds and the hand-made mutants
ran on the RTL before the slot flop (below); commit 7920f22 holds it, and
run 36's mutants and coverage passed on it again.

Two findings of release 1.4.1's review were answered in the bench.
``ring_bursts`` serves control writes while the request of the previous
write is up (5 of its 7 bursts end so), and ``tests/cases/crossing_dropped_write``
fails it at 0.833 and 0.889 ns with "the main domain kept control word".
The late crossing was stepped one cycle at a time from 8 to 66 cycles of
delay at both periods: the bound is first broken at 9 cycles (0.889 ns)
and 10 (0.833 ns), and the bench first reports at 21 and 22.
``tests/cases/crossing_late_edge`` delays the request by 22 cycles, where
the STEP word of ``converge`` lands 32.1 ns (0.889 ns) and 30.6 ns (0.833
ns) past 80 ns (``tb/README.rst``, Late request stepped).

The patch
---------

``make base`` rebuilt ccb96b9's four levels in a folder of their own; each
``final.def`` had run 34's SHA-256, and a clean clone rebuilt the base in
about two minutes. ``scripts/eco_patch.py`` then compared the new netlist
with each top's base netlist:

.. code-block:: text

   eco_patch: base: 33767 cells, 1783 registers; new: 5707 cells, 1745 registers
   eco_patch: 20 new registers, 9 registers with a new next state

The new registers are the slot flop, the four phase records and the four
phase flags in ``clk``, bit 30 of the held and main control words, control
bit 6 of the ring, and bits 137 to 140 of the held and ring status words.
The changed ones are ``capture_start[3:0]``, ``read_low[6]`` and
``tx_data[4:1]``. The first patch placed each new register by its module
and mapped gates by distance. It used 239 spares, and sign-off timing
missed setup by 558 ps (1.125 GHz) and 672 ps (1.2 GHz), on paths from the
frame count through its six-bit decode and twelve spare cells in twelve
clusters to a phase flag, with 95 and 165 pins over the slew limit. Two
changes closed it:

* The RTL takes the slot of the phase logic from a flop set in the cycle
  before it (commit 115761d), which moves the count's decode off those
  paths. Every output is unchanged in every cycle.
* The patch places each new register at the weighted median of the
  registers that feed it and that it feeds, maps gates by estimated path
  delay rather than wire, builds each ``capture_start`` bit from its old
  next state in two gates, and takes the ring's read selects from the old
  cones.

============================ ==================== ====================
Spares used                  1.125 GHz grade      1.2 GHz grade
============================ ==================== ====================
Flops                        20                   20
AND2, OR2                    18, 16               17, 18
AO22, OA22                   17, 16               18, 14
NAND2, NOR2, XNOR2           6, 5, 7              7, 5, 6
Inverters                    11                   9
BUFx4, BUFx2                 19, 16               20, 18
All                          151                  152
============================ ==================== ====================

The spares left in each cluster (of 14, ties not counted), 1.125 GHz:
14 in c00, c01, c03, c04, c07, c15, c20 and c26; 13 in c11 and c19; 12 in
c08; 11 in c14; 9 in c09 and c22; 8 in c13, c18 and c25; 7 in c02; 6 in
c06, c12 and c23; 5 in c21; 4 in c17 and c28; 2 in c05, c10, c16, c24 and
c27. 1.2 GHz: 14 in c00, c06, c07, c13, c15 and c20; 13 in c01 and c03; 11
in c21; 10 in c08; 9 in c23 and c25; 8 in c05, c12, c14 and c27; 7 in c19;
6 in c02 and c10; 5 in c17, c22 and c24; 4 in c16; 3 in c09; 2 in c04, c11,
c18 and c26. The clusters along the east half of the row channel, beside
the ring, the crossings and the monitor, are down to two.

Each new flop is clocked from the leaf net of its nearest register on the
same clock and stitched into that register's chain: chain 8 grew from
1,472 to 1,486 flops and chain 9 from 253 to 259 at both grades.

The route
---------

Every net that the patch does not touch became a special net with its own
wiring in a scratch layout, so the router took it as fixed shapes. Each
touched net kept its base wiring, less 1,082 (1.125 GHz) and 1,079 (1.2
GHz) elements that led only to a pin it lost, held as fixed wire, and the
router joined the new pins to it. With M4 as its top layer the router
routed a net with wire above M4 a second time on M2 to M4, so the named
layers are the reach and every layer of the kept wiring, computed before
the run:

.. code-block:: text

   eco_route:   M5: kept wiring of 19 touched nets: clknet_leaf_0__02306_ clknet_leaf_11_clk clknet_leaf_26_clk ...
   eco_route:   M6: kept wiring of 9 touched nets: clknet_leaf_26_clk clknet_leaf_43_clk net101 net1595 ...
   eco_route:   M7: kept wiring of 4 touched nets: clknet_leaf_26_clk net101 net1595 net3714
   eco_route: the named layers are the ones that the change needs: M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

At 1.2 GHz the counts are 12, 8 and 3 nets. The splice writes the base's
DEF with each touched net's text from the route, and every other net's
text byte for byte. ``route-diff`` found exactly the touched nets changed,
274 at 1.125 GHz and 263 at 1.2 GHz, and the cells, pins, rows and die
held; the cell counts are 33,767 and 34,093 as in the bases. The only
clock nets touched are the leaves that took a new flop. A first splice
dropped the first element of each kept section, which left loads cut from
their drivers on 16 and 17 nets; the splice now keeps them and stops on a
net that falls apart (bad case ``tests/cases/splice_open``).

The development layouts have the ``final.def`` SHA-256
``b17e565d2dbf3c55d64b70da663ce5337c50be3b72f3e3f51f8fab07185c8ac4``
(1.125 GHz) and
``117cd6c203018507088c326acf503257bb6f530106a978c67e78ba12ef0f04cc``
(1.2 GHz), and a second build in another folder gave the same bytes.

Masks
-----

``scripts/mask_diff.py`` compared each top's GDS with its base's:

.. code-block:: text

   mask_diff: 11 of 51 layers changed: M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0
   mask_diff: 11 of 51 layers changed: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0

Eleven masks change at each grade, against release 1.2's twelve, and all
lie inside the named set. M7, V7, M8, V8 and M9 are unchanged at both.

Timing on the sign-off parasitics
---------------------------------

``signoff run CONFIG --only slack,electrical`` on the final development
layouts, and ``make eco-timing`` for the paths through the spares:

=================================== ========================== ==========================
Figure                              1.125 GHz grade            1.2 GHz grade
=================================== ========================== ==========================
Setup at SS, top (release 1.4.1)    +78.4 ps (+79.2)           +56.2 ps (+57.7)
Hold, top (release 1.4.1)           +8.2 ps (+8.3)             +7.2 ps (+8.6)
Worst setup through the new logic   +154.8 ps, ``main_rst_n``  +172.5 ps, ``main_rst_n``
                                    to ``phase_seen[3]``       to ``phase_flags[1]``
Worst hold through the new logic    +14.1 ps, slot flop to its +16.7 ps, a new flop to its
                                    scan neighbour's SI        scan neighbour's SI
Pins over the slew or load limit    0                          0
=================================== ========================== ==========================

No repair was needed. The worst paths of each top are the base's own.

Sign-off checks of the change
-----------------------------

A full sign-off of both tops on an intermediate layout of the patch (with
the old bench, so the function checks did not apply) passed frozen,
equiv, rtl, lvs, clocks, constrained, exceptions, sdc, routing, corners,
structure and size at both grades, and failed crossings on five unlisted
crossings: the spare flops of the held words' new bits carry spare names,
which the held-word patterns do not match. Each top's configuration now
lists them as qualified crossings, and crossings and frozen passed on the
final layouts. Those runs were stopped before their drc.

Bad cases of the procedure (``make metal-bad`` at each grade), each seen to
fail with its message: a wrong base hash, the top's DEF given as the
partition's, every AND2 and its stand-ins taken away (the patch stops with
the cone named), one untouched M2 wire moved (route-diff names the net), a
patch that adds a cell (the stage stops on the count) and a spliced route
with a wire removed.

DRC of the changed metal
------------------------

Seeds 2 to 5 of the top's drc were run on each development layout with
``make drc-seeds`` (two threads a run, 23 to 26 minutes each), and every
run passed. With run 36's own drc, ``scripts/drc_windows.py`` counts the
windows that the rerouted nets cross and those of them that some run
checked:

.. code-block:: text

   drc_windows: 76 of 94 windows crossed by rerouted nets checked      (1.125 GHz)
   drc_windows: 77 of 93 windows crossed by rerouted nets checked      (1.2 GHz)

So 18 windows at 1.125 GHz and 16 at 1.2 GHz that a rerouted net crosses
have been checked by no drc run, most of them in the east half of the row
channel and the east column, where the patch's clusters are. More seeds
were not run in this session.

Run 36
------

Run 36 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean
clone of 8da490f, the release commit of release 1.5, in 163 minutes, with
CI and four drc seed runs beside it during its first hour. It rebuilt the
base from ccb96b9, checked its four hashes, formed the patch, routed and
spliced both tops, and gave the same ``final.def`` files as the development
build, byte for byte:

================== ==================== =========================================
Level              SHA-256 (first 16)   Against
================== ==================== =========================================
``subcarrier_eq``  2b324b6ea0780b18     release 1.4.1 (run 34), the same
``cursa_eq``       b17e565d2dbf3c55     run 35's development layout, the same
``sc_eq_1g2``      8a50ea018aa74ccd     release 1.4.1 (run 34), the same
``cursa_eq_1g2``   117cd6c203018507     run 35's development layout, the same
================== ==================== =========================================

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cursa_eq: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS subcarrier_eq_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cursa_eq_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed at both tops with ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` kept against the rebuilt
base, V7, M8, V8 and M9 held, and the 20 newly clocked flops excepted.
``equiv`` and ``rtl`` passed at both. The record check wrote the figures
to ``runs/signoff.csv``, which changed in the tops' rows only:

=================================== ================== ================== ==================
Figure                              Release 1.4.1      1.5, 1.125 GHz     1.5, 1.2 GHz
=================================== ================== ================== ==================
Setup at SS, top (sign-off)         +79.2, +57.7 ps    +78.4 ps           +56.2 ps
Hold, top (sign-off)                +8.3, +8.6 ps      +8.2 ps            +7.2 ps
Power, top (goal 102.74, 109.34)    98.46, 105.07 mW   98.51 mW           105.13 mW
Wire length, top                    110,278 um         117,406 um         118,620 um
Timed endpoints, top (1.125 GHz)    8,582              8,662
Excepted endpoints, top (1.125 GHz) 1,180              1,212
=================================== ================== ================== ==================

The project's checks of the 1.125 GHz grade (``runs/excerpts/checks.txt``):

.. code-block:: text

   flat_timing: PASS (worst setup 24.8 ps, worst hold 22.5 ps at SS)
   flat_timing: PASS (worst setup 172.0 ps, worst hold 6.3 ps at FF)
   clock_report: PASS (clk skew 69.1 ps (limit 100), insertion 341.3 ps (limit 600) at SS)
   clock_report: PASS (clk skew 37.1 ps (limit 100), insertion 192.4 ps (limit 600) at FF)
   hold_buffers: PASS (overall 4.45%, cursa_eq 7.03%, limit 10%)
   layout_targets: PASS (overall SLVT 17.21%, cursa_eq SLVT 10.19%, aspect 1.993, die 30596.9 um2, widest channel 11.976 um)
   spare_cells: PASS (cursa_eq 464 spares in 29 clusters, 3.98% of 11648 cells, 151 in use, overall 2000, 2.25%, worst register 16.98 um from a cluster)
   scan_shift: PASS (10 chains, 24346 bits, none lost or inverted)
   static_drop: PASS, worst drop 1.156% within 2.5%
   period_sweep: PASS all 156 runs pass at every period
   eco_timing: PASS setup 154.8 ps, hold 41.0 ps, 0 pins over a slew or load limit
   eco_timing: PASS setup 444.6 ps, hold 14.1 ps, 0 pins over a slew or load limit
   route_diff: PASS: components, pins, rows and die held, 274 nets new or rerouted

The same checks of the 1.2 GHz grade:

.. code-block:: text

   flat_timing: PASS (worst setup 31.8 ps, worst hold 23.7 ps at SS)
   flat_timing: PASS (worst setup 159.6 ps, worst hold 6.4 ps at FF)
   clock_report: PASS (clk skew 50.8 ps (limit 100), insertion 331.2 ps (limit 600) at SS)
   clock_report: PASS (clk skew 25.6 ps (limit 100), insertion 191.2 ps (limit 600) at FF)
   hold_buffers: PASS (overall 4.16%, cursa_eq 8.53%, limit 10%)
   layout_targets: PASS (overall SLVT 28.36%, cursa_eq SLVT 9.98%, aspect 1.993, die 30596.9 um2, widest channel 11.976 um)
   spare_cells: PASS (cursa_eq 448 spares in 28 clusters, 3.69% of 12130 cells, 152 in use, overall 1984, 2.23%, worst register 17.09 um from a cluster)
   static_drop: PASS, worst drop 0.783% within 2.5%
   eco_timing: PASS setup 172.5 ps, hold 44.4 ps, 0 pins over a slew or load limit
   eco_timing: PASS setup 462.0 ps, hold 16.7 ps, 0 pins over a slew or load limit
   route_diff: PASS: components, pins, rows and die held, 263 nets new or rerouted
   mask_diff: PASS: only expected layers changed (11 of 13 expected)
   partition_unchanged: build/subcarrier_eq_1g2/final.def is the final.def of release ccb96b9

Run 36's own drc checked 43 of the 94 and 93 crossed windows; the seed
runs of run 35 bring that to the counts above. The clock report gives the new flops rows of their own: 14 ``clk`` flops
arrive at 286.7 to 305.7 ps at SS, inside the top registers' 285.1 to
305.7 ps, and 6 ``ring_clk`` flops at 127.8 to 130.4 ps. The east-edge
registers arrive at a mean of 287.9 ps at SS, and the check holds them within 5 ps of their target.

``make handoff`` in the same checkout, pulled forward to the record commit
1af56a3 (documents and ``runs/signoff.csv`` only), built nothing again and
collected 54 views and the four clock reports, with the manifest of a clean
tree:

.. code-block:: text

   handoff_manifest: PASS (54 files, commit 1af56a3cf237, clean tree), manifest in build/handoff/manifest.txt

``.ci/run`` on 8da490f passed in 13 min 4 s (784 s), with an empty home
folder and only ``PATH`` set, while run 36 and four drc seed runs ran
beside it. ``duplicates`` on the change since ccb96b9 lists three pairs of
like shape, none worth a shared piece: the opening of two phase tests that
plan different words, the phase flag beside the short window flag in the
monitor (the RTL mirrors the existing flag), and the last lines of two bad
cases' DEF editors.

