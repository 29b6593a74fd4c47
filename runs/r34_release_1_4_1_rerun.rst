Run 34: release 1.4.1 on the tidied top model and bench
=======================================================

Run 33 signed off all four configurations on commit e93aaa3. The duplicate
listing of that tree then showed the top model's main-domain state written
out four times (the state type, the declarations, the copy into the state
and the copy back) and five request tasks of the same shape in the top
bench. Two commits change only those two files and the bench README, and
run 34 is the whole ``make signoff`` on the second of them, ccb96b9, which
is the release commit of release 1.4.1.

Change
------

The model declares its main-domain registers and the package's state type
from one field list (``CURSA_EQ_MAIN_STATE``) and copies them both ways
through one macro, whose two sides are named by a prefix, as it already did
for the partition model. The bench posts every request to the model
instances through one task. The partition model's state type still repeats
that model's declarations, because the partition model is locked.

The first commit (9fa6eb4) also answered every request in one process of
each instance, in place of one process for each kind of request. No verdict
changed, but Verilator then ran ``tap_limits`` more than four times slower,
close to the 40 s that the sign-off command allows a run. The second commit
(ccb96b9) restores the five processes. Times of ``+test=tap_limits +seed=8
+period_ns=0.889`` alone on an idle machine:

=========================================== ===========
Bench                                       Run time
=========================================== ===========
Run 33's build (e93aaa3)                    7.7 s
One process for every request (9fa6eb4)     34.0 s
One process for each kind (ccb96b9)         7.5 s
=========================================== ===========

On ccb96b9, all 156 runs of ``make period-sweep`` and the 96 runs of the four
crossing bad cases print the same lines as the same runs of run 33, apart
from the simulator's warnings, which name new line numbers. The bench
README's build and run times are measured again on this bench.

Run 34
------

Run 34 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean
clone of ccb96b9, in 148 minutes. CI and two bench-only sign-off runs ran on
the same machine during its first 11 minutes. The sign-off runs took 1,663,
1,962, 1,882 and 2,027 s. It built all four layouts byte for byte as runs 32
and 33:

================== ==================== =========================================
Level              SHA-256 (first 16)   Against
================== ==================== =========================================
``subcarrier_eq``  2b324b6ea0780b18     release 1.3, 1.4 and run 33, the same
``cursa_eq``       ca32666cf839c065     release 1.3, 1.4 and run 33, the same
``sc_eq_1g2``      8a50ea018aa74ccd     runs 31 to 33, the same
``cursa_eq_1g2``   ec70b2292545b144     runs 31 to 33, the same
================== ==================== =========================================

=================== ======= ================================ ========= ============ ============
Configuration       Verdict Checks                           Bench     Mutants      Line, branch
=================== ======= ================================ ========= ============ ============
``subcarrier_eq``   PASS    29 passed, 5 not applicable      12 + 4    100%, 100%   100%, 100%
``cursa_eq``        PASS    30 passed, 4 not applicable      12        100%, 95%    100%, 100%
``sc_eq_1g2``       PASS    29 passed, 5 not applicable      12 + 4    100%, 100%   100%, 100%
``cursa_eq_1g2``    PASS    30 passed, 4 not applicable      12        100%, 95%    100%, 100%
=================== ======= ================================ ========= ============ ============

The gate-level runs passed on the synthesized and the final netlist of
every configuration (24 of 24 items each). The top's one surviving mutant
is ``rtl/capture_control.sv:43``, as in every earlier release.
``signoff/pending`` is empty, and the record check left ``signoff.csv``
unchanged. Every project check of both grades passed, the period sweep
passed all 156 runs, and every bad case failed as it must, the four
crossing cases with the same counts and messages as in run 33
(``excerpts/checks.txt``, ``excerpts/signoff_NAME.txt``).

``make handoff`` in the release checkout collected 54 views of the four
levels and the four clock reports, with a manifest of a clean tree at
ccb96b9. ``.ci/run`` on ccb96b9 passed in 11 min 4 s, with an empty home
folder and only ``PATH`` set, while run 34 ran beside it.

What was not checked
--------------------

The list of run 33 stands (``r33_release_1_4_1.rst``, What was not
checked). The review draws of the mutants were not run again on this bench,
whose every run prints what run 33's printed.
