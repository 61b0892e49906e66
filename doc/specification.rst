Bravoite-DDM specification
==========================

Bravoite-DDM turns the shaped amplitude stream of one OTUC slice back into OTUC data. A
coherent receiver DSP carries eight of these blocks, one per 105.26 Gb/s slice. Eight
lanes arrive from the FEC decoder on clk_dsp (850 MHz). Each lane finds its superframe
marker, cuts 64-amplitude blocks and hands them to its constant-composition dematchers,
which return 96 data bits per block. The packer joins the data with the block's 64 sign
bits and writes the 160-bit block as three 64-bit words into that lane's elastic buffer of
two two-clock 128x64 SRAMs. The read side, on clk_otn (700 MHz), takes one block per
cycle from the eight buffers in superframe order and drives the OTUC column interface. An
APB3 port on clk_apb (100 MHz) sets the composition, marker and thresholds and reads lock,
slip and error counters.

The ports and registers are specified in the Bravoite-DDM interface specification. This
document covers the function, the clocking, the floorplan and the budgets.

Rates and capacity
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Lane input
     - 8 labels (2 bits), 8 signs and a valid per clk_dsp cycle
   * - Block
     - 64 amplitudes: 96 data bits and 64 signs, stored as three 64-bit words
   * - Lane block rate at full input
     - one block per 8 cycles, 106.25 M blocks/s
   * - Dematcher
     - one symbol per cycle over three interleaved blocks, so one block per 64 cycles
   * - Dematchers per lane (``DEMATCHERS``)
     - 8 (the RTL accepts 8 to 10)
   * - Capacity
     - 8 lanes x 8 amplitudes x 2.5 bits x 850 MHz = 136 Gb/s
   * - Output capacity
     - 160 bits x 700 MHz = 112 Gb/s
   * - Line rate
     - 105.26 Gb/s, which is 77.4% of clk_dsp cycles carrying data amplitudes
   * - Sustained limit
     - 112 Gb/s, 82.4% of cycles carrying data amplitudes

The marker block takes one block slot in every superframe on top of the data. With the
default superframe of 40 data blocks, line rate needs 77.4% x 41/40 = 79.4% of cycles
valid and the sustained limit is 84.4% valid.

The capacity figure counts every block slot of the input that a lane processes without
loss, marker blocks included, because the marker block occupies input bandwidth exactly
as a data block does. At 100% valid input it is 136 Gb/s. The data blocks alone then carry
136 x 40/41 = 132.7 Gb/s.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Unit
     - Job
   * - ddm_lane
     - ddm_align
     - input register, marker search at all 8 amplitude phases, lock state machine,
       block cutter, marker block removal
   * - ddm_lane
     - ddm_deal
     - hands block k to dematcher k mod ``DEMATCHERS`` and its signs to the sign store
   * - ddm_lane
     - ddm_dematcher
     - arithmetic decoder of one composition, three blocks interleaved, clock gate when idle
   * - ddm_lane
     - ddm_sign_store
     - FIFO of each block's 64 signs for the dematcher latency
   * - ddm_lane
     - ddm_pack
     - takes results in block order, adds signs and tags, writes three words, owns the
       lane's write pointer
   * - ddm_lane
     - ddm_lane_cfg
     - lane configuration registers written over the cfg bus
   * - ddm_top
     - ddm_wr_track (x8)
     - clk_dsp: write pointer in Gray code, read pointer synchronized back, full flag
   * - ddm_top
     - ddm_deskew
     - clk_dsp: restart handshake, start-up deskew, overflow and lock-loss handling
   * - ddm_top
     - ddm_rd_ctrl (x8)
     - clk_otn: write pointer synchronized in, fill level, read pointer, published pointer
   * - ddm_top
     - ddm_reasm
     - clk_otn: round-robin pick with slip decision, read pipeline, block select chain
       along the SRAM column, output register, frame start
   * - ddm_top
     - ddm_apb_regs
     - APB3 slave and register file on clk_apb
   * - ddm_top
     - ddm_cfg_cdc
     - applied configuration, apply and reload handshakes, clk_dsp lane write sequencer
   * - ddm_top
     - ddm_status_cdc
     - lock levels, alarm flags and counter snapshots into clk_apb
   * - ddm_top
     - ddm_scan_io
     - scan-in retiming flops and lockup latches on the early clk_test branch

The lane is single-clock. Every clock-domain crossing is at the top. SRAMs, clock gates,
clock multiplexers, synchronizers, reset synchronizers and lockup latches sit behind the
wrappers ddm_sram, ddm_clock_gate, ddm_clock_mux, ddm_sync, ddm_reset_sync and
ddm_lockup.

Input format
------------

Lane n uses ``rx_amp[16n+15:16n]``, ``rx_sign[8n+7:8n]`` and ``rx_valid[n]``. In a valid
cycle the word carries eight amplitudes. Amplitude i of the word (i = 0 to 7) has the label
``rx_amp[16n+2i+1:16n+2i]`` and the sign ``rx_sign[8n+i]``, and amplitude 0 is the earliest
in time. Label l stands for amplitude 2l+1, so labels 0 to 3 are the amplitudes 1, 3, 5
and 7. Cycles with ``rx_valid[n]`` low carry nothing and are skipped, so the lane sees a
continuous stream of amplitudes.

The input has no ready. The lanes accept any pattern of valid cycles. The elastic buffers
set the contract. For every window of L clk_dsp cycles, the number of valid cycles of a
lane must not exceed 0.8235 L (``SF_BLOCKS`` + 1) / ``SF_BLOCKS`` + 172, which is
0.844 L + 172 with the default 40 data blocks. Here 0.8235 is 700/850, the output's block
rate over the lanes' block rate at full input. The 172 cycles allow the longest full-rate
burst of 1,100 cycles from steady state at the sustained limit. Input beyond the contract
can overflow a buffer, which is reported as an alarm and restarts frame alignment.

Superframe and marker
---------------------

A superframe is one marker block followed by ``SF_BLOCKS`` data blocks (register FRAME,
default 40). Each block is 64 consecutive amplitudes of the lane's stream, and a
superframe can start at any amplitude of an input word. The first 32 labels of the marker
block carry the marker: label j of the marker is ``MARKER[2j+1:2j]``, from the registers
MARKER_LO (bits 31:0) and MARKER_HI (bits 63:32). The other 32 labels and all 64 signs of
the marker block are not examined. The default marker is 0x9E3779B97F4A7C15, whose
32-label pattern has no shifted copy of itself within eight amplitudes.

Data block j of the superframe (j = 1 to ``SF_BLOCKS``) holds amplitudes 64j to 64j+63
counted from the first marker amplitude. Within a block, amplitude m (m = 0 to 63) is
symbol m of the dematcher and its sign is sign bit m. The first data block after each
marker is tagged as the superframe start.

``SF_BLOCKS`` must make the superframe longer than twice the deskew window, which with
the default window of 128 cycles means at least 32 data blocks (see Start-up deskew).

Lane
----

