Runs 41 and 42: release 1.7, two RTL faults mended in every configuration
==========================================================================

Run 41 is the development of release 1.7 at the commits from 5bb936c to
90f4a9b: the two RTL faults mended, the benches that show them, the three
tops laid out afresh and their sign-off runs and project checks, with 4
threads a run. Run 42 is the whole ``make signoff SIGNOFF_ARGS=--record
THREADS=4 SIGNOFF_JOBS=3`` of all six configurations from a clean checkout
of the release commit 90f4a9b.

The faults
----------

STEP reset to 0x10B7, so the adaptation ran at shift 7 for 16 blocks and
then at shift 11, a tracking step 16 times coarser than the acquisition
step. STEP now resets to 0x107B.

The status crossing cleared its ring copy under ``ring_rst_n`` while the
handshake ran on through the ring reset, so a status read in the first frame
after a ring reset could return 0x0000 until the next transfer. The main
reset now reaches the ring domain through a two-flop synchronizer
(``u_status_crossing.u_main_reset_sync``), and the ring copy is cleared only
while both domains are in reset.

The locked top bench and model were run against three trees, in the
simulator at 0.889 ns, at four taps and at three (the same verdicts):

=============================== ======================================== ============================== ========
Run                             RTL of 56bb133                           STEP mended alone              5bb936c
=============================== ======================================== ============================== ========
``workload``                    fails, symbols differ at cycle 576       passes                         passes
``control_resets``              fails, "register 02 reads 10b7,          passes                         passes
                                expected 107b"
``resets``                      fails, symbols differ at cycle 365       fails, "status register 07     passes
                                                                         read 0000, which the main side
                                                                         did not hold in the last 8
                                                                         ring_clk periods"
``adapt_hold,phase_...``        fails, symbols differ at cycle 5366      passes                         passes
the other eight runs            pass                                     pass                           pass
=============================== ======================================== ============================== ========

