CURSA-EQ specification
======================

CURSA-EQ equalizes four digital subcarriers of a coherent receiver. Each
subcarrier passes through a 2x2 butterfly of T/2-spaced complex FIR filters,
and the equalized 4D symbol leaves the east edge for carrier recovery. Carrier
recovery returns a phase word, which a derotator applies before a joint
decision on a 128-point set-partitioned 16QAM constellation forms the sign of
the error. The sign error and the captured input samples give a block
gradient, and the top turns the gradients of all four subcarriers into new
taps by sign-error LMS.

The design has two levels. The partition ``subcarrier_eq`` equalizes one
subcarrier and is placed four times (``u_subcarrier0`` to ``u_subcarrier3``).
The top ``cursa_eq`` holds the sample buffers, the tap store, the gradient
gather, the tap broadcast, the adaptation sequencer and monitor, the register
ring and the east-edge stations. Every figure here is exact unless it is
marked as an estimate. The ports are listed in the interface description.

Clocks and throughput
---------------------

``clk`` runs at 1.125 GHz (0.889 ns). Each subcarrier takes one 4D symbol a
cycle and returns one equalized symbol a cycle. ``ring_clk`` runs at 100 MHz
and is asynchronous to ``clk``. In shift mode both clocks run at 100 MHz.

The same RTL is also built as a 1.2 GHz speed grade, with ``clk`` at 0.833
ns and the carrier-recovery budget at 0.542 ns (65% of the period). Both
grades have the same function, latencies in cycles, ports, die, pins and
macro places. The sign-off configurations of the faster grade are
``subcarrier_eq_1g2`` and ``cursa_eq_1g2``. Its constraints read
``constraints/grade_1g2.sdc`` ahead of each level's own.

A three-tap derivative for links that need fewer taps is built from the same
RTL with ``NUM_TAPS`` at 3 and runs at the 1.125 GHz grade. Its levels are
``subcarrier_eq_t3`` and ``cursa_eq_t3``, and it is laid out on a die of its
own (Three-tap derivative).

Number formats
--------------

All values are two's complement unless stated.

============================ ======= ============================================
Quantity                     Bits    Scale
============================ ======= ============================================
Input sample component       6       integer, -32 to 31
Tap component                8       1.0 is 64
Filter sum                   18      exact sum of 2 x NUM_TAPS complex products
Equalized symbol component   8       ``sat8((sum + 16) >>> 5)``
Phase word                   10      unsigned, angle 2*pi*p/1024
Cosine and sine              8       ``round(127 cos)``, ``round(127 sin)``
Derotated component          8       ``sat8((product sum + 64) >>> 7)``
Error component              9       decision minus derotated symbol
Gradient component           14      exact sum over the window
Tap accumulator component    28      the tap in use is bits 27 to 20
============================ ======= ============================================

``sat8`` clips to -128 and 127. ``>>>`` is an arithmetic shift, so rounding
is half up. ``round`` of the cosine table rounds half away from zero and is
taken in IEEE double precision, so ``round(127 cos(2 pi p / 1024))`` is the
exact value for every ``p``. A table value lies between -127 and 127.

Sample and symbol words
~~~~~~~~~~~~~~~~~~~~~~~

A symbol brings two T/2 samples per polarization. ``s0`` is the on-time
sample and ``s1`` follows it by T/2.

============ ===========================
Sample bits  Component
============ ===========================
5:0          X polarization, I, ``s0``
11:6         X polarization, Q, ``s0``
17:12        Y polarization, I, ``s0``
23:18        Y polarization, Q, ``s0``
29:24        X polarization, I, ``s1``
35:30        X polarization, Q, ``s1``
41:36        Y polarization, I, ``s1``
47:42        Y polarization, Q, ``s1``
============ ===========================

The equalized symbol is ``{YQ, YI, XQ, XI}``, 8 bits each, with XI in bits
7:0.

Butterfly filter
----------------

The filters see the current valid symbol and the previous valid symbol. For
polarization ``q`` (X or Y) the filter input is the complex vector

``x_q[0] = s1`` of the current symbol, ``x_q[1] = s0`` of the current symbol,
``x_q[2] = s1`` of the previous symbol, ``x_q[3] = s0`` of the previous symbol.

Each sample is the complex number I + jQ. There are four filters, ``h_xx``,
``h_xy``, ``h_yx`` and ``h_yy``, each of ``NUM_TAPS`` complex taps
``h[0]`` to ``h[NUM_TAPS - 1]``. ``NUM_TAPS`` is 4 in the four-tap part and 3
in the three-tap derivative, whose filters have taps 0 to 2 and leave
``x_q[3]`` out. The outputs are

``y_X = sum_n (h_xx[n] x_X[n] + h_xy[n] x_Y[n])``

``y_Y = sum_n (h_yx[n] x_X[n] + h_yy[n] x_Y[n])``

with ``n`` from 0 to ``NUM_TAPS - 1`` and complex products, and each component
of ``y`` is rounded and saturated to 8 bits as in the table above. At the
unity tap (64 on ``h_xx[1]`` and ``h_yy[1]``) an input sample ``v`` gives an
output of ``2v``. The 16QAM levels at the filter output are -48, -16, 16 and
48, so they are -24, -8, 8 and 24 at the input.

Tap index ``j`` (0 to 15) names filter ``j[3:2]`` (0 xx, 1 xy, 2 yx, 3 yy) and
tap ``n = j[1:0]``. The same index is used by the tap broadcast, the gradient
return and the tap store. The index keeps this meaning in the three-tap
derivative, where the four indexes with ``n`` = 3 (3, 7, 11 and 15) name
taps that the partition holds at zero.

The previous symbol is the last valid symbol before the current one. After a
main reset it is zero until the first valid symbol has passed.

Derotator
---------

The derotator applies the latest phase word received from carrier recovery.
A phase word with its valid bit replaces the held phase, whatever the sample
stream is doing, and a phase word without it is ignored. The held phase is 0
after a main reset, and ``symbol_data`` and the east symbol registers read 0
until the first symbol has passed. With ``c`` and ``s`` the table values of the held phase,
each polarization is turned by ``-2 pi p / 1024``:

``zI = sat8((yI c + yQ s + 64) >>> 7)``

``zQ = sat8((yQ c - yI s + 64) >>> 7)``

Joint decision
--------------

Each of the four derotated components ``v`` (XI, XQ, YI, YQ) is sliced to a
level index: 0 if ``v < -32``, 1 if ``v < 0``, 2 if ``v < 32``, else 3. Level
index ``i`` stands for the level ``32 i - 48``.

A 4D point belongs to the 128-point set when the XOR of the four indices' low
bits is 0. When it is 1, the least reliable component moves to the level on
the other side of its nearest threshold. The threshold of a component is 32
if ``v >= 16``, 0 if ``-16 <= v < 16``, and -32 below, and its reliability is
``|v - threshold|``. The least reliable component is the one with the smallest
reliability, and the lowest of XI, XQ, YI, YQ on a tie. Its index moves across
the threshold (between 0 and 1 at -32, 1 and 2 at 0, 2 and 3 at 32).

