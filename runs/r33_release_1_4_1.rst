Run 33: release 1.4.1, the top bench judges the control crossing by its bound
=============================================================================

Release 1.4 met every timing, clock, power, drop, area and layout target of
the 1.2 GHz grade, but ``subcarrier_eq_1g2`` and ``cursa_eq_1g2`` ended
SIGNOFF OPEN, because one run of the top bench failed at 833 ps on the
unchanged RTL. Release 1.4.1 corrects how the top bench judges the control
crossing. The RTL, the constraints, the flow and every layout are release
1.4's, and all four configurations are signed off.

The case that called for the change
-----------------------------------

The top bench compared the design with three instances of the top model,
whose main-domain copy of the control word followed the ring copy after a
fixed lag of 1, 47 and 95 cycles at 833 ps (1 cycle, half and all of the
specification's 8 ``ring_clk`` periods). The specification (section
Crossings) lets the main-domain copy follow a write at any time within 8
``ring_clk`` periods, and the design's lag changes from write to write with
the phase of the two clocks. In release 1.4, ``+test=converge +seed=2``
failed at 0.833, 0.830 and 0.850 ns and passed at 0.889, 0.840 and 0.820 ns,
and the lag sweep of release 1.4 found that a middle model at any lag from 4
to 24 cycles agreed with the design (``r29_release_1_4.rst``, Bench at 833
ps).

``make period-sweep`` on the bench of release 1.4 (commit deb2428 with the
new sweep script) shows the fault over the whole range: 5 of 156 runs fail,
at periods that follow no pattern.

.. code-block:: text

   run                  0.800 0.810 0.820 0.830 0.833 0.840 0.850 0.860 0.870 0.880 0.889 0.890 0.900
   test=converge,seed=2  PASS  PASS  PASS  FAIL  FAIL  PASS  FAIL  PASS  PASS  PASS  PASS  PASS  FAIL
   test=adapt_hold,...   FAIL  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS
   (the other ten runs pass at every period)

   0.833 ns: BENCH FAIL at 6834.8 ns: design and model disagree at cycle 8205: symbol0_valid 1
             data 2dd150ca, model (lag 47) expects valid 1 data ed11100a
   0.800 ns: BENCH FAIL at 3260.0 ns: design and model disagree at cycle 4075: symbol3_valid 1
             data 0714e5db, model (lag 99) expects valid 1 data 0714e4db

A verdict that turns on the ratio of the clocks is a fault of the bench.

The corrected bench
-------------------

The top model now takes its main-domain control word from the bench, and
takes its buffer-start, slot and read-modify-write shift decisions through
functions that the bench can also call with another word. The bench follows
every take history that the specification allows, as a pool of 40 model
instances, each holding one history:

* A word can be taken only after the ring copy held it, and the newest word
  is in use by the first ``clk`` edge 8 ``ring_clk`` periods after its
  serve. An earlier word may never arrive. The main domain never goes back.
* An instance keeps its word until a newer word would change a decision at
  the coming edge. There it forks: a free instance gets a copy of the whole
  state and takes the oldest word of each other outcome.
* An instance whose symbols differ from the design's in any cycle, or whose
  status history cannot explain a status read, is dropped. The run fails
  when no allowed history is left. Instances that reach the same state are
  merged.
* Two diagnostic instances that ignore the deadline name the fault when the
  last allowed history is dropped: a word taken late, an earlier word kept,
  or, when neither explains the outputs, a word that the ring copy never
  held.

Flag clear feeds only the sticky flags of STATUS, which reach only status
reads, so a STATUS read may match the flags of an instance's own take or
those of the earliest allowed take, and flag clear makes no fork. ``tb/README.rst`` (section Control crossing)
gives the judge in full, with its limits. Every run keeps its stimulus. The
``resets`` run has one part more at its end, for a mutant (below).

Every access of the bench to an instance sits in a small process of its
own, so the code that the sign-off command's Verilator build writes grows
with the pool and not with the call sites. The first version, with the
accesses in functions over all instances, did not build (1 GB of C++ and
9.5 GB of memory after 10 minutes). The sign-off build of the final bench
takes 54 s to convert and 128 s to compile, in 1.16 GB, and the twelve runs
take 19.2 s at 889 ps and 24.5 s at 833 ps together.

Largest number of live histories and of forks in any run of the period
table below:

=================== ========= =========
Run                 Live      Forks
=================== ========= =========
``workload``        1         0
``converge``        17        20
``bursty``          17        16
``starved``         22        25
``control_resets``  27        28
``reset_handshake`` 2         0
``tap_limits``      13        76
``resets``          2         0
``buffer``          3         0
``ring``            3         0
``phase``           17        16
``adapt_hold``      20        34
=================== ========= =========

Period table
------------

``make period-sweep`` on the corrected bench (commit e93aaa3, the release
commit): every run of the top bench on the RTL at every period, 4 runs side
by side in 4 minutes. All 156 runs pass.