Alignment and lock
~~~~~~~~~~~~~~~~~~

ddm_align registers the input at the lane pins. The marker search compares the 32-label
marker against the last five valid words at all eight amplitude phases, so a marker
starting at any amplitude is found in the valid cycle that brings its last label. After a
failed compare, after a CHECK miss and after loss of lock the search goes on with the next
valid word, and if a marker matches at two phases of one word the earlier amplitude wins.
Words that arrive while the lane is in reset are never used.

The lock state machine has three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - HUNT
     - Searches every valid word at all phases. A match fixes the phase and the
       superframe position, and the state becomes CHECK.
   * - CHECK
     - Compares the marker only at the expected position, (``SF_BLOCKS`` + 1) x 8 valid
       words after the previous one, at the same phase. After ``LOCK_GOOD`` consecutive
       matches the state becomes LOCKED at that marker. A miss returns to HUNT.
   * - LOCKED
     - Compares at the expected positions. A miss pulses ``sts_marker_miss``, and
       ``LOCK_BAD`` consecutive misses return to HUNT, flush the lane as a cfg write does
       (Packing) and pulse ``sts_lock_lost`` together with the last ``sts_marker_miss``. A
       match clears the miss count. While LOCKED the lane flywheels over missed markers and
       keeps cutting blocks at the expected positions, and the first block after a missed
       marker is still tagged as the superframe start.
   * - (reset, cfg write)
     - Any write on the cfg bus, and the lane reset, return the lane to HUNT and flush
       every block in flight. ``sts_lock`` then falls without an ``sts_lock_lost``
       pulse, and the top treats the falling level as a loss of lock. Whether the words
       received before a cfg write still count toward the next marker match is free.

``LOCK_GOOD`` is 0 to 15 (default 2; 0 locks on the first marker) and ``LOCK_BAD`` is 1
to 15 (default 3; 0 acts as 1). ``sts_lock`` is high in LOCKED.

The block cutter forms aligned words from two consecutive valid words, shifted by the
marker phase, and collects eight aligned words into a block. Data blocks are cut only in
LOCKED, starting with the first data block after the marker at which LOCKED was entered.
The marker block itself is dropped.

Dealing and signs
~~~~~~~~~~~~~~~~~

ddm_deal hands data block k, counted from the lane's reset or flush, to dematcher
k mod ``DEMATCHERS`` as 128 label bits with its start tag, and pushes its 64 signs into
ddm_sign_store, a FIFO of 32 entries. A block takes about 200 cycles from dealing to
packing, which is at most 26 blocks at full rate, so the FIFO never fills.

Dematcher arithmetic
~~~~~~~~~~~~~~~~~~~~

The matcher at the transmitter maps 96 data bits to a sequence of 64 labels with exactly
the programmed composition (n0, n1, n2, n3), the number of labels of each value. The
dematcher inverts it. Both use the same finite-precision arithmetic code, in which the
label probabilities are the remaining counts. Every quantity below is an unsigned integer.

The interval state is a low end ``low`` and a width ``range``, at a scale of
2^(15+s) where s is the number of renormalizing shifts so far. A block starts with
low = 0, range = 2^15, s = 0 and the counts c0 to c3 equal to the composition. For each
symbol x, with n = c0 + c1 + c2 + c3 and C = the sum of the counts of labels below x:

.. code-block:: text

   R      = floor(2^22 / n)                 reciprocal table, n = 1 to 64
   q      = (range * R) >> 14               about range / n, with 8 fraction bits
   f(k)   = (q * k) >> 8    for k < n,      f(n) = range
   low    = low + f(C)
   width  = f(C + cx) - f(C)
   k      = 15 - floor(log2(width))         renormalizing shift, 0 to 7
   low    = low << k,  range = width << k,  s = s + k
   cx     = cx - 1

The reciprocal R is at most 2^22/n, so f(k) never exceeds range·k/n and never falls more
than 2.25 below it. The boundaries therefore increase with k, the sub-intervals of the
four labels tile the interval exactly, and a label with a nonzero count always gets a width
of at least range/n - 3, which is 509 or more. Renormalization keeps range between 2^15
and 2^16 - 1, so the shift is never more than 7.

After the 64th symbol the block's code point is the smallest multiple of 2^(s-81) that is
not below ``low``, and the 96 data bits are

.. code-block:: text

   e    = s - 81
   data = ceil(low / 2^e) mod 2^96

The matcher decodes the 96-bit value v as the point v / 2^96 of the unit interval. At each
step it picks the label whose sub-interval contains the point, that is the x for which
(low + f(C)) · 2^96 <= v · 2^(15+s) < (low + f(C + cx)) · 2^96, and then updates the state
exactly as above. The ceiling reaches 2^96 only for the topmost label order of a
composition, which no matcher input produces, and the data bits are then zero.

**Why every input round-trips.** The final intervals of all label sequences of the
composition tile [0, 1), because each step splits an interval exactly into its
sub-intervals. The width of a final interval is the product of the width ratios of its 64
steps. With an exact code every ratio is cx/n and every sequence gets 1/M, where M is the
multinomial 64!/(n0! n1! n2! n3!). Here each ratio is at most cx/n + 2.25/2^15, so the
width is at most (1/M) · Π(1 + 2.25 n/(cx · 2^15)) over the sequence. For the default
composition this bound is 1.056/M (1.030/M taken exactly over every label order), which is
below 2^-96 because M = 2^97.30. No
final interval then holds two points v/2^96, so the matcher gives every 96-bit input its
own sequence, the dematcher's ``low`` lies within 2^-96 below the point, and ``data`` is v.
The reference model checks this bound for any composition and also round-trips random and
extreme inputs through matcher and dematcher.

**Allowed compositions.** A composition is allowed when the counts sum to 64, the bound
above stays under 2^-96 and the total shift s keeps 15 + s within the 120-bit ``low``
register. The reference model decides both for a given composition. Of the 47,905
compositions, 9,840 are allowed, and they are exactly those with log2 M from 96.04 to 104.96.
Their total shift lies between 97 and 105. No composition with a zero count is allowed. The hardware does not check that a
programmed composition is allowed. The default (30, 22, 9, 3) has log2 M = 97.30 and its
total shift is always 98.

**Rate loss.** The default composition has an entropy of 1.647 bits per amplitude, and the
dematcher returns 1.5. Of the 0.147 bits per amplitude lost, 0.127 is the usual loss of a
64-symbol constant-composition code (log2 M = 97.30 against 64 x 1.647 = 105.40) and 0.020
comes from rounding the code down to 96 whole bits. The finite precision itself costs 0.0007 bits per
amplitude.

**Composition check.** A symbol whose remaining count is already zero marks the block as
wrong and leaves the interval state unchanged. A block whose counts do not all reach zero
after 64 symbols (a composition register that does not sum to 64) is also wrong. A wrong
block is still written, with data bits of zero and the comp_err tag, and pulses
``sts_comp_err``.

Dematcher pipeline
~~~~~~~~~~~~~~~~~~