Sign error
----------

The error of each polarization is the decision minus the derotated symbol,
``e = d - z`` (9 bits a component), turned back into the filter frame with the
same table values that derotated that symbol:

``eI' = eI c - eQ s``

``eQ' = eQ c + eI s``

The error sign bits are ``[0] XI, [1] XQ, [2] YI, [3] YQ``, and a bit is 1
where the component is negative. A zero component has a sign bit of 0 and
counts as +1.

Gradient
--------

A window is up to 64 valid symbols. Each holds its samples, its four error
sign bits, and the samples of the previous valid symbol. For tap index ``j``
(filter output ``p``, input ``q``, tap ``n``) the gradient is

``G_j = sum over the window of csgn(e_p) conj(x_q[n])``

where ``csgn(e_p) = sI + j sQ`` with ``sI`` and ``sQ`` equal to +1 or -1 from
the error sign bits of polarization ``p``. So the real part of a term is
``sI xI + sQ xQ`` and the imaginary part ``sQ xI - sI xQ``. A term lies
between -64 and 64, and a gradient between -4096 and 4096, which fits 14 bits.
The previous symbol of the first word in a window is the valid symbol that
reached the error stage just before it, whether or not that symbol was in the
last window. After a main reset it is zero until one exists.

The three-tap derivative returns ``G_j = 0``, real and imaginary, for the
indexes with ``n`` = 3, whatever the window holds.

Tap update
----------

The update is the sign-error LMS of "The Design of A Nonlinear Echo
Canceller", section III, equation 13, with a power-of-two step, applied once a
block. For each returned gradient the gather computes

``a = sat28(a + G * 2^shift)``

on the real and imaginary accumulators of that tap, where ``sat28`` clips to
-2^27 and 2^27 - 1 and the sum is exact before clipping. ``shift`` is the
acquisition shift while the subcarrier has completed fewer blocks than the
acquisition block count, and the tracking shift after that (the two-step
schedule of the same paper, section VI). The block count of a subcarrier is
the number of its commits since the main reset, not counting the commit of
the initialization. The tap in use is ``a[27:20]``.

After a main reset every accumulator is 0, except the real part of ``h_xx[1]``
and ``h_yy[1]`` of every subcarrier, which is ``64 * 2^20`` (tap value 64).
In the three-tap derivative the accumulators of tap 3 start at 0 and never
move, because every gradient returned for them is 0 and the ring has no
access to the tap store.

Partition pipeline
------------------

Every partition port is registered next to its pin. Samples move with a valid
bit and are never stalled, so a bubble at the input is a bubble at the output.
Data registers load only with a valid entry, so outputs hold their last value
on a bubble.

Stages, counted from the sample input register of the partition (stage 0):

===== ==================== ===================================================
Stage Unit                 Register contents
===== ==================== ===================================================
0     ``sample_delay``     input sample and valid; previous valid symbol
1     ``butterfly_fir``    first filter stage (products)
2     ``butterfly_fir``    second filter stage (partial sums)
3     ``butterfly_fir``    exact filter sums
4     ``butterfly_fir``    rounded, saturated symbol (the ``symbol_data`` port)
5     ``derotator``        derotated symbol
6     ``sp16qam_slicer``   level indices and reliabilities
7     ``sp16qam_slicer``   decision
8     ``error_sign``       error sign bits
===== ==================== ===================================================

The phase input register loads ``phase_data`` when ``phase_valid`` is 1. The
table register holds the cosine and sine of the held phase in the next cycle,
and the stage 5 register multiplies by the table register. The table values
used for a symbol travel with it to stage 8.

The capture path delays each valid symbol's samples by exactly the eight
stages from stage 0 to stage 8, so that a captured word holds one symbol's
samples with its own error sign bits.

Capture, readback and return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle ``c = 0`` is the first cycle in which the partition's ``capture_start``
register is 1 while the partition is idle. A ``capture_start`` while the
partition is busy, from ``c = 0`` through ``c = 194``, is ignored.

============== ================================================================
Cycle          Action
============== ================================================================
1 to 96        Each cycle in which stage 8 holds a valid symbol writes it to the
               capture RAMs, until 64 are written. The first of them also
               stores the previous valid symbol as the readback history.
97             If fewer than 64 were written, ``capture_short`` is 1 for
               this one cycle.
97 to 160      Readback of addresses 0 to 63, one a cycle; only the words
               that were written are accumulated.
164 + 2j       ``gradient_valid`` is 1 with ``gradient_index = j`` and its
               gradient, for every j from 0 to 15 with either tap count.
============== ================================================================

A capture word is ``{error sign bits, samples}``: bits 27:0 go to the first
capture RAM and bits 55:28 to the second, with bits 55:52 zero. The gradient
outputs hold their last value while ``gradient_valid`` is 0. A window with no
valid symbol returns zero gradients.

Tap bank
~~~~~~~~

``tap_valid`` (as registered at the pin) writes ``tap_real`` and ``tap_imag``
into the shadow copy of tap ``tap_index``. ``tap_commit`` copies every
shadow tap into the taps in use at one clock edge, so the filter never mixes
two sets. A write and a commit in the same cycle commit the written value.
Both copies reset to the initial taps (64 on the real part of ``h_xx[1]`` and
``h_yy[1]``, 0 elsewhere). The taps in use at a clock edge are the ones that
the stage 1 register multiplies with at that edge.

In the three-tap derivative the bank holds a shadow and an in-use copy of
taps 0 to 2 of each filter only, 12 taps in each. A ``tap_valid`` with
``tap_index[1:0]`` = 3 is registered at the pin and writes nothing, and tap 3
of every filter is 0 in use at every edge, before and after a commit.

Top
---

Sample buffers
~~~~~~~~~~~~~~

Each subcarrier has a 128-word buffer. The sample input register takes the
pins in every cycle. A valid sample in that register is written into the
buffer at the next edge if the fill is below 128, and is dropped otherwise,
setting the subcarrier's sticky overflow flag.

Reading starts once the fill reaches the start threshold. A threshold of 0
acts as 1, and one above 128 acts as 128, which starts reading only when the
buffer is full. That applies only to the first start after a main reset, so
a THRESHOLD write after the first start has no effect until the next one. After
it, a word is read in every cycle in which the fill is above 0, including
after the buffer has run empty. The fill that decides a read or a write is
the one at the start of the cycle, so a word can be read one cycle after it
is written at the earliest, and a write to a full buffer is dropped even when
a read takes place in the same cycle.

Pipeline at the top
~~~~~~~~~~~~~~~~~~~

``u_subcarrier0`` and ``u_subcarrier1`` stand in the west column of
partitions and ``u_subcarrier2`` and ``u_subcarrier3`` in the east column.
Every sample buffer stands beside its own partition, so the samples need no
station. The symbols of the west partitions cross the die to the east edge
with one station in the vertical channel.

