CURSA-EQ interface
==================

CURSA-EQ takes four sample streams from the subcarrier demultiplexer at its
west edge, sends four equalized 4D symbols to carrier recovery at its east
edge and takes back one phase word per subcarrier there. Control and status
travel on a daisy-chained register ring at the south edge. Inside, four
instances of the partition ``subcarrier_eq`` each equalize one subcarrier,
and the top ``cursa_eq`` feeds them samples and taps and collects their
gradients.

The number formats, the sample and symbol words, the ring's frame format and
the register map are given in the CURSA-EQ specification (sections Number
formats, Register ring and Register map) and are not repeated here. Cycles
below are ``clk`` cycles unless they are marked as ``ring_clk`` cycles. A
value "at a pin in cycle t" is taken by the register behind the pin at the
end of cycle t.

Timing reference
----------------

Every port budget in this description is counted from the mean clock arrival
at the registers of its own level, at each corner, and never from the clock
pin. The constraints set this with the sign-off command's ``at_mean_arrival``,
which gives each budget a reference pin after the clock tree. The top's
registers and the partitions' registers arrive together, about 290 ps after
the ``clk`` root at the slow corner and about 175 ps at the fast corner on
the routed layout. The clock report publishes the measured mean arrival at
the east-edge registers, and the spread of those registers around it, for
the slow and the fast corner.

A block that connects to a clocked port must clock its own port registers at
the published arrival. The budget is then the time that is left to
that block. At the east edge this is 580 ps for carrier recovery and 309 ps
for the top, in each direction. If your registers arrive later than the
published figure, the difference is taken from your phase path's setup and
your symbol path's hold. If they arrive earlier, it is taken from your symbol
path's setup and your phase path's hold. The top does not move its east-edge
registers to suit a neighbour.

A partition counts its budgets from the mean arrival at its own registers.
The top's tree delivers each partition clock pin early by the partition's own
insertion, so the two sides of a partition port add up to one period in flat
timing. If the partition and the top each meet their side of a budget, flat
setup at that port is met as well, within the skew between their registers.

Modes
~~~~~

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at the shift period. The periods are given in the
specification, section Clocks and throughput.

Top ports
---------

``k`` runs from 0 to 3. Budgets are the outside delay as a maximum and a
minimum, against the clock in the Clock column. The top of the three-tap
derivative (``cursa_eq_t3``) has exactly these ports, widths and budgets, and
every effect at its ports comes in the same cycle as in the four-tap top. In ``shift`` mode every
clocked port has the 4 ns budget of the scan ports. The scan ports carry no
data in ``func`` mode and keep a short budget there only so that they stay
timed.

.. list-table::
   :header-rows: 1
   :widths: 18 5 7 9 9 14 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (max, min)
     - What you see
   * - ``clk``
     - in
     - 1
     - south, center
     - (clock)
     - none
     - Main clock, root of the ``clk`` tree.
   * - ``ring_clk``
     - in
     - 1
     - south, center
     - (clock)
     - none
     - Ring clock, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - south, center
     - asynchronous
     - one ``clk`` period to the first synchronizer flop, no hold
     - Main reset, active low (see Resets).
   * - ``ring_rst_n``
     - in
     - 1
     - south, center
     - asynchronous
     - one ``clk`` period to the first synchronizer flop, no hold
     - Ring reset, active low (see Resets).
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - case analysis in each mode
     - Shift enable of every chain and test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - case analysis in each mode
     - Bypasses both reset synchronizers, so that scan controls the resets.
   * - ``scan_in``
     - in
     - 10
     - south
     - ``clk`` (bits 0 to 8), ``ring_clk`` (bit 9)
     - 4 ns and 0 in ``shift``, 200 ps and 0 in ``func``
     - Chain inputs. Bit ``2k + j`` enters chain ``j`` of ``u_subcarrierk``,
       bit 8 the top's ``clk`` chain and bit 9 its ``ring_clk`` chain.
   * - ``scan_out``
     - out
     - 10
     - south
     - as ``scan_in``
     - 4 ns and 0 in ``shift``, 200 ps and 0 in ``func``
     - Chain outputs, 0 until the chains are stitched.
   * - ``samplek_data``, ``samplek_valid``
     - in
     - 48, 1
     - west
     - ``clk``
     - 400 ps, 0
     - Taken in every cycle. A valid word enters buffer ``k``.
   * - ``symbolk_data``, ``symbolk_valid``
     - out
     - 32, 1
     - east
     - ``clk``
     - 580 ps, 0
     - One equalized symbol in each cycle with valid 1. On a bubble valid is
       0 and the data holds the last symbol. The symbol is the filter output,
       before the derotator.
   * - ``phasek_data``, ``phasek_valid``
     - in
     - 10, 1
     - east
     - ``clk``
     - 580 ps, 0
     - A word with valid 1 replaces the held phase of subcarrier ``k``. A word
       with valid 0 is ignored. While carrier recovery is in lock on
       subcarrier ``k`` it must send at least one word with valid 1 in every
       64 consecutive cycles, and it must send none while it is out of lock.
       A word that repeats the held phase counts.
   * - ``ring_rx_data``, ``ring_rx_frame``
     - in
     - 8, 1
     - south
     - ``ring_clk``
     - 4 ns, 0
     - Bytes from the previous ring node, the strobe with byte 0 only.
   * - ``ring_tx_data``, ``ring_tx_frame``
     - out
     - 8, 1
     - south
     - ``ring_clk``
     - 4 ns, 0
     - Every received byte and strobe, two ``ring_clk`` cycles later, with
       the changes of the specification, section Register ring.

