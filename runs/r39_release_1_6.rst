Runs 39 and 40: release 1.6, the three-tap derivative through sign-off
======================================================================

Run 39 takes the three-tap derivative, ``subcarrier_eq_t3`` and
``cursa_eq_t3``, from step one's placement (run 37) through the clock
trees, routing, the ECO stage, GDS, views and sign-off, in the development
build at the commits from b0608c3 to 02c7499. Run 40 is the whole ``make
signoff SIGNOFF_ARGS=--record`` of all six configurations from a clean
checkout of the release commit 02c7499. The RTL, the benches and the models
are step one's (43b1693), and the locked benches and models are unchanged.
The four-tap part's figures beside the derivative's are release 1.5's
1.125 GHz grade (run 38).

Stages
------

The derivative's stages at the flow's own estimate or extraction (``make
gds-cursa_eq_t3 views-cursa_eq_t3``; ``build/LEVEL/STAGE.summary``). The
utilization counts the RAMs and tap cells, and at the top the partitions as
well.

============ ================ ================ ================ ================
Stage        Partition, t3    Partition, 4     Top, t3          Top, 4 (base)
============ ================ ================ ================ ================
Floorplan    13,591 cells     16,724           5,697            5,661
             2,118.8 um2      2,595.0          968.6            958.7
             49.37%           50.54%           82.21%           82.74%
Placement    14,438, 51.57%   17,764, 52.92%   8,412, 83.29%    8,565, 83.75%
             +30.8 ps         +26.7 ps         +77.6 ps         +78.4 ps
Clock tree   15,405, 53.55%   19,061, 55.04%   9,424, 83.64%    9,461, 84.01%
             +25.5 ps         +29.3 ps         +63.1 ps         +48.7 ps
Route        15,601, 53.89%   19,300, 55.33%   11,491, 84.12%   11,610, 84.48%
             +31.5 ps         +20.8 ps         +77.8 ps         +86.5 ps
ECO          no round         no round         11,821, 84.24%   11,648, 84.49%
                                               +60.5 ps         +75.2 ps
============ ================ ================ ================ ================

The slack is the worst setup at SS. The four-tap top's column is its base,
release 1.4.1's layout, on which release 1.5 changed metal only. The
derivative's partition grew from 2,118.8 um2 of scan netlist to 2,351.6 um2
of cells and taps, 11.0% against the 11.2% that its outline assumed.
Routing on M1 to M6 in the partition and M2 to M7 at the top left no
violation at either level, and the ECO stage of the partition ran no
round, since nothing failed. At the top the ECO stage built the clock lead
(below) and found no input port under the 20 ps port hold margin.

Three faults of the first pass
------------------------------

Pin access of the register files. The first routed top ended with 774
violations, all on M4 between x 116.13 and 116.20 um, over the whole height
of the two register files of the vertical channel (Metal Spacing 388,
EndOfLine 194 and 94, Corner Spacing 98), each between a signal wire at a
file pin and the file's VDD or VSS bar. A file pin is a 24 nm square at the
file's edge, and the file's M4 supply bars end 48 nm inside it. The files
stood with an M5 track 12 nm inside each pin, so the router reached the
pins by V4 vias whose M4 pads touched the bars' ends. On the four-tap top
the same files stood 12 nm clear of the M5 tracks on both sides, and the
west column's files are clear in both parts. The floorplan now moves a file
by whole M3 pitches towards its column until no M5 track crosses a pin (72
nm), and routing then ends with no violation.

East-edge arrival. With the tree built as in the four-tap part, the flat
clock report put the east-edge registers at 262.9 ps (SS) and 156.4 ps
(FF), 22.5 and 9.4 ps before their targets: the derivative's partitions and
die are smaller, so its tree is shallower. The tree's arrival at placement
was 13 ps later than on the extracted layout, so the ECO stage measures the
arrival after extraction, routes one stage of each of BUFx2, BUFx3 and
BUFx4 ahead of the root, and builds the chain of the cell and count that
comes nearest both targets. In the final run one BUFx2 moved SS and FF by
17.8 and 9.8 ps, one BUFx3 by 15.4 and 8.6 ps and one BUFx4 by 23.7 and 13.7
ps, and one BUFx4 was kept (-1.7 and +0.4 ps from the targets on the flow's
extraction). The port budgets count from the mean register arrival, so the
stage reads the constraints again after the chain, and no port slack
moves.