=========================== ====================== ======================
Register, counted as edges  West column (0, 1)     East column (2, 3)
=========================== ====================== ======================
buffer read (edge 0)        RAM read               RAM read
1                           read register          read register
2                           partition stage 0      partition stage 0
3                           stage 1                stage 1
6                           stage 4 (symbol)       stage 4 (symbol)
7                           symbol station         east register
8                           east register
=========================== ====================== ======================

The latency from a buffer read to the symbol in the east register is 8
cycles for subcarriers 0 and 1 and 7 cycles for subcarriers 2 and 3, against
a limit of 14. A sample at its pin needs 3 more cycles (input register,
buffer write, read decision), so with a started and empty buffer a symbol
leaves 11 cycles (subcarriers 0 and 1) or 10 cycles (2 and 3) after its
sample arrived.

The phase path is the east register, the phase station, the partition's phase
register, the table register and the derotator's multiply: 5 cycles from the
pin, against a limit of 5. A phase word at the pin in cycle ``t`` is used by
the stage 5 register at edge ``t + 5``. Both columns have their phase station
next to the east registers.

Adaptation frame
~~~~~~~~~~~~~~~~

Cycle 0 is the first cycle in which the top's logic is out of reset (see
Resets). In cycles 0 to 63 the gather writes the initial accumulators to tap
store words 0 to 63 (word ``16 k + j`` for subcarrier ``k`` and tap index
``j``) and broadcasts them, with ``tap_valid`` of word ``i`` at the top output
in cycle ``i + 1`` and ``tap_commit`` of subcarrier ``k`` in cycle
``16 k + 17``. These taps equal the reset taps of the partitions.

From cycle 64 a frame counter ``f`` counts 0 to 255 and wraps. The cycle with
``f = 64 k`` is the slot of subcarrier ``k``, and the slots follow each other
every 64 cycles whether adaptation is enabled or not. If adaptation is enabled
and subcarrier ``k`` is held neither by its hold bit nor by the phase hold in
that cycle, the top sends ``capture_start`` to subcarrier ``k`` in the next
cycle. Taking ``T`` as the cycle of the slot:

=============== ===========================================================
Cycle           Event
=============== ===========================================================
T + 1           ``capture_start`` at the top's output
T + 2           partition cycle ``c = 0``
T + 166 + 2j    gradient ``j`` at the partition's output
T + 167 + 2j    gradient ``j`` in the gather's input register; tap store read
T + 168 + 2j    accumulator sum, written back at the end of the cycle
T + 169 + 2j    ``tap_valid`` with the new tap value at the top's output
T + 200         ``tap_commit`` at the top's output
T + 202         first cycle in which stage 1 loads with the new taps
=============== ===========================================================

So the tap store serves one subcarrier at a time, for 32 cycles of every 64,
and each subcarrier's taps are refreshed every 256 cycles. The shift of a
read-modify-write is chosen from the control copy and the block count in the
cycle of its write.

Adaptation hold
~~~~~~~~~~~~~~~

Decision-directed adaptation relies on correct decisions. When carrier
recovery loses lock on a subcarrier, its decisions and sign errors are wrong.
Its taps then walk away from the channel, and the subcarrier does not recover
when the phase loop locks again. The hold bits of CONTROL freeze the taps of
single subcarriers while the others go on adapting. The phase hold does the
same for a subcarrier whose carrier recovery has stopped sending phase words
(Phase hold below).

The hold of subcarrier ``k`` is taken from the main-domain copy of CONTROL in
the cycle of its slot, together with adapt enable. When it is 1 the slot is
skipped. No ``capture_start`` is sent, and the partition takes no window,
returns no gradient and raises no ``capture_short``. The tap store makes no
read-modify-write for the subcarrier, the broadcast sends it no ``tap_valid``
and no ``tap_commit``, and its block count stays where it was. The partition
keeps equalizing, derotating and deciding with the taps in use, and its
symbols leave the east edge as before. A skipped slot leaves the tap store
idle for its 32 cycles and moves no other slot. Every subcarrier that is not
held is still refreshed every 256 cycles.

A hold that changes in the main domain after the cycle of a slot takes effect
at the next slot of that subcarrier, 256 cycles later. A window that has
already started completes with its read-modify-writes and its commit in cycle
``T + 200``. The taps can therefore change once more after you set the hold.
When the hold is cleared, adaptation resumes from the held taps and the held
block count, and a subcarrier that was held during acquisition completes the
rest of its acquisition blocks at the acquisition shift.

Use the hold as follows:

1. When carrier recovery reports loss of lock on subcarrier ``k``, write
   CONTROL with bit ``2 + k`` set. Because CONTROL is written whole, write
   adapt enable, flag clear, the other hold bits and the phase hold with
   their current values. Set the hold as soon as the loss is reported,
   because every window that starts before the hold reaches the main domain
   still commits its update.
2. REFRESH_COUNT ``k`` stops rising once the hold is in effect, which you can
   read to confirm it.
3. When carrier recovery reports that it has locked again, clear bit
   ``2 + k``. The next window of the subcarrier starts at its first slot
   after the clear reaches the main domain, and REFRESH_COUNT ``k`` rises
   again with its commit.

A main reset keeps the hold bits. The tap store is initialized again, and a
held subcarrier takes the initial taps with the others in cycles 0 to 63 and
restarts its block count at 0. It keeps the initial taps until its hold is
cleared. A ring reset clears every hold bit and the phase hold, and every
subcarrier adapts again from its next slot. If carrier recovery is still out
of lock after a ring reset, you must write the hold again.

Phase hold
^^^^^^^^^^

A hold bit acts only after software has learnt of the loss of lock and its
write has crossed the ring. The phase hold (CONTROL bit 6) lets the top hold
a subcarrier by itself. Carrier recovery sends phase words for a subcarrier
while it is in lock on it and none while it is out of lock (the interface,
section Top ports), so a subcarrier whose phase words have stopped is taken
to be out of lock.

For each subcarrier the sequencer keeps a phase record
(``u_adapt_sequencer.phase_seen[k]``). The record takes the valid bit of the
phase station of ``k``, the register that drives the partition's
``phase_valid`` pin (``u_east_stations.partition_phase_valid[k]``), and not
the pin. A word at ``phasek_valid`` in cycle ``p`` is in the east register in
cycle ``p + 1`` and in the station in cycle ``p + 2``. In the cycle of every
slot, whichever subcarrier it belongs to, the four records load the station
valid bits of that cycle. In every other cycle they OR them in. At the slot
of ``k`` in cycle ``s`` the record of ``k`` is therefore 1 exactly when the
station held a valid word of ``k`` in one of the cycles ``s - 64`` to
``s - 1``, which were at the pins in cycles ``s - 66`` to ``s - 3``. The
phase of ``k`` is missing at that slot when its record is 0. Only the valid
bit counts, and a word that repeats the held phase is as good as any other.

A word that the station holds in the slot's own cycle ``s`` (at the pins in
cycle ``s - 2``) does not count for slot ``s``. It is loaded into the record
by that slot and counts for the next slot, in cycle ``s + 64``, which belongs
to the next subcarrier and reads only that subcarrier's record. For
subcarrier ``k`` itself only the 64 cycles before each of its slots count,
and the station cycles ``s`` to ``s + 191`` count for no slot of ``k``.