Cycle of each effect at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Effect and cycle
   * - Valid sample at ``samplek_*`` in cycle t
     - Written to buffer ``k`` at the end of cycle t + 1 if the fill is below
       128. It can be read in cycle t + 2 at the earliest.
   * - That sample read from a started, empty buffer
     - Its symbol is at ``symbolk_*`` in cycle t + 11 for ``k`` = 0 and 1,
       and in cycle t + 10 for ``k`` = 2 and 3. In general a symbol leaves 8
       cycles after its buffer read for ``k`` = 0 and 1, whose symbols pass a
       station on their way across the die, and 7 cycles after it for ``k``
       = 2 and 3.
   * - First start after a main reset
     - Reading waits until the fill reaches THRESHOLD (0 acts as 1). If the
       valid word that brings the fill to the threshold is at the pin in
       cycle t, the first symbol (that of the oldest word) leaves in cycle
       t + 11 for ``k`` = 0 and 1, and in cycle t + 10 for ``k`` = 2 and 3.
   * - Buffer runs empty after the first start
     - Each empty cycle gives one bubble. Reading resumes with the next word
       without waiting for the threshold.
   * - Valid phase word at ``phasek_*`` in cycle t
     - Derotates the symbol in partition stage 4 in cycle t + 4 and every
       later one until the next valid phase word. That symbol leaves at
       ``symbolk_*`` in cycle t + 6 for ``k`` = 0 and 1, and in cycle t + 5
       for ``k`` = 2 and 3. You see the effect only in the decisions and the
       gradients.
   * - Valid phase word at ``phasek_valid`` in cycle p
     - It is in the phase station of ``k`` in cycle p + 2 and is seen by the
       one slot of ``k`` (frame cycle ``f`` = 64k) in cycles p + 3 to p + 66
       (the specification, section Phase hold).
   * - Last valid phase word of ``k`` at ``phasek_valid`` in cycle p
     - The first slot of ``k`` at or after cycle p + 67, in one of the cycles
       p + 67 to p + 322, finds the phase missing. If the phase hold is 1 it
       sends no ``capture_start``. A window started by the slot that saw the
       word still commits, at the latest in cycle p + 266, and after that
       no ``tap_valid`` or ``tap_commit`` reaches the subcarrier until phase
       words return.
   * - ``tap_commit`` to subcarrier ``k`` in cycle T + 200 (the specification,
       section Adaptation frame)
     - The first symbol filtered with the new taps leaves at ``symbolk_*``
       in cycle T + 208 for ``k`` = 0 and 1, and T + 207 for ``k`` = 2 and 3.
   * - Hold of subcarrier ``k`` set, with the main-domain copy changed in
       cycle X
     - Every slot of ``k`` (frame cycle ``f`` = 64k) in cycle X or later is
       skipped. A window that started before X still commits, at the latest
       in cycle X + 199, and after that no ``tap_valid`` or ``tap_commit``
       reaches the subcarrier.
   * - Hold of subcarrier ``k`` cleared, with the main-domain copy changed in
       cycle X
     - With adaptation enabled, the next ``capture_start`` to subcarrier
       ``k`` is in one of the cycles X + 1 to X + 256, and its ``tap_commit``
       follows 199 cycles later, at the latest in cycle X + 455.
   * - Phase hold set, with the main-domain copy changed in cycle X
     - Every slot in cycle X or later whose subcarrier has its phase missing
       is skipped. The record runs while the phase hold is 0, so the first
       slot in cycle X or later already decides on its full 64 cycles.
   * - Phase hold cleared, with the main-domain copy changed in cycle X
     - Every slot in cycle X or later starts its window as with release
       1.4.1, unless adaptation is disabled or its hold bit is set.
   * - Overflow or short window of subcarrier ``k``
     - The sticky STATUS bit is set in the main domain in the cycle of the
       event and can be read over the ring as the specification, section
       Crossings, bounds.
   * - Slot of ``k`` in cycle s with the phase of ``k`` missing
     - STATUS bit 9 + k is set in the main domain in cycle s + 1, whatever
       the phase hold, adapt enable and the hold bit of ``k``, and can be
       read over the ring within the same bound.

