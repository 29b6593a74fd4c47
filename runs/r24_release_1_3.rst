Runs 24 to 28: release 1.3, power recovery as a full-layer respin
===================================================================

Release 1.3 has the function of release 1.2 and draws 18.2% less power in
the partition and 13.8% less at the top, on the same workload, period,
corner and macro power. It is a full-layer respin of both levels from the
RTL, with the die, the pins and the macro places of release 1.2. The
adaptation hold that release 1.2 made on spare cells is now synthesized
with the rest, and new spare clusters are laid down at both levels.

=================== ============= ============= =============== =========
Level               Release 1.2   Release 1.3   Goal            Change
=================== ============= ============= =============== =========
``subcarrier_eq``   17.420 mW     14.252 mW     at most 15.68   -18.2%
``cursa_eq``        114.157 mW    98.456 mW     at most 102.74  -13.8%
=================== ============= ============= =============== =========

Release 1.2's figures are those of its sign-off runs (runs 22 and 23 gave
the same). Release 1.3's come from run 27. Each level's sign-off
configuration holds its goal as a ``[[goal]]`` on ``power_mw``.

Power of release 1.2
--------------------

The breakdown was made before any change, from release 1.2's own sign-off
runs, by ``scripts/power_breakdown.py`` (``make power-breakdown``). It sums
the power check's instance table by unit (the units of the layout
pictures) and by cell class, gives each unit's registers, the share of them
behind a clock gate and that gate's mean enable on the workload, and each
RAM clock pin's toggle rate against ``clk``. Its totals match every figure
of the command's report to within 0.1%, or it fails. The whole tables of
both releases, side by side, are generated files in this folder:
``r24_power_subcarrier_eq.rst`` and ``r24_power_cursa_eq.rst``.

===================== ============= ============= ====================================
Line of the breakdown Partition     Top           What it showed
===================== ============= ============= ====================================
RAMs                  7.917 (45%)   38.713 (34%)  every RAM clock pin toggled in every
                                                  cycle (rate 1.000), and each RAM's
                                                  power is the clock pin's energy
Capture RAM enable    48.4%         -             half the edges reach an idle RAM
Tap store RAM enable  -             50.1%         the same at the top
Register file enables -             97.2%, 97.4%  read and write in nearly every cycle
Partitions            -             69.682 (61%)  four times the partition's figure
Registers             3.378 (19%)   2.164 (2%)    behind gates: 99.8% of sample_delay
                                                  (enable 97.5%), 99.4% of butterfly_fir
                                                  (97.2%), 95.9% of tap_bank (3.0%),
                                                  99.7% of gradient_accumulator (23.2%)
Combinational         4.389 (25%)   2.199 (2%)    butterfly_fir 4.089 mW, its pipeline
                                                  valid in 97% of the cycles
Clock tree            1.263 (7%)    1.180 (1%)    -
Hold buffers          0.402 (2%)    0.197 (0.2%)  -
Leakage               0.305 (2%)    0.803 (0.7%)  -
Ungated top units     -             1.14          east_stations 0.821 mW (286 registers),
                                                  adapt_monitor 0.321 mW (200)
===================== ============= ============= ====================================

The top's own standard cells draw 5.8 mW of its 114.2 mW. The rest is the
four partitions at their own run's power and the six RAMs at their Liberty
power plus the specification's macro power.

Measures
--------

Each line of the breakdown was judged before any layout run. Only the RAM
clock gates were taken, because every other line is either already gated
with the enable that the frame gives or too small to reach the 10%.

============================== ========================== ================================ ============================
Measure                        Line                       Decision                         Saving, and where measured
============================== ========================== ================================ ============================
Clock each capture RAM only    RAMs, capture RAM enable   taken (``rtl/capture_ram.sv``)   3.126 mW a partition (6.317
on an access                                                                               to 3.191 mW of Liberty
                                                                                           power), sign-off power of
                                                                                           runs 25 and 27
Clock each tap store RAM only  RAMs, tap store RAM        taken (``rtl/tap_store_ram.sv``) 3.020 mW at the top, run 27
on an access                   enable
Clock the register files only  register file enables      not taken: at most 2.8% of their -
on an access                                              clock power, 0.7 mW for all
                                                          four, and all of it before the
                                                          traffic starts
