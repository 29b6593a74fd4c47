CURSA-EQ design review
======================

The plan (the specification with its floorplan and clocking) was reviewed
against the customer's requirements before design work began. Each finding
below was shown with a concrete case worked through the plan, and the plan
was corrected for every one without easing a requirement. A second review of
the corrected plan covered the port budgets, the sample buffer restart and
the status crossing, and its three cases follow the first ten.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The capture delay spanned only the derotator, slicer and error
       stages. In steady traffic the error signs of symbol n were stored
       with the samples of symbol n + 4, outside the filter span, and the
       taps never left the center spike.
     - serious
     - The capture path delays the samples by the whole depth from stage 0
       to stage 8, taken from the same pipeline parameters as the RTL.
     - ``+test=converge`` (a known two-tap channel must converge), and the
       model comparison of every captured word in every run.
   * - 2
     - A 64-cycle window with one bubble in eight held 56 symbols, and each
       word after a bubble took the bubble's samples as its previous symbol,
       so about 7 of 56 terms were wrong in every window.
     - serious
     - A window holds 64 valid symbols and closes at cycle 96 with a
       short-window flag. The filter and readback histories shift only on
       valid, and readback and return keep fixed offsets.
     - ``+test=bursty8``, ``+test=bursty3`` and ``+test=starved`` (the flag
       must be raised).
   * - 3
     - The first word of a window had no previous symbol, so two of its
       taps used samples left from the window before.
     - minor
     - The previous valid symbol at the start of the window is held and
       loaded as the readback history.
     - Model comparison of the gradients in ``+test=bursty8`` and
       ``+test=bursty3``, with windows that start after a valid symbol and
       after a bubble.
   * - 4
     - Two stacked register files need 67.2 um beside a partition row that
       was 63 um tall, and side by side they do not fit the 12 um column.
     - serious
     - Rows are at least 69 um tall, which gives the first estimates of the
       specification, section Floorplan and sizes.
     - The floorplan check in CI, and the sign-off macros check on the first
       floorplan.
   * - 5
     - A core sized from the synthesized area at 54% left 3.9% for growth,
       while scan and routing add 8 to 24%, which gives 58 to 66%.
     - serious
     - The core is sized from the scan netlist's area times 1.15, and the
       factor is confirmed on one routed partition before the outline is
       fixed.
     - The utilization check on the first routed partition, before RTL
       freeze.
   * - 6
     - With point sources the top's static drop exceeds its share at the
       west column's register-file power density, while a partition uses
       little of its own.
     - serious (estimate)
     - The 3% per rail is shared as in the specification, section Power.
       Bumps are modeled as sources over their pads, and the west column
       has denser M8 and M9 straps.
     - The sign-off ir check at both levels, with the bump map as sources.
   * - 7
     - Wire length cannot fix hold on the short top-to-partition paths, and
       the RAM inputs' 50 ps of hold could take 53 to 89% of the top's hold
       buffer allowance.
     - minor
     - Partition ports have zero minimum delays, so each partition repairs
       its own inputs. Hold-buffer area is reported per level with the RAM
       inputs first, and their fix is chosen from the first tree.
     - The hold-buffer area check at each level, and flat timing at the
       fast corner.
   * - 8
     - After ``rst_n`` alone, the main-domain copy of a control register
       returned to its default while the ring copy kept the written value,
       and nothing sent it again. ``ring_rst_n`` alone gave the opposite
       state.
     - serious
     - The main-domain copies are reset by ``ring_rst_n``, synchronized into
       ``clk``, and not by ``rst_n``.
     - ``+test=control_resets`` (every control register written, each reset
       alone in mid-traffic, readback and behaviour checked).
   * - 9
     - A short ``rst_n`` cleared the main side of a status handshake while
       the ring still held its acknowledge. The stale acknowledge was taken
       for the next word's, and the ring captured a changing word.
     - serious
     - Handshake synchronizers have no reset, a sender raises a request only
       while the acknowledge reads low, and the minimum ``rst_n`` length
       covers the synchronizer, the reset tree and a handshake in flight.
     - ``+test=reset_handshake`` (``rst_n`` alone at its minimum length in
       each cycle of a transfer, both directions) and ``+test=resets``.
   * - 10
     - An accumulator near the positive limit plus a shifted gradient
       wrapped to the most negative value, so the xx main tap became -128
       and every decision of that subcarrier failed.
     - serious
     - The gather saturates the sum at the 28-bit limits.
     - ``+test=tap_limits`` (a gradient of constant sign drives one tap to
       each limit, where it must stay).
   * - 11
     - Port budgets had no clock arrival reference, although registers are
       clocked 250 to 450 ps after the clock pin. The east registers keep
       their 309 ps only if the 580 ps output delay is counted from their
       arrival about 450 ps after the ``clk`` pin. External latency let
       sign-off pass without obliging carrier recovery to clock at that
       arrival, and a partition with 533 ps outside
       accepted up to 606 ps inside where the balanced flat design allows
       356 ps. A partition could sign off clean and fail flat setup.
     - serious
     - Every port budget counts from the mean clock arrival at the registers
       of its level, at each corner (``at_mean_arrival`` in the
       constraints). The clock report publishes the top's east-edge arrival
       and spread per corner, and the CURSA-EQ interface, section Timing
       reference, tells neighbours to clock their registers at it.
     - The sign-off timing check at both levels (port budgets and port
       register skew), the flat timing run across both levels at both
       corners, and the clock report.
   * - 12
     - Restart of a sample buffer after it ran empty was undefined. With a
       threshold of 64 and valid input in three cycles of four, the buffer
       empties after 256 cycles. If reading waited for the threshold again,
       the output stopped for about 85 cycles, a 96-cycle window caught
       about 11 symbols, and up to 63 words could be stranded.
     - serious
     - The threshold applies only to the first start after a main reset.
       After it a word is read in every cycle with a fill above 0
       (specification, section Sample buffers).
     - ``+test=buffer`` (restart after empty, threshold after a main reset,
       full buffer with and without a read), and ``+test=bursty3``.
   * - 13
     - A main reset could corrupt a status word while the ring loaded it.
       ``rst_n`` cleared the request and, as ordinary reset registers, the
       held word, while the unreset ring synchronizer still showed the
       request, so the ring loaded false zeros or a mixed word.
     - serious
     - The held data registers of both crossings have no reset and change
       only when the sender starts a new request with the acknowledge low
       (specification, section Crossings).
     - ``+test=reset_handshake``, with every status read checked against the
       last complete word.