The phase hold is taken from the main-domain copy of CONTROL in the cycle of
the slot, as the hold bits are. If it is 1 and the phase of ``k`` is missing,
the slot of ``k`` is skipped with every effect of its hold bit given above:
no ``capture_start``, no window, no gradient, no ``capture_short``, no
read-modify-write, no ``tap_valid`` or ``tap_commit``, the block count kept
and REFRESH_COUNT ``k`` unchanged. The other subcarriers are still refreshed
every 256 cycles. A slot is skipped when either its hold bit or the phase
hold asks for it, and when both do it is skipped once. Adaptation of ``k``
resumes by itself at its first slot with the record at 1, from the held taps
and the held block count. With the phase hold at 0 the design behaves in
every cycle as release 1.4.1 did, apart from STATUS bits 12:9.

The records and the flags run whatever the phase hold, adapt enable and the
hold bits are. When the phase hold is set, the first slot that reads it
therefore decides on a full record of 64 cycles.

The phase missing flag of ``k`` (STATUS bit ``9 + k``,
``u_adapt_monitor.phase_flags[k]``) is set in the cycle after a slot of ``k``
at which the phase of ``k`` is missing. It is set whether the phase hold is 1
or 0, whether adaptation is enabled and whether ``k`` is held by its hold
bit. Like the other sticky flags it is held clear while the main-domain copy
of flag clear is 1, and flag clear wins over a set in the same cycle. A slot
with a missing phase in a cycle in which flag clear is 1 leaves no trace in
the flag, which is set again only by a later slot of ``k`` with a missing
phase.

The table gives the reaction to silence on the phase input of ``k``. The
station held the last word in cycle ``s - N - 1`` and none in the ``N``
cycles ``s - N`` to ``s - 1`` before the slot of ``k`` in cycle ``s``.

=============== ============================================================
Silence ``N``   Slot of ``k`` in cycle ``s``
=============== ============================================================
0 to 63         sees the word, and starts a window unless adaptation is
                disabled or the hold bit of ``k`` is set
64 or more      phase missing, flag set in ``s + 1``, skipped if phase hold
                is 1
=============== ============================================================

Counted at the pins, the last word at ``phasek_valid`` in cycle ``p`` is seen
by the one slot of ``k`` in cycles ``p + 3`` to ``p + 66``. The first slot of
``k`` at or after cycle ``p + 67``, which lies in cycles ``p + 67`` to
``p + 322`` (``p + 259`` to ``p + 322`` when a slot saw the last word), is the
first with the phase missing. At most one window of
``k`` starts after the last word, the one of the slot that still sees it, at
most 64 cycles after the station took the word. That window commits as usual
in cycle ``T + 200`` of its slot, between cycles ``p + 203`` and ``p + 266``,
and it is the last.

After a main reset the first slot (subcarrier 0, cycle 64) reads the station
cycles 0 to 63. Because the east register takes nothing during the reset,
the station can hold a word from cycle 2 on, which was at the pins in cycle
0. The first slot of subcarrier ``k``, in cycle ``64 k + 64``, therefore
sees the words at the pins in cycles ``64 k - 2`` to ``64 k + 61``, from
cycle 0 for subcarrier 0.

Adaptation monitor
~~~~~~~~~~~~~~~~~~

For each subcarrier the monitor counts commits (the initialization's
included), saturating at 65535, and keeps the longest interval in cycles
between two commits. The first interval counts from cycle 0. With adaptation
running, the longest interval is 391 cycles (subcarrier 3, from the
initialization commit to the first adaptation commit) and every later
interval is 256.

The monitor goes on counting while a subcarrier is held, by its hold bit or by
the phase hold. The commit count of that subcarrier stops, and its counter of
cycles since the last commit keeps running until it stops at 65535.
REFRESH_MAX is compared with that counter at a commit only and does not change
during the hold. The first commit after the hold closes the held interval, and
REFRESH_MAX takes its length if it is longer than the value held. Each skipped
slot adds 256 cycles to the interval that contains it. One skipped slot
between two adaptation commits gives 512, and REFRESH_MAX can exceed 512 after
a longer hold. The counter reaches 65535 after 65535 cycles (about 58.3 us)
without a commit, and an interval that long or longer reads 65535. REFRESH_MAX
keeps the held interval until the next main reset.

Register ring
-------------

The ring carries bytes with a frame strobe on ``ring_clk``. Every byte is
forwarded from ``ring_rx_*`` to ``ring_tx_*`` two cycles later (an input
register and an output register), with the changes below. A frame is four
bytes, and ``ring_rx_frame`` is 1 with its first byte only.

==== ======================================================================
Byte Contents
==== ======================================================================
0    bit 7 write, bit 6 done, bits 5:0 hop count
1    register address
2    data bits 15:8
3    data bits 7:0
==== ======================================================================

A node that receives a frame with done 0 and a hop count above 0 forwards it
with the hop count less one. With done 0 and a hop count of 0 it serves the
frame and forwards it with done set. A frame with done 1 passes unchanged.
For a read, the served node replaces bytes 2 and 3 by the register's value,
taken when byte 2 arrives. For a write, the register is written when byte 3
arrives, and the data bytes pass unchanged. A read of an unused address
returns 0, and a write to it or to a read-only register does nothing, but the
frame is still marked done. A frame strobe during bytes 1 to 3 starts a new
frame, and the cut frame makes no access.

Register map
~~~~~~~~~~~~

======= ================ ==== ======================================= =========
Address Name             Mode Fields                                  Reset
======= ================ ==== ======================================= =========
0x00    CONTROL          rw   [0] adapt enable, [1] flag clear,       0x0001
                              [5:2] adaptation hold, [6] phase hold
0x01    THRESHOLD        rw   [7:0] buffer start threshold            0x0008
0x02    STEP             rw   [3:0] acquisition shift, [7:4] tracking 0x107B
                              shift, [15:8] acquisition blocks
0x03    STATUS           ro   [3:0] overflow, [7:4] short window,     0x0000
                              [8] tap store initialized,
                              [12:9] phase missing
0x04+k  REFRESH_COUNT k  ro   commits of subcarrier k                 0x0000
0x08+k  REFRESH_MAX k    ro   longest refresh interval of k, cycles   0x0000
======= ================ ==== ======================================= =========

===== ================= ===== ==================================================
Bit   CONTROL field     Reset Effect while 1
===== ================= ===== ==================================================
0     adapt enable      1     The adaptation frame starts windows.
1     flag clear        0     The sticky flags of STATUS are held clear.
2     hold 0            0     Subcarrier 0 keeps its taps (see Adaptation hold).
3     hold 1            0     Subcarrier 1 keeps its taps.
4     hold 2            0     Subcarrier 2 keeps its taps.
5     hold 3            0     Subcarrier 3 keeps its taps.
6     phase hold        0     A subcarrier whose phase words have stopped keeps
                              its taps (see Phase hold).
===== ================= ===== ==================================================