Gate more registers            registers                  not taken: the datapath is       -
                                                          gated already, and its enables
                                                          are high in 97% of the cycles
Hold operands still            combinational              not taken: the filter's          -
                                                          operands change in 97% of the
                                                          cycles, with a result each time
Gate the east stations and the ungated top units          not taken: a symbol and a phase  -
adaptation monitor                                        word move in every cycle, and
                                                          the monitor counts every cycle
Gate the top's tree higher     clock tree                 not taken: 1% of the top         -
LVT for SLVT, smaller cells    leakage                    not taken: leakage is 0.3 mW a   -
                                                          partition and 0.8 at the top
Hold repair with fewer cells   hold buffers               taken as a side effect of the    partition 1,559 to 1,483
                                                          gates' tree level (below)        hold cells, 4.52% to 4.11% of
                                                                                           cell area, run 25 to run 26
                                                                                           (flow figures)
============================== ========================== ================================ ============================

The saving of each RAM gate follows from the Liberty view alone: 1.345 pJ
on each clock edge, 2.25 GHz of edges, and 51.6% of the cycles without an
access in the partition and 49.9% at the top give 3.13 mW and 3.03 mW. The
runs measured 3.126 and 3.020 mW. No stage power was run at placement or
after the tree, because the saving depends on the RAM clock pin's activity
alone and the layout cannot change it. The four partitions bring 12.67 mW
of the top's 15.70 mW and the tap store 3.02 mW.

The RTL change
~~~~~~~~~~~~~~

Each 64x28 RAM wrapper puts a clock gate of its own (``clock_gate``, an
ICGx2) ahead of its RAM, enabled by the RAM's enable, the same net as its
``ce_in``, with ``scan_en`` as the test enable. The RAM model acts only on an
edge with ``ce_in`` high, so the gate changes no read or write. The locked
benches and models pass unchanged at both levels, and ``equiv`` and ``rtl``
prove the layouts equal to the new netlist and RTL. The mutants of the gates
are in ``tests/ram_gate_mutants.rst``: an enable one cycle late or early or
stuck at 0 fails every run of both benches, and an enable or test enable
stuck at 1 only raises power. ``make ram-gates-held`` runs each held-open gate
beside the RTL through every bench run and finds no output different.

The runs
--------

=== ========= ============================================================== ==================================
Run Commit    What changed                                                   Result
=== ========= ============================================================== ==================================
24  45801e9   the RAM gates, the VSS stacks, the top laid out again from     partition 14.383 mW, frozen fails
              its RTL, power goals                                           at both levels, top router left
                                                                             871 violations, run stopped
25  a6a8da1   the die and the pins taken from the frozen references          both levels pass all but
                                                                             ``record``; skew 97.7 ps, top hold
                                                                             buffers 9.20%; scan shift stops
26  0aadf67   the RAM gates one tree level further up (flow figures)         skew 74.8 ps, hold buffers 4.11%
                                                                             and 7.03%
27  0aadf67   whole ``make signoff SIGNOFF_ARGS=--record``, clean clone,     SIGNOFF PASS at both levels; the
              49 minutes                                                     top's spare check fails on 29
                                                                             clusters against 28
28  07d69ae   the same on the release commit                                 every level and every check passes
=== ========= ============================================================== ==================================

Run 24 sized the partition from its cell area, as every release had. The
new synthesis and the two clock gates made the core 11 sites wider, so both
dies widened by 0.594 um, every pin moved and the macros moved with them.
The sign-off command's ``frozen`` check, against a reference taken from
release 1.2's layout, caught it::

   fail pins: 156 changes: capture_short (was M5 36.384 0.0 36.408 0.084, is M5 40.416 0.0 40.44 0.084), ...
   fail outline: 2 changes: core (was 0.54 0.54 105.084 53.46, is 0.54 0.54 105.678 53.46), ...
   fail placement: 2 changes: u_capture_ram_high.u_ram (was 32.13 0.576 R0, is 32.454 0.576 R0), ...