Partition ports
---------------

The partition's edges are those of its master. In the MX placements of the
south row the south edge faces the row channel as it does in the north row.
Every port is registered next to its pin. Each ``clk`` port has the same
budget at first: 60% of the period outside (533 ps in ``func``, 6 ns in
``shift``) as the maximum and 0 as the minimum, which leaves the partition
356 ps in ``func``. The split is corrected from the top's placed wires, and
the partition constraints hold the current figures. Because the minimum is 0,
the partition repairs hold on its own inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 5 8 7 8 50

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - What you see
   * - ``clk``
     - in
     - 1
     - south
     - (clock)
     - Partition clock pin, fed early by the partition's insertion.
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - Synchronous main reset from the top's tree, registered at the pin.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - static
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - south
     - ``clk``
     - Chain ``j`` runs from ``scan_in[j]`` to ``scan_out[j]``.
   * - ``sample_data``, ``sample_valid``
     - in
     - 48, 1
     - west
     - ``clk``
     - Stage 0. A word with valid 0 is a bubble and never enters the filter
       history.
   * - ``symbol_data``, ``symbol_valid``
     - out
     - 32, 1
     - east
     - ``clk``
     - The stage 4 register. On a bubble valid is 0 and the data holds.
   * - ``phase_data``, ``phase_valid``
     - in
     - 10, 1
     - east
     - ``clk``
     - The phase input register, loaded when valid is 1.
   * - ``tap_valid``, ``tap_index``, ``tap_real``, ``tap_imag``
     - in
     - 1, 4, 8, 8
     - south
     - ``clk``
     - Writes the shadow copy of tap ``tap_index``.
   * - ``tap_commit``
     - in
     - 1
     - south
     - ``clk``
     - Copies the shadow taps into the taps in use at one edge.
   * - ``capture_start``
     - in
     - 1
     - south
     - ``clk``
     - Starts a window when the partition is idle.
   * - ``capture_short``
     - out
     - 1
     - south
     - ``clk``
     - A one-cycle pulse when a window closed with fewer than 64 symbols.
       Otherwise 0.
   * - ``gradient_valid``, ``gradient_index``, ``gradient_real``,
       ``gradient_imag``
     - out
     - 1, 4, 14, 14
     - south
     - ``clk``
     - One gradient in each cycle with valid 1. The other outputs hold their
       last value while valid is 0.