The interval update is a three-stage recurrence, and three blocks are interleaved, one
per slot, so every stage works on a different block in each cycle. Slot t mod 3 enters
stage 1 in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1 scale
     - the pending shift of ``low``, q = (range x R) >> 14 from pre-decoded digits of range,
       the cumulative count C and the count cx
   * - 2 add
     - boundaries f(C) and f(C + cx), with Booth digits of the counts
   * - 3 renormalize
     - width and low + f(C), leading-zero count, shift of range, count update, the digits of
       the new range and the reciprocal R of the slot's next symbol

``low`` is registered unshifted in stage 3 and shifted in the slot's next stage 1, which keeps
the 120-bit add and the shift in different cycles. The reciprocal is looked up from the
slot's next count sum, held in a register.

Each slot decodes 64 symbols in 192 cycles. Before its last symbol the slot's shift also
aligns ``low`` to 105 - s, so that the result is the upper 96 bits of ``low`` plus a sticky
carry of the bits below, which gives the ceiling of the specification exactly. The result
register takes the 96 data bits in one cycle and holds them until the packer takes them.
``out_valid`` rises 193 to 195 cycles after the block arrived. The packer must take a
result within 64 cycles, before the same dematcher finishes its next block, which the RTL
asserts.

Each slot's labels sit in a shift register of their own, so stage 1 reads a 2-bit label
from flops and no wide label select is needed. An arriving block goes straight into the
label register of the slot that has read all its labels, which is free from the cycle in
which stage 1 reads its last label. At full input rate a block arrives every 64 cycles, and
the slot that finished three blocks earlier becomes free in exactly the turn in which the
new block needs it. The block enters stage 1 within three cycles of its arrival, the delay
repeats unchanged for block k + 3, and each slot is busy all the time at full rate without
an idle turn. The RTL asserts that a label register is free whenever a block arrives.

A new composition takes effect two to three cycles after it is written, because the count
sums are registered. Every cfg write flushes the lane, so no block sees a mixture.

With ``DEMATCHERS`` above 8 the dematchers have idle turns. Below 8 a block queue ahead of
the dealer would be needed, which this design does not have, so the RTL accepts 8 to 10.

A dematcher has five clock gates: one for the pipeline, one for each slot's label
register (enabled at a load and at each of the slot's reads) and one for the result
register. Each takes test_mode on its test enable.

Packing
~~~~~~~

ddm_pack takes the results in block order (dematcher k mod ``DEMATCHERS`` for block k),
pops the block's signs and writes three words on consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - 0
     - bits 31:0 data[31:0], bit 32 start tag, bit 33 comp_err tag, bits 63:34 zero
   * - 1
     - data[95:32]
   * - 2
     - sign[63:0]

The lane's write pointer counts words in 8 bits, and the top keeps the 9-bit copy with the
wrap bit. Word w of the buffer is in SRAM w mod 2 at address w[7:1], so ``wr_en[0]`` or
``wr_en[1]`` selects the SRAM and ``wr_addr`` is w[7:1]. ``sts_start`` is high in the cycle
of word 0's write enable, so the start's address is the pointer before that write.

A written block occupies the packer for four cycles: three words and one idle cycle. The
packer samples ``buf_full`` in the cycle in which it loads word 0 into its output
registers, one cycle before word 0 reaches the pins, and the idle cycle lets the full flag
see the block's last word before the next block is sampled. If ``buf_full`` is high, the
whole block is dropped and ``sts_drop`` is pulsed. ``sts_comp_err`` is pulsed only for wrong
blocks that are written.

While ``buf_restart`` is high the packer writes nothing and its pointer is zero. After it
falls, and after the lane reset, the packer drops blocks until the first start-tagged
block, so every buffer begins at a superframe start. A cfg write leaves the write pointer
as it is. Only ``buf_restart`` and the lane reset clear it.

A cfg write and a loss of lock each flush the lane's dealer, dematchers, sign store and
packer, so no block cut before the flush is written after it. A block whose word 0 is
already written is completed, so the buffer always holds whole blocks. A block whose word
0 is loaded in the cycle of a cfg write may be written or dropped. The lane reset, like
``buf_restart``, stops the writes at once, even between the words of a block, because the
top resets and restarts the buffers with the lanes.

Top
---

Elastic buffers
~~~~~~~~~~~~~~~

Each lane owns two fakeregfile_128x64 SRAMs, 256 words together, which hold 85 blocks.
The write port is on clk_dsp and driven straight from the lane's ``wr_*`` pins. The read
port is on clk_otn. The write mask is tied to all ones.

ddm_wr_track counts the lane's writes in the same 9-bit pointer as the packer, converts it
to Gray code in a register and sends it to clk_otn. It synchronizes the published read
pointer back through two flops and registers ``buf_full`` when the words written, counting
this cycle's write, less the synchronized read pointer exceed 253. The packer samples it
before word 0, so a block always finds three free words, and the fill at the start of a
block is at most 253 words.

A Gray pointer that crosses a clock domain changes by at most one step per cycle of its
own clock. The packer writes at most one word per cycle. The reader keeps a read pointer
of its own and publishes a second one that advances by at most one word per cycle until it
equals the read pointer. The published pointer lags the reads by up to 9 words, which only
makes the writer's full flag earlier.

Restart handshake
~~~~~~~~~~~~~~~~~

Frame alignment is dropped on loss of lock in any lane, on an overflow in any buffer and
after any reset of the buffer logic. Every buffer then restarts together, with a four-phase
handshake between ddm_deskew on clk_dsp and ddm_reasm on clk_otn:

#. clk_dsp raises ``restart_req``, holds ``buf_restart`` high to every lane and clears its
   synchronized copies of the read pointers.
#. clk_otn sees the request, stops reading, clears its read and published pointers and its
   synchronized copies of the write pointers, lowers ``address_ack`` and, once it also sees
   ``address_req`` low, raises ``restart_ack``.
#. clk_dsp sees the acknowledge and, once it also sees ``address_ack`` low, clears the
   write pointers and lowers the request.
#. clk_otn sees the request low, lowers the acknowledge and waits for a deskew result.
#. clk_dsp sees the acknowledge low, releases ``buf_restart`` and starts deskew.

Each side clears a pointer only while the other side holds its view of that pointer
cleared, so no Gray pointer jumps in view of the other side. The conditions on the address
handshake (below) make sure that a restart that interrupts it leaves no stale acknowledge
behind, which would otherwise withdraw the next set's addresses before clk_otn took them.

Start-up deskew
~~~~~~~~~~~~~~~

ddm_deskew pairs superframe starts by their arrival. A start event is the write of word 0
of a start-tagged block, signalled by ``sts_start``, and the lane's write pointer at that
moment is the start's address. After a restart, each lane's first write is a start, so the
first held start of every lane is at address 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Action
   * - start in lane l while lane l is locked
     - hold it with its address and an age of zero, replacing any start held for lane l
   * - start in lane l while its lock is low
     - ignore it
   * - each cycle
     - the age of every held start grows by one
   * - age above ``DESKEW_WINDOW``
     - drop that start, unless all eight lanes hold one
   * - all eight lanes hold a start
     - accept the set, send the eight addresses to clk_otn and enter ALIGNED
   * - fall of lane l's lock
     - drop lane l's start
   * - in ALIGNED: lock loss or overflow
     - restart
   * - before ALIGNED: a full buffer
     - restart

A set is only accepted when all eight starts arrived within ``DESKEW_WINDOW`` cycles of
each other (default 128 cycles, 16 blocks at full rate). The eight addresses cross to
clk_otn as held data, qualified by the four-phase handshake ``address_req`` and
``address_ack``. ddm_reasm sets each lane's read pointer to its address, which discards
every word ahead of the start, and begins reading at lane 0. The published pointers then
walk up to the new read pointers one word per cycle.

Pairing by arrival is right only while the lanes' skew stays within the window. With a
superframe of P cycles (328 at full rate with 40 data blocks), a lane that is between the
window and P minus the window late (128 to 200 cycles at the defaults) never forms a set,
and the buffers restart each time one of them fills. A lane more than P minus the window
late pairs with the next superframe of the others, and its blocks are then delivered with
the wrong superframe and no alarm. The input contract therefore limits the skew to the
window, and the superframe must exceed twice the window so that the two ranges do not
overlap.

Skew limit
~~~~~~~~~~

Slip control regulates the mean fill of the eight buffers. If one lane is S words earlier
than the seven others, it sits 7S/8 above the mean. The longest full-rate burst (1,100
cycles) raises every fill by up to 73 words, since the lanes write 0.375 words per cycle
and the reader takes at most 0.309 per lane. The published pointer lags by up to 9 words.
With the target at 128 words and the full flag above 253, the early lane must satisfy

.. code-block:: text

   128 + 7/8 S + 73 + 9 <= 253,  so S <= 49 words = 16 blocks

A skew evenly spread about the mean would allow more, but a single early lane binds. The
single late lane sits 7S/8 below the mean, at 86 words, far from empty. Read the other way,
with S = 49 words the target can be at most 128 words (target + 43 + 73 + 9 <= 253).
``FILL_TARGET`` takes no larger value, so input within the contract never overflows a
buffer at any value that the register holds.

The lanes' skew is a difference in arrival time, so the limit is stated in clk_dsp cycles:
128 cycles, which is the deskew window. That is 16 blocks at full rate and fewer at lower
rates (12.8 blocks at 80% valid), so a skew within the window is safe at any rate. A skew
beyond the window is never paired, and the buffers then restart each time one of them
fills before alignment.

Before ALIGNED, the buffers fill with no reads. The worst case is a lane whose held start
is dropped once: it has written one superframe (120 words) plus the window (48 words) when
the set is accepted, and writes another 55 words while its published pointer walks to the
start. That is 223 words, below the full threshold.

Reassembly and slip control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ddm_rd_ctrl synchronizes the lane's Gray write pointer through two flops and computes the
fill as the synchronized write pointer less the read pointer. ddm_reasm decides in one
clk_otn cycle, with registered fills:

#. While aligned, if the sum of the eight fills is below 8 x ``FILL_TARGET`` (default 128
   words), the cycle is a slip: nothing is read, ``otuc_valid`` is low for that cycle and
   the slip counter counts it.