Since run 25 the partition takes its die from ``signoff/subcarrier_eq.frozen.def``
and both levels give every signal pin its shape from their reference after
the pin placer has run. The references are written by
``scripts/frozen_reference.py`` from release 1.2's ``final.def`` of each
level, whose SHA-256 it checks. Both levels then pass ``frozen`` with
``pins``, ``pin_order``, ``outline`` and ``placement`` kept and no change,
and ``make frozen-bad`` moves the partition's ``clk`` pin by 0.144 um and
sees the check fail on it.

In run 25 the RAM clock gates stood where release 1.2's RAM clock buffers
stood, on the same branch. A gate is about 45 ps slower than that buffer,
so the gated RAM clocks arrived 350 to 417 ps after the root at SS, against
296 to 352 ps for the registers. The flat skew rose to 97.7 ps of its 100 ps,
and hold repair at the RAM inputs took the top's hold buffers to 9.20% of
its cell area. Run 26 hangs each gate one tree level further up, and run
27 measured a skew of 70.7 ps and 7.03%.

Run 25 also stopped the scan shift check at a CKINVDCx20 that repair put on
a chain in the partition, which the check did not take for an inverter. It
does now, and every chain shifts with no bit lost.

Run 27 found the top's 29 spare clusters against a count of 28. The flow
lays clusters down until there are at least the level's count and every
register is within 18 um of one, so the 29th came from the reach. The
check now takes the count as a floor, and a new bad case shows it failing
below it.

Results
-------

Every figure below comes from run 27 (commit 0aadf67), the release's
figures from runs 22 and 23.

======================================= ======================= =======================
Figure                                  Release 1.2             Release 1.3
======================================= ======================= =======================
Power, partition                        17.420 mW               14.252 mW
Power, top                              114.157 mW              98.456 mW
Setup at SS, partition                  +27.6 ps                +24.9 ps
Hold at FF, partition                   +3.4 ps                 +5.9 ps
Setup at SS, top                        +79.0 ps                +79.2 ps
Hold at FF, top                         +2.8 ps                 +8.3 ps
Setup, flat                             +25.3 ps (SS)           +24.8 ps (SS)
Hold, flat                              +2.9 ps (FF)            +6.3 ps (FF)
Clock skew, flat                        59.6 ps SS, 34.9 FF     70.7 ps SS, 37.9 FF
Clock insertion, flat                   325.3 ps SS, 189.4 FF   341.2 ps SS, 192.3 FF
East registers against the mean         12.8 ps early (SS)      4.4 ps late (SS), 0.1 FF
Hold buffers, share of cell area        4.37%, top 6.79%        4.45%, top 7.03%
SLVT share of cells                     19.60%                  17.21%
Partition utilization                   55.10%                  55.33%
Widest channel                          11.98 um                11.976 um
Die                                     246.9 x 123.9 um        the same (frozen)
Static drop, partition VDD, VSS         0.40%, 0.47%            0.29%, 0.28%
Static drop, top VDD, VSS (sign-off)    1.51%, 1.45%            1.24%, 1.41%
Static drop, top (own, spec power)      0.80%                   1.15%
DRC windows, partition and top          36 of 66, 65 of 325     36 of 66, 65 of 325
LVS                                     traced, passed          traced, passed
Spare cells                             2.3% overall, 16.3 um   2.25% overall, 16.98 um
Throughput, tap refresh                 4.0, 391 cycles         4.0, 391 cycles
Mutants, top and partition              100%/95%, 100%/100%     100%/95%, 100%/100%
Coverage, lines and branches            100%                    100%
Scan chains shifted                     12 chains               12 chains, same lengths
Excepted endpoints, top                 1,180                   1,180
======================================= ======================= =======================

The east-edge registers arrive 285.4 ps after the clock pin at SS, 17.0 ps
later than release 1.2's 268.4 ps (165.8 against 157.8 ps at FF), while the
domain's mean stays at 281.0 ps. Release 1.2's tree had them 13 ps early,
and the respin's tree puts them 4.4 ps after the mean. The integration
notes publish the new arrival, and carrier recovery must be timed again
against it. The respin was not made to repeat release 1.2's arrival.

The top's own drop at the specification's power rose to 1.15% although its
power fell: the worst point is a clock leaf buffer in the west column
(``clkbuf_leaf_2_clk`` at 21.0, 67.0 um) that the new tree put there. It is
within the 2.5%.

