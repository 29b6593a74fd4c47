Runs 37 and 38: release 1.6 step one, the three-tap derivative synthesized, outlined and placed
===============================================================================================

The derivative is the same design with ``NUM_TAPS`` at 3, for links that
need fewer taps, as the levels ``subcarrier_eq_t3`` and ``cursa_eq_t3`` at
the 1.125 GHz grade. Run 37 is its first synthesis, its outline and its
placement, with the benches and models made to serve both tap counts, the
checks that show the four released configurations unchanged, and the
findings of the release 1.5 review. Run 38 is the whole ``make signoff``
of the four released configurations from a clean checkout of 43b1693. The
derivative is not routed or signed off here: its full pass is the next
step.

Source
------

The only RTL change (commit 2509f4d) gives the partition's ``NUM_TAPS`` its
default from the define ``CURSA_NUM_TAPS``, 4 when not given, because the
sign-off bench may not override a parameter. The derivative's design
descriptions set it for the design and the bench
(``scripts/grade_design.py --define``). Synthesis and the equivalence
reference take the defines of the level's design description
(``scripts/design_defines.py``), as the period sweep, the side-by-side runs,
the RTL X check and the crossing delay steps do (``scripts/design_description.py``).
A malformed entry stops each of them (``tests/cases/design_defines_list``).

Four-tap netlists
-----------------

