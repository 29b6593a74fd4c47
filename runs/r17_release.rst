Run 17: release 1.0
===================

Run 17 was ``make signoff`` in a clean clone of commit 999067c, the release,
with an empty build folder and the default of 4 threads, followed by ``make
handoff`` in the same clone. That commit adds to run 16's only documents,
the recorded figures, two wording changes and the sharing of the ECO
stage's procedures between the levels, which leaves both layouts the same.

.. code-block:: text

   SIGNOFF PASS subcarrier_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cursa_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every level and every check passed
   handoff_manifest: PASS (26 files, commit 999067cf5db3, clean tree), manifest in build/handoff/manifest.txt

The record check now compared the figures with those that run 16 wrote, and
passed at both levels. Both final DEF files are byte for byte those of run
16, and so are the sign-off figures and every project check's result line.
The GDS files differ only in the date in their header. The whole build and
both sign-off runs took 39 minutes.

The hand-off's clock report reads a skew of 66.7 ps and an insertion of
316.1 ps at SS, against 62.8 ps and 318.7 ps in the project's checks. The
hand-off computes it on the flow's own SPEF, which it hands off, and the
checks on the sign-off command's extraction.

``.ci/run`` on the same commit, in another clean clone with an empty home
folder and only ``PATH`` set, passed in 10 minutes 26 seconds.