Unlisted bits read 0 and are ignored on a write, among them CONTROL bits 15:7
and STATUS bits 15:13. The overflow, short window and phase missing flags
(STATUS bit ``9 + k`` for subcarrier ``k``) are sticky per subcarrier. They
are held clear while the flag clear bit is 1 and set when their event occurs
while it is 0. The initialized bit is 0 in cycles 0 to 63 and 1 from cycle
64. During a main reset a status read returns the last word that crossed
before it (Resets). The block count of a subcarrier saturates at 255.
A write served during a main reset is taken by both copies and used from
cycle 0. Only the last of several control writes within one crossing time is
sure to reach the main domain, so flag clear must stay 1 for at least 8
``ring_clk`` periods.

Crossings
~~~~~~~~~

The ring copy of CONTROL, THRESHOLD and STEP changes when a write is served.
The three registers cross to the main domain together as one 31-bit word by a
four-phase request and acknowledge handshake with the data held stable: the
ring side loads the held word and raises the request only while the
acknowledge reads low, and the main side takes the word while it raises its
acknowledge. The main-domain copy follows a write within 8 ``ring_clk``
periods. The status registers cross the other way as one 141-bit word by the
same scheme, repeated without pause, so a status read returns a value no
older than 8 ``ring_clk`` periods. The held words of both crossings have no
reset and change only when a new request starts with the acknowledge low.
The synchronizer flops have no reset. The ring copy of the status word is
cleared only while both domains are in reset, the main reset reaching the
ring domain through a synchronizer of its own, so a status read returns 0
from then until the first word crosses.

============ ============================================
Control word Field
============ ============================================
1:0          CONTROL bits 1:0 (adapt enable, flag clear)
9:2          THRESHOLD bits 7:0
25:10        STEP bits 15:0
29:26        CONTROL bits 5:2 (hold 0 to 3)
30           CONTROL bit 6 (phase hold)
============ ============================================

The hold bits stand above STEP, apart from the rest of CONTROL, and the phase
hold stands above them. Each was added at the top of the word, so every
earlier field keeps its bit positions.

============ ============================================
Status word  Field
============ ============================================
3:0          STATUS bits 3:0 (overflow 0 to 3)
7:4          STATUS bits 7:4 (short window 0 to 3)
8            STATUS bit 8 (tap store initialized)
72:9         REFRESH_COUNT 0 to 3, 16 bits each
136:73       REFRESH_MAX 0 to 3, 16 bits each
140:137      STATUS bits 12:9 (phase missing 0 to 3)
============ ============================================

REFRESH_COUNT ``k`` takes word bits ``16 k + 24`` to ``16 k + 9`` and
REFRESH_MAX ``k`` bits ``16 k + 88`` to ``16 k + 73``. The phase missing
flags were added at the top of the status word in the same way.

Resets
------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the pins, active low, and synchronized in their own domain by
two flops. No register has an asynchronous reset. In ``test_mode`` the
synchronizers are bypassed so that scan controls the resets.

The main reset goes through the synchronizer (two flops), a root register and
one register for each partition, and each partition registers it again at its
pin. Take ``R`` as the first ``clk`` edge at which the synchronizer's first
flop takes ``rst_n`` high. The root register rises at edge ``R + 2``, so
cycle 0, the first cycle of the top out of reset, is the cycle after edge
``R + 2``. The first sample and phase word accepted are the ones at the pins
in cycle 0. The partitions' logic leaves reset two edges later, at ``R + 4``.
A main reset is asserted to the logic by the same path, from the edge at which
the first flop takes ``rst_n`` low.

=============== ==================================================================
Reset alone     Effect
=============== ==================================================================
``rst_n``       Clears the buffers (their contents are lost), the pipelines,
                the tap store (initialized again), the tap banks, the held
                phases, the sequencer with its phase records, the monitor and
                the status flags, the phase missing flags included. The
                control registers keep their values on both sides, the hold
                bits and the phase hold of CONTROL included. The ring keeps
                forwarding, and a status read returns the last word that
                crossed before the reset until a new one crosses.
``ring_rst_n``  Clears the ring node and the control registers on both sides
                to their reset values (CONTROL 0x0001), which releases every
                adaptation hold and clears the phase hold. The main domain
                keeps running with those values, and its phase records and
                flags go on, and so does the status crossing. Bytes
                arriving during the reset are not forwarded, and
                ``ring_tx_*`` is 0.
=============== ==================================================================

No port accepts a transfer while the logic behind it is in reset. Samples and
phase words at the pins are dropped before cycle 0, and ``symbolk_valid`` is 0
until a symbol has passed the pipeline. While the ring is in reset its frames
are dropped.

Minimum lengths: ``rst_n`` must be low for at least 8 ``ring_clk`` periods,
which covers its synchronizer and tree and lets a handshake in flight settle
before the main side leaves reset. ``ring_rst_n`` must be low for at least 4
``ring_clk`` periods.

Scan and clock gating
---------------------

The design has full scan. In shift mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz. Scan flops are inserted in the layout and
stitched by location: two chains in each partition (``scan_in[j]`` to
``scan_out[j]``) and ten at the top, where ``scan_in[2k + j]`` runs through
chain ``j`` of ``u_subcarrierk``, chain 8 holds the top's ``clk`` registers and
chain 9 its ``ring_clk`` registers. Until stitching the scan outputs are 0.

Each chain holds the flops below. Release 1.2 added the twelve spare flops of
the adaptation hold to chains 8 and 9, beside the registers of their group
(Spare cells). Release 1.3 synthesizes those twelve bits as ordinary
registers, which the stitch puts in the same chains. Release 1.4 adds no
register and removes none, so both of its grades keep release 1.3's chains.
Release 1.5 adds the twenty registers of the phase hold on spare flops at
both grades, each in the chain of the register that clocks it: fourteen
``clk`` flops in chain 8 and six ``ring_clk`` flops in chain 9. Release
1.7 lays every top out afresh, with those registers synthesized from the
RTL, and adds the two ``ring_clk`` flops of the main reset's synchronizer
into the ring domain to chain 9. A chain of an odd number of flops inverts,
because each flop drives the next scan input from QN.

===================== ============ ============ ============ ============ ============ ============ ============ ===========
Chain                 Release 1.1  Release 1.2  Release 1.3  1.4, 1.125   1.4, 1.2     1.5, both    1.7, both    Inverting
===================== ============ ============ ============ ============ ============ ============ ============ ===========
0, 2, 4, 6            1,303        1,303        1,303        1,303        1,303        1,303        1,303        yes
1, 3, 5, 7            1,304        1,304        1,304        1,304        1,304        1,304        1,304        no
8 (``clk``)           1,468        1,472        1,472        1,472        1,472        1,486        1,486        no
9 (``ring_clk``)      245          253          253          253          253          259          261          yes
===================== ============ ============ ============ ============ ============ ============ ============ ===========