#. Otherwise, if the current lane shows at least three words, its block is read and the
   turn passes to the next lane.
#. Otherwise nothing is read and the turn stays.

ddm_rd_ctrl treats a fill above 256 words as empty. Its view of the write pointer can
still lag behind a start address that has just arrived, and the difference then wraps
instead of going negative.

A block's three reads take two cycles: words 0 and 1 come from the two SRAMs in the first
cycle and word 2 in the second. The words are staged beside the lane's SRAMs. The select is
a chain along the SRAM column. One 160-bit bus runs up from lane 0 to lane 3 and another
down from lane 7 to lane 4, and a lane ORs its block into its bus in the cycle in which the
block is whole. The output register at mid-height takes the OR of the two buses. Only one
block is staged at a time, so that OR is the block and every other lane adds zero.
``otuc_data`` carries data[95:0] in bits 95:0 and the signs in bits 159:96. ``otuc_fs`` is
high with lane 0's start-tagged block.

A block leaves three cycles after its first SRAM read, within the limit of six, and
``otuc_data`` is zero whenever ``otuc_valid`` is low. For a read command in cycle t, the
SRAMs read words 0 and 1 at the end of cycle t+1, the block is whole in its staging
registers in cycle t+4 and it is on ``otuc_data`` in cycle t+5. The chain has no register.
Half of it spans about 300 um of the strip and four AND-OR levels, an estimated 0.7 ns at SS
against the 1.43 ns period. On the third full pass's routed database, the two-step select
before it had 0.72 ns of slack at SS. If placement shows otherwise, a register per pair of
lanes adds one cycle and still meets the limit.

Each lane's link of the chain is a module of its own (ddm_reasm_link) that synthesis keeps
whole, so that its gates stay beside the lane's SRAMs. Flattened, the chain came out as
balanced OR trees that paired lanes of the two halves, and placement then drew every lane's
staging registers to mid-height.

Configuration
~~~~~~~~~~~~~

Software writes the configuration registers and then APPLY (interface specification,
register map). An apply copies the registers into the applied configuration, a register in
ddm_cfg_cdc that only an apply changes and that is cleared only when all three resets are
asserted together. The applied configuration is the held data of two four-phase level
handshakes, one to clk_dsp and one to clk_otn. It does not change while either request is
high.

The clk_apb end of each handshake is held in reset together with its receiver: the
request toward clk_dsp, and the state that drives it, are reset through a reset
synchronizer in clk_apb while rst_dsp_n is asserted, and likewise for clk_otn. A transfer
that a reset interrupts is therefore abandoned on both ends at once, and the receiver's
synchronizer of the request resets low.

An idle receiver takes any request that it sees high. It captures the configuration, the
clk_dsp sequencer writes the four lane registers to all lanes over the cfg bus, which reaches each
lane through a register of its own beside the lane's pins, and then
the receiver raises its acknowledge. The clk_otn receiver captures ``FILL_TARGET`` and
acknowledges. When its reset ends, each receiver raises a reload request until it has
taken a configuration, and the sender answers a reload only from idle, from the applied
configuration. An apply waits until both sending ends are idle and out of reset.

So no reset of any domain can fake or lose an apply, and every domain returns to the last
applied configuration after its own reset. An abort-and-retry scheme, in which the sender
withdraws its request when a reload arrives during a transfer, was found to lose an apply
when the reload level is still high as the sender answers it (Bravoite-DDM model
checking, configuration model).

A cfg write returns the lanes to HUNT, so an apply restarts frame alignment.

Status
~~~~~~

