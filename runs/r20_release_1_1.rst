Run 20: the whole sign-off of release 1.1
==========================================

Run 20 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit b484fbd, with an empty build folder and the default of 4 threads,
followed by ``make handoff`` in the same clone. That commit holds the spare
cells of run 19, the hand-off of the sign-off parasitics and the project's
spare check, and its flow is the flow of run 19.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cursa_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and every check passed
   handoff_manifest: PASS (26 files, commit b484fbdf0ebb, 1 changed paths), manifest in build/handoff/manifest.txt

The record check wrote the new figures to ``runs/signoff.csv`` and so
compared nothing. The one changed path of the hand-off's manifest is that
file. Every project check passed and failed on its own bad case
(``runs/excerpts/checks.txt``), and the hand-off's clock reports at SS and
FF are byte for byte the project check's. The whole build and both sign-off
runs took 34 minutes.

Both final DEF files are byte for byte those of run 19, which were built in
another checkout. These are the hashes that a later change in metal only
must find when it rebuilds its base (``flow/README.rst``):

=============== ====================================================================
Layout          SHA-256
=============== ====================================================================
subcarrier_eq   ``1220c2da3d8610307f8f7d90a22e7afab54547d303980c65dfa765cd36b7b910``
cursa_eq        ``a723b57b29dfdd483355160cbc2a2105d0afcfc4bdb11cde2725cbad87e98b3e``
=============== ====================================================================

The GDS files carry the date of their writing in their header, so only the
DEF files are compared.

The figures are those of run 19 (``r19_spare_cells.rst``). The drc check
of the release covered 36 of the partition's 66 windows and 65 of the top's
325, as ``scripts/drc_windows.py`` counts them on the run's folders:

.. code-block:: text

   drc_windows: 36 of 66 windows checked, 3750 um2 of 5704 um2 (65.7%)
   drc_windows: 65 of 325 windows checked, 7787 um2 of 30597 um2 (25.5%)

With the eleven partition runs of the seeds 2 to 12 of run 19, every one of
which passed, the partition's deck has covered 62 of its 66 windows:

.. code-block:: text

   drc_windows: 62 of 66 windows checked, 5274 um2 of 5704 um2 (92.5%)

Three runs of the top's drc with the seeds 2 to 4 (``signoff run
signoff/cursa_eq.toml --only drc --seed N`` on the layout of run 19) each
checked 65 windows and passed:

.. code-block:: text

   drc_windows: 136 of 325 windows checked, 14880 um2 of 30597 um2 (48.6%)

Four of the partition's windows were never drawn in twelve runs, and about
half of the top's die is not checked by the deck. ``.ci/run`` on the same commit, in another clean clone with an
empty home folder and only ``PATH`` set, passed in 9 minutes 30 seconds.

Run 21: the release commit
--------------------------

Run 21 repeated run 20 in a clean clone of commit f47eff3, the release,
which differs from b484fbd only in documents, run records and the comment
header of one measurement script that ``make signoff`` does not run.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cursa_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and every check passed
   handoff_manifest: PASS (26 files, commit f47eff389b1b, clean tree), manifest in build/handoff/manifest.txt

Both DEF files have the hashes above, the figures that the run wrote to
``runs/signoff.csv`` are those of run 20, and every result line of the
project's checks is that of run 20. The hand-off's clock reports equal the
project check's. The whole run took 28 minutes. ``.ci/run`` on the same
commit, in a clean clone with an empty home folder and only ``PATH`` set,
passed in 8 minutes 8 seconds.
