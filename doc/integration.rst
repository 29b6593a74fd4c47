CURSA-EQ integration notes
==========================

CURSA-EQ is one hardened block, ``cursa_eq``, that sits between the
subcarrier demultiplexer and carrier recovery. The chip carries four of them.
Each contains four placements of the partition ``subcarrier_eq``, the sample
buffers, the tap store and the register ring node. The ports, their budgets
and the cycle of every effect are given in the CURSA-EQ interface, and the
behaviour in the CURSA-EQ specification. This note says what the block needs
from the chip around it and what you receive from it.

Parts
-----

The block comes in two parts built from the same RTL, and the four-tap part
in two speed grades. The three-tap derivative serves links that need fewer
taps. Each of its filters has taps 0 to 2, and tap 3 of every filter is
held at zero (the CURSA-EQ interface, section Three-tap derivative).

=========================== ===== ========== ============================================ ===================
Part                        Taps  ``clk``    Configurations                               Die (um)
=========================== ===== ========== ============================================ ===================
Four-tap, 1.125 GHz         4     0.889 ns   ``subcarrier_eq``, ``cursa_eq``              246.9 x 123.9
Four-tap, 1.2 GHz           4     0.833 ns   ``subcarrier_eq_1g2``, ``cursa_eq_1g2``      246.9 x 123.9
Three-tap derivative        3     0.889 ns   ``subcarrier_eq_t3``, ``cursa_eq_t3``        226.644 x 117.420
=========================== ===== ========== ============================================ ===================

All parts have the same ports, register map and cycle of every effect at
the ports, so the same software drives each of them. The derivative has the
port budgets of the 1.125 GHz grade. The block carries no part identity,
and no register or pin tells the parts apart. The chip must therefore tell
its software which part it holds.

The derivative is signed off in release 1.6 (run 40). Its levels are
``subcarrier_eq_t3`` and ``cursa_eq_t3``, its hand-off views are in folders
of those names, and its modules keep the four-tap part's names
(``subcarrier_eq`` and ``cursa_eq``), so a chip must not read both parts'
views into one library.

Outline and pins
----------------

The four-tap part is 246.9 um wide and 123.9 um tall, and the three-tap
derivative 226.644 um wide and 117.420 um tall, with partitions of 95.472 by
50.760 um. The signal pins are on M3, M4 and M5, and the supply pins are
the M9 straps under the bumps. The table gives each group's edge and span,
measured at the pin centres from the lower left corner of the routed
four-tap block and of the routed derivative (run 41).

==================================== ====== ================== ================== ===========
Pins                                 Edge   Four-tap (um)      Derivative (um)    Layer
==================================== ====== ================== ================== ===========
``sample0_*`` (49)                   west   y 10.4 to 35.1     y 11.1 to 35.1     M4
``sample2_*``, ``sample3_*`` (98)    west   y 56.5 to 67.4     y 53.3 to 64.1     M4
``sample1_*`` (49)                   west   y 88.9 to 104.7    y 82.3 to 98.4     M4
``symbol2_*``, ``phase2_*`` (44)     east   y 36.4 to 40.8     y 36.5 to 46.0     M4
``symbol0_*``, ``phase0_*`` (44)     east   y 51.3 to 55.5     y 48.1 to 52.2     M4
``symbol1_*``, ``phase1_*`` (44)     east   y 68.4 to 72.5     y 65.2 to 69.4     M4
``symbol3_*``, ``phase3_*`` (44)     east   y 83.1 to 87.5     y 71.3 to 80.8     M4
clocks, resets, ring, scan (44)      south  x 118.0 to 128.9   x 107.9 to 118.7   M3 and M5
==================================== ====== ================== ================== ===========