Clock gates enable the filter pipeline with its valid bits, the tap banks, the
capture path and the gradient datapath. Each 64x28 RAM, the two capture RAMs
of a partition and the two tap store RAMs, also has a clock gate of its own,
enabled by the RAM's enable, so that the RAM is clocked only in the cycles
that read or write it. A RAM does nothing in a cycle without its enable, so
this gate changes no read and no write. Their test enable is ``scan_en``.
The sample buffers' register files are clocked in every cycle, because
their read and write enables are high in 97% of the cycles of steady
traffic.

Power
-----

The supply is 0.63 V at the slow corner (0.7 V typical). The top is fed from
bumps on M9 in a checkerboard of 9 columns and 4 rows over the whole die, so
the sites stand 27.4 um apart across the die and 31.0 um apart up it, each
centred in its cell of the grid. A site whose column and row numbers add up
to an even number (counted from 0 at the lower left corner) is a VDD bump, and
every other site a VSS bump, which gives 18 bumps on each rail. A bump pad is
16 um square, and it feeds every M9 strap of its rail that runs under it. The
map follows from the die by ``scripts/bump_map.py``. Each register file and
each tap store RAM has a bump of each rail within one pitch.

The three-tap derivative's smaller die takes a checkerboard of 8 columns and
4 rows, 28.331 um apart across and 29.355 um up, which gives 16 bumps on each
rail against the 14 that are required (``signoff/cursa_eq_t3.bumps.toml``).

The static drop limit of 3% per rail is shared as 0.5% inside a partition,
which is fed evenly over its M6 supply pins, and 2.5% at the top. Macro power
for the drop is 1.5 mW for each 128x64 register file and 0.8 mW for each
64x28 RAM.

Three-tap derivative
--------------------

The three-tap derivative serves links that need fewer taps. It is the same
RTL with ``NUM_TAPS`` at 3, at the 1.125 GHz grade, laid out afresh on an
outline of its own (Floorplan and sizes). Its levels are ``subcarrier_eq_t3``
and ``cursa_eq_t3``. The four-tap part, ``subcarrier_eq`` and ``cursa_eq``
with the 1.2 GHz grade ``subcarrier_eq_1g2`` and ``cursa_eq_1g2``, is
unchanged.

The partition's ``NUM_TAPS`` takes its default from the define
``CURSA_NUM_TAPS``, and is 4 when the define is not given. Only the
derivative's design descriptions (``designs/subcarrier_eq_t3.json`` and
``designs/cursa_eq_t3.json``) set it, for the design and for the testbench.

Inside the partition the derivative differs only where the tap count shows:
the filter (Butterfly filter), the gradient of tap 3 (Gradient) and the tap
bank (Tap bank). Its ports, their widths and the cycle of every port event
are the four-tap partition's.

The top is the four-tap top. Its RTL does not depend on the tap count, so
the derivative keeps the 64 tap store words, the 256-cycle frame with its
slots and events, the refresh interval of 256 cycles, the throughput of one
symbol a cycle for each subcarrier and the latencies: 8 cycles from a buffer
read to the east register for subcarriers 0 and 1, 7 for subcarriers 2 and
3, and 5 cycles on the phase path. The read-modify-write of a tap 3 word adds
a zero gradient, so the word keeps its initial 0, and the broadcast still
sends it with its ``tap_valid``, which the partition ignores. The register
map and the software that drives it are the four-tap part's. No register or
pin tells the two parts apart, so the chip must tell software which part it
holds.

The derivative has the 14 RAMs of the four-tap part at the same sizes: four
128x64 register files for the sample buffers, eight 64x28 capture RAMs and
the two 64x28 tap store RAMs. The kit has no smaller RAM that holds a 28-bit
accumulator, and the capture window is unchanged.

The scan chains of the partition hold 1,087 flops (top chains 0, 2, 4 and 6,
which invert) and 1,088 flops (1, 3, 5 and 7). Chains 8 and 9 of the top are
the four-tap top's, 1,486 and 261 flops.

Its clock tree delivers ``clk`` to the east-edge registers at the four-tap
part's arrival, 285.4 ps at SS and 165.8 ps at FF, each within 5 ps, so that
carrier recovery timed for the four-tap part serves the derivative. The
ECO stage of every top moves its domain to that arrival, and the port
budgets, which count from the mean register arrival, are unchanged. Its
spare cells follow the four-tap part's
rules: 20 clusters of 16 in the partition, at least 2% of its cells, and 28
at the top, every register within 20 um of a cluster (Spare cells).

Floorplan and sizes
-------------------

In the four-tap part ``NUM_TAPS`` is 4, the upper end of the range that the
architects accept. The first synthesis gave 16,605 cells a partition and
6,081 at the top, against estimates of 27,000 and 9,000, with every unit at
its full width and depth, so the planned size is about 17,000 cells a
partition and 6,100 at the top. The outline follows from that size and is fixed.

=============================== ===================== =========================
Item                            Estimate              Measured
=============================== ===================== =========================
Partition cells (synthesis)     27,000                16,603 (2,579 um2 scan)
Partition cells (routed)        31,000                18,726 (2,792 um2)
With spare cells (routed)       none                  19,152 (2,847 um2)
Top cells (synthesis)           9,000                 5,761 (2,091 um2)
Growth, scan netlist to routed  15%                   8.3%
=============================== ===================== =========================

The partition core was sized from the scan netlist's cell area times 1.09
(the measured growth, rounded up) plus the RAMs, at 54%. Its height is fixed
at 200 rows (54.0 um including two margin rows at each edge), and its width
followed from the area: 105.6 by 54.0 um. Since release 1.2 the outline is
fixed as released. A respin takes the die, the pin shapes and the macro
places of both levels from the released layout, so that it drops into the
chip unchanged, and the area only sets the utilization. The die is built from the strips of
the table, west to east and south to north.

=============================== =========== =================================================
Strip                           Size        Contents
=============================== =========== =================================================
South and north edge margins    2.0 um      pins turning into the channels
Partition rows                  54.0 um     one partition in each column
Row channel                     11.9 um     tap store at its two ends, gather, broadcast,
                                            ring in the middle, samples of subcarriers 2, 3
West column                     11.9 um     register files of subcarriers 0 (south row) and
                                            1 (north row) with their logic
Partition columns               105.6 um
Vertical channel                11.9 um     register files of subcarriers 2 and 3, mirrored,
                                            with their logic, the symbol and phase stations
                                            and the ring
East column                     11.9 um     east registers and stations
=============================== =========== =================================================

The die is 2 x 105.6 + 3 x 11.9 = 246.9 um wide and 2 x 54.0 + 11.9 + 2 x 2.0
= 123.9 um tall, 30,597 um2 and 1.99 times as wide as it is tall. Each block
is moved by less than one track pitch (48 nm) so that its pins lie on the
top's tracks, so the channels measure between 11.86 and 11.98 um.

Each register file stands against the outer edge of its row. The inner
20 um of each row is left to the west partitions' symbol and phase pins,
which sit on the part of their east edge next to the row channel, and to the
stations. The west column's register files face the sample pins at the
die's west edge. The vertical channel's register files are mirrored, so that
their pins face the sample edge of their east partition, and the samples of
subcarriers 2 and 3 enter at the west end of the row channel and run along
it to them.