Three of the four first failures on the old RTL are symbols adapted with the
old step, and the STEP mend alone clears them. With STEP mended alone, 8 of
the 24 reads after a ring reset returned 0000. ``make period-sweep`` then
passed all 156 runs of the four-tap part on 90f4a9b (0.800 to 0.900 ns and
both grades' periods), and all of the derivative's runs as well (``make
period-sweep CHECK_RTL_LEVEL=cursa_eq_t3``). ``make xcheck-rtl`` passes at
four and three taps.

The crossing bench never put a reset in its traffic. It now applies 40 ring
resets alone at 4 ``ring_clk`` periods, started at each edge of the status
handshake and after control serves, each followed by a status sample at the
first edge after it, and 60 main resets of 8 periods, 56 of them overlapping
a ring reset. On the RTL of 56bb133 all 104 runs of its sweep (13 periods,
seeds 1 to 8) failed with "the ring side reads status 0 in the first
ring_clk cycle after a ring reset, a word that the main side never held",
and on 5bb936c all 104 pass. The bad case ``status_ring_clear`` keeps that
failure in ``make checks-bad``.

The review survivor ``rtl/status_crossing.sv:71`` (a take at every edge
while the acknowledge is high) had been waived on the reading that 0 is a
legal status word. On the mended RTL it is equivalent: ``make
status-take-proof`` proves the two ring copies equal under the
specification's clocks and minimum reset lengths (about 7 s), with a cover
trace that reaches a clear after a word crossed, and fails on
``status_ring_clear``. The mutant also passed the new crossing sweep with
logs equal to the RTL's, the twelve top runs at four and three taps, and
``make side-by-side`` with no output differing.

``make four-tap-compare`` against release 1.5 now reports 10 of 32 runs
changed, all of them top runs (``bursty``, ``starved``,
``control_resets``, ``resets`` and others, at both periods), and 22
identical, every partition run among them. It has left the continuous
integration.

The layout
----------

A change in metal only maps every changed next-state cone onto spares, and
all 141 bits of the ring copy now have a new next state (their clear term),
so the change could not be made on release 1.6's spares. The partitions do
not change: each partition's ``final.def`` is release 1.6's, byte for byte
(2b324b6e..., 8a50ea01..., e789dacb...). The three tops were laid out afresh
by the Makefile's stages, the four-tap tops with release 1.2's frozen
reference and the derivative on its own outline.

============ ================ ================ ================
Stage        1.125 GHz top    1.2 GHz top      Derivative's top
============ ================ ================ ================
Floorplan    5,793 cells      5,793            5,793
             82.79%           82.79%           82.23%
Placement    8,704, 83.80%    8,918, 83.88%    8,602, 83.34%
             +61.2 ps         +28.5 ps         +81.7 ps
Clock tree   9,693, 84.11%    9,931, 84.18%    9,579, 83.67%
             +42.0 ps         +5.7 ps          +62.0 ps
Route        11,816, 84.52%   12,228, 84.65%   11,862, 84.23%
             +71.4 ps         +38.0 ps         +68.0 ps
ECO          11,874, 84.54%   12,426, 84.69%   11,892, 84.24%
             +66.7 ps         +39.0 ps         +66.6 ps
============ ================ ================ ================

The slack is the worst setup at SS on the flow's estimate or extraction
(``build/LEVEL/STAGE.summary``). Routing on M2 to M7 ended with no
violation at every top, after the fixes below.

Faults of the first pass
------------------------

M8 minimum step. The first routed four-tap tops ended with 8 Min Step
markers on M8 each, at y 92.504 and 119.504 um on the four partition edges,
where the channels' M8 straps, moved 0.048 um by the lattice search of
release 1.6, ended 11 nm off the partitions' straps. The lattice now moves
only on the derivative (``m8_shift_limit``), and the four-tap tops route
clean.

Clock tree stage without end. The clock tree stage of the 1.2 GHz top and
of the derivative's top ran for over three minutes at full load without
ending, where the 1.125 GHz top's took seconds. Its walk from each buffer of
the clock buffers' masters back to its root port could start at such a
buffer on a data net and go round a register's feedback. The walk now stops
at a cell that it has passed; every top's stage then ends in seconds, and
the 1.125 GHz top's tree is unchanged (9,693 cells, +42.0 ps).

East-edge arrival. The project's clock report on the sign-off parasitics of
the first pass put the east-edge registers off release 1.3's target
(285.4 ps SS, 165.8 ps FF, +-5):

================== ================= ================= =================
Top                SS                FF                Router's reading
================== ================= ================= =================
1.125 GHz          302.2 (+16.8)     175.8 (+10.0)     -11.4 and -7.4 ps
1.2 GHz            277.3 (-8.1)      164.0 (-1.8)      -5.8 and -3.7 ps
Derivative, BUFx2  296.5 (+11.1)     174.8 (+9.0)      -3.1 and -2.8 ps
================== ================= ================= =================

The last column is the difference of the router's own extraction from the
sign-off extraction as the ECO stage measures it at its start, on the
routed tree before any move. The sign-off extraction sets each
cut layer's resistance from the kit's RC file, and the router's keeps
resistances of its own: a resistance set on the cut layers left its SPEF
byte for byte the same. The ECO stage now extracts the layout's DEF in
openroad as sign-off does, at its start and after its moves, and corrects
its own readings by the difference. A late tree is made earlier by swapping
the tree's buffers to SLVT from the root down, an early one later by a lead
chain, and the east-edge registers' own leaves give the fine steps, since a
level's buffers move those registers all together. Each chain cell is now
built afresh for its trial, because the chain rebuilt after the trials had
read 5 ps later at SS than its trial.

The stage's moves and its last reading on its openroad extraction, and the
clock report on the sign-off parasitics of run 41:

============ ========================================= ================ =================
Top          Moves                                     ECO stage        Sign-off
============ ========================================= ================ =================
1.125 GHz    no lead, 2 levels and 10 of 10 leaves     -2.8, +4.0 ps    282.6, 169.8 ps
1.2 GHz      one BUFx2, 2 levels and 4 of 18 leaves    -3.5, +3.7 ps    281.9, 169.5 ps
Derivative   one BUFx2, 2 levels and 1 of 11 leaves    -3.5, +3.1 ps    281.9, 168.9 ps
============ ========================================= ================ =================

A lead buffer moves SS and FF in the ratio of about 1.8 to 1 and an SLVT
level about 3 to 1, so no move reaches both targets at once, and every top
ends a few ps early at SS and late at FF.

Sign-off of run 41
------------------

Each top's sign-off run passed every check but ``levels`` and ``record``:
``levels`` because the partitions' runs of this build failed ``record``
alone (their power moved with the workload), and ``record`` on the figures
that the layouts moved (wire length, and 1,220 excepted endpoints against
1,212). The power, from the workload with the
finer tracking step:

=================== =========== ========== ========
Level               Release 1.6 Run 41     Goal
=================== =========== ========== ========
subcarrier_eq       14.25 mW    14.63 mW   15.68 mW
cursa_eq            98.51 mW    100.19 mW  102.74 mW
subcarrier_eq_1g2   15.28 mW    15.72 mW   15.85 mW
cursa_eq_1g2        105.07 mW   106.88 mW  109.34 mW
subcarrier_eq_t3    12.79 mW    13.08 mW   14.252 mW
cursa_eq_t3         92.78 mW    93.90 mW   98.51 mW
=================== =========== ========== ========

The 1.2 GHz partition meets its goal by 0.13 mW. ``make -k checks`` of each
variant on these runs passed: flat timing, the clock reports above, hold
buffers, layout targets, spare cells, scan shift through every chain (chain
9 of 261 flops), the four-state check on the RTL and the netlists, the bump
map, the project's drop check, the capture RAM clip, the RAM gate shift,
the derivative's pin order, and at the 1.125 GHz grade the period sweep, the
crossing bench, the status take proof and the RAM gates held open.

Run 42: the six configurations at 90f4a9b
------------------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=4 SIGNOFF_JOBS=3`` from a clean
clone of 90f4a9b took 6,046 s (100.8 minutes) and ended with exit 0:

.. code-block:: text

   signoff: subcarrier_eq PASS
   signoff: cursa_eq PASS
   signoff: subcarrier_eq_1g2 PASS
   signoff: cursa_eq_1g2 PASS
   signoff: subcarrier_eq_t3 PASS
   signoff: cursa_eq_t3 PASS
   signoff: every sign-off run passed or is open on its pending rows alone, and every check passed

It built every level from the RTL, ran the three partitions' sign-off runs
side by side, then the three tops', then the project checks of the three
variants, then the bad cases. Its six ``final.def`` files are run 41's,
byte for byte:

=================== ================
Level               ``final.def``
=================== ================
subcarrier_eq       2b324b6ea078...
subcarrier_eq_1g2   8a50ea018aa7...
subcarrier_eq_t3    e789dacbaf32...
cursa_eq            264251a4c3e7...
cursa_eq_1g2        b3e0e44b189a...
cursa_eq_t3         7425d6d57f91...
=================== ================

The partitions' are release 1.6's. ``--record`` renewed every level's power
in ``runs/signoff.csv`` and the tops' layout figures, and all six levels'
rows came out of the three runs at a time. Every check of the three variants
passed with run 41's figures (the project's drop check read 0.759, 0.903
and 0.797% against run 41's 0.758, 0.902 and 0.796%, from the sign-off
power of each run), and every bad case failed with its message.
``runs/excerpts/`` holds the verdict lines of every level, the check lines
and the clock reports of the three variants, written by
``scripts/run_excerpts.py`` from the run's log.