The south pins stand at the foot of the vertical channel between the two
columns of partitions. In the derivative every pin is on the same edge
and in the same order as in the four-tap part, though the spans differ.
``make handoff`` reads the two parts' abstracts back against each other
(``build/handoff/readback_LEVEL.txt``): every pin keeps its direction, edge
and order at both levels, and every partition pin its layer. At the top,
18 of the 44 south pins take the other of M3 and M5 than in the four-tap
part (``clk``, ``ring_rx_data[6]`` and ``[7]``, ``ring_tx_data[4]``,
``[5]`` and ``[7]``, ``ring_tx_frame``, ``scan_in[0]`` to ``[4]``, ``[6]``
and ``[9]``, and ``scan_out[0]``, ``[2]``, ``[3]`` and ``[8]``, run 42's
abstract), because the pin placer takes each pin's layer from its track. Route to each part's own
abstract.

Clocks
------

``clk`` and ``ring_clk`` enter at the south pins. The ``clk`` tree runs up
the vertical channel and along the row channel, and delivers the partition
clock pins early by the partitions' own insertion, so the top's and the
partitions' registers arrive together. ``ring_clk`` is asynchronous to
``clk`` and only the ring node and the control and status crossings use it.

Every port budget counts from the mean clock arrival at the block's
registers, not from its clock pin (the CURSA-EQ interface, section Timing
reference). You must therefore clock the registers that face a port at the
block's own arrival:

* carrier recovery, for the ``symbolk_*`` and ``phasek_*`` registers, at the
  mean ``clk`` arrival of the east-edge registers,
* the demultiplexer, for the ``samplek_*`` registers, at the mean ``clk``
  arrival of the block's sample-pin registers,
* the previous and the next ring node, at the mean ``ring_clk`` arrival of
  the ring-pin registers.

============================================ =========== =========== =========== =========== =========== ===========
Mean arrival after the clock pin             1.125, SS   1.125, FF   1.2, SS     1.2, FF     Three-tap   Three-tap
                                                                                             SS          FF
============================================ =========== =========== =========== =========== =========== ===========
East-edge registers (``clk``)                282.6       169.8       281.9       169.5       281.9       168.9
Sample-pin registers (``clk``)               297.4       177.5       292.9       176.3       299.4       175.5
Every ``clk`` register and RAM               277.2       164.4       287.7       170.5       291.7       172.5
Ring-pin registers (``ring_clk``)            131.0       82.9        131.5       83.8        109.2       63.2
============================================ =========== =========== =========== =========== =========== ===========

The columns give the arrival in ps of each configuration of release 1.7 at
the slow (SS) and fast (FF) corner (run 41). The east-edge arrival is a
target of every top's clock tree, release 1.3's 285.4 ps at SS and 165.8 ps
at FF, each within 5 ps, so a carrier recovery timed against release 1.3
serves every configuration. Release 1.7's tops arrive 2.8 to 3.5 ps early at
SS and 3.1 to 4.0 ps late at FF. Release 1.2's east-edge registers arrived
at 268.4 ps at SS and 157.8 ps at FF, so a carrier recovery timed against
release 1.2 must be timed again. The figures come from the clock report that
you receive, which gives the insertion at every partition clock pin and RAM
clock pin as well. It is computed on the parasitics of the sign-off runs of
the release, which are the SPEF files that you receive, and equals the
clock report of the project's checks on those runs.

The east-edge registers are placed at their pins. Each top's ECO stage
brings their mean arrival to the target by a lead buffer ahead of the tree's
root, which moves the whole domain, by swapping the tree's first levels to
SLVT, and by swapping some of the east-edge registers' own leaf buffers
(Layout flow, East-edge arrival). So they arrive 5.4 ps after the domain's
mean at both corners of the 1.125 GHz grade, 5.8 ps before it at SS and 1.0
ps before it at FF in the 1.2 GHz grade, and 9.8 and 3.6 ps before it in the
derivative, inside the 44 ps that the sign-off command allows port
registers around the mean at 889 ps (41.7 ps at 833 ps). Their spread among
themselves is 4.1 ps at SS in the 1.125 GHz grade, 11.3 ps in the 1.2 GHz
grade and 7.0 ps in the derivative. They are never skewed to help a
partition or a neighbour, because their share of the east budget is about
310 ps. The tolerance on your side is your own slack: a difference between
your arrival and the published one is taken from your side of the budget,
from your phase path's setup and symbol path's hold if you arrive later,
and from the other two if you arrive earlier.