Cycle of each effect at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted at the partition's pins. ``c`` is the window cycle of the
specification, section Capture, readback and return, and the top sees every
partition output in the same cycle as the partition drives it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Effect and cycle
   * - Valid sample at ``sample_*`` in cycle t
     - Its symbol is at ``symbol_*`` in cycle t + 5, and its error sign bits
       are in stage 8 in cycle t + 9.
   * - Bubble at ``sample_*`` in cycle t
     - ``symbol_valid`` is 0 in cycle t + 5 and ``symbol_data`` holds.
   * - Valid phase word at ``phase_*`` in cycle t
     - Derotates the symbol at ``symbol_*`` in cycle t + 2 and every later
       one until the next valid phase word.
   * - ``tap_valid`` in cycle t
     - The shadow tap is written at the end of cycle t + 1. A commit at the
       pin in cycle t or later includes it.
   * - ``tap_commit`` in cycle t
     - Samples at ``sample_*`` from cycle t + 1 on are filtered with the new
       set, and the first of their symbols is at ``symbol_*`` in cycle t + 6.
   * - ``capture_start`` in cycle t while idle
     - ``c`` = 0 is cycle t + 1.
   * - Window
     - The first 64 valid symbols in stage 8 in cycles ``c`` = 1 to 96 are
       captured. These are the valid samples at ``sample_*`` in cycles
       ``c`` = -8 to 87.
   * - Window with fewer than 64 valid symbols
     - ``capture_short`` is 1 in cycle ``c`` = 97 only.
   * - Gradient ``j`` (0 to 15)
     - ``gradient_valid`` is 1 with ``gradient_index`` = ``j`` in cycle
       ``c`` = 164 + 2j. The top's gather register takes it at the end of
       that cycle.
   * - ``capture_start`` at the pin in cycles ``c`` = 0 to 193
     - Ignored. A ``capture_start`` in cycle 194 or later starts the next
       window.

Three-tap derivative
~~~~~~~~~~~~~~~~~~~~

The partition of the three-tap derivative (``subcarrier_eq_t3``) has the
same ports and widths as the four-tap partition, with ``tap_index`` and
``gradient_index`` at 4 bits, and every effect above comes in the same
cycle. Only the indexes with ``j[1:0]`` = 3 (3, 7, 11 and 15), which name
tap 3 of each filter, behave differently at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Event
     - Four-tap partition
     - Three-tap derivative
   * - ``tap_valid`` with ``tap_index[1:0]`` = 3
     - Writes the shadow tap.
     - Registered at the pin and ignored. Nothing is written.
   * - ``tap_commit``
     - Copies the 16 shadow taps.
     - Copies the 12 shadow taps of taps 0 to 2. Tap 3 of every filter
       stays 0 in use.
   * - Gradient ``j`` with ``j[1:0]`` = 3
     - ``G_j`` of the window.
     - ``gradient_valid`` is 1 with ``gradient_index`` = ``j`` in cycle
       ``c`` = 164 + 2j, as for every index, with ``gradient_real`` and
       ``gradient_imag`` at 0.

The top gathers these zero gradients and broadcasts these indexes as
before, so their tap store words stay at 0 (the specification, section
Three-tap derivative).

Register ring
-------------

A byte at ``ring_rx_*`` in ``ring_clk`` cycle r is at ``ring_tx_*`` in cycle
r + 2. Bytes outside a frame pass unchanged. The served node takes the value
of a read when it registers byte 2, and the ring copy of a written register
changes when the node registers byte 3. The main-domain copy follows, and a
status read is fresh, within the bounds of the specification, section
Crossings. Because the two bounds add, a STATUS read reflects a CONTROL write
(for example a flag clear) once twice that bound has passed since byte 3.

CONTROL holds adapt enable, flag clear, the adaptation holds of the four
subcarriers and the phase hold in bits 6:0, and a read returns 0 in bits
15:7. Every write replaces all seven bits, so you must keep a copy of the
value you last wrote, or read CONTROL first, and change only the bit that you
mean to set or clear. A hold acts from the first slot of its subcarrier
after the main-domain copy has changed, which is at most one crossing bound
and 256 cycles after byte 3. REFRESH_COUNT ``k`` rises at most once more
after that change, for the window that was already running, and then stays
until the hold is cleared. The phase hold acts from the first slot of each
subcarrier after the main-domain copy has changed, in the same way.

Resets
------