VSS drop. The first sign-off run of the top failed ir on VSS with 3.63%
(25.4 mV, limit 2.5%) at x 118.6, y 16.5 um, and the drop stayed above 15
mV over the south half of the vertical channel, against 7 to 9 mV in its
north half. VDD was 1.5%. The channels' M8 straps (6 um pitch) meet the
partitions' (10.8 um) across a 1 um gap, and a bridge is drawn only where
the two overlap by 0.2 um. With the channels' pair centred in the row
channel, the south half of the vertical channel met the partitions' VSS
straps by 0.117 and 0.183 um, and had one VSS bridge in 50 um. The
project's static drop check read 0.85%, because it gives M8 and M9 the
extraction rules' 8.4 and 8.9 mohm an um where the sign-off command gives
them 0.4 ohm a square, and did not show it. The floorplan now finds the
partitions' strap centres before the top grid is built and moves the
channels' lattice by up to 1.2 um, in steps of 0.048 um, to the place that
bridges the most straps on the weaker net: 0.096 um, with 24 VDD and 20
VSS bridges against 16 and 12. The sign-off drop is then 1.26% on VDD and
1.84% on VSS.

The derivative's top sign-off configuration also lacked its bump map among
its included files, which the first run showed, and now includes it.

Clock trees
-----------

The partition's tree has 162 clock nets over 2,175 sinks, with latency
162.9 to 181.4 ps and 18.5 ps of skew at placement's estimate (the four-tap
partition: 162.0 to 184.1 ps, 22.1 ps). The capture RAMs hang behind their
own gates on register leaves. At the top, the tree of ``clk`` has 160
buffers over 1,749 sinks, the sample-buffer and tap-store RAM clocks are
hung on register leaves after the tree is built, and each partition clock
pin gets one buffer for half of its view's 33.2 ps spread. The clock lead
(one BUFx4) stands between the ``clk`` pin and the root buffer. Flat, on the
sign-off parasitics (``make clock-report CHECK_FROM=signoff
CHECK_VARIANT=t3``):

=================================== ================ ================ ================
Mean arrival (ps)                   t3, SS           t3, FF           4-tap, SS / FF
=================================== ================ ================ ================
East-edge registers (176)           287.3            168.7            287.9 / 167.3
Sample-pin registers (196)          313.5            182.6
Every clk register and RAM          303.4            177.6
Ring-pin registers (ring_clk)       111.7            64.9
Skew over the domain                49.4             31.1             70.7 / 37.9
Insertion                           343.8            200.1            341.2 / 192.3
=================================== ================ ================ ================

Both east-edge figures are within the 5 ps of 285.4 and 165.8 ps. On the
flow's own extraction they read 283.7 and 166.2 ps: the sign-off extraction,
which gives vias their resistance, adds 3.6 and 2.5 ps to the east column's
clock.

Timing after routing
--------------------

The limiting path classes at SS on the sign-off SPEF (``make path-table
PATH_STAGE=final`` with ``PATH_SPEF``), and the worst hold at FF from the
sign-off runs:

========================================== ============ ======================================
Class                                      Worst        Path
========================================== ============ ======================================
Partition, butterfly stage 1 (setup)       +35.8 ps     sample history to a product register
Partition, derotator (setup)               +37.3 ps     cosine table to the derotated word
Partition, error sign (setup)              +40.9 ps
Partition, gradient accumulator (setup)    +47.2 ps
Top, phase input to the east registers     +56.8 ps     ``phase1_data[9]`` (5 cells deep)
Top, tap broadcast (setup)                 +66.7 ps
Top, tap store RAM write (setup)           +68.6 ps
Partition, sample input (hold, FF)         +5.0 ps      ``sample_data[3]`` to the history
Top, east stations scan shift (hold, FF)   +7.7 ps      a station flop's QN to the next SI
========================================== ============ ======================================