Synthesis of the four-tap levels at this commit gives the netlists of the
release checkout of 8da490f (run 36's build), byte for byte:

============== ============================= ==================
Level          SHA-256 of the netlist        Run 36 (8da490f)
============== ============================= ==================
subcarrier_eq  91fcba8a6ee103d4...           the same
cursa_eq       a3ac3f187f63ba85...           the same
============== ============================= ==================

Every layout stage of the partitions then ran again, since the flow's
scripts changed, and so did the change in metal only of both tops. All four
``final.def`` files are release 1.5's: 2b324b6e..., 8a50ea01...,
b17e565d... and 117cd6c2....

First synthesis
---------------

============== ========= ========== =========== ================================
Level          Cells     Registers  Area (um2)  Note
============== ========= ========== =========== ================================
subcarrier_eq  16,726    2,607      2,555.4     four-tap, this commit
subcarrier_eq  13,593    2,175      2,110.7     ``CURSA_NUM_TAPS=3``
_t3
cursa_eq_t3    5,707     1,745      2,092.6     the four-tap top's netlist
============== ========= ========== =========== ================================

The top's netlist is the four-tap top's (a3ac3f18...), because the
partition is a black box there and the top's own RTL does not depend on the
taps. The derivative is 4 x 13,593 + 5,707 = 60,079 cells, against 72,611
for the four-tap part at the same commit. The locked ceilings are 44,000 and
18,000.

The planned size is about 13,600 cells a partition and 5,700 at the top
(specification, Three-tap derivative), beside the four-tap part's 17,000
and 6,100 of release 1.0's first synthesis.

Outline
-------

The partition's core holds its scan netlist, each flop at its scan twin's
area, grown by the growth of the four-tap partition of release 1.5, plus the
two capture RAMs, at 54%:

========================================== =====================
Figure                                     Value
========================================== =====================
Four-tap scan netlist (release 1.5)        2,595.0 um2
Four-tap cells and taps, routed and spared 2,885.5 um2 (55.33% of 5,532.5 um2 with the RAMs)
Growth                                     11.2% (``outline_growth`` 1.112)
Derivative scan netlist                    2,118.8 um2
Capture RAMs                               175.6 um2
Core at 54%                                4,688.2 um2
Rows                                       188 (184 in the core), 50.76 um
Partition die                              95.472 x 50.760 um
Top die                                    226.644 x 117.420 um, 26,613 um2, 1.93 to 1
========================================== =====================

At 200 rows the partition would be about 89.7 um wide and the die about 215
by 124 um, 1.74 to 1, under the 1.8 minimum. At 188 rows the room beside
each 33.6 um register file is 17.16 um (20.4 um in the four-tap part), and
the west partitions' symbol and phase pins keep within 17.1 um of the row
channel. The first placement of the top at the four-tap part's fence
offsets failed legalization (1,511 sites short): the ring, its crossings and
the monitor had 403 um2 of fence for 349 um2 of cells, because the narrower
partitions shorten the row channel east of the crossing. The derivative's
ring fence starts 33 um east of the vertical channel (42 um), and the
sparse band at the crossing shrinks from 40 to 31 um, which gives the fence
509.8 um2, 68.5% full (four-tap part: 523.5 um2, 65.5%). Every channel
measures under 12 um (11.856 to 11.976 um), and ``layout_targets.tcl`` on
the placed top passes (aspect 1.930, die 26,612.5 um2). The bump map has
8 x 4 sites, 16 bumps a rail.

The pin placer first put every pin group on its four-tap edge in the four-tap
order of groups, but ordered the pins within each group freely. The floorplans
now deal the pins to the places that the pin placer chose in the order of the
four-tap level's reference, and ``make pin-order`` passes on both levels
(158 and 416 pins), with its bad case failing.

Placement
---------

======================== ================= =================
Placed (SS, estimate)    subcarrier_eq_t3  cursa_eq_t3
======================== ================= =================
Cells                    14,438            8,493
Cell area                2,221.8 um2       1,262.3 um2
Utilization              51.57%            83.32% (channels)
Worst setup              +30.8 ps          +78.4 ps
TNS                      0                 0
======================== ================= =================

The figures are the placement stage's own, at SS with the scan flops, the
clock gates, 5% OCV derates and 27 ps of setup uncertainty in. Both levels
meet setup at placement, well inside the 5% of the period (44 ps) by which
placement may miss it. The limiting classes
(``make path-table PATH_STAGE=place``):

.. code-block:: text

   class                         under    < 0    worst  depth   SLVT
   butterfly stage1                 75      0     30.8     18    63%
   butterfly stage2                 23      0     38.9     19    30%
   derotator                        28      0     39.4     24    54%
   error_sign                        4      0     46.3     19    46%
   gradient_accumulator             47      0     46.3     23    65%
   butterfly stage3                  7      0     46.9     28    41%
   (top) tap_broadcast              42      0     78.4     30    92%
   (top) RAM write                  57      0     79.7     30    90%

They are the four-tap part's classes, with the three-tap filters a little
shallower. ``make congestion`` on the clock-tree stage of both levels ends
with no overflow (21.1% and 10.6% of the tracks in use).

The top's placement reads the partition's timing views, which the flow
writes from the partition's final stage, so the partition ran on through
its tree, routing and finish in the same build. Those stages are not judged
here, and only the placement and the global route above are.

Early checks, equivalence
-------------------------

.. code-block:: text

   signoff run signoff/subcarrier_eq_t3.toml --early build/subcarrier_eq_t3/place.def
   PASS  lock 2 of 2, placement 2 of 2, constrained 19 of 19, exceptions 3 of 3, sdc 20 of 20
   signoff run signoff/cursa_eq_t3.toml --early build/cursa_eq_t3/place.def
   PASS  lock 2 of 2, placement 2 of 2, constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21

``make equiv-subcarrier_eq_t3`` proves the placed partition equal to the RTL
with ``CURSA_NUM_TAPS=3`` (EQUIVALENT, 14 s), and ``make
equiv-cursa_eq_t3`` the placed top (EQUIVALENT). The same partition netlist
against the RTL without the define is not equivalent (492 registers without
a partner), which ``make equiv-bad-subcarrier_eq_t3`` expects.

Benches and models
------------------

Both models and both benches take the taps per filter from
``CURSA_NUM_TAPS`` (commit 1927f88 and after). The partition model holds tap
3 of each filter at zero, takes no write to it and returns a zero gradient
for it. Under the define the benches print ``FIGURE taps_per_filter 3``.
The partition bench's random stimulus already wrote every tap index with
nonzero values, and a new check fails a run in which some index never had a
nonzero value committed (276 to 347 a filter at three taps).

================================================================== ======================================== ========
Run (``signoff run ... -j 4``)                                     Result                                   Time
================================================================== ======================================== ========
``subcarrier_eq_t3`` lock, design, bench, coverage, mutants        5 pass; lines 738/738, branches          412 s
                                                                   594/594; mutants 30/30, 20/20 control
``cursa_eq_t3`` lock, design, bench                                3 pass; ``bench_taps_per_filter=3``      132 s
``subcarrier_eq`` lock, design, bench, coverage, mutants           5 pass; 100/100; 30/30, 20/20            448 s
``cursa_eq`` lock, design, bench, coverage, mutants                5 pass; 100/100; 100%, 95% (survivor     592 s
                                                                   ``capture_control.sv:43``)
``subcarrier_eq_1g2``, ``cursa_eq_1g2`` lock, design, bench        3 pass each                              193, 176 s
================================================================== ======================================== ========

The derivative's lines, branches and kill rates equal the four-tap part's.
Code that the parameter switches off is not counted: at three taps the
``g_used`` blocks of taps 3, 7, 11 and 15 in ``tap_bank``, those of N = 3 in
``gradient_accumulator``, and in ``butterfly_fir`` the ``g_tap`` block of
n = 3 and the last pass of the partial-sum loop; at four taps the
``g_unused`` blocks of the three modules.

``make four-tap-compare`` runs the top bench's twelve runs at 0.889 and
0.833 ns and the partition bench's four, on this tree and on 8da490f's RTL,
models and benches (``git archive``), and compares the logs line for line:
all 32 runs give the same 738 lines. Its bad case
(``tests/cases/four_tap_extra_line``) fails with "line 2 changed".
``make period-sweep CHECK_RTL_LEVEL=cursa_eq_t3`` ran the derivative's top
bench at the 13 periods of the sweep: 156 of 156 runs pass (6 min 22 s).

``make bench-bad`` (17 s):

======================== ================================================= ==========================================
Case                     Change                                            Failure
======================== ================================================= ==========================================
``t3_tap3_used``         tap bank and filter use tap 3 at three taps       partition bench: "symbol valid 1 data
                                                                           1ec3e2d7, model expects 1 1ec3e3c8"
``t3_tap3_gradient``     a gradient returned for tap 3                     partition bench: "gradient 1 3 3f74 3f3c,
                                                                           model expects 1 3 0000 0000"
``t3_tap_stride``        ``tap_real[NUM_TAPS*f + n]`` for                  top bench, workload: "design and model
                         ``tap_real[4*f + n]``                             disagree at cycle 130"
``t3_no_define``         the derivative's limits, a bench without the      ``goals``: "this run measured no figure
                         define                                            bench_taps_per_filter", SIGNOFF FAIL
======================== ================================================= ==========================================

Weaknesses: the benches print the figure whenever the count is not 4,
since the RTL gives the define its default ahead of the bench. The top
bench cannot see a partition that uses tap 3 or returns a gradient for it;
only the partition bench catches those. The comparison drops the tree path
and line number of the simulator's warnings, and runs on the project's
simulator, not on the sign-off command's.

Findings of the release 1.5 review
----------------------------------

Crossing bench
~~~~~~~~~~~~~~

``crossing_tb`` (``tests/crossing_tb.sv``, ``make crossing-bench``) drives
the control and status crossings alone and judges the words at their
boundaries: the newest control word must be in use by the first ``clk``
edge at or after its serve plus 80 ns, the main domain may use only words
that the ring copy held and never an older one, and the status word that
the ring side reads must be no older than 80 ns, held by the main side and
never older than one read before. It runs 8 seeds (each with its own
``ring_clk`` phase) at each of the sweep's 13 periods, in 12 s on two
cores, and gives the same lines under Verilator. On the RTL all 104 runs
pass, with the latest control take at 62.4 to 62.7 ns and the oldest status
read at 68.4 to 68.6 ns.

``make crossing-steps`` delays the main side's request by 0 to 12 ``clk``
cycles. The latest take in ns, over 8 seeds:

======== ======= ====== ====== ====== ====== ==========
Period   Delay 0 8      9      10     12     Fails from
======== ======= ====== ====== ====== ====== ==========
0.800    62.4    68.8   69.6   90.4   92.0   10
0.833    62.5    69.1   70.0   90.8   92.5   10
0.850    62.5    69.3   90.1   91.0   92.7   9
0.889    62.6    69.8   90.6   91.5   93.2   9
0.900    62.7    69.9   90.8   91.7   93.5   9
======== ======= ====== ====== ====== ====== ==========

So the bench fails from the delay at which the bound breaks, 10 cycles at
0.833 ns and 9 at 0.889 ns, where the top bench reported from 21 and 22
(``tb/README.rst`` holds the table of all 13 periods). The bad cases
``crossing_late_9`` (fails 48 of 104 runs, at 0.850 and 0.870 to 0.900 ns)
and ``crossing_late_10`` (103 of 104) fail with "reached the main domain
90.3 ns after its serve, later than the 8 ring_clk periods", and
``crossing_kept_earlier``, ``crossing_went_back``, ``crossing_bit_changed``,
``status_ack_late``, ``status_went_back`` and ``crossing_unbuilt`` fail
with their own messages, in ``checks-bad``. Weaknesses: the bench tests the
two modules alone (the word's wiring at the top is the top bench's), has no
reset during traffic, no metastability, judges status age at every
``ring_clk`` edge rather than at a ring read, allows the top bench's one
cycle of slack at the deadline, and does not check a lower bound of the
crossing time.

Hand-off from another checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sign-off report names its inputs by their paths in the checkout of its
run, and a top changed in metal only names two files that end in
``cursa_eq/final.def``, its own and its base's. The manifest script told
them apart by the source layout's path relative to the current checkout, so
``make handoff HANDOFF_FROM=DIR`` failed at both tops from any other folder.
It now looks the layout up under ``[files] def`` of ``signoff/LEVEL.toml``
(commit 1fada2f). From a second clean checkout of 8da490f whose build is
run 36's, at commit 2396f17:

.. code-block:: text

   make handoff HANDOFF_FROM=.../rel15_checkout/build
   handoff_manifest: sign-off run of cursa_eq: PASS in .../signoff/cursa_eq, layout final.def b17e565d2dbf
   handoff_manifest: sign-off run of cursa_eq_1g2: PASS in .../signoff/cursa_eq_1g2, layout final.def 117cd6c20301
   handoff_manifest: PASS (54 files, commit 2396f17e2a8b, clean tree), manifest in build/handoff/manifest.txt

The manifest's table of 54 files, with their sizes and hashes, is that of
run 36's own hand-off. The manifest records the commit of the checkout that
it is run from, not the release's. The bad case ``handoff_metal_base`` hands
off a base's layout at one top and a run that records only its base's at the
other, and the old lookup passed the second.

DRC windows crossed by rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 6 to 13 of the sign-off drc ran on release 1.5's tops (run 36's
layouts, ``make drc-seed-N`` from a clean checkout of 8da490f, two runs of 2
threads side by side, about 20 minutes each), and every run passed. The
windows crossed by a net that release 1.5 rerouted, counted with
``scripts/drc_windows.py`` over run 36's drc, seeds 2 to 5 and the new
seeds:

======== ===================== =====================
After    1.125 GHz, unchecked  1.2 GHz, unchecked
======== ===================== =====================
seed 5   18 of 94              16 of 93
seed 6   16                    14
seed 7   13                    13
seed 8   12                    12
seed 9   11                    9
seed 10  10                    8
seed 11  10                    8
seed 12  9                     7
seed 13  7                     5
======== ===================== =====================

So 7 windows at 1.125 GHz (columns and lines 4/7, 5/7, 8/7, 9/7, 10/7, 13/9,
22/7) and 5 at 1.2 GHz (8/7, 10/7, 13/9, 13/10, 22/7) were checked by no
run. The sample is far from even: over the 13 runs, windows less than 10%
under a partition or register file were checked 8.5 times each, and those
80% or more under one 1.2 times, about 9% a run. Every window left is 87
to 89% under a partition, and the rerouted wires in it run in the strip of
channel at its edge. Clearing them would take some 20 to 30 more seeds a
top, 7 to 10 hours at two runs side by side, which this step did not spend.

Continuous integration
----------------------

``make ci`` now adds the derivative partition's lock, design, bench,
coverage and mutants as one more side-by-side part, the lock and design of
``cursa_eq_t3``, the derivative partition's placement with ``make
pin-order`` and its equivalence (and the case without the define), the
early checks of both derivative levels (the partition on its placement, the
top on its netlist, as the four-tap top), the four-tap comparison, the
derivative's bench bad cases and the crossing bench. ``.ci/run`` on 43b1693
from a clean clone, with an empty home folder and only ``PATH`` set, passed
in 720 s (12 min 0 s) while run 38 and two drc seed runs of 2 threads each
ran beside it; an earlier run on 114058d took 692 s under a similar load.
The longest part is the four-tap top's function checks (mutants done at 719
s). Every part fits within the 20 minutes, so none is left out.

