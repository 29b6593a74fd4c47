Runs 29 to 32: release 1.4, the 1.2 GHz grade beside the 1.125 GHz grade
=========================================================================

Release 1.4 adds a 1.2 GHz speed grade of the same RTL, ``clk`` at 833 ps,
with the die, pins, pin order, partition places and RAM places of release
1.2, beside the 1.125 GHz grade, which is release 1.3's layout to the byte.
The grade's levels are ``subcarrier_eq_1g2`` and ``cursa_eq_1g2``, built from
the same synthesized netlists. Timing closed on the first layout at 833 ps,
with the flow's own repair and no change to the RTL, the constraints'
structure or the pipeline. One flow setting was then added for the
partition's clock tree, because the first layout clocked the east-edge
registers 23.6 ps after the target that carrier recovery is timed to, and
the top's tree was made to read its own grade's partition view.

Path table at 833 ps
--------------------

Before any change, release 1.3's routed partition (run 28's layout) was
timed at 833 ps on its own sign-off parasitics, with the grade's
constraints (``make path-table PATH_NAME=release13_partition_833
PATH_LEVEL=subcarrier_eq_1g2 PATH_STAGE=final PATH_BUILD=... PATH_SPEF=...``).
Every endpoint under zero, by unit and pipeline stage, with the cells on
the worst path and the SLVT share of the cells on the class's paths:

.. code-block:: text

   Setup paths of subcarrier_eq_1g2 at final, SS, SS.spef, 119 endpoints under 0 ps
   cell area 2860.0 um2 against 2897.0 um2

   class                  under    < 0    worst  depth   SLVT
   butterfly stage1          59     59    -31.2     20    56%
   derotator                 28     28    -29.0     21    48%
   gradient_accumulator      21     21    -24.9     22    43%
   error_sign                 4      4    -20.9     19    30%
   butterfly stage2           4      4    -15.1     25    31%
   butterfly stage3           3      3    -14.5     25    42%

No RAM path, port path, slicer, tap bank, capture or sample-delay endpoint is
under zero. The worst path of each class runs from a register of the stage
before, through 19 to 25 cells, mostly full adders. The partition's cells
fill 2,860.0 um2 of the 2,897 um2 that 56% of its core allows. Release 1.3's
top, timed the same way with its partition views, has no endpoint under
zero at 833 ps. Its least slack is 36.9 ps on the tap store RAM reads into
the tap broadcast, whose RAM views are typical only, then 49.6 ps on the RAM
writes and 54.9 ps on the phase inputs.

The same netlists laid out at 833 ps (run 29, commit 445d28a) were judged at
placement and after the tree with the flow's estimate, with 25 ps as the
margin that routing took from the flow's slack in release 1.3 (29.3 ps after
the tree, 20.8 ps routed):

================== ========== ========== ============ ========== ======= =====
Stage              Endpoints  Worst      Worst class  Cell area  Util.   SLVT
                   under 25   (ps)                    (um2)              cells
================== ========== ========== ============ ========== ======= =====
placement          62         +12.7      derotator    2,728.5    52.95%  22.7%
clock tree         6          +24.2      butterfly 3  2,854.8    55.24%  28.2%
routed, sign-off   0 under 0  +31.1      -            2,873.0    55.57%  30.0%
================== ========== ========== ============ ========== ======= =====

Measures
--------

Each class closed by the flow's own setup repair at the grade's period: at
placement, after the tree and after routing it swaps cells to the SLVT
flavour, which shares the footprint, before it sizes or buffers. On the
classes of the table the SLVT share of the path cells rose from 30 to 56%
to 46 to 79%, and the cell area by 13 um2 in run 29 and by 0 um2 in run 30.
No useful skew and no retiming was needed, so the specification's stage
table and the chain table stand as they are.

================================ ========== ========== ========== ========== ============
Figure                           Release    Run 29     Run 30     Run 31     Stage
                                 1.3 at 833 (first)    (leaves)   (top view)