Both clocks must run during either reset, because the minimum reset lengths
are counted in ``ring_clk`` periods and a handshake in flight must settle.

Port budgets
------------

=================================== ============== ============== =====================
Ports                               Outside, max   Outside, min   Clock
=================================== ============== ============== =====================
``samplek_*`` (input)               400 ps         0              ``clk``
``phasek_*`` (input)                580 ps         0              ``clk``
``symbolk_*`` (output)              580 ps         0              ``clk``
``phasek_*`` at 1.2 GHz             542 ps         0              ``clk``
``symbolk_*`` at 1.2 GHz            542 ps         0              ``clk``
``ring_rx_*`` (input)               4 ns           0              ``ring_clk``
``ring_tx_*`` (output)              4 ns           0              ``ring_clk``
every port in shift mode            4 ns           0              its chain's clock
=================================== ============== ============== =====================

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF
on every output, and you must keep your pins within these. A minimum of zero
means that the block holds its own inputs for hold against a register of
yours that launches at the published arrival with no delay.

Carrier recovery
----------------

Carrier recovery receives the equalized symbol before the derotator, one per
subcarrier and cycle with a valid bit, and returns a 10-bit phase word with a
valid bit. The block holds the last valid phase of each subcarrier, and a
phase word with its valid bit at 0 is ignored.

While carrier recovery is in lock on a subcarrier, it must send at least one
phase word with valid 1 for that subcarrier in every 64 consecutive cycles,
and while it is out of lock it must send none. A word that repeats the held
phase is enough. The block reads a subcarrier whose phase words have stopped
as out of lock, and with the phase hold set it stops adapting that
subcarrier's taps by itself (the specification, section Phase hold). Up to
release 1.4.1 a word was needed only when the phase changed, and that note is
withdrawn. A carrier recovery built to the old rule must run with the phase
hold at 0 and ignore STATUS bits 12:9, which would report a missing phase
whenever the phase stood still through the 64 cycles before a slot. The block
then behaves as release 1.4.1.

The phase path from the pin to the derotator is 5 cycles, which is the limit
of the requirements, so no register can be added on it. Drive each
``phasek_*`` pin straight from a register clocked at the published arrival.
A phase word at the pin in cycle t is applied to the symbols that leave the
block from cycle t + 6 for subcarriers 0 and 1, and from cycle t + 5 for
subcarriers 2 and 3. The two columns differ by one cycle here because the
west column's symbols pass one more station on their way out. If your loop
needs one alignment for all four subcarriers, delay the phase words of
subcarriers 2 and 3 by one cycle on your side.

Carrier recovery needs no minimum delay on its phase outputs. The
constraints give every ``phasek_data`` and ``phasek_valid`` input a minimum
delay of 0 from the block's mean register arrival, and the block holds its
own inputs against that. Each phase input passes two to four hold delay
cells between its pin and its east register, because the hold check takes
your launching clock at the mean arrival less 5% OCV and the east register's
clock at its arrival plus 5%, with no credit for the shared clock path, and
adds 10 ps of uncertainty and the register's hold time. Without the cells
every phase input would miss hold by 27 to 34 ps at FF and 34 to 45 ps at
SS. With them, a register of yours clocked at the published east-edge
arrival can change a phase pin with no clock-to-output delay and no wire,
and hold is still met with 18.6 ps to spare at FF and 52.7 ps at SS (run 18,
on the release 1.0 layout). That margin is also how early your clock may
arrive against the published figure, less your own clock-to-output delay
and wire. The cells cost the phase paths about 140 ps of setup at SS, which
the paths keep (in run 18 the worst phase path met setup with 72.6 ps at
SS).