Counters live in the domain of their events. The clk_dsp counters are the lock losses and
wrong-composition blocks of each lane, the overflows and the restarts. The clk_otn counters
are the slip cycles and the blocks delivered. A snapshot request from clk_apb reaches both
domains by four-phase handshakes. Each registers a one-cycle take strobe from the rising
request, copies its counters into held registers on it, optionally clearing them in the same
cycle, and acknowledges, and clk_apb then captures the held
values. An event in the clearing cycle is kept, so the counter restarts at one. The
alarm flags (overflow, lock loss, wrong composition) are sticky levels in clk_dsp that the
same clear resets, and reach clk_apb through two-flop synchronizers, as do the eight lock
levels. The restart count includes the restart that follows a reset of the buffer logic, so it
reads 1 after power-up. The overflow count counts the cycles in which any lane dropped a
block. Lock losses and the lock-loss alarm count ``sts_lock_lost`` pulses, and restarts
follow a falling ``sts_lock``, which also covers a configuration write. Missed markers
are not counted at the top.
APPLY_BUSY is also high while a reload after a reset of clk_dsp or clk_otn is in progress.
The status outputs are clk_apb registers and reset with the APB logic (interface
specification, APB).

The clk_apb end of the snapshot handshake (its request, its state and the synchronizer of
the acknowledges) is reset with rst_dsp_n and rst_otn_n as well as rst_apb_n, through the
same clk_apb reset synchronizers that reset the sending ends of the configuration
handshakes (Configuration). An accepted SNAPSHOT is kept until its counts are captured, and
SNAP_BUSY stays high until then. A snapshot that a domain reset interrupts, or that is
written while a domain is in reset, therefore runs again once the reset has ended and
returns counts from after it. After its own reset, the clk_dsp or clk_otn end answers only a
request that it has seen low, so it never takes the counts again for a request raised before
the reset, and the held counts stay as they were while clk_apb may still capture them. A
capture in the clk_apb cycle in which the reset arrives returns those counts from before the
reset. The snapshot copies reset only with rst_apb_n.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Drives
   * - clk_dsp
     - 1.176 ns
     - lanes, SRAM write ports, ddm_wr_track, ddm_deskew, lane sequencer, dsp counters
   * - clk_otn
     - 1.428 ns
     - SRAM read ports, ddm_rd_ctrl, ddm_reasm, output, otn counters
   * - clk_apb
     - 10 ns
     - APB, register file, applied configuration, status
   * - clk_test
     - 10 ns
     - all three trees through ddm_clock_mux in scan shift, and the scan-in retiming

The three functional clocks are asynchronous to each other. Modes are func
(test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1). In shift, clk_test is
the only clock. At the lane level it is created on the lane's clk_dsp pin.

Each reset pin clears the first two stages of a reset synchronizer in its own domain at
once, and the synchronizer's output, taken from a third stage without a clear, changes only
on a clock edge. It asserts on the first edge after the pin falls and releases on the third
edge after the pin rises. The logic behind it uses synchronous reset, so every functional
flop can be a scan flop, and it takes the reset at the second edge after the pin falls. A
lane's cfg registers take it with the rest of clk_dsp, and the lane's datapath one edge
later, from a register of the reset in the lane. A pulse of any length holds the domain in
reset for at least two edges. In test_mode the synchronizer outputs are held inactive.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect of this reset alone
   * - rst_dsp_n
     - Resets the lanes, ddm_wr_track, ddm_deskew, the lane sequencer and the clk_dsp
       counters. The buffer logic of both sides is held in reset, so the reader drops
       frame alignment. After release the lanes reload the applied configuration and relock,
       the buffers restart and deskew runs again.
   * - rst_otn_n
     - Resets ddm_rd_ctrl, ddm_reasm and the clk_otn counters. The buffer logic of both
       sides is held in reset, so the lanes stop writing. After release clk_otn reloads its
       configuration and the buffers restart.
   * - rst_apb_n
     - Clears the register file, the snapshot copies and the alarm mask. The applied
       configuration, the traffic and the counters in clk_dsp and clk_otn are untouched.
       ``apb_pready`` is low while the APB logic is in reset.

The buffer logic of each side (ddm_wr_track and the restart and deskew state on clk_dsp,
ddm_rd_ctrl and the read state on clk_otn) is reset by a synchronizer in its own clock
whose input is asserted while either rst_dsp_n or rst_otn_n is low. Both sides are
therefore in reset together, and each side is released by its own clock. After release the
restart handshake runs before any write, so a pointer never moves while the other side is
still in reset.

No port accepts a transfer while the logic behind it is in reset. Lane input is ignored
while the lane is in reset, ``otuc_valid`` is low while the read side is in reset or not
aligned, and an apply waits until both receivers are out of reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Signal
     - Direction
     - Scheme
   * - Gray write pointer (per lane)
     - dsp to otn
     - two-flop synchronizer per bit
   * - Gray published read pointer (per lane)
     - otn to dsp
     - two-flop synchronizer per bit
   * - restart request and acknowledge
     - both
     - two-flop synchronizer
   * - deskew start addresses
     - dsp to otn
     - held data, qualified by a four-phase handshake
   * - applied configuration
     - apb to dsp and otn
     - held data, qualified by four-phase handshakes
   * - reload requests
     - dsp and otn to apb
     - two-flop synchronizer
   * - lock levels and alarm flags
     - dsp to apb
     - two-flop synchronizer
   * - counter snapshots
     - dsp and otn to apb
     - held data, qualified by request and acknowledge
   * - snapshot CLEAR bit
     - apb to dsp and otn
     - held data, qualified by the snapshot request
   * - ALIGNED status
     - otn to apb
     - two-flop synchronizer
   * - resets
     - pins to each domain
     - reset synchronizer

Each crossing path has ``set_max_delay -ignore_clock_latency`` of the smaller of its two
clock periods and ``set_false_path -hold``, and no clock groups are used. A Gray pointer
needs that bound, so that no bit lands a capture cycle after the others. Held data needs
less than its request's synchronizer, which takes at least one period of the receiving clock
after the request arrives, and held data from clk_apb also changes at least one clk_apb cycle
before its request rises.

Scan
----

Every functional flop is an ASAP7 SDFH scan flop, whose output inverts, so the chains
invert. Chains never mix clock trees or levels. Each lane has its own chains of at most
500 flops, and the top has chains for each functional domain. Each chain's scan_in is
retimed at the top by a flop on the early clk_test branch and passed through a
negative-level lockup latch on the same branch, so the insertion differences between the
trees cost no hold buffers. Chains are stitched by placement. In the lane they are stitched
again once the clock tree is built, along the tree's leaves, so that consecutive flops share
a leaf wherever they can. Stitched by placement alone, a chain ran along a thin band of the
lane and crossed the branches of different clock gates at nearly every hop, and hold repair
put about 5,000 hold buffers on scan inputs. Along the leaves only 1,144 of the 11,880 hops
change leaf, and the lane's tree stage adds 1,169 hold buffers in all (run record Sixth full
pass). Reset synchronizers
and the first stages of every synchronizer stay off the chains. Clock gates take test_mode on their
test enable.