================================ ========== ========== ========== ========== ============
Partition setup at SS (ps)       -31.2      +31.1      +35.5      +35.5      sign-off
Partition hold at FF (ps)        +5.9       +6.0       +1.4       +1.4       sign-off
Top setup at SS (ps)             -          +20.9      +53.1      +57.7      sign-off
Top hold at FF (ps)              -          +7.3       +8.7       +8.6       sign-off
Flat setup SS / hold FF (ps)     -          +15.8/+6.0 +31.8/+6.1 +31.8/+6.4 sign-off SPEF
Partition cell area (um2)        2,860.0    2,873.0    2,859.7    2,859.7    finish
Partition SLVT share             18.3%      30.0%      31.3%      31.3%      finish
Partition tree depth, latency    4-5,       5-6,       4-5,       4-5,       clock tree
                                 162-184 ps 181-193 ps 164-187 ps 164-187 ps
Delay buffers, partition pins    1          2          2          1          top tree
East-edge arrival, SS / FF (ps)  285.4/     309.0/     283.7/     284.1/     clock report
                                 165.8      178.3      166.3      166.6
Flat skew, SS (ps)               70.7       88.9       69.6       50.1       clock report
Top hold buffers                 7.03%      -          7.82%      8.53%      layout
================================ ========== ========== ========== ========== ============

Run 29 met timing at both levels, but its partition tree had a sixth level
and 20 ps more insertion at SS (12 ps at FF) than release 1.3's. The top
balances its registers against the partitions' view insertion, so its
partition pins got a second delay buffer, every register came later, and
the east-edge registers arrived at 309.0 ps at SS and 178.3 ps at FF, outside
285.4 and 165.8 ps +- 5. The tree builder's own clusters gave the extra
level. Three trials were judged after the partition's tree alone: register
leaves of up to 40 clock pins (``-sink_clustering_size 40``) gave four to
five levels and 164 to 187 ps; a longer distance between buffers changed
nothing; clusters of at most 60 um across gave four to six levels and 176
to 191 ps. The first was taken (commit 2b7ba6f). Its repair used more SLVT
cells (31.3% of the partition's cells against the limit of 32%) and no more
area, and the hold margin of the partition's scan input port fell to +1.4
ps, which the flat timing of both levels meets with +6.4 ps.

The first whole release run, on commit 2de5381 with run 30's flow, built a top of the 1.2 GHz
grade that differed from run 30's from the clock tree on, with every input
of that stage the same. The top's tree delays each partition clock pin by
half the spread of the partition view's clock insertion, and read that view
from ``build/subcarrier_eq`` whatever the grade: run 30 found a stale view
there from an earlier build (spread 89.6 ps, two delay buffers), and the
release run the 1.125 GHz grade's (62.2 ps, one buffer). The run was
stopped, and the top now reads its own grade's partition (commit 1b5c9fd,
run 31): a spread of 40.2 ps and one delay buffer, the east-edge registers
at the domain's mean, 284.1 ps at SS and 166.6 ps at FF, and a flat skew of
50.1 ps at SS. The 1.125 GHz grade reads the same folder as before, and its
DEF files are release 1.3's byte for byte.

Bench at 833 ps
---------------

Every bench run at 833 ps passes except ``+test=converge +seed=2`` of the
top's bench, on the RTL as on both netlists. Its three models take the
control crossing lag as 1 cycle, half and all of the specification's 8
``ring_clk`` periods (1, 47 and 95 cycles at 833 ps), and the test changes
STEP where it expects the lag not to show. At 833 ps an adaptation window
after the last STEP write commits at a cycle that none of the three gives,
and the run stops at 6,834.8 ns. The run passes at 889 ps, and fails or
passes at nearby periods (0.850 and 0.830 ns fail, 0.840 and 0.820 pass)
with the same RTL. ``make lag-sweep CHECK_GRADE=1g2`` runs it with the
middle model's lag set by a plusarg:

.. code-block:: text

   lag_sweep: middle lag 1: BENCH FAIL at 6248.3 ns
   lag_sweep: middle lag 2: BENCH FAIL at 6248.3 ns
   lag_sweep: middle lag 4 to 24: BENCH PASS
   lag_sweep: middle lag 28, 36, 47, 60: BENCH FAIL at 6834.8 ns
   lag_sweep: middle lag 95: BENCH FAIL at 6248.3 ns
   lag_sweep: PASS design and models agree with the middle model at lags 4,8,12,16,20,24 of 13 tried

The design's crossing lag is therefore inside the bound, and the fault is
that the bench samples three lags where the lag decides. The bench and
models are locked, so the run stays as it is and fails. The run, the two
gate-level runs of it and the coverage and mutant checks, which stop on a
failing run, stand in ``signoff/pending`` for both 1.2 GHz configurations,
which therefore end SIGNOFF OPEN, not PASS. The RTL is the 1.125 GHz grade's,
whose coverage and mutant checks pass.

Review findings
---------------

* Metal-only order. From an empty build folder, ``make -n -o
  build/base/checked gds-cursa_eq LAYOUT_cursa_eq=metal BASE_COMMIT=07d69ae``
  lists synthesis, the patch, the partition's stages and views, then the
  metal stage and the GDS merges:
  ``synth cursa_eq, patch, synth subcarrier_eq, floorplan ... finish
  subcarrier_eq, views subcarrier_eq, metal cursa_eq, gds subcarrier_eq, gds
  cursa_eq``.
* RAM gates in shift. ``make ram-gate-shift`` counts 100 edges in 100 shift
  cycles at all 18 RAM clock pins of both grades with every RAM idle, and 0
  at the 10 gated pins in reset. With the test enable of every RAM gate tied
  low it names the 10 gated pins that saw no edge. The run forces every RAM
  enable low, because the enables follow scan flops and toggle in shift, so
  it shows the test-enable path and not that shift leaves the RAMs idle.
* Views on the flow's extraction. ``make port-extraction`` on release 1.3's
  partition: the flow's extraction and the sign-off extraction differ by at
  most 4.5 ps on any port group at any corner, with 94.6 ps or more of port
  setup slack at 889 ps and 72.2 ps at 833 ps, so the views stay on the
  flow's extraction (Integration notes, section Views and the sign-off
  extraction).
* Sampled DRC. Seeds 2 and 3 of the sign-off drc ran on each final layout
  of both grades (``make drc-seeds DRC_LEVEL=NAME DRC_SEEDS="2 3"``), and
  ``make drc-coverage`` counted the windows that some run checked. The
  1.125 GHz grade's runs are in ``drc_seeds_1_125.rst``. Every run passed
  with no judged marker.

================== ============= ============= ==================== ==========
Level              Sign-off seed With seed 2   With seeds 2 and 3   Result
================== ============= ============= ==================== ==========
``subcarrier_eq``  36 of 66      49 of 66      52 of 66             pass
``cursa_eq``       65 of 325     99 of 325     120 of 325           pass
``sc_eq_1g2``      36 of 66      49 of 66      52 of 66 (85.6%)     pass
``cursa_eq_1g2``   65 of 325     98 of 325     121 of 325 (43.4%)   pass
================== ============= ============= ==================== ==========

  The 1.2 GHz grade's seed runs read run 31's layouts, which run 32
  rebuilt byte for byte. The top's seeds ran again on run 31's top, and
  the first seeds of run 30's top (97 and then 120 of 325 windows) passed
  too. 14 windows of each partition, 205 of the 1.125 GHz top and 204 of the
  1.2 GHz top were checked by no run.

Figures
-------

The 1.125 GHz grade of release 1.4 is release 1.3's layout, and the figures
of both grades of release 1.4 are run 32's.