Findings of the release 1.2 review
----------------------------------

VSS drop above the capture RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RAM grid's north halo is now 1.9 um, so the core M5 straps cross the
first VSS rail above each RAM and put a stack on it every 5.4 um. The drop
comparison (``scripts/drop_compare.py``) of release 1.2's and run 27's
partition finds no rail section longer than 5.4 um without a stack, and 30
new VSS vias::

   before: worst VDD 2.769 mV (0.396%) at u_capture_ram_low.u_ram (66.121, 3.696) um
   after:  worst VDD 2.043 mV (0.292%) at clkbuf_leaf_1__02694_ (53.244, 8.910) um
   before: worst VSS 3.315 mV (0.474%) at u_sample_delay.u_history_gate.u_icg (37.503, 8.640) um
   after:  worst VSS 1.968 mV (0.281%) at FILLER_113_754 (41.310, 31.320) um

The worst VDD point is now a clock leaf buffer on an ordinary rail above
the RAMs, and the worst VSS point lies in the middle of the core. The RAMs'
own share fell with their clocks.

Worst hold paths at FF
~~~~~~~~~~~~~~~~~~~~~~

*Partition, +5.9 ps.* The input ``sample_data[6]`` into
``u_sample_delay.current[6]``. The port's minimum delay counts from the
mean register arrival (85.6 ps here), while the capturing register sits
behind the clock gate ``u_sample_delay.u_current_gate``, 16 ps later, so
hold repair put three buffers on the input and stopped at its 6 ps margin.

*Top, +8.3 ps.* A scan stitch, ``u_adapt_monitor.elapsed[54]`` QN into
``elapsed[55]`` SI, with no logic between them. The two flops hang on
different leaves, and the capturing one is clocked 21.6 ps later, of
which common path pessimism removal takes back 17.1 ps. The flow's hold repair holds a
6 ps margin on its own extraction, which the sign-off parasitics read as
8.3 ps. Release 1.2's +2.8 ps was the same kind of path (a scan stitch into
``read_low[3]``), whose wires the change in metal only had rerouted without
any hold repair after it. That route was not traced further.

*Flat, +6.3 ps.* A scan stitch inside every partition,
``u_sample_delay.g_delay[7].samples[29]`` QN into
``u_sample_delay.capture_history[22]`` SI. The capturing flop is behind the
history clock gate and is clocked 31.9 ps later (14.7 ps of it taken back
by common path pessimism removal), so the bare QN-to-SI connection keeps
only what hold repair gave it.

Each worst path is a path without logic across a clock skew that the tree
and its gates leave, mended by hold repair to its margin. None is near
zero, and none limits the release.

Excepted endpoints
~~~~~~~~~~~~~~~~~~

``make exception-endpoints`` lists the endpoints that each exception of the
top's constraints covers, and ``make exception-compare`` set release 1.2's
netlist against run 27's. It reproduces release 1.2's 366 (function) and
814 (shift) exactly, and release 1.3 has the same counts for every
exception::

   exception_compare: total 1.2 366, 1.3 366, 8 endpoints added, 8 removed, 2 of 10 exceptions changed
   exception_compare: total 1.2 814, 1.3 814, 24 endpoints added, 24 removed, 4 of 10 exceptions changed

Every endpoint added or removed is an adaptation hold bit that moved from a
spare flop of release 1.2 to the register that the RTL names:
``u_control_crossing.main_word[26..29]`` (spare_c17_flop0, c17_flop1,
c02_flop0 and c12_flop1) under the two ring_clk-to-clk bounds of both modes
and the shift mode's reset bounds, and ``u_register_ring.control[2..5]``
(spare_c05_flop1, c18_flop0, c18_flop1 and c11_flop0) under the shift mode's
reset bounds. The held word bits 26 to 29 are under no exception in either
release. The new clock gates of the tap store RAMs bring no endpoint under
an exception: their enables come from ``u_gradient_gather`` registers on
``clk`` in both modes. The rise from 1,148 to 1,180 in release 1.2 is these
spare flops' 32 endpoints.