Capture is not timed, since the block's modes are func and shift. In shift, hold from
registers into the D inputs of scan flops is not checked, because scan_en holds every scan
enable high and the flop takes its scan input. Hold from the input ports, into scan inputs,
lockup latches, SRAMs and registers off the chains, and to outputs, is checked.

Floorplan
---------

The lanes stack in one column along the west edge, lane 0 at the bottom, each about 3.5:1
and wide in x, so data flows west to east inside a lane: rx pins, aligner, dealer, the
dematchers, sign store and packer at the east end. The 16 SRAMs form one column along the
east edge with their pins facing west, and each lane's two SRAMs sit in that lane's own
y-range. The SRAM is 33.6 um tall, so the lane pitch is at least 67.2 um, and channels are
at most 12 um. Between the lane column and the SRAM
column runs the top's strip, which holds all top logic: each lane's write tracking, read
address, read staging and link of the output chain next to its SRAM pins, the output register
at mid-height, and the APB, configuration and status logic at the north end. otuc outputs
and the clk_otn pin cross the SRAM column on M6 to the east edge.

The sizes follow from the synthesized areas, by these rules, and are recorded in the run
records (Lane placement 2 and First full pass).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Size
     - Value
     - Derivation
   * - Lane cells with scan
     - 10,045 um2
     - synthesis, flops swapped to SDFH
   * - Lane core
     - 17,330 um2
     - cell area at 58% starting utilization, plus taps
   * - Lane outline
     - 260.5 x 67.5 um (3.86:1)
     - 248 rows of 0.27 um, width from the core area on the site grid
   * - Lane pitch and channel
     - 78.0 um, 10.5 um
     - about 3.5:1 needs a lane about 67 um tall; a channel of at most 12 um
   * - Top strip at 52%
     - 11.6 um wide
     - top cell area (3,674 um2 with scan) at 52% of the strip, plus its taps
   * - Top strip as built
     - 19.9 um wide
     - the strip's vertical wiring (below)
   * - Top die and core
     - 298.0 x 630.7 um, core 293.6 x 626.4 um
     - eight lane pitches, the scan bands at south and north, the feed column, lane column, strip
       and SRAM column, with a 2.16 um margin
   * - Top die at 52%
     - 290.1 x 630.7 um
     - the same with the 11.6 um strip
   * - Die area goals
     - 17,620 um2 (lane), 183,000 um2 (top)
     - the lane outline at 58% and the top die at 52%

The plan estimated about 223,000 placed cells for the whole block, with about 2,000 cells a
dematcher. Each dematcher is about 7,200 cells, for its 120-bit low register, adder and
shifter, the range multiplier and the two boundary products, so the block is about 2.5 times
the estimate. The cell count is an estimate, not a target. Measured in the third full pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - At placement
     - Final
   * - ddm_lane (each)
     - 66,622
     - 75,218
   * - ddm_top (its own cells)
     - 27,460
     - 29,564
   * - Block (eight lanes and the top)
     - 560,436
     - 631,308

Seven dematchers a lane would not save area. The block queue would then have to hold a
full-rate burst, about 17 blocks of 130 bits or over 2,000 flops a lane, which is more than
the dematcher it removes, and capacity would fall to 119 Gb/s.

The plan's lane pitch of 67.2 um (two SRAM heights) assumed a lane of about 26,000 cells.
The lane is 2.5 times that. At a 67.2 um pitch with 12 um channels it could be at most
55.2 um tall, and at its core area 314 um wide (5.7:1). The pitch is therefore 78 um,
and each lane's two SRAMs keep to the lower 67.2 um of its pitch.

The strip's width is set by its vertical wiring, not by its cell area. The lanes block M1 to
M6, and the top has no horizontal signal layer above M6, so every vertical top wire runs
inside the strip. At 52% (11.6 um) the top's global route overflowed by 110,825. With an
8.3 um routing channel without rows beside the 11.6 um strip it overflowed by 20,843, nearly
all around the output select at mid-height. A strip of rows 19.9 um wide gave 95, each with
three congestion iterations (run record First full pass). The top's starting utilization is
therefore about 30% of its free area, against the 52% target; the floorplan takes the wider
of the two widths and prints both. These figures are from the two-step select, which brought
eight 160-bit buses to mid-height. The select chain brings two, and the narrower strip has
not been routed with it yet.

The top's free area is its strip. The bands along the south and north edges and the feed
column on the west hold only the cells under their pins (scan entry flops, scan output
buffers and rx input buffers), so they are not counted. The first top placement counted
them, and its 6.9 um strip then had to hold nearly all the logic at close to 100%
(run record Top placement 1).

Each scan input needs about 300 ps of delay at FF ahead of its scan entry flop, since the
flop's clock comes that late. The hold repair puts these cells beside the pins, where in
release 1.1 they filled 76% of the strip's south-east corner under 78 of the south pins and
the detailed router left shorts. The tree stage therefore spreads each scan input's hold
cells, in their order along the path, over the strip's south 40 um before they are
legalized; the global-route stage's hold buffers are legalized where the repair puts them.

Lanes route M1 to M6 with their power pins on M6. The top routes M1 to M7, and M8 and M9
carry power only.

Power grid
~~~~~~~~~~

The top holds its static drop to 2.5% of the 0.70 V typical supply (17.5 mV) on each rail,
and we aim at about 2.0%. A lane draws 29.7 mW (42.4 mA per rail) and an SRAM 1.5 mW
(2.1 mA), so each rail carries about 374 mA from its bumps, VDD on the odd multiples of 25 um
and VSS on the even ones. The drop is taken as the IR solver sees it, with a lane's current
drawn at the middle of its M6 supply pins, so a lane's 42.4 mA must cross M8 from the nearest
bump column to the lane's middle. Each net therefore has two 1.48 um straps in every 10 um on
M8 and M9 (1.35 ohm/sq each way, 0.98 ohm/sq in x over a lane with its own M6 pins beside
them), so that every bump line lies on a strap of its net. M7 keeps 0.544 um straps every
10.8 um, since it is the top's only vertical signal layer over the lanes, and each SRAM has an
M7 pair from its M6 straps to M8.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Level (VSS, lane 0)
     - Path and resistance
     - Current
     - Expected drop
   * - Bump to M7 (M8, M9)
     - 15.4 um from the bump column: 0.98 ohm/sq over the 78 um lane pitch, 0.19 ohm, and
       about 0.15 ohm of spreading from each 16 um pad
     - 29 mA
     - 8.4 mV
   * - M8 to the lanes' pins (V7, M7, V6)
     - M7 at 0.74 ohm/um between M8 straps 2.5 and 7.5 um apart, 25 V6 crossings of 28 cuts
     - about 15 mA
     - 1.4 mV
   * - Along the lanes' M6 pins
     - up to 1.1 um from a pin's middle to the nearest strap, 25 pins in parallel
     - 42.4 mA
     - at most 2.5 mV
   * - SRAM column
     - M4 bars onto M5, M6 every 5.4 um, the M7 pair, M8 within 7.5 um
     - 2.1 mA
     - under 1 mV