The latencies, the capture word width, the gradient width, the tap-store
depth, the read-modify-write path after the derated RAM read, the east-edge
margin, the row channel's wiring against its tracks and the pin pitches were
recomputed in the same review and hold.

Fixed outline
-------------

At RTL freeze the floorplan was changed to reach an outline about twice as
wide as it is tall, and the change was checked in the same way against the
requirements and the sizes measured in the first full pass. Its three cases
follow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With each row's two register files side by side in the west column,
       the column became 20 to 25 um of top area holding logic, over the
       12 um limit of a top channel, and left 3.3 um of pin escape for two
       macros of 210 M4 pins each. Four stacked register files need 134 um,
       more than the 124 um die.
     - serious
     - One register file of each row stays in the 11.9 um west column
       (subcarriers 0 and 1). The other (subcarriers 2 and 3) stands in the
       11.9 um vertical channel in front of its east partition, mirrored so
       that its pins face that partition's sample edge, and the samples of
       subcarriers 2 and 3 cross the row channel to it.
     - The layout-target check (every channel at most 12 um, the aspect and
       the die area) and the floorplan check in CI.
   * - 15
     - Equal bumps at the first 50 um pitch leave about 9 or 10 bumps a
       rail on the 124 um die, fewer than the 12 VDD bumps that already gave
       2.91% of drop against 2.5%. A pending item blamed on the sign-off
       command would then hide a shortage of bumps.
     - serious
     - VDD and VSS bumps are equal in number and interleaved, at least 14
       a rail (a checkerboard of about 30 um), unless a static drop run
       shows that fewer meet 2.5% on both rails. An item is blamed on the
       command only where the designed map meets 2.5% at the macro power of
       the specification, section Power.
     - The sign-off ir check at the top on both rails, with the new bump
       map.
   * - 16
     - The strip widths did not add up. A 25 um column with a 12 um gap
       gives 269 by 126 um (33,900 um2), over the area cap, and the cell
       total was misadded.
     - minor
     - Every strip width is fixed in a table (specification, section
       Floorplan and sizes), and the die is derived from it, about 247 by
       124 um (30,600 um2). The top's limits set a goal of 31,500 um2 on
       ``die_area_um2``.
     - The sign-off goals check and the layout-target check.

The runs named for these cases judge the layout of the fixed outline. On the
earlier layout of 200.5 by 154.1 um the layout-target check reports an aspect
of 1.30 against 1.8 to 2.2, while its channels are 11.88 to 11.92 um. On the
layout of the fixed outline, in the whole sign-off run 16 (``runs/README.rst``),
all three hold:

* 14: the layout-target check passes with an aspect of 1.993, channels of
  11.86 to 11.98 um, and every register file and tap store RAM inside a
  channel.
* 15: the map has 18 VDD and 18 VSS bumps, interleaved, and the sign-off ir
  check passes at 1.51% on VDD and 1.45% on VSS with the command's own RAM
  power. No item is blamed on the command.
* 16: the die is 246.9 by 123.9 um (30,597 um2), as the specification's
  strips add up, and the goals check passes on ``die_area_um2``.

The partition of about 5,700 um2 at 54% in a 105.5 by 54 um outline, the
33.6 um register files in 54 um rows, the pin loading of every edge, the RAM
pins on whole M4 pitches, and the delay of about 50 to 100 ps on the longest
top route (about 230 um, in the row channel because M7 over a partition is
vertical) were recomputed for the fixed outline and hold.

Release 1.0
-----------

The signed-off release was read again against the requirements, with its
run records and hand-off views. Four cases were found. None changes the
architecture, and none needs a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The README gave DRC as "deck passes, 258 rules" at both levels, but
       the sign-off command's deck runs on sampled windows of 10 um: 36 of
       the partition's 66 and 65 of the top's 325. A fault outside the
       sampled windows passes unseen, as the M4 faults beside the capture
       RAMs did in the partition's own run before release 1.0.
     - minor
     - The README and the integration notes give, for each level, the
       windows that the release run covered. The drc was run again with
       other seeds, eleven times in the partition (62 of its 66 windows in
       all) and three times at the top (136 of 325), and the earlier clip
       run with the flow's own deck is named.
     - The drc notes of the release run and of the partition's runs with
       other seeds (``runs/README.rst``).
   * - 18
     - ``make handoff`` handed over the flow's own SPEF and computed the
       clock report on it, so the handed-off arrivals read up to 8 ps away
       from the figures that signed off (66.7 against 62.8 ps of skew at
       SS).
     - minor
     - The hand-off takes the SPEF that each level's sign-off run extracted
       and timed, computes the clock report on it with the sign-off
       netlists, and fails when a sign-off run is missing, incomplete or of
       another layout.
     - ``make handoff`` on the release run, whose clock reports equal the
       project check's, and the bad case ``handoff_signoff_missing``.
   * - 19
     - The top's worst setup path at SS (``phase3_data[5]`` to
       ``u_east_stations.east_phase_data[35]``) carried four hold delay
       cells, about 150 ps of the roughly 309 ps that the east budget
       leaves, with no written reason.
     - minor
     - None to the design. With the cells taken out, every phase input
       misses hold by 27 to 34 ps at FF and 34 to 45 ps at SS, because the
       minimum input delay of 0 counts from the mean arrival at the early
       edge with 5% OCV, the east register captures at the late edge, and
       10 ps of uncertainty and 6 to 7 ps of register hold come on top. The
       cells come from hold repair at the clock tree and routing stages,
       not from the port margin of the ECO stage, which is left unchanged.
       The integration notes state that carrier recovery needs no minimum
       delay on its phase outputs, with the margin that remains.
     - Run 18 (``make east-hold``).
   * - 20
     - The README's picture showed the partitions as empty boxes, so nothing
       showed how the partition's units are placed.
     - minor
     - ``make picture-subcarrier_eq`` draws the routed partition with its
       cells by unit, the capture RAMs and the spare cells, and ``make
       picture-cursa_eq`` the top with its spare cells. The flow's notes
       show both.
     - The pictures of the release run's layouts.

Release 1.1
-----------