Flat over both levels (``make flat-timing CHECK_FROM=signoff
CHECK_VARIANT=t3``) the worst setup is +35.8 ps at SS and the worst hold
+5.7 ps at FF. The short paths from the top into the partitions keep their
hold at FF with the 10 ps uncertainty, on the sign-off parasitics: tap pins
+33.9 ps, gradient pins +39.0 ps and capture pins +47.1 ps (sample +35.1,
symbol +39.5 and phase +36.7 ps). Hold buffers are 3.64% of the partition's cell area and
8.25% of the top's (4.28% of all), and SLVT cells 16.2% of the partition's
and 9.3% of the top's (15.1% of all).

Power
-----

``make power-breakdown CHECK_VARIANT=t3 POWER_BASE=<run 38>/signoff`` sets
the derivative beside the four-tap part, on the same workload, corner and
macro power:

============= ================== ================== ================== ==================
Figure (mW)   Partition, 4-tap   Partition, t3      Top, 4-tap         Top, t3
============= ================== ================== ================== ==================
Total         14.252             12.794 (-10.2%)    98.513             92.781 (-5.8%)
Combinational 4.758              3.729              2.469              2.385
Sequential    3.379              2.991              2.179              2.177
Clock         1.324              1.284              1.163              1.353
RAMs, macros  4.791              4.791              92.702             86.866
============= ================== ================== ================== ==================

In the partition the butterfly filter falls from 4.04 to 3.13 mW, the
gradient accumulator from 0.55 to 0.41 mW and the sample history from 1.42
to 1.26 mW, with 432 registers fewer. At the top the four partitions give
5.83 mW, the top's own logic is within 0.1 mW of the four-tap top's, and
its clock tree draws 0.19 mW more, for the clock lead and a tree of 185
cells against 161. Both goals of the derivative's sign-off files (14.252
and 98.51 mW) are met.

Pictures
--------

``doc/images/subcarrier_eq_t3.png`` (the routed partition by unit),
``doc/images/cursa_eq_t3.png`` (the routed top) and
``doc/images/cursa_eq_t3_spares.png`` (the top's cells by unit with the
spare clusters) are drawn from run 39's DEF files (``make
picture-subcarrier_eq_t3 picture-cursa_eq_t3``). The placed top's picture was
drawn again after the register files moved.

Sign-off of run 39
------------------

``signoff run signoff/subcarrier_eq_t3.toml --record`` and
``signoff/cursa_eq_t3.toml --record`` both ended SIGNOFF PASS, 28 and 29
checks passed. The partition's drc covered 36 of its 60 windows and the
top's 56 of its 276. Every project check at ``CHECK_VARIANT=t3`` on those
runs passed: flat timing, the clock report, hold buffers, layout targets
(die 26,612.5 um2 against the goal of 26,613), spare cells (20 clusters in
the partition, 28 at the top, worst register 17.23 um from a cluster), scan
shift of 2 and 10 chains at 100 MHz (1,087 and 1,088 flops a partition
chain, 1,486 and 259 at the top), the X checks, the bump map, the static
drop (0.81%), the drc clip (no judged marker), the RAM gate shift and the
pin order of both levels.

Continuous integration
----------------------

``make ci`` is step one's. ``.ci/run`` from a clean clone of 4bc4dd3, with
an empty home folder and only ``PATH`` set, passed in 1,009 s (16 min 49 s)
while run 40, two drc seed runs and the project's bad cases ran beside it,
about 12 to 14 busy cores of 15. A second run on a465002, which adds the drc
window classes and their bad cases, passed in 716 s (11 min 56 s) while the
last checks of run 40 ran beside it. Step one's run took 720 s. Every part
stays in, inside the 20 minutes.

Duplicates
----------