====================================== ============== ============== ==============
Figure                                 Release 1.3    1.4, 1.125 GHz 1.4, 1.2 GHz
====================================== ============== ============== ==============
Partition power (TT, workload)         14.252 mW      14.252 mW      15.278 mW
Top power                              98.456 mW      98.456 mW      105.07 mW
Partition setup SS / hold FF           +24.9 / +5.9   +24.9 / +5.9   +35.5 / +1.4
Top setup SS / hold FF                 +79.2 / +8.3   +79.2 / +8.3   +57.7 / +8.6
Flat setup SS / hold FF                +24.8 / +6.3   +24.8 / +6.3   +31.8 / +6.4
Flat skew SS / FF                      70.7 / 37.9    70.7 / 37.9    50.1 / 21.6
Flat insertion SS / FF                 341.2 / 192.3  341.2 / 192.3  330.0 / 187.8
East-edge arrival SS / FF              285.4 / 165.8  285.4 / 165.8  284.1 / 166.6
Port skew, top / partition (SS)        5.9 / 14.6     5.9 / 14.6     7.4 / 10.4
Hold buffers, overall / top            4.45 / 7.03%   4.45 / 7.03%   4.16 / 8.53%
SLVT, overall / partition              17.21 / 18.3%  17.21 / 18.3%  28.36 / 31.25%
Partition utilization                  55.33%         55.33%         55.33%
Partition drop VDD / VSS               0.29 / 0.28%   0.29 / 0.28%   0.39 / 0.33%
Top drop VDD / VSS (sign-off)          1.24 / 1.41%   1.24 / 1.41%   1.34 / 1.50%
Top drop, own check at spec power      1.15%          1.15%          0.78%
Spare clusters, partition / top        24 / 29        24 / 29        24 / 28
Widest channel                         11.98 um       11.98 um       11.98 um
Scan chains                            2 + 10, same   2 + 10, same   2 + 10, same
Throughput, refresh (bench)            4.0, 391       4.0, 391       4.0, 391
Mutants, coverage                      pass           pass           not measured
====================================== ============== ============== ==============

Times in ps. The 1.125 GHz grade's figures are run 27's, whose layouts run
32 rebuilt byte for byte. Power rests on the RAMs' typical
views and the specification's macro power.

Run 32
------

Run 32 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean
clone of the release commit 1b5c9fd, in 86 minutes. It built all four
layouts from the RTL, with these ``final.def`` SHA-256:

================== ==================== =========================================
Level              SHA-256 (first 16)   Against
================== ==================== =========================================
``subcarrier_eq``  2b324b6ea0780b18     release 1.3 (run 28), the same
``cursa_eq``       ca32666cf839c065     release 1.3 (run 28), the same
``sc_eq_1g2``      8a50ea018aa74ccd     run 30 and run 31, the same
``cursa_eq_1g2``   ec70b2292545b144     run 31, the same
================== ==================== =========================================

The verdicts were PASS for ``subcarrier_eq`` (29 passed) and ``cursa_eq``
(30 passed), and OPEN for ``subcarrier_eq_1g2`` (25 passed; open bench,
coverage, mutants, gatesim) and ``cursa_eq_1g2`` (25 passed; open bench,
coverage, mutants, gatesim, and levels, which follows the partition's
OPEN). Every project check of both grades passed and every bad case failed
(``excerpts/checks.txt``). The record check wrote the figures of the two new
configurations to ``signoff.csv``, and those of the 1.125 GHz grade are
unchanged. The verdict lines of each configuration are in
``excerpts/signoff_NAME.txt`` and both grades' clock reports in
``excerpts/clock_report.txt`` and ``excerpts/clock_report_1g2.txt``.

``make handoff`` in the release checkout first failed: the manifest script
read a grade's folder as the module's name when it checked the views,
because the hand-off rule gave it the grades only for its sign-off check.
With that fixed (the record commit), it was run again in the same checkout. It
built nothing again, collected 54 views of the four levels and the four
clock reports, and wrote a manifest of a clean tree at commit e359f5a. The
sign-off check of the hand-off names each run: ``subcarrier_eq`` and
``cursa_eq`` PASS, ``subcarrier_eq_1g2`` and ``cursa_eq_1g2`` OPEN.

``.ci/run`` on e359f5a, with an empty home folder and only ``PATH`` set,
passed in 9 minutes 44 seconds.