Release 1.1 was read again with its run records, and the new function of
release 1.2 was worked through the specification for the cases that break
it. The first two findings change no RTL, and the function's cases are
checked by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The partition's VSS drop rose from 0.39% to 0.47% of its 0.5% share
       with the spare cells, while VDD stayed at 0.40%, and the cause was
       not traced.
     - minor
     - Traced in the integration notes (Power, VSS drop above the capture
       RAMs): the first VSS rail above each capture RAM runs 21.6 um without
       a stack to the M5 straps, and the rebuilt clock tree of release 1.1
       put two buffers on it. The spares add no current there. The missing
       stacks are open for the partition's next layout, which this release
       does not make.
     - The power and ir checks of the partition rebuilt at 999067c and at
       f47eff3, and the drop comparison.
   * - 22
     - The README's overview gave the die size twice, the second time as a
       paragraph of its own.
     - minor
     - The overview gives it once.
     - The README.
   * - 23
     - The ECO stage's port hold margin of 20 ps was judged on the flow's
       extraction, not on the parasitics that signed off.
     - minor
     - The timing of the change in metal only is judged on the sign-off
       command's SPEF of each corner (``make eco-timing``). The release 1.1
       stage itself is not run again, since its layout is the base.
     - ``make eco-timing`` in the release run.
   * - 24
     - A hold set or cleared in CONTROL while its subcarrier's slot runs
       must not cut the slot short or start one late. The hold is sampled
       once, in the frame cycle f = 64k that decides the capture, so a
       change inside the slot takes effect at the next slot of that
       subcarrier.
     - serious
     - The sequencer gates only the decision of capture_start with the hold
       of that cycle. A slot that has started runs to its commit.
     - ``+test=adapt_hold`` (a hold written during a slot).
   * - 25
     - A main reset must not clear the holds, or a subcarrier held by
       software would adapt again, with wrong decisions, after a reset of
       the datapath alone.
     - serious
     - The hold bits live in the ring domain's CONTROL register and its
       crossing copies, which the main reset leaves alone, like the other
       control bits. Only the ring reset clears them.
     - ``+test=adapt_hold`` (a main reset with holds set, then a ring
       reset).
   * - 26
     - With all four subcarriers held, no slot runs at all, and the
       adaptation monitor's intervals keep growing.
     - minor
     - Every partition keeps equalizing with its taps and the frame keeps
       counting. Each subcarrier's counter of cycles since its last commit
       stops at 65535, and REFRESH_MAX takes the held interval at the first
       commit after the holds are cleared (specification, Adaptation
       monitor).
     - ``+test=adapt_hold`` (all four held).

Release 1.2
-----------

Release 1.2 was read again with its run records, and each measure of release
1.3's power recovery was worked through for the cases that break it. A
clock enable that comes a cycle late or early drops or repeats a RAM access,
so each gate's failing cases have a row of their own.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The change in metal only of release 1.2 rerouted 347 nets that it
       did not touch, 17 clock nets and both clock roots among them, and
       cut all twelve routing and via masks from V1 to M7 again.
     - minor
     - The procedure in the flow notes (Changes in metal only) now routes
       the touched nets alone, with every other net held as fixed wiring,
       and writes every layer outside the change into the frozen check's
       ``layers``, which the sign-off command compares wire for wire. It has
       not been run, and stays open until the next change in metal only.
     - A frozen check that listed M2 against release 1.2's layout failed
       with 393 changes, and one that listed M8 passed.
   * - 28
     - The partition's VSS drop was 0.47% of its 0.5% share, from the first
       VSS rail above each capture RAM, 21.6 um without a stack to the M5
       straps.
     - minor
     - The RAM grid's north halo is 1.9 um, so the core straps cross that
       rail and give it a stack every 5.4 um.
     - The partition's ir check and the drop comparison of release 1.3's
       sign-off run (``runs/r24_release_1_3.rst``).
   * - 29
     - The top's hold margin at FF fell from +8.3 to +2.8 ps in release 1.2,
       and the cause was not traced.
     - minor
     - The worst hold path of each level and of the flat timing at FF is
       traced in release 1.3's run record.
     - The FF hold reports of release 1.3's sign-off run and
       ``make flat-timing``.
   * - 30
     - The top's excepted endpoints rose from 1,148 to 1,180 in release 1.2
       without a comparison, and new clock gates could bring an endpoint
       under an exception that did not cover it before.
     - minor
     - ``make exception-endpoints`` lists every exception's endpoints and
       ``make exception-compare`` sets two releases side by side. Release
       1.3 keeps 1,180. Its only changes are the 32 endpoints of the
       adaptation hold bits, which move from spare flops to the registers
       that the RTL names, and the tap store RAMs' clock gates add none.
     - The comparison in ``runs/r24_release_1_3.rst``.
   * - 31
     - The kit's own deck had not been run on a clip around a partition's
       capture RAMs since run 15, where the sampled sign-off deck once
       missed a fault.
     - minor
     - ``make drc-clip`` runs the kit's deck on that clip and judges it as
       the sign-off drc judges a window.
     - ``make drc-clip`` on release 1.3's partition
       (``runs/r24_release_1_3.rst``).
   * - 32
     - A RAM clock gate whose enable comes one cycle late or early clocks
       the RAM in the wrong cycle, which drops one access and adds one where
       ``ce_in`` is low. A gate stuck closed drops every access.
     - serious
     - The gate's enable is the RAM's own enable, the same net as its
       ``ce_in``, in the RAM's wrapper.
     - Every run of both benches fails on each such mutant of the capture
       and tap store gates (``tests/ram_gate_mutants.rst``).
   * - 33
     - A RAM clock gate held open (enable or test enable stuck at 1) only
       gives back the power, and no test of the outputs can see it.
     - minor
     - None needed for the function. It shows only in the power figure.
     - ``make ram-gates-held``: each of the four held-open gates runs beside
       the RTL through every bench run with no output different.
   * - 34
     - A respin sized from the cell area widened the partition by 11 sites
       (0.594 um), which moved the die of both levels, every pin and the
       macro places, so the respin would not drop into the chip.
     - serious
     - The partition takes its die from the frozen reference of release 1.2,
       and both levels give every signal pin its reference shape after the
       pin placer.
     - The frozen check (pins, pin order, outline, placement) at both
       levels, and ``make frozen-bad``, which moves a pin and must fail.

Release 1.3
-----------