That is about 12 mV, 1.7%, on VSS, the worse rail since its first bump row is 50 um in. The
grid-stage probe (``make ir-probe-top``) reads 1.62% on VSS and 1.11% on VDD (run record
Fourth full pass); a lane adds its own 0.14% inside. On the final top of release 1.0, with the
top's own cells at sign-off's power of each instance and each SRAM at this section's 1.5 mW,
the own check ``make ir-drop-top`` reads 1.57% on VSS and 1.11% on VDD. Sign-off's ir check
takes each SRAM at its Liberty's power, 4.31 mW, and reads 1.73% on VSS and 1.02% on VDD on
the same top (run record Release 1.0), inside the 2.5% with the heavier SRAM load too.

Clock trees
-----------

clk_dsp enters on the east edge at mid-height, beside clk_otn, and crosses the SRAM column
on M6 to its clock multiplexer in the strip. Every tree of the top starts at its multiplexer
with a spine of BUFx16f buffers in the strip, which splits in halves at the centre of each
group of lanes, so that every leaf sees the same buffers and the same length of wire. The
156 um run from the root to the centre of four lanes has a repeater halfway (on M5 estimates a
BUFx16f takes about 21 ps at SS, 156 um of wire 40 ps and 78 um 10 ps). Three spines hang on
the two multiplexers:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Spine
     - Leaves
     - Behind each leaf
   * - clk_dsp lane pins
     - a buffer beside each lane pin
     - the lane's clk_dsp pin, and the chain of the lane's two SRAM write clocks
   * - clk_dsp registers
     - a tap for each lane pitch
     - the top's clk_dsp registers placed in that pitch, on a tree that the tree builder
       builds
   * - clk_otn registers
     - a tap for each lane pitch, and one at the root
     - the clk_otn registers placed in that pitch (the lane's read staging among them) and the
       chains of the lane's two SRAM read clocks; at the root, the output register

clk_otn's multiplexer is the kit's AO22x2 in the SL flavor: in release 1.0 the L flavor took
38.4 ps of the 357.7 ps to the latest clk_otn register at SS. The spine's nets take the
default width and spacing. At twice both, the kit's rules forbid the width on M5 to M7 (a
width that is an even multiple of the minimum), and the detailed router could not keep the
wires rectangular where they meet the buffers' vias; with that rule clk_otn reached 305.0 ps
in release 1.1. clk_dsp keeps the L flavor and the default wires, since its lane pins must
stay at least 195 ps after the pin at SS for the rx window.

The tree builder builds only the trees behind the taps, clk_apb's tree at the north and the
scan entry registers' tree. Its trees take 45 to 90 ps at SS by their size, so each tap whose
registers come earlier than the latest tap's gets delay buffers ahead of its tree. A chain of
BUFx12 buffers between the multiplexer and the clk_dsp register spine brings the top's clk_dsp
registers to the lanes' mean register arrival, that is the lane pins' arrival plus 297 ps at
SS, the lane's mean latency from its pin as flat timing reads it on the lane's tree stage. The
output register's tap has a chain of its own that brings it to the other clk_otn taps.

The clock targets are read on raw arrivals, without the derates, at SS in functional mode,
for each clock on its own, and clk_apb's tree has the top's 80 ps. Sign-off's timing checks
carry the derates. The skew figures count the clock pin of every register and latch of a
tree, a falling-edge flop or a latch that opens low from the clock's falling edge. Clock
gates are cells of the tree. A lane's registers count in that lane's figure and, with the top's, in clk_dsp's figure
across lanes and top. clk_test clocks only the scan entry registers and their lockup latches
in functional mode, which are timed against its pin, and it has no skew target.

The 32 SRAM clock pins are scheduled, so they stand outside the register skew, each with a
window of its own. Read without derates, a pin leads the flops that launch into its inputs by
at least 25 ps at FF, from the earliest flop's early arrival to the pin's late one, so that
writes and reads meet the SRAMs' hold without delay chains (design review R9). It leads them by
at most 100 ps at SS, from the latest flop's late arrival to the pin's early one, which is the
lead that the lane's write budget takes off its wr_* outputs. Each pin hangs behind a chain of
its own. A lane's two write clocks share a chain of BUFx12 buffers from the lane pin's net, as
long as the lead at FF allows, counted from the lane's latency to its earliest write-port
register (193 ps at FF and 293 ps at SS from the lane pin, as flat timing read the lane's tree
stage of release 1.0). The lane's tree stage then brings the 73 registers that launch into its
wr_* pins within 8 ps of the latest of them at FF, with a buffer ahead of the early ones of
each leaf and a second where one is not enough: the tree builder had spread them over 30 ps at
FF and 38 ps at SS once routed, and the window of 75 ps between the two limits has to hold
that spread together with the growth of the lane's latency from FF to SS, less the growth of
the chain's delay. On placement
estimates the balance moves the earliest of them 16 ps later and the latest 2 ps, so the
chains, still sized against 193 ps, lead by about 16 ps more at FF than they aim at: release
1.0 lost 17 to 20 ps between the aim on estimates and the routed leads. A read clock's chain starts on the lowest net of the clk_otn tree common to the
registers that launch into it, or on a net above that where the lead needs it. The flow aims
each chain at 35 ps at FF, since it reads the early arrival at both ends, and the own check
flat timing judges every pin against both limits and fails when one is outside.

The tree builder aims every clock pin at 50 ps of slew at SS, below the 60 ps allowed at TT,
since slews grow on the routed wires. A register or latch clock pin that is still over 50 ps
at SS after the tree gets a buffer of its own beside it: the tree builder had clustered a
lockup latch 150 um from its leaf (162 ps at SS) and left scan entry registers at up to 82 ps.

The lane's clock-tree stage repairs what the tree builder leaves. The builder now and then
clusters a register with a leaf at the other end of a lane, or runs a leaf's input wire over
100 um without a repeater: the lane's fourth pass had one register 86 um from its leaf
(72.3 ps of slew at TT) and six registers 15.9 ps after all others behind a 113 um leaf
wire. A register pin more than 30 um from its leaf moves to the nearest leaf of the same tree
that is no later, and a tree wire slower than 20 ps on placement estimates gets a repeater
halfway. A far pin that no leaf can take gets a repeater of its own halfway to its leaf,
unless it comes within 25 ps of the tree's latest register at SS, where the repeater would
add to the skew. The stage moves and repeats far pins first, then balances the write-port
registers, then stitches the scan chains along the leaves and sizes the rx delay lines, and
then repairs setup and hold. In release 1.0, with 40 um here, a pin 37 um from its leaf and another 48 um
from it, on a leaf wire that ten registers shared within 15 um of the buffer, had 122.6 ps and
103.2 ps of slew at TT once routed. At the top the parts of the trees that the flow builds itself (the spines, the SRAM
clock chains, the taps' delay buffers, the register delay chains and the clk_test trunk and
branches) are left as they are. Each lane pin has a buffer of its own beside it, the same
for all eight, from the tree stage on: on the net that it shared with two SRAM write clocks,
39 um of strip wire from its spine buffer gave it 64.5 to 82.8 ps of slew at TT. The
lane's global-route stage holds its registers and clock tree cells in place while it
legalizes the slew and hold repairs, and routes the lane's clock nets at the default width
and spacing. Every clock net whose pins moved was routed again in the incremental route after
all other nets, and took detours. With the tree's double spacing the first global route
already took one leaf's input wire 60% past its estimate (116 ps at SS), and the lane read
113.5 ps of skew after repair (derated), where the same tree reads 97.2 ps with both changes. At
both levels the global-route stage ends with one more electrical repair on the final route, with
its hold repair, legalized and routed in the same way, since the repairs before it read a route
that their own buffers then changed. The
engineering change stage on the routed database swaps flavors only, at both levels, since
every cell that it added had the router go over the whole level again.