.. code-block:: text

   run                  0.800 0.810 0.820 0.830 0.833 0.840 0.850 0.860 0.870 0.880 0.889 0.890 0.900
   test=workload,seed=1  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS  PASS
   (every row the same)
   period_sweep: PASS all 156 runs pass at every period

CI runs ``converge`` seed 2 at 0.833 and 0.889 ns (``make ci``).

Bad cases of the crossing
-------------------------

Four sed scripts in ``tests/cases/crossing_*`` break
``rtl/control_crossing.sv`` against the specification, and ``make
checks-bad`` runs all twelve runs on each at 0.833 and 0.889 ns and expects
its message. The counts, from run 33, are of runs over both periods whose
failures include the message (``excerpts/checks.txt``).

========================== ============================================= ===================== ============
Case                       Change                                        Message               Runs (of 24)
========================== ============================================= ===================== ============
``crossing_late``          the main side's request 120 ``clk`` cycles    later than the 8      12 with it,
                           later, past the bound at every period         ``ring_clk`` periods  16 failing
``crossing_kept_earlier``  loads within 14 ``ring_clk`` cycles of an     the main domain kept  10 with it,
                           accepted one dropped, so of the back-to-back  control word          18 failing
                           CONTROL, THRESHOLD and STEP writes only the
                           first crosses
``crossing_single_load``   the held word loaded only at the first        the main domain kept  18 with it,
                           request after a ring reset                    control word          18 failing
``crossing_bit_changed``   bit 10 of the held word inverted on its way   the ring copy never   18 with it,
                                                                         held                  18 failing
========================== ============================================= ===================== ============

In the other failing runs a check of the test's own failed first (a first
symbol or a status value), or the judge named the fault otherwise. With the
late request, ``control_resets`` and ``tap_limits`` name no word at all,
because no diagnostic instance was left to explain them, and with dropped
loads some runs report the word as late: a later accepted write carries the
whole ring copy, so the dropped fields do arrive, late.

A first script for a kept word dropped a load served while the request was
up. No run serves a write then, since frames are 6 ``ring_clk`` periods apart
and the request falls after about 4, so it failed no run and was replaced.

A sample message of each:

.. code-block:: text

   control word 00327021, served at 268.8 ns, reached the main domain between 248.9 and 250.5 ns
   after its serve, later than the 8 ring_clk periods of the crossing (first disagreement cycle
   456: ...)
   the main domain kept control word 0042dc21 after the later word 00327021 was served at
   268.8 ns, and still used it 1759.1 ns after that serve, past the 8 ring_clk periods of the
   crossing (first disagreement cycle 456: ...)
   design and model disagree at cycle 385: symbol0_valid 1 data e7e70930, model expects ...,
   and no control word that the ring copy held explains it: the main domain used a word that
   the ring copy never held, or the datapath differs

The lag sweep of release 1.4 is retired: it rewrote the middle model's lag
in a copy of the old bench, and the new bench has no fixed lag. The period
sweep and these cases take its place (``scripts/README.rst``).

Survivors of the review draws
-----------------------------

The five survivors of the ``--seed 1`` and ``--seed 2`` draws were each made
by hand in a copy of the RTL and run through all twelve runs, in a simulator
that starts every register at 0 or 1 as the sign-off command's does.
``tb/README.rst`` (section Survivors of the review draws) gives the reason
for each.

=============================== ============================================== =======================================
Mutant                          Change                                         Verdict
=============================== ============================================== =======================================
``rtl/tap_bank.sv:59``          ``write_valid`` inverted for tap 12 of         caught by ``resets``, new last part, at
                                ``u_subcarrier2``                              0.833 and 0.889 ns
``rtl/gradient_gather.sv:133``  ``rmw_valid`` loses its reset                  unreachable: the write it adds is
                                                                               rewritten by the initialization