``duplicates --change --base ca3506c`` listed five pairs. One was fixed:
the drc window count's own reader of a DEF's header and components, which
is now the shared DEF reader with a stop after the components. Four are
left and judged not worth a shared piece. The LEF size reader of
``scripts/drc_windows.py`` repeats that of ``scripts/drc_clip.py``, which
ran in run 40 as released, and the two bad cases' window generators
(``tests/cases/*/make_windows.py``) each stand alone beside their data. The floorplan's walk over a register file's M4 pins
(``clear_upper_tracks``) and the grid's walk over a partition's M6 supply
pins (``pin_bands``, moved up in the file) share the loop over a master's
pins with a mirrored coordinate, but one reads signal pins in x and in
database units and the other supply pins in y and in microns, and a shared
walker would change the four-tap grid's code for no gain. The LEF and the
DEF pin readers of ``scripts/pin_order.py`` share a shape but read two
formats.

DRC windows
-----------

The sign-off drc runs the kit's deck on a sample of the die's windows of
about 10 um: 36 of the partition's 60 and 56 of the top's 276 a run. Seeds
2 to 10 of the top and 2 to 8 of the partition ran on run 39's final
layouts (``signoff run ... --only drc --seed N -j 2``, each in a folder of
its own, 16 to 20 minutes a top run and about 9 a partition run), and every
run passed. ``make drc-coverage`` counts the windows by class with
``DRC_PARTITION_DEF`` (``scripts/drc_windows.py --regions``): a channel
window is one that no partition covers by more than half, and a capture RAM
window one that overlaps a partition's RAM. The count holds its runs to one
layout version, by the digests in their reports, since the first seeds of
the top ran before the grid changed and were set aside.

======================= ======================== ========================== =====================================
After                   Top: channel, unchecked  Top: capture RAM,          Partition die: unchecked
                        (of 76)                  unchecked (of 48)          (of 60), RAM windows (of 6)
======================= ======================== ========================== =====================================
the sign-off run        31                       28                         24, 5
seed 2                  17                       25                         14, 5
seed 3                  11                       22                         12, 4
seed 4                  7                        22                         10, 4
seed 5                  6                        21                         7, 4
seed 6                  4                        21                         7, 4
seed 7                  4                        20                         6, 3
seed 8                  4                        20                         5, 3
seed 9                  3                        19                         not run
seed 10                 3                        18                         not run
======================= ======================== ========================== =====================================

The three channel windows left (columns 22, lines 0, 10 and 11) lie in the
east strip, which holds only fill, decap and tap cells. The capture RAM
windows of the top lie under the partitions, which the sample draws about
5% a run, so seeds cannot close them in reasonable time. The partition die's
three RAM windows left are inside the box of ``make drc-clip``, which runs
the kit's deck on the whole strip of the partition's two capture RAMs in
every release run and found no judged marker. The top's capture RAMs, with
the top's own wiring over them, were clipped the same way (``scripts/
drc_clip.py build/cursa_eq_t3/final.gds --box``), once for the two west
partitions and once for the two east ones, each box over both rows' RAMs
and the row channel between them. Each box is 52.4 by 36.2 um: x 33.4 to
85.8 um (west) and 140.8 to 193.2 um (east), y 40.6 to 76.8 um, with
``--threads 2`` and M4.W.5 excused at a cut side as in ``make drc-clip``.
The first west run failed on 10 GCUT.AUX.1 markers and the first east run
on 3 M2.A.1 markers, every one of them between x 33.348 and 33.402 um,
140.786 and 140.804 um or 193.198 and 193.216 um, astride the cut at 33.4,
140.8 or 193.2 um, where the clip cuts a gate cut or an M2 shape short.
With those two rules also excused within the edge band of a cut side, both
clips pass: 10,628 and 12,540 markers, none judged (16 and 20 minutes).

On release 1.5's tops, further seeds ran beside runs 39 and 40 (``make
drc-seed-N`` in a clean clone of 43b1693, whose layouts are release 1.5's,
two threads each), and every one passed. Counted with
``scripts/drc_windows.py --require-pass`` over run 38's drc, seeds 2 to 13
and the new seeds, the windows crossed by a net that release 1.5 rerouted
and checked by no run are:

======================= ===================== =====================
After                   1.125 GHz, unchecked  1.2 GHz, unchecked
======================= ===================== =====================
seed 13 (step one)      7 of 94               5 of 93
seed 14                 6                     4
seed 15                 5                     3
seeds 16, 17 (and 19)   2                     2
======================= ===================== =====================

The four left are 5/7 and 9/7 at 1.125 GHz and 8/7 and 13/10 at 1.2 GHz
(columns and lines). Seed 18 of both tops and seed 20 of the 1.125 GHz top
were started twice by two overlapping loops, and the second start emptied
the first's folder; those folders were deleted and are not counted,
although the first runs of seed 18 had passed. Seed 19 of the 1.125 GHz top
counts; that of the 1.2 GHz top was stopped.

Run 40: the six configurations at 02c7499
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean clone of
02c7499 took 193.7 minutes and ended with exit 0:

.. code-block:: text

   signoff: subcarrier_eq PASS
   signoff: cursa_eq PASS
   signoff: subcarrier_eq_1g2 PASS
   signoff: cursa_eq_1g2 PASS
   signoff: subcarrier_eq_t3 PASS
   signoff: cursa_eq_t3 PASS
   signoff: every sign-off run passed or is open on its pending rows alone, and every check passed

It synthesized the four-tap netlists with release 1.5's hashes, rebuilt
release 1.4.1's base from ccb96b9 with its four hashes checked, made the
change in metal only at both tops and gave the same four ``final.def``
files as release 1.5 (2b324b6e..., b17e565d..., 8a50ea01..., 117cd6c2...).
The derivative's ``final.def`` files are run 39's, byte for byte
(e789dacb... for the partition and ab8975b5... for the top).
``runs/signoff.csv`` came out unchanged, the derivative's rows included. The project's checks of the 1.125 GHz grade,
the 1.2 GHz grade and the derivative (``CHECK_VARIANT=t3``) passed, and
every bad case failed with its message. ``runs/excerpts/`` holds the
verdict lines of every level (``signoff_LEVEL.txt``), the check lines
(``checks.txt``) and the derivative's clock report
(``clock_report_t3.txt``).

``make handoff HANDOFF_FROM=<run 40's build>`` from a clean clone of
4bc4dd3, whose hand-off rules are the release commit's, collected 80 files,
the views of the six levels with the six clock reports, and wrote a
manifest of a clean tree. Every sign-off run was found with the layout that
is handed off. The read-back of the derivative's abstracts passed: the
partition's 158 pins keep their edges, order, directions and layers, and
the top's 416 pins their edges, order and directions, with 20 south pins on
the other of M3 and M5.

The drc-window classes and their bad cases (``scripts/drc_windows.py
--regions``, the runs of different layout versions) came after the release
commit. Their five bad cases were run on the merged tree and failed with
their messages, and their counts above are of run 39's layouts, which run
40 rebuilt byte for byte.

Not run or left open
--------------------

* DRC windows of the derivative that no run checked: 5 of the partition's
  60 (three over its capture RAMs, inside ``make drc-clip``'s box) and 128 of
  the top's 276, among them 3 channel windows of fill and taps and 18 over
  capture RAMs, which the two clips of the top cover.
* 2 (1.125 GHz) and 2 (1.2 GHz) windows of release 1.5's tops crossed by a
  rerouted net are checked by no run (DRC windows above).
* The project's static drop check gives M8 and M9 the extraction rules'
  resistance, far under the sign-off command's 0.4 ohm a square, so it read
  0.85% where the sign-off run read 3.63% and missed the derivative's VSS
  fault. It does not stand in for the sign-off drop.
* The ECO stage aims the east-edge arrival on the flow's extraction, which
  reads 3.6 ps (SS) and 2.5 ps (FF) earlier than the sign-off extraction.
  The sign-off figures are 1.9 and 2.9 ps after the targets, inside the 5
  ps.
* The bench weaknesses of step one stand (``tb/README.rst``), and no
  derivative bench or model changed.