Loss of lock
~~~~~~~~~~~~

At each slot of a subcarrier, once in 256 cycles, the block looks at the
phase words of the 64 cycles before it. If your last word for subcarrier
``k`` is at the pin in cycle p, a slot of ``k`` in cycles p + 3 to p + 66,
if there is one, still sees it. The first slot of ``k`` at or after cycle
p + 67 finds the phase missing. It lies in cycles p + 67 to p + 322, and in
cycles p + 259 to p + 322 when a slot saw the last word.
With the phase hold at 1 that slot is skipped, and so is every later one
that has no word in the 64 cycles before it. The window started by the last
slot that saw a word commits at the latest in cycle p + 266, so the taps of
``k`` can change once more after your last word. The time that carrier
recovery takes to detect the loss of lock adds to these figures. When you
send words again, adaptation of ``k`` resumes from the held taps at the first
slot that sees one of them (the CURSA-EQ interface, section Cycle of each
effect at the top).

Holding the taps
~~~~~~~~~~~~~~~~

CONTROL has two ways to hold a subcarrier's taps (the specification, section
Adaptation hold). Software sets and clears the hold bits (bits 5:2), for
example when carrier recovery reports a loss of lock by another path, and
they act from the first slot after the write has crossed to the main domain.
The phase hold (bit 6) needs no write once it is set, and it holds and
releases each subcarrier with its phase words. The two can be used together,
and a slot is skipped when either asks for it.

CONTROL is written whole. When you write a hold bit, write bit 6 with its
current value, and when you write the phase hold, write adapt enable and
bits 5:2 with theirs. A write of flag clear must carry both in the same way.
Keep a copy of the value you last wrote, or read CONTROL first.

STATUS bits 12:9 flag each subcarrier whose phase was missing at one of its
slots since the last flag clear or main reset, whether the phase hold is set
or not. After a main reset they also flag every subcarrier on which carrier
recovery was not yet in lock at its first slot, so clear them once carrier
recovery reports lock on all four. A ring reset returns CONTROL to 0x0001,
which clears the phase hold with the hold bits, and you must write it again.

Demultiplexer
-------------

The demultiplexer drives a 48-bit word and a valid bit for each subcarrier.
Bursts are absorbed by a 128-word buffer per subcarrier, which is read at
one word per cycle. A word that arrives while the buffer is full is dropped
and sets the subcarrier's sticky overflow flag, so keep the average rate at
one word per cycle or less and every burst within the free space. Reading
starts once the fill reaches THRESHOLD for the first time after a main
reset. From then on the output follows the input, with a bubble in every
cycle in which the buffer is empty. A threshold of N words lets the output
run without bubbles through about N cycles of gaps in all, as long as the
stream then delivers one word per cycle on average. A symbol leaves 11 cycles
after its sample reached the pin for subcarriers 0 and 1, and 10 cycles for
subcarriers 2 and 3, once the buffer has started and while it runs empty.

Register ring
-------------

The block is one node of the chip's register ring. Connect ``ring_tx_*`` of
the previous node to ``ring_rx_*`` and ``ring_tx_*`` to the next node's
``ring_rx_*``. The block has no identity pins. A node serves the frame that
reaches it with done 0 and a hop count of 0, and decrements the hop count of
every other frame with done 0. To address the block, send the frame with a
hop count equal to the number of nodes between your ring master and this
block. Each node adds two ``ring_clk`` cycles to the ring's delay. A frame
that returns to the master with done still 0 reached no node, and you should
treat it as an error. The frame format and the register map are given in the
specification, sections Register ring and Register map.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins, and
each is synchronized inside its own domain. Hold ``rst_n`` low for at least 8
``ring_clk`` periods and ``ring_rst_n`` for at least 4, with both clocks
running (the specification, section Resets).