The released configurations' function checks on 43b1693: ``subcarrier_eq``
and ``cursa_eq`` lock, design, bench, coverage and mutants pass in that CI
run (100% lines and branches; mutants 100%/100% and 100%/95%), and
``subcarrier_eq_1g2``, ``cursa_eq_1g2`` and ``cursa_eq_t3`` lock, design
and bench pass in runs of their own.

Run 38: the released configurations at 43b1693
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean clone of
43b1693 took 137.5 minutes and ended with exit 0:

.. code-block:: text

   signoff: subcarrier_eq PASS
   signoff: cursa_eq PASS
   signoff: subcarrier_eq_1g2 PASS
   signoff: cursa_eq_1g2 PASS
   signoff: every sign-off run passed or is open on its pending rows alone, and every check passed

It synthesized the four-tap netlists with the same hashes (91fcba8a...,
a3ac3f18...), rebuilt release 1.4.1's base from ccb96b9 with its four
hashes checked, made the change in metal only at both tops and gave the
same four ``final.def`` files as release 1.5 (2b324b6e..., b17e565d...,
8a50ea01..., 117cd6c2...). ``runs/signoff.csv`` came out unchanged. Every
project check of both grades passed (period sweep 156 of 156, the crossing
bench 104 of 104, scan shift, route and mask difference as in run 36), and
every bad case failed with its message, the new ones included (the crossing
bench's eight, the unreadable defines of three scripts and the pin order).
``runs/excerpts/`` holds the verdict lines of run 38. ``make handoff`` in
that checkout collected 54 views and the four clock reports with a manifest
of a clean tree at 43b1693. Its files are run 36's, except that the SPEF
files' DATE line and the GDS files' creation times differ.

Duplicates
----------

``duplicates --change --base 8da490f`` first listed nine pairs. Three were
fixed: the bench runner's own reader of the design description (now the
side-by-side reader, which also checks the defines), the two rules that run
a sign-off configuration that must fail (now ``expect_signoff_failure``),
and the list readers and runner options of the bench scripts. Seven pairs
are left and judged not worth a shared file: the crossing bench's
declarations and its ``ring_clk`` generator, which follow the sign-off
benches' (a shared include would tie the project's bench to the sign-off
benches, which are locked again for the next step), and five matches of
the scripts' closing verdict lines and ``__main__`` guard, which the tool
marks as boilerplate.

Not run or left open
--------------------

* The derivative's clock trees, routing, views and sign-off, and every
  figure that rests on them: timing after the tree, the east-edge arrival
  (target 285.4 ps at SS and 165.8 ps at FF, within 5 ps), power, drop, DRC
  and LVS. The partition's later stages ran in the build, because the top's
  placement reads the partition's views, and are not judged here.
* The derivative's die area is not yet locked as a goal of
  ``cursa_eq_t3``. The layout target check still holds a top to 31,500 um2.
* 7 and 5 windows crossed by release 1.5's rerouted nets are still
  unchecked (above).
* The benches print the taps figure whenever the count is not 4, and the
  top bench does not see tap 3 faults. The crossing bench's limits are
  listed above.