Every macro is placed so that its signal pins are centred on the kit's
tracks of their layer, and the track grid is never moved. In the partition
the capture RAMs stand 36 nm above the core's south edge for this.

The two tap store RAMs stand at the two ends of the row channel, not at its
centre. At the crossing of the row and vertical channels they would block
M1 to M4 where most nets cross the die. The gather and broadcast logic
stays in the row channel between them.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for changes in metal only. A
cluster holds the cells of the table, all LVT, with two TIELOx1 cells that
hold every input low, at most 16 inputs a tie. Every output is open. The
clusters are laid down after the first global placement and the scan
stitch, each on the register that is farthest from every cluster so far,
until there are at least the level's count of them and every register is
within 18 um of one (measured along x plus y, which leaves 2 um for the moves
of legalization and repair before the 20 um that a change may need to reach).

=========== ============================ ========= ========= ============
Kind        Cell                         Partition Top       All levels
=========== ============================ ========= ========= ============
Scan flop   SDFHx1_ASAP7_75t_L (two)     48        56        248
NAND2       NAND2x1_ASAP7_75t_L          24        28        124
NOR2        NOR2x1_ASAP7_75t_L           24        28        124
AND2        AND2x2_ASAP7_75t_L           24        28        124
OR2         OR2x2_ASAP7_75t_L            24        28        124
Inverter    INVx1_ASAP7_75t_L            24        28        124
AO22        AO22x1_ASAP7_75t_L           24        28        124
OA22        OA22x2_ASAP7_75t_L           24        28        124
XOR2        XOR2x1_ASAP7_75t_L           24        28        124
XNOR2       XNOR2x1_ASAP7_75t_L          24        28        124
Buffer      BUFx2_ASAP7_75t_L            24        28        124
Buffer      BUFx4_ASAP7_75t_L            24        28        124
Hold delay  HB1xp67_ASAP7_75t_L          24        28        124
Tie low     TIELOx1_ASAP7_75t_L (two)    48        56        248
Clusters                                 24        28        124
All         cells of the clusters        384       448       1,984
Share       of the level's cells         2.0%      4.0%      2.3%
=========== ============================ ========= ========= ============

The partition's 24 clusters are 2% of its 19,152 routed cells, and its
utilization rises from 54.11% to 55.10%, inside the band of 54% +- 2. At the
top the reach sets the count. Its registers lie along about 600 um of
channels 12 um wide, and 14 clusters, 2% of its own cells, would leave
registers up to 34 um from a cluster. The 28 clusters fit in the channels
as they are, so the outline and every channel width stay unchanged. Counted
over the whole die with four partitions, the spares are 2.3% of the cells.

Every spare is named ``spare_cNN_KIND`` (``spare_c07_nand2``), its ties
``spare_cNN_tieK`` and their nets ``spare_cNN_lowK``. The gates and ties are
dont_touch, so repair, legalization and fill keep them. The spare flops are
SDFH like every register of the design, which has no flop with a reset pin
and resets its registers through logic at D, so a spare AND2 or NOR2 gives
a spare flop its reset. They are off the scan chains, and their clock pins
are tied low, so no clock tree reaches them and the skew and insertion are
those of the design's own registers.

To clock a spare flop, an ECO takes its CLK off the tie net and joins it to
the leaf net of the nearest register of its group on the same clock, so
that it is in the clock domain and behind the clock gate that its function
needs, in the same way as the RAM clock pins are hung on the register tree. D, and SE
if the flop is to be scanned, move to their new drivers. A scanned flop is
spliced into the chain of its neighbours, SI from the QN before it and its
QN to the SI after it, and the scan shift check then runs through it. The
added sink must be shown in the flat clock report to stay inside the skew
and insertion limits, and the frozen check of the ECO lists it as the one
change to the clock tree.

Release 1.2 adds the adaptation hold at the top in this way, with 97 of the
top's 448 spares: 12 flops, 14 AND2, 11 AO22, 11 OR2, 7 OA22, 12 NAND2, 10
NOR2, 8 inverters, 8 BUFx4 and 4 BUFx2 (run 22). The four CONTROL bits and
the held word bits of the crossing are on ``ring_clk`` leaves and in chain
9, and the main-domain bits on the gated ``clk`` leaf of the main control
word and in chain 8. The partition's spares are all free.

Release 1.3 lays every layer out again, with the adaptation hold
synthesized from the RTL, and lays the clusters down again by the same
rules: 24 in the partition (384 cells, 1.99% of its 19,300 cells) and 29 at
the top, where the reach needed one cluster beyond the count (464 cells,
3.98% of its 11,648), 2,000 cells and 2.25% over the whole die. Every
register is within 16.98 um of a cluster, and every spare is free. Release
1.3 is the base of the next change in metal only.

Release 1.4 keeps release 1.3's layout for the 1.125 GHz grade, and lays the
1.2 GHz grade out by the same rules: 24 clusters in the partition (384
cells, 1.99% of its 19,253 cells) and 28 at the top (448 cells, 3.69% of
its 12,130), 1,984 cells and 2.23% over the whole die. Every register of
that grade is within 17.09 um of a cluster. A change in metal only names
the grade whose layout it starts from.

Release 1.5 adds the phase hold at the top of both grades in this way, on
release 1.4.1's layouts. It uses 151 spares of the 1.125 GHz top (20 flops,
18 AND2, 16 OR2, 17 AO22, 16 OA22, 6 NAND2, 5 NOR2, 7 XNOR2, 11 inverters, 19
BUFx4 and 16 BUFx2) and 152 of the 1.2 GHz top (20 flops, 17 AND2, 18 OR2,
18 AO22, 14 OA22, 7 NAND2, 5 NOR2, 6 XNOR2, 9 inverters, 20 BUFx4 and 18
BUFx2), run 35. The fourteen new ``clk`` flops are on the leaves of their
nearest ``clk`` registers and in chain 8, and the six ``ring_clk`` flops on
``ring_clk`` leaves and in chain 9. The clusters beside the ring, the
crossings and the monitor are down to two spares, so a later change in that
part of the row channel will have to reach farther. The partitions' spares
are all free.

Release 1.7 lays the tops of both grades and of the derivative out afresh,
with the phase hold synthesized from the RTL, and lays their clusters down
again by the same rules (run 41): 30 at the 1.125 GHz top (480 cells, 4.04%
of its 11,874, 2,016 cells and 2.26% over the whole die, every register
within 14.18 um of a cluster), 28 at the 1.2 GHz top (448 cells, 3.61% of
its 12,426, 1,984 and 2.22%, 17.39 um) and 28 at the derivative's top (448
cells, 3.77% of its 11,892, 1,728 and 2.33%, 17.52 um). Every spare of
every level is free again, and the partitions are release 1.6's.

Outline of the three-tap derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first synthesis is that of commit 2aa6953, the RTL with
``CURSA_NUM_TAPS`` at 3 and every unit at its full width and depth. The
four-tap part synthesized at the same commit is given beside it. The top's
netlist is the same file, byte for byte, in both parts, because the partition
is a black box at the top and the top's own RTL does not depend on the tap
count.