``rtl/tap_store_ram.sv:12``     tap store RAM clock inverted (RTL before the   timing only: the sign-off timing of
                                RAM's clock gate)                              the RAM clock pin, not run
``rtl/butterfly_fir.sv:41``     saturation limit 127 read as 126               equivalent: 127 gives 8'h7f either way
``rtl/status_crossing.sv:71``   ``~acknowledge_seen`` stuck at 1               within the crossing's bounds
=============================== ============================================== =======================================

Both review draws were run again on the new bench (``signoff run
signoff/cursa_eq.toml --only mutants --seed N``, 439 and 438 s, both passing
their bars). With ``--seed 1`` only the gather's lost reset survives: the tap
bank mutant is caught by ``resets``, and the RAM clock inversion, now drawn
behind the RAM's clock gate, by ``phase``. With ``--seed 2`` the saturation
limit and the status crossing's take survive as analysed, and so does
``rtl/control_crossing.sv:44`` (``pending`` stuck at 1 in ``pending &
~start``), which the bench of release 1.4 caught in ``phase``. It makes the
ring side start a handshake after every one, so the main copy is loaded with
the ring copy again and again and a new write waits for the handshake in
flight. Every word taken is one the ring copy held and every write arrives
within the bound, which the judge checked in every run, so the specification
allows it, and the old bench caught it only because its fixed lags did not
fit the longer waits (``tb/README.rst``).

The default draw is unchanged: on the 1.2 GHz grade's top (an early run of
``--only lock,design,bench,coverage,mutants,gatesim`` on e93aaa3's bench)
every one of its 54 mutants has the verdict that run 32's 1.125 GHz draw gave,
49 caught, 3 set aside, 1 equivalent and 1 survivor.

Run 33
------

Commit e93aaa3 was the release commit until the top model and bench were
tidied. Run 34 repeats this run on the release commit ccb96b9
(``r34_release_1_4_1_rerun.rst``).

Run 33 is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean
clone of e93aaa3, in 136 minutes. CI runs and the two
review draws ran on the same machine during the first 80 minutes. The
sign-off runs took 27 to 33 minutes each (1,654, 1,955, 1,626 and 1,785 s),
against 15 to 20 in run 32, mostly in the top bench's build and its gate and
mutant runs. It built all four
layouts from the RTL, byte for byte as run 32:

================== ==================== =========================================
Level              SHA-256 (first 16)   Against
================== ==================== =========================================
``subcarrier_eq``  2b324b6ea0780b18     release 1.3 and 1.4, the same
``cursa_eq``       ca32666cf839c065     release 1.3 and 1.4, the same
``sc_eq_1g2``      8a50ea018aa74ccd     release 1.4 (runs 31 and 32), the same
``cursa_eq_1g2``   ec70b2292545b144     release 1.4 (runs 31 and 32), the same
================== ==================== =========================================

=================== ======= ================================ ========= ============ ============
Configuration       Verdict Checks                           Bench     Mutants      Line, branch
=================== ======= ================================ ========= ============ ============
``subcarrier_eq``   PASS    29 passed, 5 not applicable      12 + 4    100%, 100%   100%, 100%
``cursa_eq``        PASS    30 passed, 4 not applicable      12        100%, 95%    100%, 100%
``sc_eq_1g2``       PASS    29 passed, 5 not applicable      12 + 4    100%, 100%   100%, 100%
``cursa_eq_1g2``    PASS    30 passed, 4 not applicable      12        100%, 95%    100%, 100%
=================== ======= ================================ ========= ============ ============

A partition's bench is the top bench, through the level above, with the four
runs of its own bench beside it. The gate-level runs passed on the
synthesized and the final netlist of every configuration, from three random
starts and from all ones (24 of 24 items each). The top's one surviving
mutant is the one of every earlier release (``rtl/capture_control.sv:43``,
``tb/README.rst``). ``signoff/pending`` is empty. The record check wrote
the figures of all four configurations to ``signoff.csv``, which did not
change. Every project check of both grades passed, the period table above is
the one of its checks, and every bad case failed as it must
(``excerpts/checks.txt``). The verdict lines of each configuration are in
``excerpts/signoff_NAME.txt``.

``make handoff`` in the release checkout collected 54 views of the four
levels and the four clock reports, with a manifest of a clean tree at
e93aaa3.

CI
--

With the new bench the serial ``make ci`` took 24 min 53 s on a loaded
machine (commit e93aaa3), over CI's 20 minutes, because the top bench's
build and mutant runs take longer and the partition's function checks run
the top bench too. The CI parts now run side by side in one make: the first
try stopped, because the early checks asked for the partition's placement
DEF, which no rule makes, before the stage had run; with the early checks
waiting for the placement database, ``.ci/run`` passed in 12 min 34 s, with
an empty home folder and only ``PATH`` set, on a loaded machine. On the
record commit 53744be, on an idle machine, it passed in 9 min 21 s.


Block views one corner a session
--------------------------------

The sign-off command's notes on closing were corrected after version 1.2:
a partition's timing view must be written in a session that holds only its
own corner, since with several corners loaded the fast view gets the slow
delays and hides hold misses at the top. The flow already does so: the views
rule starts one router session per corner (``flow/common/views.tcl``, from
the Makefile's views rule), each reading only that corner's libraries. Nothing
was changed, and the hand-off views of release 1.4 stand.

What was not checked
--------------------

* The judge takes a word from one ``clk`` cycle after its serve, so a design
  that took a word too early would pass, and it checks the deadline at the
  first edge at or after 80 ns, up to one cycle of slack.
* Flag clear is judged by the flags of each instance's own take and of the
  earliest allowed take. Two changes of flag clear within one bound could
  give flags between the two, which the bench would reject. No run does so.
* No run serves a control write while the request of the previous one is
  up, so a design that drops only such a write passes every run.
* A stimulus that needs more than 40 live histories stops with the pool's
  message and gives no verdict. The most that any run of the period table
  needed was 27.
* The fault names are a diagnosis, not a proof: with the late request
  ``control_resets`` and ``tap_limits`` name no word, and with dropped loads
  some runs report a late word.
* The survivor in ``rtl/tap_store_ram.sv`` shows only in timing, and the
  sign-off timing was not run on it. The SAT proof of the saturation
  survivor was run while analysing and is not one of the project's checks.