At power-up you must assert both resets, because only ``ring_rst_n`` gives
the main-domain copies of the control registers their values, and hold them
low together for at least 4 ``ring_clk`` periods, because the ring copy of
the status word is cleared only while both domains are in reset. A status
read then returns 0 until the first word crosses. You can release them in
either order. If you want the block to start with programmed
values, release ``ring_rst_n`` first, write CONTROL, THRESHOLD and STEP over
the ring, wait for the crossing bound of the specification, section
Crossings, and then release ``rst_n``. Writes during a main reset are taken.
Otherwise the block starts with the reset values of the register map. With
the phase hold set before ``rst_n`` is released, each subcarrier keeps the
initial taps until its first slot that sees a phase word, so adaptation
waits for carrier recovery to lock.

Later, either reset can be applied alone. ``rst_n`` alone keeps the
programmed control values, the holds and the phase hold included, and clears
the buffers, the taps and the flags. ``ring_rst_n`` alone returns the control
values to their reset values while traffic goes on, which releases the hold
bits and the phase hold.

Scan
----

The block has full scan with ten chains. ``scan_in[2k + j]`` runs through
chain ``j`` of ``u_subcarrierk`` to ``scan_out[2k + j]``, chain 8 holds the
top's ``clk`` registers and chain 9 its ``ring_clk`` registers, so no chain
mixes clocks. In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at the shift rate of the specification, section Clocks and
throughput. ``test_mode`` bypasses the reset synchronizers, so that the
tester controls both resets, and ``scan_en`` is the test enable of every
clock gate. Tie ``scan_en`` and ``test_mode`` to 0 in functional operation.
The chains are stitched by location after placement.

Power
-----

The supply is 0.63 V at the slow corner and 0.7 V typical. The block is fed
from 36 bumps on M9, 18 VDD and 18 VSS in a checkerboard of 9 columns and 4
rows, each a 16 um pad (the specification, section Power). The derivative's
smaller die is fed from 32 bumps, 16 VDD and 16 VSS in 8 columns and 4
rows. M8 and M9 carry power only. The top routes signals on M1 to M7 and the partitions on M1 to
M6, with their supply pins on M6. The static drop limit of 3% per rail is
shared as 0.5% inside a partition and 2.5% at the top. On the sign-off
layout of release 1.3 the block draws 98.5 mW in the workload at the
typical corner (114.2 mW in release 1.2), and the drop is 1.24% on VDD and
1.41% on VSS at the top, with the sign-off command's own RAM power added,
and 0.29% on VDD and 0.28% on VSS inside a partition (run 27). The
derivative draws 92.8 mW on the same workload, and its drop is 1.26% on VDD
and 1.84% on VSS at the top and 0.29% on each rail inside a partition (run
39), on its own bump map (``signoff/cursa_eq_t3.bumps.toml``). If the chip's bump map differs
from this one, the drop must be checked again with the chip's map.

VSS drop above the capture RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's worst VSS point is the clock gate of the sample history
(``u_sample_delay.u_history_gate.u_icg``), which stands on the first VSS
rail above the capture RAM ``u_capture_ram_high``, at y 8.64 um. The core M5
straps stop at the 2 um halo of the RAM grid. Over each capture RAM the three
VSS straps begin at y 8.625 um, only 15 nm below the centre of that rail,
while the pad of the M4 to M5 via reaches 23 nm below it, and the grid
builder placed no stack from M2 to M5 on that rail under them. The rail
therefore runs 21.6 um between stacks, from x 27.84 to 49.44 um over
``u_capture_ram_high`` and from x 54.84 to 76.44 um over
``u_capture_ram_low``, where the other rails have a stack every 5.4 um. The
VDD straps over the RAMs begin at y 8.887 um, which leaves room for the stack
on their first rail at y 8.91 um, so VDD has no such section and its worst
point stays in the RAM.