=============================== ===================== =========================
Synthesis at commit 2aa6953     Three-tap derivative  Four-tap part
=============================== ===================== =========================
Partition cells                 13,593                16,726
Partition registers             2,175                 2,607
Partition cell area             2,110.7 um2           2,555.4 um2
Top cells                       5,707                 5,707
Top registers                   1,745                 1,745
Top cell area                   2,092.6 um2           2,092.6 um2
Whole block                     60,079                72,611
=============================== ===================== =========================

The planned size of the derivative is therefore about 13,600 cells a
partition and 5,700 at the top, about 60,100 for the whole block, beside the
four-tap part's planned 17,000 a partition and 6,100 at the top (Floorplan
and sizes, from release 1.0's first synthesis). The plan estimated about
13,700 a partition, and the locked ceilings are 44,000 cells a partition and
18,000 at the top.

The partition core is sized by the rule of the four-tap part, with the
growth of release 1.5. Release 1.5's routed four-tap partition with its
spares holds 2,885.5 um2 of cells and taps, 55.33% of its 5,532.5 um2 core
with the RAMs, over 2,595.0 um2 of scan netlist, a growth of 11.2%. The
derivative's scan netlist is 2,118.8 um2, each flop counted at the area of
its scan twin. Grown by 11.2%, with the two capture RAMs (175.6 um2), at 54%
it gives a core of 4,688.2 um2.

At the four-tap part's 200 rows (54.0 um) the partition would be 89.7 um
wide and the die about 215 by 124 um, 1.74 to 1, under the least aspect of
1.8 that the layout targets allow. The partition therefore comes down to 188
rows (50.76 um), two margin rows at each edge and 184 rows of 1,748 sites in
the core, and widens to 95.472 um. The partition is 95.472 by 50.760 um.

The die is 2 x 95.472 + 3 x 11.9 = 226.644 um wide and 2 x 50.76 + 11.9 +
2 x 2.0 = 117.420 um tall, 26,613 um2 and 1.93 times as wide as it is tall,
inside the four-tap part's 30,597 um2. The die area is a limit of the
derivative from this figure, at most 26,613 um2. After the blocks are snapped to the top's tracks, the channels
measure 11.856 um (west column), 11.952 um (vertical channel), 11.976 um (row
channel) and 11.892 um (east column).

=============================== =========== ===========
Strip                           Derivative  Four-tap
=============================== =========== ===========
South and north edge margins    2.0 um      2.0 um
Partition rows                  50.76 um    54.0 um
Row channel                     11.9 um     11.9 um
West column                     11.9 um     11.9 um
Partition columns               95.472 um   105.6 um
Vertical channel                11.9 um     11.9 um
East column                     11.9 um     11.9 um
=============================== =========== ===========

Each strip holds what it holds in the four-tap part, and the floorplan keeps
the four-tap part's structure and data flow. Two rows of two partitions
stand with the south row mirrored. The register files of subcarriers 0 and
1 stand in the west column and those of subcarriers 2 and 3, mirrored, in
the vertical channel. The tap store RAMs stand at the two ends of the row
channel, and the east column holds the east registers and stations. Every
channel is at most 12 um wide, and every pin is on the same edge and in the
same order as in the four-tap part. The pin placer chooses the places within
each group's span, and the pins are then dealt to those places in the order
of the four-tap level's released reference (``make pin-order`` checks it).

The shorter rows leave less room beside the register files. Each register
file (8.36 by 33.6 um) still stands against the outer edge of its row, which
leaves 50.76 - 33.6 = 17.16 um beside it for the west partitions' symbol and
phase pins and for the stations (20.4 um in the four-tap part). The 44
symbol and phase pins of the partition (M4) are kept to the part of its east
edge from 2.0 to 16.1 um above the south edge, which faces the row channel,
so that they lie within 17.1 um of the channel (20.5 um in the four-tap
part). In run 37 they lie between 5.3 and 16.0 um. The stations' fence in
the vertical channel north of the row channel runs from the row channel up
to 8 um below the register file of subcarrier 3. It is 9.16 um tall and
108.7 um2, and holds 34.4 um2 of cells at the floorplan, 31.6% of it (147.2
um2 and 23.3% in the four-tap part).

The narrower partitions also shorten the row channel east of the crossing.
The ring, its two crossings and the adaptation monitor take about 349 um2 of
cells. At the four-tap part's offsets, with the ring's fence starting 42 um
east of the vertical channel, they had 403 um2 of fence, 86.7% full, and
legalization failed 1,511 sites short. In the derivative the band of the row
channel that placement keeps sparse at the channel crossing shrinks from 40
to 31 um on either side of the vertical channel, and the ring's fence starts
33 um east of it. The fence is then 509.8 um2 and 68.5% full (523.5 um2 and
65.5% in the four-tap part).

The spare clusters follow release 1.1's rules. The partition has 20 clusters
of 16 cells, about 2% of its cells, and the top has 28, as the four-tap top.
In run 37 every register of the partition is within 17.4 um of a cluster and
every register of the top within 14.7 um.

Run 37 placed both levels. The partition's utilization is 51.57%, with the
RAMs and the tap cells in. The worst setup slack at SS is the placement's
estimate, with the scan flops, the clock gates, the derates and the clock
uncertainty in.

=============================== ================= =================
Placement (run 37)              Partition         Top
=============================== ================= =================
Cells                           14,438            8,493
Cell area                       2,221.8 um2       1,262.3 um2
Worst setup at SS               +30.8 ps          +78.4 ps
=============================== ================= =================

=============================== ==================
Path class                      Worst setup at SS
=============================== ==================
Partition, butterfly stage 1    +30.8 ps
Partition, butterfly stage 2    +38.9 ps
Partition, derotator            +39.4 ps
Partition, error sign           +46.3 ps
Partition, gradient accumulator +46.3 ps
Partition, butterfly stage 3    +46.9 ps
Top, tap broadcast              +78.4 ps
Top, RAM write                  +79.7 ps
=============================== ==================

Run 39 took both levels through the clock trees, routing, the ECO stage and
sign-off. The partition grew from 2,118.8 um2 of scan netlist to 2,351.6 um2
of cells and taps, 11.0% against the 11.2% that the outline assumed, which
gives 53.89% of the core with the RAMs. The vertical channel's register
files stand 72 nm further east than planned, so that no M5 track crosses
their M4 pins (Floorplans in the flow's notes). Release 1.7 laid the top
out again (run 41), and the partition's power is that of its workload with
the finer tracking step.

=============================== ================= =================
Routed (run 41)                 Partition         Top
=============================== ================= =================
Cells                           15,601            11,892
Cell area                       2,330.5 um2       1,504.3 um2
Utilization (with macros)       53.89%            84.24%
Hold buffers, share of area     3.64%             7.33%
Worst setup at SS (sign-off)    +37.3 ps          +67.8 ps
Worst hold at FF (sign-off)     +5.0 ps           +7.7 ps
Power, workload at TT           13.08 mW          93.90 mW
=============================== ================= =================