The two resets, their effect alone and their minimum lengths are given in the
specification, section Resets. At the ports you see the following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - What you see
   * - ``rst_n`` taken low at edge F by the first synchronizer flop
     - The top's registers are cleared from edge F + 3 and the partitions'
       from F + 5. ``symbolk_valid`` is 0 from then on, and samples and
       phase words are dropped. The ring keeps forwarding, and a status read
       returns the last word that crossed before the reset.
   * - ``rst_n`` released (cycle 0 of the specification)
     - The first sample and phase word taken are those at the pins in cycle
       0. At the partition pins the first transfer taken is in cycle 2.
       ``symbolk_data`` is 0 and ``symbolk_valid`` 0 until the first symbol
       leaves. The tap store is initialized in cycles 0 to 63, and STATUS bit
       8 is 1 from cycle 64. The hold bits and the phase hold keep their
       values, and a held subcarrier keeps the initial taps until its hold is
       cleared. The phase records and STATUS bits 12:9 start at 0, and the
       first slot of subcarrier ``k``, in cycle 64k + 64, sees the phase
       words at the pins in cycles 64k - 2 to 64k + 61 (from cycle 0 for
       ``k`` = 0).
   * - ``ring_rst_n`` low
     - Take F as the ``ring_clk`` edge at which the first synchronizer flop
       takes ``ring_rst_n`` low. ``ring_tx_*`` changes as usual at edges F
       and F + 1 and is 0 from edge F + 2 until the release, so a byte at
       ``ring_rx_*`` in the cycle that ends at edge F + 1 or later is not
       forwarded. The control registers hold their reset values on both
       sides, and the main domain keeps running with them. Every adaptation
       hold and the phase hold are released. The status crossing goes on,
       so a status read from the first frame after the release is bound as
       at any other time.
   * - ``ring_rst_n`` released, taken high at ``ring_clk`` edge R by the first
       synchronizer flop
     - The first byte taken is the one at ``ring_rx_*`` in the cycle that
       ends at edge R + 2. A frame whose strobe came before that is not
       served, and its remaining bytes pass unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - Rule
   * - Ring write to STATUS while a status word crosses
     - The write does nothing and the frame is marked done. The status
       crossing goes on as usual.
     - Register ring

   * - Ring read of a status register in the ``ring_clk`` cycle in which a
       new status word lands
     - The order is free. The value returned is either word, and is never
       older than the bound of the specification, section Crossings.
     - this description

   * - Flag event in the same ``clk`` cycle as flag clear
     - The main-domain copy of flag clear in that cycle decides. If it is 1
       the flag stays clear.
     - this description

   * - Two CONTROL, THRESHOLD or STEP writes within one crossing bound
     - The main domain receives the last value. An earlier value may never
       reach it, so you must hold flag clear at 1 for at least one crossing
       bound before you write it back to 0.
     - this description

   * - Control write during a main reset
     - Taken by the ring copy and by the main-domain copy, which ``rst_n``
       does not reset. The main logic uses the new value from cycle 0.
     - this description

   * - THRESHOLD write after the first start
     - No effect until the next main reset. Before the first start, the new
       threshold is compared with the fill from the cycle after it crosses.
     - this description

   * - Adaptation disabled while a window runs
     - The window, its read-modify-writes and its commit complete. No new
       ``capture_start`` is sent until adaptation is enabled again, at the
       next frame cycle ``f`` = 64k.
     - this description

   * - Hold set while a window of that subcarrier runs
     - The window, its read-modify-writes and its commit complete. The hold
       skips the next slot of the subcarrier.
     - Adaptation hold

   * - Hold set and cleared again within one crossing bound, or held in the
       main domain for less than 256 cycles
     - The main domain may receive only the clear. A hold that stands in the
       main domain for less than 256 cycles may fall between two slots of the
       subcarrier and skip none.
     - this description

   * - Hold set while adaptation is disabled
     - No window starts for any subcarrier. When adaptation is enabled again,
       the held subcarriers stay held and the others start at their next
       slot.
     - Adaptation hold

   * - Hold of every subcarrier
     - No window starts, and the taps change only when a main reset
       initializes them. The monitor's commit counts stop and its interval
       counters run on.
     - Adaptation monitor

   * - Valid phase word in the cycle of a slot, at ``phasek_valid`` in
       cycle s - 2 for the slot of ``k`` in cycle s
     - The station holds it in cycle s, and slot s loads it into the record
       without counting it. It counts for the slot in cycle s + 64, which
       reads only the record of the next subcarrier, so it counts for no
       slot of ``k``. The last pin cycle that counts for slot s is s - 3.
     - Phase hold

   * - Phase hold written, with the main-domain copy changed in the cycle
       of a slot
     - The copy in the slot's own cycle decides. If the new value is there
       in the slot's cycle s, it decides slot s and ``capture_start`` in
       s + 1 follows it. If it arrives in s + 1, slot s was decided with the
       old value. A window that has started runs to its commit.
     - Phase hold

   * - Main reset with the phase hold at 1
     - The phase hold stays 1, and the records and STATUS bits 12:9 are
       cleared. The first slot of subcarrier ``k``, in cycle 64k + 64, finds
       the phase missing unless a word of ``k`` was at the pins in cycles
       64k - 2 to 64k + 61 (from 0 for ``k`` = 0). It is then skipped, the
       subcarrier keeps the initial taps with a block count of 0, and STATUS
       bit 9 + k is set in cycle 64k + 65.
     - Phase hold

   * - Flag clear while a phase is missing
     - With the main-domain flag clear at 1 in the cycle s of a slot with a
       missing phase, STATUS bit 9 + k is 0 in s + 1, and the event is not
       kept. The skip does not depend on flag clear. The first later slot
       of ``k`` with the phase still missing and flag clear at 0, 256 cycles
       or more later, sets the flag in the cycle after it.
     - Phase hold

   * - Hold bit of ``k`` and phase hold at 1 together, with the phase of
       ``k`` missing
     - The slot is skipped once, with the same effects as either alone, and
       STATUS bit 9 + k is set. When only the hold bit is cleared, the slots
       of ``k`` stay skipped until one sees a phase word. When only the phase
       hold is cleared, they stay skipped until the hold bit is cleared.
     - Phase hold

   * - Ring reset with the phase hold at 1
     - CONTROL returns to 0x0001 in the ring copy and in the main-domain
       copy, so the phase hold and every hold bit are 0. Every slot decided
       with the main-domain copy at its reset value starts its window, even
       with the phase missing. The records and STATUS bits 12:9 are
       main-domain state and go on, and a status read, from the first frame
       after the reset, still reports the missing phases. You must write the
       phase hold again.
     - Resets

   * - ``tap_valid`` and ``tap_commit`` in the same cycle
     - The written value is committed.
     - Tap bank

   * - Two ``tap_valid`` to one index before a commit
     - The later write is committed.
     - Tap bank

   * - ``capture_start`` during capture, readback or return
     - Ignored, with no effect on the window, ``capture_short`` or the
       gradients.
     - Capture, readback and return

   * - Valid sample into a full buffer
     - Dropped, and the overflow flag of that subcarrier is set.
     - Sample buffers

   * - Valid sample into a full buffer while a word is read in the same
       cycle
     - Still dropped, and the flag is set. The fill drops to 127.
     - Sample buffers

   * - Read and write of a buffer in one cycle
     - Both take place. A word is read one cycle after its write at the
       earliest.
     - Sample buffers

   * - Valid phase word in the same cycle as a bubble
     - The word replaces the held phase and is used for the next valid
       symbols as given above.
     - Derotator

   * - STEP write during a block
     - Each read-modify-write uses the shift chosen in the cycle of its
       write.
     - Adaptation frame

   * - ``rst_n`` alone during a control or status handshake, at its minimum
       length, in any cycle of the transfer
     - The main-domain control copies keep their values. The ring receives
       either a complete old status word or nothing, never a mixed word or
       false zeros, and the first status word after the reset crosses within
       the bound.
     - Crossings

   * - ``ring_rst_n`` alone during a handshake, at its minimum length
     - Both control copies hold their reset values when the reset ends, and
       no word from before the reset reaches the main domain afterwards. A
       write in the first frame after the reset is carried as usual.
     - Crossings

   * - Main reset during the tap store's initialization
     - The initialization starts again from word 0 in the new cycle 0. The
       taps in use are the initial taps throughout.
     - this description

   * - Broadcast of word 0 in cycle 1 of the initialization
     - It reaches ``u_subcarrier0`` while that partition is still in reset
       and is dropped. Its value is the reset value, so the taps are the
       same.
     - Resets

   * - Two ring frames back to back
     - Each is served in turn. A read of a control register in the frame
       after a write to it returns the written value.
     - Register ring

   * - Frame strobe during bytes 1 to 3 of a frame
     - A new frame starts and the cut frame makes no access. Its byte 0 has
       already left with the usual change (hop count less one, or done set),
       and so has byte 2 of a read cut at byte 3, which carries the
       register's high byte. Its other bytes pass unchanged.
     - Register ring

   * - Transfer in the first cycle after a reset ends
     - Taken, in the cycles given under Resets.
     - Resets