The power grid is the same, shape for shape, in both releases. In release
1.1 the placement and the clock tree were built again with the spare cells,
and the tree builder placed a leaf buffer (``clkbuf_leaf_11_clk``, BUFx8)
and the buffer that drives it (``clkbuf_3_0__f_clk``, BUFx4) on the section
over ``u_capture_ram_high``, at x 45.3 to 46.2 um. Together they draw 11.3 uW
of the section's load. The spare cells draw no more than leakage, because
every input is tied. The nearest cluster, ``spare_c19``, begins five rows
above the clock gate, on rails with their stacks.

========================================= ================== ==================
Figure                                    Release 1.0        Release 1.1
========================================= ================== ==================
Worst VDD drop                            2.77 mV (0.40%)    2.77 mV (0.40%)
Worst VDD point (``u_capture_ram_low``)   (66.12, 3.70) um   (66.12, 3.70) um
Worst VSS drop                            2.71 mV (0.39%)    3.32 mV (0.47%)
Worst VSS point (the clock gate)          (37.07, 8.64) um   (37.50, 8.64) um
Cells on the section, their power         58, 20.7 uW        63, 35.2 uW
VSS pins over 3 mV                        0                  27
Power of all 384 spare cells              none               0.49 uW
VSS, the two buffers drawing nothing      -                  2.65 mV (0.38%)
VSS, stacks added on both sections        2.34 mV (0.33%)    2.34 mV (0.33%)
========================================= ================== ==================

The partition of each release was rebuilt from its commit, 999067c for
release 1.0 and f47eff3 for release 1.1, whose ``final.def`` has the hash of
run 20. The sign-off command's power and ir checks (``--only power,ir``)
then made the drop maps, and their worst drops and power equal those of run
17 and run 19. The section figures come from the drop comparison, and the
last two rows from the same solve repeated with the two buffers drawing
nothing and with a stack added at each of the six missing strap crossings
(Project checks, section Static drop comparison). With the stacks, the
worst VSS point moves into ``u_capture_ram_high``, at (39.45, 3.31) um. These
two rows come from changed copies of the run's inputs, not from layouts, and
the added stacks were not checked for DRC.

The rise was a weakness of the partition's power grid. Release 1.3 lays the
partition out again with the RAM grid's north halo at 1.9 um, so that the
core straps cross the first VSS rail above each RAM and give it a stack
every 5.4 um, like every other rail. Its sign-off run (run 27) gives a
worst VDD drop of 2.04 mV (0.29%) at a clock leaf buffer at (53.24,
8.91) um and a worst VSS drop of 1.97 mV (0.28%) in the middle of the core,
at (41.31, 31.32) um, and no rail section without a stack longer than 5.4
um (``runs/r24_release_1_3.rst``). The RAMs' own share of the drop fell
with their clocks, which release 1.3 gates.

Spare cells
-----------

Each partition holds 24 clusters of spare cells and the top 29, 2,000 cells
in all in release 1.3, named ``spare_cNN_KIND``. Every input of a spare is tied low through
a tie cell of its own cluster, every output is open, and the spare flops are
off the scan chains with their clock pins tied, so they change neither the
function, the chains nor the clock figures above. They are in the netlists
and the GDS of each level that you receive. A later functional change will use them and change only metal
and vias. The specification, section Floorplan and sizes, lists them, and
``flow/README.rst`` gives the procedure.

RAM models
----------

The kit ships no layout, no model with the right pins and only typical
Liberty for its RAMs (``fakeregfile_128x64`` and ``fakeram7_64x28``). The
project's simulation models stand in ``model/macros/``, the RAMs are timed
with a 10% derate, and their GDS cells are empty. Every figure that rests on
them (RAM timing, RAM power, the drop) is an estimate, and you must repeat
the checks with the RAMs of your own library.

Hand-off views
--------------