clk_test reaches the scan entry flops and lockup latches of ddm_scan_io on its own early
branch, and each of the three clock multiplexers on a branch of its own. In shift every tree
hangs on clk_test, so the branches are balanced where shift sees them: the branch into the
multiplexer whose registers come latest (clk_dsp, behind the spine and the lanes' trees)
has one buffer, and the other two branches have as many as bring their trees' mean register
arrival to it. The scan entry flops stay within 500 ps of that arrival.

In the third full pass at SS, clk_test reached the common branch point 161 ps after its
pin and the scan entry flops at 364 to 549 ps. The tree builder had put a chain of 20 delay
buffers (about 430 ps) ahead of all three multiplexers, which brought the lane pins to
978 ps and their registers to about 1,316 ps, 654.6 ps after the mean, while the chain that
delays the top's clk_dsp registers left clk_otn's and clk_apb's registers about 268 ps ahead
of clk_dsp's. Without the 20 buffers the lanes' registers come at about 850 ps, 300 to
490 ps after the scan entry flops, and the clk_otn and clk_apb branches take the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target at SS
     - Value
   * - clk_dsp insertion to any lane flop
     - at most 595 ps
   * - clk_otn insertion
     - at most 350 ps
   * - Skew within a lane or the top
     - 80 ps
   * - clk_dsp skew across lanes and top
     - 100 ps
   * - SRAM clock pin lead over its launching flops
     - at least 25 ps at FF, at most 100 ps at SS

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Budget
     - Derivation
   * - rx inputs
     - 765 ps (setup) and 120 ps (hold) of outside delay against clk_dsp at the top pin,
       shared between the levels below
   * - OTUC output
     - 1428 - 43 - 643 = 742 ps for clk_otn latency (at most 350), clock-to-output and the
       drive to the pin. The interface gives no hold figure, so hold at the pins is checked
       with a minimum output delay of 0
   * - Hold buffers
     - 8% of the standard-cell area in each lane and 10% at the top, the rx delay lines
       included
   * - SLVT
     - at most 35% of cells
   * - IR drop
     - 3% per rail, shared as 0.5% inside a lane and 2.5% at the top, with 1.5 mW per SRAM

rx window
~~~~~~~~~

Each rx input is captured by a port flop at the lane's west end, which clk_dsp reaches
through the top's spine (P) and the lane's tree (L). P is long wires driven by strong
buffers and changes little between corners, while L, with more buffer levels, changes more.
In the third full pass P was 294.9 ps at SS and 266.0 ps at FF (280.2 ps and 279.3 ps with
the early and late derates), and L to the rx flops 283.7 ps and 223.9 ps derated (298.6 ps
and 213.2 ps raw). A delay made of cells changes far more. The hold cells that repair picked
for the rx inputs (HB4xp67 in RVT) took 913 ps at SS for 300 ps at FF, derated, and left the
window closed at the top (setup -41.2 ps at SS, hold -14.2 ps at FF, and -95.7 and -44.3 ps
flat).

With a delay element of D between the pin and the flop, a feed F through the top, 5% OCV
(late 1.05, early 0.95), 35 ps and 8 ps of uncertainty, and the flop's setup s and hold h,
the input meets

* setup at SS: 765 + 1.05 (F + D) + s <= 1176 - 35 + 0.95 (P + L)
* hold at FF: 120 + 0.95 (F + D) >= 8 + h + 1.05 (P + L)

The window exists while the element's SS-to-FF ratio stays under what the two allow, about
2.1 for the third pass's clock. Among the kit's buffers and hold cells, SLVT BUFx4 has the
lowest ratio for its area, about 1.8 raw with slew (25.5 ps a stage at SS and 12.9 ps at FF,
derated, the slower edge at SS and the faster at FF). Each rx input therefore gets a line of
BUFx4 SLVT buffers beside its input pin in the lane, kept from the repairs. All of the delay
is in the lane, and the top keeps its feed and its spine within the limits of this table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Quantity (derated)
     - SS (setup)
     - FF (hold)
     - Owner
   * - Feed F, top rx pin to lane pin
     - at most 60 ps
     - at least 15 ps
     - top
   * - Spine P, top clk_dsp pin to lane pin
     - at least 195 ps
     - at most 235 ps
     - top
   * - rx budget at the lane pin (SDC)
     - 765 + 60 - 195 = 630 ps
     - 120 + 15 - 235 = -100 ps
     - lane
   * - Lane tree L to the rx flops (third full pass)
     - 283.7 ps
     - 223.9 ps
     - lane
   * - Delay line of N stages, with the input buffer
     - 25.5 N + 25 ps
     - 12.9 N + 10 ps
     - lane
   * - Flop (SDFHx1) setup and hold, uncertainty, hold margin
     - 26 ps, 35 ps
     - 5 ps, 8 ps, 15 ps
     - lane
   * - Slack against the lane budget
     - 744 - 25.5 N ps
     - 12.9 N - 342 ps
     - lane

A line of 28 stages leaves 30 ps of setup and 19 ps of hold. Since every rx flop has its own
L and its own wire from the input buffer, the flow sizes each line from its own input's hold
slack at SS and FF, just over the hold repair's margin, and drives the wire to the flop from
a BUFx6f SLVT input buffer. At the lane's tree stage the lines took 25 to 29 stages, 712
buffers for the 25 rx inputs. Moving clk_dsp to the spine's root takes the trunk's 71.4 ps at SS (about
60 ps at FF) off P, which brings it to about 212 ps at SS and 216 ps at FF, derated, inside
the top's limits. The insertion to the lane flops comes down by the same amount, to about
223.5 + 363.0 = 586.5 ps at SS against the 595 ps target, where 363.0 ps is the lane tree's
latest flop in the third full pass. The top's clk_dsp registers follow from the same
arrivals, at the lanes' mean register arrival. Each SRAM write clock hangs on a chain from
its lane's pin that makes it lead the lane flops that launch into it by at least 25 ps at FF
and at most 100 ps at SS (Clock trees), which the lane's write budget takes into account.