Release 1.3 was read again with its run records before the 1.2 GHz grade
was laid out, and the plan of that grade was read against the requirements
(rows 40 to 44 are the five cases of that plan's review). Each class of
setup path that release 1.3's layout misses at 833 ps has a row with the
measure that closed it (rows 45 to 50, from the path table of
``runs/r29_release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The respin of release 1.3 moved the east-edge registers' arrival by
       17.0 ps at SS with no target in the clock tree, so carrier recovery
       had to be timed again although the release dropped in.
     - serious
     - The clock report judges the east-edge registers' mean arrival against
       285.4 ps at SS and 165.8 ps at FF, +- 5 ps, at both grades. The 1.2
       GHz grade's partition tree fills each register leaf with up to 40
       clock pins, which keeps it at release 1.3's depth, and the top's tree
       takes the delay at the partition pins from the partition view of its
       own grade.
     - ``make clock-report`` of each grade in the release run, and its bad
       case at a target of 250 ps.
   * - 36
     - The metal-only stage of the top did not have the partition's views
       as a prerequisite, so a metal-only build from an empty folder stopped.
     - minor
     - The metal stage depends on the partition's abstract and Liberty view,
       which have a rule of their own, and the GDS merge on the partition's
       GDS.
     - ``make -n`` of ``gds-cursa_eq`` with ``LAYOUT_cursa_eq=metal`` from
       an empty build folder lists the partition's views before the metal
       stage (``runs/r29_release_1_4.rst``).
   * - 37
     - The sign-off drc of release 1.3 drew 36 of the partition's 66
       windows and 65 of the top's 325, with no other seed.
     - minor
     - ``make drc-seeds`` runs the drc with other seeds and
       ``make drc-coverage`` counts the windows that some run checked.
     - Seeds 2 and 3 on each final layout of both grades, with the windows
       covered, in ``runs/r29_release_1_4.rst``.
   * - 38
     - No run opened a RAM clock gate through its test enable.
     - minor
     - ``make ram-gate-shift`` shifts both levels' netlists with every RAM
       idle and counts the clock edges at all 18 RAM clock pins. The RAM
       enables are forced low in that run, because they follow scan flops
       and toggle while the chains shift.
     - The check in every release run at both grades, and its bad case with
       the test enable of every RAM gate tied low.
   * - 39
     - The timing views are written on the flow's extraction, which leaves
       out via resistance, while the margins shrink at 833 ps.
     - minor
     - The views stay on the flow's extraction. ``make port-extraction``
       times the partition's ports on both extractions; they differ by at
       most 4.5 ps, on ports with 72 ps or more of setup slack at 833 ps.
     - The comparison on release 1.3's partition (Integration notes,
       section Views and the sign-off extraction) and on the 1.2 GHz
       grade's.
   * - 40
     - Release 1.3 fills the partition to 55.33% against 56%, about 37 um2
       of room, so the grade breaks utilization if its measures are judged
       by slack alone.
     - serious
     - The path table gives the cell area against 2,897 um2. The grade's
       repair swaps threshold flavours, which share a footprint, before it
       sizes, and the leaf clusters take clock buffers out.
     - The path table, and the utilization of the 1.2 GHz grade's
       partition, 55.33% (``make layout-targets``).
   * - 41
     - Useful skew on the 1.2 GHz grade could take the flat skew past 100 ps
       or the top's hold buffers past 10%.
     - serious
     - No useful skew was used. The flat skew and the top's hold-buffer
       share are read for each layout, and the port registers are judged
       at 41.7 ps from the mean.
     - ``make clock-report`` (50.1 ps at SS), ``make hold-buffers`` (top
       8.53%) and the sign-off clocks check of the grade.
   * - 42
     - The east-edge arrival was held only at SS.
     - serious
     - Targets at both corners (row 35).
     - The clock report of each grade at SS and FF.
   * - 43
     - Retiming would change each chain's length and inversion.
     - minor
     - No register was added, removed or moved across logic, so both
       grades keep release 1.3's chains.
     - The chain table of the specification and ``make scan-shift`` at
       each grade.
   * - 44
     - Scaling the whole of release 1.3's power by 889/833 would scale the
       fixed macro power too.
     - minor
     - The goals scale all but the macro power: 15.85 mW and 109.34 mW.
     - The goals check of each 1.2 GHz configuration.
   * - 45
     - Butterfly stage 1 (sample registers to the product registers) misses
       833 ps by 31.2 ps on release 1.3's layout, 59 endpoints, 20 cells
       deep.
     - serious
     - The layout of the grade repairs at 833 ps: threshold swaps and
       sizing at placement, after the tree and after routing.
     - The partition's sign-off slack of the grade and the path table of
       its final layout.
   * - 46
     - The derotator (trigonometric table to the derotated registers)
       misses by 29.0 ps, 28 endpoints.
     - serious
     - As row 45.
     - As row 45.
   * - 47
     - The gradient accumulator misses by 24.9 ps, 21 endpoints.
     - serious
     - As row 45.
     - As row 45.
   * - 48
     - The error sign (decision to error sign bits) misses by 20.9 ps, 4
       endpoints.
     - serious
     - As row 45.
     - As row 45.
   * - 49
     - Butterfly stages 2 and 3 miss by 15.1 and 14.5 ps, 7 endpoints.
     - serious
     - As row 45.
     - As row 45.
   * - 50
     - The top has no endpoint under zero at 833 ps on release 1.3's
       layout. Its least slack is 36.9 ps, on the tap store RAM reads, whose
       views are typical only.
     - minor
     - The top is laid out again at 833 ps with release 1.3's settings.
     - The top's sign-off slack of the grade.

Release 1.4.1
-------------

Release 1.4 was read again with its run record. The top bench's failing run
at 833 ps is a fault of the bench (row 51), and each bad case of the
corrected bench (rows 52 to 55) and each survivor of the mutant review draws
(rows 56 to 61) has a row. Row 62 is the duplicate listing of that bench.
Run 33 is the first release run of release 1.4.1
(``runs/r33_release_1_4_1.rst``), and run 34 the one on its release commit
(``runs/r34_release_1_4_1_rerun.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - The top bench's verdict turns on the ratio of the clocks. Its three
       models follow the control crossing at fixed lags of 1 cycle, half and
       all of 8 ``ring_clk`` periods, where the specification allows any
       take within the bound. ``converge`` seed 2 fails at 0.830, 0.833,
       0.850 and 0.900 ns and ``adapt_hold`` at 0.800 ns on the unchanged
       RTL.
     - serious
     - The bench follows every take history that the specification
       allows, as a pool of model instances pruned by the design's outputs
       (``tb/README.rst``, Control crossing).
     - ``make period-sweep`` in run 33: all 156 runs pass from 0.800 to
       0.900 ns and at 0.833 and 0.889 ns. CI runs ``converge`` seed 2 at
       0.833 and 0.889 ns.
   * - 52
     - A control word that reaches the main domain later than 8
       ``ring_clk`` periods must fail the bench.
     - serious
     - The judge forces the newest word at its deadline, and a diagnostic
       instance that ignores the deadline names the fault.
     - ``tests/cases/crossing_late`` in ``make checks-bad`` of run 33:
       "later than the 8 ring_clk periods".
   * - 53
     - A main domain that keeps an earlier write when a later one is served
       within one bound must fail the bench.
     - serious
     - As row 52. The verdict names a kept word when the surviving
       diagnostic instance still holds a word from before the deadline.
     - ``tests/cases/crossing_kept_earlier`` in ``make checks-bad`` of run
       33: "the main domain kept control word".
   * - 54
     - A held word that is loaded only once must fail the bench, however
       long the run goes on after it.
     - minor
     - As row 53.
     - ``tests/cases/crossing_single_load`` in ``make checks-bad`` of run
       33: "the main domain kept control word".
   * - 55
     - A bit of the held word changed on its way must fail the bench.
     - serious
     - The judge takes only words that the ring copy held, so no history
       explains the outputs.
     - ``tests/cases/crossing_bit_changed`` in ``make checks-bad`` of run
       33: "the ring copy never held".
   * - 56
     - Survivor ``rtl/tap_bank.sv:59`` (``write_valid`` inverted for tap
       12 of ``u_subcarrier2``, ``--seed 1``).
     - minor
     - The ``resets`` run ends with a main reset between the writes of
       taps 12 and 13 of subcarrier 2.
     - The ``resets`` run fails on the mutant at 0.833 and 0.889 ns, and
       passes on the RTL in the bench of run 33.
   * - 57
     - Survivor ``rtl/gradient_gather.sv:133`` (``rmw_valid`` loses its
       reset, ``--seed 1``).
     - minor
     - None: the extra tap store write in the first cycle of a main reset
       is written again by the initialization before any read
       (``tb/README.rst``, Survivors of the review draws).
     - The argument, and all twelve runs passing on the mutant.
   * - 58
     - Survivor ``rtl/tap_store_ram.sv:12`` (tap store RAM clock
       inverted, ``--seed 1``, drawn before the RAM had its clock gate).
     - minor
     - None in simulation. Only timing shows it.
     - The sign-off command's timing of the RAM clock pin, not run on the
       mutant. The same inversion behind today's clock gate fails all
       twelve runs.
   * - 59
     - Survivor ``rtl/butterfly_fir.sv:41`` (saturation limit 127 read as
       126 in ``u_subcarrier1``, ``--seed 2``).
     - minor
     - None: a rounded value of 127 gives 8'h7f on either branch, so the
       mutant is equivalent.
     - A SAT proof of both saturation functions over every 18-bit sum, run
       while analysing and not part of the project's checks.
   * - 60
     - Survivor ``rtl/status_crossing.sv:71`` (``~acknowledge_seen`` stuck
       at 1, ``--seed 2``).
     - minor
     - None: the extra takes load the same word. On the RTL since release
       1.7, whose ring copy a ring reset alone no longer clears, the mutant
       is equivalent (row 102).
     - ``make status-take-proof`` (``tb/README.rst``, Status take at every
       edge).
   * - 61
     - Mutant ``rtl/control_crossing.sv:44`` (``pending`` stuck at 1,
       ``--seed 2``), which the bench of release 1.4 caught in ``phase``,
       survives the corrected bench.
     - minor
     - None: the ring side then repeats its handshake with the ring copy,
       every word taken is one the ring copy held and every write arrives
       within the bound, as the specification allows. The old bench caught
       it only because its fixed lags did not fit the longer waits.
     - The ``--seed 2`` draw on the corrected bench, and the judge's
       deadline check in every run.
   * - 62
     - The duplicate listing of the corrected bench shows the top model's
       main-domain state written out four times (state type, declarations,
       copy out, copy in) and five request tasks of one shape.
     - minor
     - One field list gives the declarations and the state type, one
       macro copies both ways, and one task posts every request. One
       process for every request ran ``tap_limits`` in 34 s instead of
       7.5 s, so each kind of request keeps its own process.
     - Run 34: the period sweep and the crossing bad cases print what run
       33's printed, line for line, and all four configurations pass.
   * - 63
     - When carrier recovery loses lock on a subcarrier, every window that
       starts before software's hold bit reaches the main domain commits
       taps computed from wrong decisions.
     - serious
     - Phase hold (CONTROL bit 6): the slot of a subcarrier whose phase
       station held no word in the 64 cycles before it is skipped as its
       hold bit skips it, and STATUS bits 12:9 flag the missing phase
       (specification, Phase hold).
     - ``phase_bounds`` in run 35: with phase hold 1, silences of 64, 65
       and 254 cycles skip the slot, the taps and block count stay, the
       other subcarriers refresh every 256 cycles, and REFRESH_MAX reads
       512. The phase record check of every run compares each slot with
       the words that the bench drove.
   * - 64
     - A phase word that reaches the station in a slot's own cycle could
       count for that slot or for the next.
     - minor
     - It counts for the next slot, which belongs to the next subcarrier,
       so for its own subcarrier it counts for no slot.
     - ``phase_bounds`` and ``phase_resets`` in run 35, a word in the
       slot's own cycle only: the slot misses its phase.
   * - 65
     - Phase hold written during a slot: the slot could take the old or
       the new value.
     - minor
     - The main-domain copy is taken in the slot's cycle, as the hold bits
       are (interface, Where requests meet).
     - ``phase_control`` in run 35 sets and clears phase hold through the
       ring with hold bits set, each write away from a slot. No run lands
       a write in a slot's cycle. The crossing judge forks on any write
       that would change a decision.
   * - 66
     - A main reset with phase hold 1 could skip the first slots on words
       sent before the reset.
     - minor
     - The main reset clears the records, and the east register takes no
       word during the reset, so the first slot sees pin cycles 0 to 61.
     - ``phase_resets`` in run 35: a word in pin cycle 0 is seen, one in
       cycle -1 is not.
   * - 67
     - Flag clear while a phase is missing could leave a phase missing flag
       set or lose the next one.
     - minor
     - The flags are held clear while flag clear is 1, as the other sticky
       flags are, and set again at the next slot with the phase missing.
     - ``phase_control`` in run 35. Flag clear is held over the slot, so a
       set in the same cycle is not shown apart (``tb/README.rst``, Known
       limits).
   * - 68
     - The hold bit and phase hold together could skip a slot twice or
       leave a hold in force when the other is cleared.
     - minor
     - A slot is skipped when either asks for it, once.
     - ``phase_control`` in run 35: hold 1 with phase hold, then hold 3
       added where the phase of subcarrier 3 is missing, then phase hold
       cleared with both hold bits kept.
   * - 69
     - A ring reset must clear phase hold, or a reset ring leaves the top
       holding subcarriers by itself.
     - minor
     - CONTROL resets to 0x0001 on both sides of the crossing.
     - ``phase_resets`` in run 35.
   * - 70
     - All four phases stopped at once.
     - minor
     - Each slot reads only its own record, so all four are skipped and
       flagged, and the tap store stays idle.
     - ``phase_control`` in run 35, rounds 12 and 13.
   * - 71
     - Words resumed after a silence must restart adaptation at the first
       slot that sees one, from the held taps and block count.
     - minor
     - The record is set by any word in the 64 cycles before a slot.
     - ``phase_control`` in run 35: words resumed at the first and at the
       last pin cycle that the slot of round 9 sees.
   * - 72
     - Plan review: a carrier recovery that sends words only when the
       phase changes would set the flags and, with phase hold on, stop a
       locked subcarrier's adaptation.
     - serious
     - A new interface rule: at least one word with valid 1 in every 64
       cycles while in lock, none out of lock. A carrier recovery built to
       the old rule runs with phase hold 0 and ignores STATUS bits 12:9
       (integration notes, Carrier recovery).
     - ``phase_bounds`` in run 35: one word in 64 cycles at the first and
       at the last pin cycle that each slot sees, with phase hold 1. No
       slot is skipped and no flag is set.
   * - 73
     - Plan review: a record kept since the subcarrier's own previous slot
       reacts only after up to 512 cycles, and a stop of 300 cycles skips
       nothing.
     - serious
     - The record covers the 64 cycles before each slot and is cleared at
       every slot of any subcarrier.
     - ``phase_bounds`` in run 35: silences of 62, 63, 64 and 65 cycles
       before a slot, with phase hold 0 (flags) and 1 (skips).
   * - 74
     - Plan review: ``control_resets`` and ``adapt_hold`` wrote CONTROL
       bits 15:6 to show that unlisted bits read 0, which now sets phase
       hold.
     - minor
     - Their patterns moved to bits 15:7 (0xFF81, 0xFF89), with bit 6
       written 1 and 0 and read back (``tb/README.rst``). No other run
       changed its stimulus.
     - ``control_resets`` and ``adapt_hold`` in run 35.
   * - 75
     - Plan review: routing a touched net that has wire above the reach
       again from scratch changes layers outside the named set.
     - serious
     - The named set is computed before the run from every layer that the
       touched nets use in the base, with the nets behind each layer in
       the stage's log, and the stage stops unless it equals the set in
       the configuration (``flow/README.rst``, Changes in metal only).
     - The metal stage, ``make mask-diff`` and the frozen check of both
       tops in run 35.
   * - 76
     - Plan review: a late bad case at the bound's edge passes the judge.
     - serious
     - ``tests/cases/crossing_late_edge`` delays the request by 22 cycles,
       the smallest delay that the bench reports at both periods (row 78).
     - ``make checks-bad`` in run 35.
   * - 77
     - Release 1.4.1 review: no run served a control write while the
       request of the previous one was up, so a design that drops that
       write passes.
     - serious
     - ``ring_bursts`` sends seven bursts of back-to-back write frames, and
       five of them end with a write served while the request is up, at
       0.833 and 0.889 ns.
     - ``tests/cases/crossing_dropped_write`` fails ``ring_bursts`` at both
       periods with "the main domain kept control word" (run 35).
   * - 78
     - Release 1.4.1 review: the late crossing bad case delayed the request
       by 120 cycles, far past the bound, and the smallest late delay need
       not fail.
     - serious
     - Stepped one cycle at a time from 8 to 66 at 0.833 and 0.889 ns: the
       bound is first broken at 9 cycles (0.889 ns) and 10 (0.833 ns), and
       the bench first reports at 21 (0.889 ns) and 22 (0.833 ns). At 22
       cycles the STEP word lands 32.1 and 30.6 ns past 80 ns. Failing is
       not monotonic (``tb/README.rst``, Late request stepped).
     - ``tests/cases/crossing_late_edge`` at 22 cycles, once at each
       period, in ``make checks-bad`` of run 35.
   * - 79
     - A change in metal only made on a base that differs from the
       release would change layers that the release does not show.
     - serious
     - ``make base-hashes`` compares each of the four rebuilt ``final.def``
       files with run 34's SHA-256, and no step runs after a mismatch.
     - ``make metal-bad`` in run 35 at both grades, and ``make
       checks-bad`` of run 36: "final.def has SHA-256".
   * - 80
     - A partition that changes with a change at the top alone breaks the
       drop-in.
     - serious
     - ``make partition-unchanged`` compares each grade's partition
       ``final.def`` with the release's, byte for byte.
     - The top's DEF given as the partition's fails, in ``make metal-bad``
       of run 35 at both grades and in run 36.
   * - 81
     - A cone that no free spare fits must stop the patch, not leave a
       net open.
     - serious
     - ``scripts/eco_patch.py`` stops with the cone and the kind named.
     - Every AND2 and its stand-ins taken away, in ``make metal-bad`` of
       run 35 at both grades and in run 36.
   * - 82
     - A route that moves an untouched wire changes a mask that the change
       does not name.
     - serious
     - Only the touched nets are routed, every other net is fixed, and the
       splice keeps every other net's text. ``make route-diff`` fails
       unless the nets whose wiring differs are exactly the touched ones.
     - One untouched M2 wire moved by 36 nm, in ``make metal-bad`` of run
       35 at both grades and in run 36: "differs from the base and is not
       in" the touched list.
   * - 83
     - A change in metal only must add, remove, move or resize no cell.
     - serious
     - The stage counts the cells after the route and after the save and
       stops on a difference. The frozen check keeps ``base_layers``.
     - A patch that adds a cell stops the stage, in ``make metal-bad`` of
       run 35 at both grades and in run 36.
   * - 84
     - The first splice dropped the first element of each touched net's
       kept wiring. Loads of 16 nets (1.125 GHz) and 17 (1.2 GHz) were cut
       from their drivers, and route-diff and the pin check did not see it.
     - serious
     - The splice keeps those elements, splits kept wires where new wiring
       joins them, and stops on a net whose wiring falls apart.
     - ``tests/cases/splice_open`` (a route with a wire removed) in ``make
       metal-bad`` of run 35. Every load of both SPEFs is joined to its
       driver.
   * - 85
     - The first mapping of the patch missed setup at SS by 558 ps (1.125
       GHz) and 672 ps (1.2 GHz): a phase flag's cone ran from the frame
       count through twelve spare cells in twelve clusters.
     - serious
     - The slot of the phase logic comes from a flop (commit 115761d), the
       new registers stand by their cones, and the gates are mapped by
       estimated path delay.
     - Run 35: setup +78.4 and +56.2 ps, hold +8.2 and +7.2 ps, no pin over
       a slew or load limit, with no repair.
   * - 86
     - The spare flops that hold the new bits of the held control and
       status words carry spare names, which the held-word crossing
       patterns do not match. The crossings check of both tops failed on
       five unlisted crossings.
     - minor
     - Each top's configuration lists those flops as qualified crossings,
       by grade, with the reason.
     - The crossings check of both tops in run 35 and run 36.

Release 1.5 and the three-tap derivative
----------------------------------------

The plan's review of the three-tap derivative (findings 24 to 28 above) and
the reading of release 1.5 with its run record gave these rows. Run 37
(``runs/r37_release_1_6_step1.rst``) is the derivative's first synthesis,
outline and placement.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 87
     - Plan finding 24: the register map has no tap access, so a top-bench
       run that writes tap 3 over the ring and reads it back describes a
       path that does not exist.
     - serious
     - Tap 3 accumulators start at 0 and never move, the register map and
       software are the four-tap part's, and the block carries no part
       identity (specification, Three-tap derivative; integration notes,
       Parts). The partition bench writes every tap index directly, tap 3
       included, and fails a run in which an index never had a nonzero
       value committed.
     - ``t3_tap3_used`` and ``t3_tap3_gradient`` fail the partition bench
       at three taps (``make bench-bad``, run 37).
   * - 88
     - Plan finding 25: at three taps the four-tap models apply tap 3, and
       editing the locked bench or model for the derivative could change
       the four-tap runs unseen.
     - serious
     - Both models and benches take the taps per filter from
       ``CURSA_NUM_TAPS``, and every four-tap run is compared with release
       1.5's, line for line.
     - ``make four-tap-compare`` in run 37 and in CI: 32 runs, the same
       738 lines as 8da490f; its bad case fails with "line 2 changed".
   * - 89
     - Plan finding 26: the project's scripts took files and plusargs from
       the design description and ignored defines, so on the derivative
       they would build four taps against a four-tap model and pass.
     - serious
     - Synthesis, the equivalence reference, the period sweep, the
       side-by-side runs, the RTL X check and the crossing delay steps take
       the defines of the level's design description. The benches print
       ``FIGURE taps_per_filter 3`` under the define, and both derivative
       limits hold the figure at 3.
     - ``t3_no_define`` fails the goal (``make bench-bad``);
       ``make equiv-bad-subcarrier_eq_t3`` finds the derivative's netlist
       not equivalent to the RTL without the define;
       ``tests/cases/design_defines_list`` stops the scripts. Run 37.
   * - 90
     - Plan finding 27: a change such as ``tap_real[NUM_TAPS*f + n]`` is
       identical at four taps and breaks three filters at three taps, which
       CI would not see.
     - serious
     - CI runs the derivative partition's lock, design, bench, coverage and
       mutants as one more side-by-side part, the early checks of both
       derivative levels, its equivalence and the derivative's bad cases.
     - ``t3_tap_stride`` fails the top bench's workload run; ``.ci/run``
       passed in run 37 (time in the run record).
   * - 91
     - Plan finding 28: a die area copied from the derivative's own
       measured layout cannot fail, and at 200 rows the die is 1.74 to 1,
       under the 1.8 minimum.
     - serious
     - The outline is sized from the first synthesis with release 1.5's
       measured growth (11.2%) at 54%, on 188 rows: 226.644 by 117.420 um,
       26,613 um2, 1.93 to 1. The room beside each register file (17.16 um)
       and the ring's fence are re-planned (specification, Outline of the
       three-tap derivative).
     - Run 37's floorplan, the layout targets of the placed top, and the
       die area to be locked as a goal of ``cursa_eq_t3``.
   * - 92
     - The top bench reports a late control crossing only from 21 or 22
       ``clk`` cycles of delay, where the bound breaks from 9 or 10.
     - serious
     - A bench of the control and status crossings alone
       (``tests/crossing_tb.sv``) judges the words at the module
       boundaries by the bound, at the sweep's 13 periods and 8 clock
       phases.
     - ``make crossing-bench`` (104 runs pass on the RTL) and the bad cases
       ``crossing_late_9`` and ``crossing_late_10``, which fail from the
       delay at which the bound breaks, 10 cycles at 0.833 ns and 9 at
       0.889 ns (run 37).
   * - 93
     - ``make handoff HANDOFF_FROM=DIR`` from another checkout fails at a
       top changed in metal only, because the hand-off script matched the
       recorded layout by its path relative to the current checkout.
     - minor
     - The script takes each level's layout from ``[files] def`` of its
       sign-off configuration, which works from any folder.
     - The hand-off from a second checkout of 8da490f in run 37, and the
       bad case ``handoff_metal_base``.
   * - 94
     - 18 (1.125 GHz) and 16 (1.2 GHz) drc windows crossed by a net that
       release 1.5 rerouted were checked by no run.
     - minor
     - Further seeds of the sign-off drc on release 1.5's tops.
     - The seed runs of run 37 (counts in the run record).

The derivative's full pass
--------------------------

The full pass of the three-tap derivative, run 39, and its release run, run
40 (``runs/r39_release_1_6.rst``), gave these rows.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 95
     - The derivative's first routed top left 774 M4 spacing faults at the
       pins of the two register files in the vertical channel: an M5 track
       crossed each 24 nm pin, and the router's via there came within
       spacing of the file's M4 supply bars.
     - serious
     - The floorplan moves such a file by whole M3 pitches towards its
       column until no M5 track crosses a pin (72 nm on the derivative).
     - Run 39's route and ECO stages (no violation left) and the sign-off
       routing and drc checks of ``cursa_eq_t3``.
   * - 96
     - The derivative's shallower tree put its east-edge registers at 262.9
       ps (SS) and 156.4 ps (FF), against the four-tap part's 285.4 and
       165.8 ps that carrier recovery is timed to.
     - serious
     - The ECO stage measures the east-edge arrival on the extracted
       layout and builds a chain of clock buffers ahead of the tree's
       root, cell and count chosen by routing one stage of each candidate.
     - ``make clock-report CHECK_VARIANT=t3`` on the sign-off parasitics:
       287.3 and 168.7 ps (run 39), and its bad case ``clock_report``
       against a target of 250 ps.
   * - 97
     - The derivative's sign-off drop on VSS was 3.63% (limit 2.5%) in the
       south half of the vertical channel, where the channels' M8 lattice
       met the partitions' straps by less than the 0.2 um a bridge needs,
       leaving one VSS bridge in 50 um. The project's own drop check, with
       the kit's far lower M8 and M9 resistance, read 0.85% and did not
       show it.
     - serious
     - The top grid moves the channels' M8 lattice by up to 1.2 um to
       bridge the most partition straps on the weaker net (24 and 20
       bridges against 16 and 12).
     - The sign-off ir check of ``cursa_eq_t3``: 1.84% on VSS (run 39).
   * - 98
     - The derivative's top sign-off configuration did not include its bump
       map, so its ir check had no bumps of the derivative's die.
     - serious
     - ``signoff/cursa_eq_t3.toml`` includes
       ``signoff/cursa_eq_t3.bumps.toml``.
     - The sign-off ir check of ``cursa_eq_t3`` (152 VDD and 144 VSS
       points) and ``make bump-map CHECK_VARIANT=t3``.
   * - 99
     - The spare-cell check took the four-tap partition's 24 clusters as the
       derivative's count and failed its 20.
     - minor
     - The check reads a variant's settings after the level's.
     - ``make spare-cells CHECK_VARIANT=t3`` (run 39) and the bad case
       ``spare_cells_broken``.
   * - 100
     - 20 of the derivative top's 44 south pins lie on the other of M3 and
       M5 than in the four-tap part, though every pin keeps its edge, order
       and direction.
     - minor
     - Stated in the integration notes (Outline and pins): each part is
       routed to its own abstract.
     - The read-back of ``make handoff`` (``readback_cursa_eq_t3.txt``) and
       the bad case ``pin_order_lef_direction``.

Release 1.7
-----------

The two RTL faults of release 1.6, the checks that had let one of them
pass, and the layout of the three tops afresh gave these rows
(``runs/r41_release_1_7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 101
     - At the reset value of STEP (0x10B7) the adaptation ran at shift 7 for
       16 blocks and then at shift 11, a tracking step 16 times coarser than
       the acquisition step, against the requirement of a step that drops to
       a finer tracking value. The register map repeated the value.
     - serious
     - STEP resets to 0x107B (shift 11, then shift 7) in the ring copy, the
       main-domain copy's reset word, the crossing bench and the register
       map.
     - The top bench's ``control_resets`` run (STEP read after reset) and
       the model's adaptation in every run.
   * - 102
     - A status read in the first frame after a ring reset returned 0x0000
       in about one read of six while the main domain ran, because the ring
       reset cleared the ring copy of the status word and only the next
       transfer loaded it again.
     - serious
     - The main reset reaches the ring domain through a two-flop
       synchronizer, and the ring copy is cleared only while both domains
       are in reset.
     - The top bench's ``resets`` run (a status read in the first frame
       after each of 24 ring resets) and the crossing bench's 40 ring resets
       alone, each followed by a status sample at the first ``ring_clk``
       edge.
   * - 103
     - The reference model and the top bench accepted a zero status word
       for 90 and 80 ns after a ring reset, and the crossing bench put no
       reset in its traffic, so row 102 passed every check.
     - serious
     - The locked model and bench no longer accept it. The crossing bench
       puts 40 ring resets at their minimum length and 60 main resets into
       its traffic, at every edge of the status handshake.
     - The bad case ``status_ring_clear``, which fails every run of the
       crossing bench and the status take proof.
   * - 104
     - Three passages of the interface and the register map left a reader
       to guess: byte 2 of a read cut at byte 3, STATUS bit 8 read during a
       main reset, and when ``ring_tx_*`` goes to 0 after ``ring_rst_n``
       falls.
     - minor
     - Each is stated where a reader looks.
     - Reading of the specification and the interface against the RTL.
   * - 105
     - The change in metal only could not carry row 102: every one of the
       141 bits of the ring copy has a new next state, and the patch maps
       each changed cone onto spares.
     - serious
     - Both four-tap tops are laid out afresh by the Makefile's stages, as
       the derivative's top is, and keep release 1.2's die, pins and macro
       places (frozen check). The rules of the change in metal only are kept
       outside the build.
     - The sign-off runs of all three tops, with their frozen checks.
   * - 106
     - Laid out afresh, the 1.125 GHz top's east-edge registers arrived
       16.8 ps (SS) and 10.0 ps (FF) after their target, and the 1.2 GHz
       top's 8.1 ps before it at SS. The router's extraction keeps cut
       resistances of its own, and read the four-tap top's arrival 11.4 ps
       earlier than sign-off.
     - serious
     - The ECO stage of every top measures the arrival on an extraction
       with the kit's cut resistances, and moves it by a lead chain, by tree
       levels swapped to SLVT and by the east-edge leaves.
     - ``make clock-report`` of each variant on the sign-off parasitics.
   * - 107
     - The clock tree stage of the 1.2 GHz top and of the derivative's top
       ran without end: its walk back from a clock buffer on a data net to
       the root port went round a register's feedback.
     - minor
     - The walk stops at a cell that it has passed.
     - Every top's clock tree stage.
   * - 108
     - A move of the channels' M8 lattice by 0.048 um left 8 M8 minimum step
       faults on each four-tap top, where the channels' straps end 11 nm off
       the partitions'.
     - minor
     - The lattice moves only on the derivative (``m8_shift_limit``).
     - The router's final check and the sign-off routing and drc checks.