``make handoff`` builds every view below for the partition and for the top
of both speed grades and of the three-tap derivative into
``build/handoff/``: the 1.125 GHz grade's in ``subcarrier_eq/`` and
``cursa_eq/``, the 1.2 GHz grade's in ``subcarrier_eq_1g2/`` and
``cursa_eq_1g2/`` and the derivative's in ``subcarrier_eq_t3/`` and
``cursa_eq_t3/``, where the files keep the modules' names. The clock
reports are ``clock_report_SS.txt`` and ``clock_report_FF.txt`` for the
1.125 GHz grade, ``clock_report_1g2_SS.txt`` and
``clock_report_1g2_FF.txt`` for the 1.2 GHz grade, and
``clock_report_t3_SS.txt`` and ``clock_report_t3_FF.txt`` for the
derivative. A manifest of each file's size, SHA-256 and the
commit it was built from, and the read-back of each derivative abstract
against the four-tap part's (``readback_LEVEL.txt``, Outline and pins), go
beside them. The parasitics and the clock report come from the
sign-off run of each level, and the manifest names the run and the file
that each SPEF was taken from. A view that can't be built fails the target,
and so does a sign-off run that is missing, incomplete or of another layout.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - The routed layout. The top's GDS contains the four partitions merged
       in. The RAMs are empty cells.
   * - LEF
     - The abstract with its pins, routing obstructions and supply pins. The
       partition's LEF is the one the top is placed with.
   * - Liberty
     - One file for each of the SS, TT and FF corners, each written in a
       session with that corner alone. The clock port's driving cell is left
       out of every arc, so a timer that adds your own driver does not count
       it twice.
   * - Netlist
     - The final Verilog netlist with scan stitched, the one that the
       equivalence check compares with the RTL. The top's netlist keeps the
       partitions as instances.
   * - SPEF
     - The parasitics that the sign-off run extracted and timed, for each
       corner. The kit has one set of extraction rules, so the three files
       of a level are the same extraction. Read with the netlist of this
       hand-off, they give the clock report's figures.
   * - SDC
     - The partition's constraints with its port budgets, and the top's
       constraints by mode (``func`` and ``shift``). Every budget refers to
       the mean register arrival, which the clock report gives as a number.
       The files source the sign-off command's SDC procedures
       (``at_mean_arrival``); with another timer, set each budget from the
       clock report's mean arrival.
   * - Clock report
     - The insertion at every partition clock pin and RAM clock pin, and the
       earliest, latest and mean arrival at the registers of each partition,
       of the top and of the east edge, for SS and FF, with the ring clock's
       own table. It is computed on the sign-off parasitics.

Views and the sign-off extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views are written on the router's own extraction,
which gives vias no resistance. The SPEF that you receive comes from the
sign-off run, which extracts the same layout again with the resistance of
every cut layer. The port extraction comparison on release 1.3's layout
(``make port-extraction``, Project checks, section Port extraction
comparison) timed the partition's ports on both files at SS, FF and TT,
with the constraints that the views are written with. The table gives the
worst slack of each group on the sign-off extraction and its change from
the flow's extraction. A negative change means that the view is optimistic
by that amount.

===================== ===== ================ ======== ================ ========
Ports                 Dir   Setup at SS (ps) Change   Hold at FF (ps)  Change
===================== ===== ================ ======== ================ ========
``sample_*``          in    145.8            +1.9     -1.7             +1.0
``phase_*``           in    199.2            +1.3     6.8              -0.4
``tap_*``             in    184.2            +0.3     5.7              -0.1
``capture_start``     in    200.2            +0.8     8.0              -0.5
``symbol_*``          out   94.6             +4.5     38.2             -1.2
``gradient_*``        out   161.4            +1.4     29.6             -0.1
``capture_short``     out   187.7            +1.8     33.1             -0.8
``scan_*``            in    195.8            -4.2     1.7              +0.2
``scan_*``            out   147.3            +4.2     41.4             -1.3
``rst_n``             in    192.9            +0.1     15.0             0.0
===================== ===== ================ ======== ================ ========