DRC clip around the capture RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-clip`` (``scripts/drc_clip.py``) cuts both capture RAMs with 5 um
around them from the partition's GDS, keeping every shape that touches the
box whole, and runs the kit's own deck on it. It judges the markers as the
sign-off drc judges a window: the rules that stock blocks break too are
counted and not judged, and M4.W.5 is excused within 0.5 um of a cut side.
It is part of ``make checks``.

================ =========== ============
Rule             Release 1.2 Release 1.3
================ =========== ============
GATE.S.1         10          10
LIG.LISD.S.7     40          36
LIG.S.4-5        129         161
M1.S.2           129         164
M4.S.5           18          34
M4.W.5           4 (cut)     2 (cut, outside)
M5.S.5           2           14
V0.S.1           13          12
V2.M3.AUX.2      224         230
V4.M5.AUX.2      448         460
V5.M6.AUX.2      608         619
All, judged      1,625, 0    1,742, 0
================ =========== ============

The release 1.3 column is run 27's. Every marker but the cut-edge M4.W.5
ones is in a rule that stock blocks break too. No M4.W.3 marker, the fault
that the sampled deck once missed, is in either release. The six new stacks
on the first VSS rail above the RAMs each carry the same one V2.M3.AUX.2
and two V4.M5.AUX.2 markers as every other stack of the grid, both stock
rules.

ECO routing of a change in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure in ``flow/README.rst`` (Changes in metal only) now holds every
untouched net's wiring and names the layers of a change before it is made,
in the frozen check's ``layers``. A trial on release 1.2's layout showed
what that key compares: listing M2 failed with 393 changes, listing M8
passed. The procedure is not run in this release, and stays open until the
next change in metal only.

Run 28: the release commit
--------------------------

Run 28 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the
release commit 07d69ae, which holds this record, the checks' changes after
run 27 and run 27's figures in ``signoff.csv``. It took 44 minutes::

   SIGNOFF PASS subcarrier_eq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cursa_eq: 30 passed; not applicable: antenna, rebuilt, faults, record
   spare_cells: PASS (cursa_eq 464 spares in 29 clusters, 3.98% of 11648 cells, 0 in use, overall 2000, 2.25%, ...)
   signoff: every level and every check passed

Both DEF files are byte for byte run 27's (partition SHA-256
``2b324b6e...b914``, top ``ca32666c...8010``), every figure is the same, and
the ``signoff.csv`` that it wrote equals the committed one. Every project
check passed and failed on its own bad case. ``make handoff`` in the same
clone built all 26 views with a manifest of a clean tree at 07d69ae, and
``.ci/run`` on 07d69ae, with an empty home folder and only ``PATH`` set,
passed in 9 minutes 56 seconds.

Release 1.2 was built again in a clean clone of ca0b555 (release 1.1 from
its commit in ``build/base``, then the patch and the change in metal only).
Both of its ``final.def`` files have the SHA-256 of its record
(``1220c2da...b910`` and ``eecd6dec...56f0``). A first attempt that asked
for ``gds-cursa_eq`` without ``views-subcarrier_eq`` stopped at the metal
stage, because the metal rules of ``flow/cursa_eq.mk`` do not name the
partition's views as prerequisites, although ``make signoff`` builds them
first. That gap is still in the rules and is open for the next change in
metal only.

What was not checked
--------------------

* The RAM figures are estimates, from typical-only views and no layout,
  and the RAM power is the Liberty clock-pin energy with the
  specification's macro power added. The savings rest on them.
* No power was measured at placement or after the tree. The RAM gates'
  saving does not depend on the layout, and no other measure was taken.
* The early and OR-with-early mutants of the RAM gates were built in scratch
  copies and are not kept. No run opens a gate through its test enable,
  since ``scan_en`` is 0 in every bench run.
* The partition bench runs only in the command's coverage and mutants
  groups. The message of commit 9726005 says that both levels' benches
  passed on the lock, design and bench groups, which run the top's bench
  alone (with the partitions inside it). The partition's own bench passed
  in runs 25 and 27.
* The sign-off drc covers 36 of the partition's 66 windows and 65 of the
  top's 325, as in release 1.2. No run with other seeds was made.
* The change-in-metal-only procedure was rewritten but not run.
