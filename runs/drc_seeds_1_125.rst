DRC on further seeds, 1.125 GHz grade
=====================================

The sign-off drc of release 1.3 checked 36 of the partition's 66 windows
and 65 of the top's 325, each with its default seed. The final layouts of
release 1.3 were checked again with the seeds 2 and 3 at both levels. The
layouts are those of run 28 (``final.def`` SHA-256 ``2b324b6e...b914`` for
``subcarrier_eq`` and ``ca32666c...8010`` for ``cursa_eq``), and the
default-seed windows are those of run 28's sign-off runs. Their files were
copied from the release build into the build folder unchanged, and each
seed run's ``report.json`` lists its inputs (three at the partition, five at
the top) with the SHA-256 that run 28's gives.

The seed runs were made with the rules of commit f387c18, two side by side
with 4 threads each, the top's seed first and then the partition's::

   make drc-seeds DRC_LEVEL=cursa_eq DRC_SEEDS=2 THREADS=4
   make drc-seeds DRC_LEVEL=subcarrier_eq DRC_SEEDS=2 THREADS=4
   make drc-seeds DRC_LEVEL=cursa_eq DRC_SEEDS=3 THREADS=4
   make drc-seeds DRC_LEVEL=subcarrier_eq DRC_SEEDS=3 THREADS=4
   make drc-coverage DRC_LEVEL=subcarrier_eq DRC_SEEDS="2 3"
   make drc-coverage DRC_LEVEL=cursa_eq DRC_SEEDS="2 3"

Each ``drc-seeds`` call runs ``signoff run signoff/LEVEL.toml --only drc
--seed N -j 4 --out build/drc_seeds/LEVEL/seedN``.

Results
-------

Every run passed, with no judged marker. The stock markers are those of
the rules that stock blocks break too, which the drc does not judge.

================= ============ ======= ======= ============= ======== ======
Level             Seed         Windows Judged  Stock markers Time (s) Result
================= ============ ======= ======= ============= ======== ======
``subcarrier_eq`` default (28) 36      0       14,695        890      pass
``subcarrier_eq`` 2            36      0       14,573        365      pass
``subcarrier_eq`` 3            36      0       14,803        366      pass
``cursa_eq``      default (28) 65      0       39,194        1,250    pass
``cursa_eq``      2            65      0       44,725        840      pass
``cursa_eq``      3            65      0       40,647        841      pass
================= ============ ======= ======= ============= ======== ======

The default-seed times are those of run 28, where the drc ran within the
whole sign-off run.

Windows covered
---------------

``make drc-coverage`` places each run's windows on the sign-off grid of
the level's die and counts them after each run:

.. code-block:: text

   drc_windows: grid of 11 by 6 windows of 9.602 by 9.000 um
   drc_windows: with build/signoff/subcarrier_eq/drc: 36 of 66 windows
   drc_windows: with build/drc_seeds/subcarrier_eq/seed2/drc: 49 of 66 windows
   drc_windows: with build/drc_seeds/subcarrier_eq/seed3/drc: 52 of 66 windows
   drc_windows: 52 of 66 windows checked, 4824 um2 of 5704 um2 (84.6%)
   drc_windows: grid of 25 by 13 windows of 9.878 by 9.531 um
   drc_windows: with build/signoff/cursa_eq/drc: 65 of 325 windows
   drc_windows: with build/drc_seeds/cursa_eq/seed2/drc: 99 of 325 windows
   drc_windows: with build/drc_seeds/cursa_eq/seed3/drc: 120 of 325 windows
   drc_windows: 120 of 325 windows checked, 13112 um2 of 30597 um2 (42.9%)

================= ============= ============= ===================
Level             Default seed  With seed 2   With seeds 2 and 3
================= ============= ============= ===================
``subcarrier_eq`` 36 of 66      49 of 66      52 of 66
``cursa_eq``      65 of 325     99 of 325     120 of 325
================= ============= ============= ===================

The area is that of the window files' boxes merged, which reach past their
windows, so it is a little above the share of windows checked.

What was not checked
--------------------

* 14 of the partition's 66 windows and 205 of the top's 325 have not been
  checked by any run of the deck on release 1.3.
* The 1.2 GHz grade's layouts were checked with the same seeds later, and
  their runs are in ``r29_release_1_4.rst``.
* Each seed run ran the drc alone (``SIGNOFF PARTIAL``, 1 passed), and
  nothing else was run on these layouts.
