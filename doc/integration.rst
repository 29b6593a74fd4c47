CURSA-EQ integration notes
==========================

CURSA-EQ is one hardened block, ``cursa_eq``, that sits between the
subcarrier demultiplexer and carrier recovery. The chip carries four of them.
Each contains four placements of the partition ``subcarrier_eq``, the sample
buffers, the tap store and the register ring node. The ports, their budgets
and the cycle of every effect are given in the CURSA-EQ interface, and the
behaviour in the CURSA-EQ specification. This note says what the block needs
from the chip around it.

Clocks
------

``clk`` and ``ring_clk`` enter at the center of the south edge. The ``clk``
tree runs up the vertical channel and along the row channel, and delivers the
partition clock pins early by the partitions' own insertion, so the top's and
the partitions' registers arrive together. ``ring_clk`` is asynchronous to
``clk`` and only the ring node and the control and status crossings use it.

Every port budget counts from the mean clock arrival at the block's
registers, not from its clock pin (the CURSA-EQ interface, section Timing
reference). You must therefore clock the registers that face a port at the
block's own arrival:

* carrier recovery, for the ``symbolk_*`` and ``phasek_*`` registers, at the
  mean ``clk`` arrival of the east-edge registers,
* the demultiplexer, for the ``samplek_*`` registers, at the mean ``clk``
  arrival of the block's registers,
* the previous and the next ring node, at the mean ``ring_clk`` arrival of
  the ring registers.

The clock report gives these arrivals for the slow and the fast corner,
together with the insertion at every partition clock pin and RAM clock pin.
The east-edge registers are placed at their pins and clocked at the domain
mean. They are never skewed to help a partition or a neighbour, because
their share of the east budget leaves them no room. A difference between your arrival and
the published one is taken from your own side of the budget.

Both clocks must run during either reset, because the minimum reset lengths
are counted in ``ring_clk`` periods and a handshake in flight must settle.

Carrier recovery
----------------

Carrier recovery receives the equalized symbol before the derotator, one per
subcarrier and cycle with a valid bit, and returns a 10-bit phase word with a
valid bit. The block holds the last valid phase of each subcarrier, and a
phase word with its valid bit at 0 is ignored, so you only need to send a
word when the phase changes.

The phase path from the pin to the derotator is 5 cycles, which is the limit
of the requirements, so no register can be added on it. Drive each
``phasek_*`` pin straight from a register clocked at the published arrival.
A phase word at the pin in cycle t is applied to the symbols that leave the
block from cycle t + 6 for subcarriers 0 and 1, and from cycle t + 5 for
subcarriers 2 and 3. The two columns differ by one cycle here because the
west column's symbols pass one more station on their way out. If your loop
needs one alignment for all four subcarriers, delay the phase words of
subcarriers 2 and 3 by one cycle on your side.

The block's east outputs are sized for the east pin load. The top's
constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on
every output, and you must keep your pins within these.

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
stream then delivers one word per cycle on average.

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
each is synchronized inside its own domain. Hold each low for at least its
minimum length from the specification, section Resets.

At power-up you must assert both resets, because only ``ring_rst_n`` gives
the main-domain copies of the control registers their values. You can
release them in either order. If you want the block to start with programmed
values, release ``ring_rst_n`` first, write CONTROL, THRESHOLD and STEP over
the ring, wait for the crossing bound of the specification, section
Crossings, and then release ``rst_n``. Writes during a main reset are taken.
Otherwise the block starts with the reset values of the register map.

Later, either reset can be applied alone. ``rst_n`` alone keeps the
programmed control values and clears the buffers, the taps and the flags.
``ring_rst_n`` alone returns the control values to their reset values while
traffic goes on.

Scan
----

The block has full scan with ten chains. ``scan_in[2k + j]`` runs through
chain ``j`` of ``u_subcarrierk`` to ``scan_out[2k + j]``, chain 8 holds the
top's ``clk`` registers and chain 9 its ``ring_clk`` registers, so no chain
mixes clocks. In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at the shift rate of the specification, section Clocks and
throughput. ``test_mode`` bypasses the reset synchronizers, so
that the tester controls both resets, and ``scan_en`` is the test enable of
every clock gate. Tie ``scan_en`` and ``test_mode`` to 0 in functional
operation. The chains are stitched by location after placement, and their
lengths are given in the scan report of the routed block.

Power
-----

The block is fed from bumps on M9 in the pattern of the specification,
section Power, which also gives the supply and the static drop shared between
the partitions and the top. M8 and M9 carry power only. The top routes
signals on M1 to M7 and the partitions on M1 to M6, with their supply pins on
M6. The drop is checked with each bump modeled as sources over its pad. If
the chip's bump map differs from that pattern, the drop must be checked
again with the chip's map.

Hand-off views
--------------

The Makefile builds every view below for the partition and for the top. The
RAM models have typical views only, so every timing figure that rests on them
is an estimate and is marked as one.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - The routed layout. The top's GDS contains the four partitions and the
       RAM macros merged in.
   * - LEF
     - The abstract with its pins, routing obstructions and supply pins. The
       partition's LEF is the one the top is placed with.
   * - Liberty
     - One file for each of the slow and the fast corner, each written in a
       session with that corner alone. The clock port's driving cell is left
       out of every arc, so a timer that adds your own driver does not count
       it twice.
   * - Netlist
     - The final Verilog netlist with scan stitched, the one that the
       equivalence check compares with the RTL.
   * - SPEF
     - Extracted parasitics for the slow corner (maximum RC) and the fast
       corner (minimum RC).
   * - SDC
     - The partition's constraints with its port budgets, and the top's
       constraints by mode (``func`` and ``shift``). Every budget refers to
       the mean register arrival, which the clock report gives as a number.
   * - Clock report
     - The insertion at every partition clock pin and RAM clock pin, and the
       mean arrival and spread of the port registers for each clock and
       corner.