``make handoff`` in the same clone collected 80 files (six levels' GDS,
LEF, Liberty at three corners, netlist, SPEF at three corners, SDC by mode
and clock reports) with a clean manifest, and failed its three bad cases.
The derivative's abstracts read back against the four-tap part's: every pin
keeps its edge, order and direction, the partition's layers are the same,
and 18 of the top's 44 south pins lie on the other of M3 and M5 (20 in
release 1.6).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 2770f09 (with the status take proof, without
the four-tap comparison) passed in 935 s beside the last part of run 42.

duplicates
----------

``duplicates --change --base 56bb133`` lists one pair, the two instances of
the status crossing in ``tests/status_take_proof.sv``: the RTL and its
changed copy, which the proof compares, so the pair stays.

DRC windows
-----------

The sign-off drc runs the kit's deck on a sample of the die's windows of
about 10 um. Seeds 2 and 3 ran on run 41's tops, which are run 42's
(``make drc-seed-N DRC_LEVEL=LEVEL DRC_SEEDS=N``, each in a folder of its
own), and every run passed. ``make drc-coverage DRC_SEEDS="2 3"`` counts
the windows:

=============== ========= ============== ============ ==============
Top             Windows   Sign-off run   With seed 2  With seed 3
=============== ========= ============== ============ ==============
1.125 GHz       325       65             99           121 (43.2%)
1.2 GHz         325       65             99           121 (43.2%)
Derivative      276       56             80           90 (34.9%)
=============== ========= ============== ============ ==============

The partitions' layouts are release 1.6's, so their windows are those that
release 1.6's seeds checked. The capture RAM clips of ``make drc-clip``
passed at every variant in run 42 with no judged marker.

Not checked
-----------

* 204 of each four-tap top's 325 drc windows and 186 of the derivative
  top's 276 were drawn by no run.
* The power-up value of the ring copy of the status word is defined only
  where both resets are low together; no bench powers up without that
  overlap. The integration notes ask for it.
* The status take proof models the two clocks ideally, two bits wide and
  without metastability.
* The crossing bench puts its resets only after the control writes, one at
  a time, and never exercises ``test_mode`` or ``scan_en``
  (``tb/README.rst``).
* The east-edge arrival is aimed on the router's extraction corrected by an
  openroad extraction with the kit's cut resistances, which read within
  0.1 ps of the sign-off clock report at every top.