The largest difference is 4.5 ps at SS, where the symbol outputs gain setup
slack because their clock-to-output arc is 4.6 ps shorter on the sign-off
extraction. At FF it is 2.5 ps and at TT 2.9 ps, in both cases setup slack
lost on the scan inputs. Where the flow's extraction is the more optimistic,
it is so by at most 4.2 ps of setup at SS (the scan inputs, which carry no
data in function mode) and 1.3 ps of hold at FF (the scan outputs). On the
functional ports it is optimistic by at most 1.2 ps (hold of the symbol
outputs at FF).

The sample inputs miss hold at FF by 1.7 ps on the sign-off extraction (2.7
ps on the flow's), because the views' constraints leave out the driving
cells. With ``subcarrier_eq.drivers.sdc`` read ahead, as the sign-off
command reads it, the same sessions give 5.8 ps, and the sign-off run's own
report gives 5.9 ps. The top's wires add to this, and the flat timing of
both levels judges these paths (Constraints, section Partition budgets).

The difference does not bind. At 889 ps the least port setup slack at SS is
94.6 ps, and no hold slack moves by more than 1.3 ps at FF. At 833 ps, with
``grade_1g2.sdc`` read ahead on the same layout, the port paths lose only
22.4 ps, because the top keeps 60% of the period. The least port setup slack
at SS is then 72.2 ps (symbol outputs), with the same differences, and hold
does not depend on the period. What the 1.2 GHz grade must close is the
partition's internal paths, which lose the whole 56 ps from the 24.9 ps of
setup slack in release 1.3's sign-off run. The comparison covers the port
paths alone.

On the 1.2 GHz grade's own partition (run 30, ``make port-extraction
CHECK_GRADE=1g2``) the functional ports differ by at most 2.7 ps between the
extractions (hold of ``capture_start`` at SS, where the flow's extraction is
the more optimistic), and the least functional port setup slack at SS is
115.7 ps. The scan inputs, which carry no data in function mode, are 6.2 ps
more optimistic on the flow's extraction for hold at SS and 2.1 ps at FF,
where the view without drivers gives them -2.5 ps and the sign-off
extraction -4.6 ps. With the drivers read, the partition's sign-off run
meets that hold with +1.4 ps, and the flat timing of both levels with +6.1
ps, so the difference does not bind in this grade either.

Open items
----------

The sign-off command gives SIGNOFF PASS at both levels of both parts
and the pending list is empty. These limits of what was checked remain, and
each is written in the document named:

* The sign-off drc of each top checks a sample of about a fifth of its
  windows. With seeds 2 and 3, 121 of the four-tap tops' 325 windows and 90
  of the derivative top's 276 were checked, all passing. The partitions'
  layouts are release 1.6's, whose further seeds are in its run record.
* The derivative's top pins on the south edge are not all on the four-tap
  part's layers (Outline and pins).
* Every figure that rests on the RAMs is an estimate (RAM models above).
* The equivalence check of the top runs with its control rule off, because
  the top has two clocks, so glitches on clocks and resets are not looked
  for there (``tools/README.rst``).
* ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias
  to the cells' pins and extracts no device.
* The sign-off command runs the kit's DRC deck on a sample of windows of about
  10 um. The kit's deck on a clip around the capture RAMs (``make
  drc-clip``), where the sampled deck once missed a fault, finds no judged
  marker.
* The east-edge registers arrive 14.2 ps later at SS than in release 1.2
  (Clocks above), so a carrier recovery timed against release 1.2 must be
  timed again.
* The ring copy of the status word is defined from power-up only where both
  resets are low together (Resets).
* The Liberty views are written on the flow's own extraction, which leaves out
  via resistance, while the SPEF and the clock report come from the sign-off
  extraction. The flat timing of both levels on the sign-off parasitics meets
  setup and hold, and on the partition's ports the two extractions differ by
  at most 4.5 ps, which does not bind (Views and the sign-off extraction
  above).
* One control mutant of the top (``capture_control.sv`` line 43 in
  ``u_subcarrier2``) survives the top's bench, whose frame never starts a
  capture window while one is busy. The partition's own bench catches it
  (``tb/README.rst``).
