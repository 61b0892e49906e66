Bravoite-DDM model checking
===========================

Two rules of this block decide whether its output is right at all. Blocks must leave in
superframe order across the eight lanes, and the buffer restart and the configuration must
reach every clock domain whatever the resets do. We check both with small Murphi models
before trusting the RTL that implements them. ``make model`` generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on 8 threads and fails on any
error, deadlock or failed liveness property, or when a run takes more than five minutes.
The models are ``model/reassembly.m`` and ``model/config_apply.m``, and the logs go to
``build/murphi``.

Both models treat a clock-domain crossing the same way. The receiving side keeps a copy of
the signal, and at each of its steps the copy either takes the source's present value or
keeps its old one. A copy can therefore lag by any number of steps, and two crossings can
be seen in either order. A protocol that passes does not depend on synchronizer delays.

Reassembly model
----------------

The reassembly model contains two lanes with their elastic buffers, ddm_deskew with the
restart and address handshakes on clk_dsp, and ddm_rd_ctrl with ddm_reasm on clk_otn, as
the specification describes them (Restart handshake, Start-up deskew, Reassembly and slip
control). clk_dsp acts once per block slot, in which every locked lane offers its next
block. clk_otn acts once per cycle, and any number of its cycles can fall in one slot. The
reader may skip any cycle, which covers every slip decision.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Model
     - RTL
   * - Lanes
     - 2
     - 8
   * - Buffer
     - 3 blocks, pointers modulo 6
     - 85 blocks, pointers modulo 512 words
   * - Superframe
     - marker and 3 data blocks
     - marker and 40 data blocks
   * - Deskew window
     - 1 slot
     - 128 cycles (16 blocks)
   * - Lane skew
     - 0 to 2 slots
     - up to the skew limit
   * - Superframe number, for the checks only
     - modulo 2
     - not carried

A skew of 2 slots is beyond the window but shorter than the superframe less the window, so
a lane that late never pairs with anyone (see the third finding). The environment can at
any time assert or release rst_dsp_n and rst_otn_n, drop the lock of a lane in any slot
and give it a new skew, and relock a lane at a marker. A lock loss in any slot also stands
for a configuration write, which flushes a lane to HUNT. The model treats a loss of lock as
a flush of the lane, so no block from before the loss reaches the buffer after it. This
matches the lane, which flushes its datapath at a loss of lock (Bravoite-DDM specification,
Packing). The model leaves the datapath out (below), so the flush itself is shown by the
testbench's run ``lock_loss``, not by the model. The buffer logic of both sides is held in
reset while either reset pin is asserted, and each side leaves reset on its own.

To keep the state space small, each lane's pointers, start addresses and buffer words are
held relative to that lane's read pointer, and superframe numbers relative to the
superframe that is arriving. Pointer values in a trace are therefore relative to the read
pointer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Error when
   * - Order
     - a block read is not the next one in superframe order, lane 0 to lane 1 for each
       block index, or the first block after alignment is not lane 0's superframe start
   * - Data
     - a block is lost, repeated, read before it was written since the restart, or
       written over a block that was not read
   * - Pointer views
     - a write pointer or published read pointer is cleared while the other side samples
       it (they move by one step otherwise), or clk_dsp sees more than a buffer of blocks
   * - Address handshake
     - clk_dsp takes an acknowledge for a set of start addresses that clk_otn did not take
   * - Progress
     - once the line is quiet (no reset, lock loss or skew change, skew within the window,
       crossings seen at the next step), 16 slots pass without an aligned block

The model leaves out the words of a block and the bits of the Gray code, since a pointer
is seen whole and moves by one step. It leaves out the SRAM read latency, the output
register and otuc_fs, the lane datapath (a block appears whole in its slot) and the lock
counts. It checks no sizing. Its buffer is smaller than a superframe and a window, so a
lane whose start is dropped always overflows and restarts. The skew limit and the fill
before alignment are derived in the specification and covered by the testbench.

Configuration model
-------------------

The configuration model contains the register file and the sending end of both
configuration handshakes in clk_apb, and one receiver each in clk_dsp and clk_otn, as the
specification describes them (Configuration, and Clocks, modes and resets). A
configuration is one of three values, where 0 stands for the reset values. Software can
write the staged registers and APPLY at any time outside rst_apb_n, and the three reset
pins are asserted and released in any order. The clk_dsp receiver writes the lanes in a
step of its own before it acknowledges.

The model fails when a receiver takes the configuration while no transfer to it is open,
because the applied configuration is only held still during a transfer, or when a request
rises before the last acknowledge was seen low. Once software and resets are still, a state
must be reachable in which nothing is in flight (liveness), and in every such state both
receivers must hold the applied configuration. The model leaves out the configuration
fields, the individual cfg bus writes, APPLY_BUSY and the snapshot handshakes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Reassembly
     - 13,180,755
     - 134,338,900
     - about 90 s
     - no error
   * - Configuration
     - 79,964
     - 482,860
     - 1 s
     - no error, liveness holds

Both results are for the protocol with the fixes below. Each fix is a constant at the top of
its model, and setting it false reproduces the counterexample.

Findings
--------

**The reader can read words that are not written yet.** ddm_reasm sets a lane's read
pointer to its start address, and ddm_rd_ctrl computes the fill as its copy of the write
pointer less the read pointer. Nothing orders the address handshake against the write
pointer's crossing. In the counterexample, lane 0 writes a start at address 0, loses lock
and relocks, and writes its next start at address 1 in the slot in which lane 1 writes its
first. clk_otn takes the set while its copy of lane 0's write pointer still shows 0, so the
fill is 0 less 1, which wraps to 5 of 6 (511 of 512 words in the RTL). The reader reads
lane 0 at address 1, lane 1, and then lane 0 at address 2, which is not written.

.. code-block:: text

   Rule "clk_dsp block slot" fired.       dsp:DSP_ALIGNED  address[0]:1  address[1]:0
   Rule "clk_otn cycle", sample_wr: 0     otn:OTN_READ  (lane 0's copy not taken)
   Rule "clk_otn cycle", read: true       lane 0, start of the superframe
   Rule "clk_otn cycle", read: true       lane 1, start of the superframe
   Rule "clk_otn cycle", read: true
   Assertion failed: read of a block that was not written since the restart

In the RTL a lane's write pointer reaches the start address a few cycles before the start
is written, which usually covers the crossing, but the specification should not depend on
it. Fix: ddm_rd_ctrl reads a fill above 256 words as zero. Before its first read
the read pointer is at most 253 words ahead of its copy, so a difference of 259 words or
more can only mean that the copy is still behind.

**A restart can leave a stale address acknowledge.** The specification does not say what
happens to the address handshake when a restart interrupts it. In the counterexample,
clk_otn takes a set and raises address_ack, and lane 0 loses lock at once. clk_otn sees the
restart request before it sees address_req fall, so address_ack stays high through the
restart. The next set is accepted at once, and clk_dsp takes the old acknowledge for it
and withdraws the request before clk_otn has taken it. The reader then waits until a buffer
overflows and restarts everything, which raises a false overflow alarm.

.. code-block:: text

   Rule "clk_otn cycle", sample_address_req: true   otn:OTN_READ  address_ack:true
   Rule "lane loses lock", l: 0                     dsp:DSP_REQUEST  address_req:false
   Rule "clk_otn cycle", sample_req: true           otn:OTN_ACK
   Rule "clk_dsp block slot", sample_ack: true      dsp:DSP_CLEAR
   Rule "clk_otn cycle", sample_req: true           otn:OTN_IDLE
   Rule "clk_dsp block slot"                        dsp:DSP_ALIGNED  address_req:true
   Rule "clk_dsp block slot", sample_address_ack: true
   Assertion failed: address acknowledge seen for a set that clk_otn did not take

Fix: in step 2 of the restart handshake, clk_otn raises restart_ack only once it also sees
address_req low, and lowers address_ack in the same cycle. In step 3, clk_dsp clears the
write pointers only once it also sees address_ack low. Both address flags are then low on
both sides when deskew starts again.

**Pairing by arrival fails for a lane later than the superframe less the window.** The
specification says that starts of different superframes can never form a set because the
superframe is longer than twice the window. That holds only while every lane is less than
the superframe less the window behind the others, which is 328 - 128 = 200 cycles at the
defaults and full rate. A lane between the window and 200 cycles late never pairs, so the buffers fill
and restart over and over. A lane more than 200 cycles late pairs with the next superframe
of the other lanes, and every eighth block is from the wrong superframe with no alarm. With
a skew of 3 slots the model finds exactly this. The specification states the three
ranges in Start-up deskew. Pairing by arrival cannot tell the last case apart, because the
marker carries no superframe number.

**Abort and retry of a configuration transfer loses an apply.** When a receiver leaves
reset it raises its reload request, and clk_apb answers with a transfer. The reload level is
still high while clk_apb waits for the acknowledge, so clk_apb takes it for a reset during
the transfer, lowers the request and retries. clk_dsp has already seen the request and takes
the configuration. Its acknowledge is matched with the retry, and its synchronizer is left
showing the retry's request, which it takes after clk_apb has gone idle.

.. code-block:: text

   Rule "sender answers a reload", r: 0          send[0].req:true
   Rule "receiver sees the request low", r: 0    rx[0].state:RX_READY
   Rule "request crosses to the receiver", r: 0  rx[0].req_seen:true
   Rule "sender sees reload while waiting", r: 0 send[0].req:false  send[0].again:true
   Rule "receiver takes the configuration", r: 0
   Rule "sender sees acknowledge low", r: 0      send[0].req:true (retry)
   Rule "receiver acknowledges", r: 0
   Rule "sender sees acknowledge", r: 0          send[0].req:false
   Rule "sender sees acknowledge low", r: 0      send[0].state:SEND_IDLE
   Rule "receiver takes the configuration", r: 0
   Assertion failed: configuration taken outside a transfer

Without that check the next request rises while the stale acknowledge is still high. If
clk_apb also waits for the acknowledge to fall before every request, the model goes on to a
quiet state in which clk_dsp holds the previous configuration. An APPLY that starts while
the stale capture is being written is acknowledged by it and never reaches the lanes. The cause is that a four-phase request cannot be
withdrawn, because after a request falls without an acknowledge the sender cannot tell
whether the receiver has seen it. Acting only on a rising reload does not help either. A
short reset can hide the edge, and the receiver then waits for a low request that never
comes.

Fix: the clk_apb end of each configuration handshake is held in reset with its receiver,
as the buffer logic is. Its reset comes through a synchronizer in clk_apb whose input is
asserted while that receiver's reset pin is, and each end leaves reset through its own
synchronizer. clk_apb answers a reload only when that handshake is idle, and there is no
abort and retry. A receiver takes a request that it sees high whenever it is idle, and its
synchronizer resets low, so the rule about seeing the request low after reset is dropped.
An apply starts only when both sending ends are idle and out of reset. The interface
specification's "rst_dsp_n or rst_otn_n during an apply" then reads: the handshake to that
domain restarts with it, the domain asks for a reload and ends on the applied
configuration.

Decisions
---------

The specification left these points open, and the models use the following.

* A held start whose age exceeds DESKEW_WINDOW is dropped before the set is checked in the
  same cycle, so every start of a set arrived within DESKEW_WINDOW cycles of the others.
* restart_req is low in reset and rises in the first cycle after the buffer logic of
  clk_dsp leaves reset. clk_otn samples the write pointers again from step 4 of the
  restart handshake, and clk_dsp samples the published read pointers from step 5.
* When a restart request, a set of start addresses and a read are due in the same clk_otn
  cycle, the restart request wins, then the addresses.
* Loss of lock or an overflow reaches ddm_deskew within two cycles, before the lane can
  write its next block eight cycles later, so the model restarts in the same step.
* rst_apb_n alone clears the staged registers and a pending APPLY but not the sending
  ends, so a transfer in progress completes from the applied configuration.

Testbench cases
---------------

Each finding became a case of the top-level testbench, which sees only the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Case
   * - Read ahead of the write pointer
     - Run ``lock_loss``: lane 3 writes its first start after a restart, loses lock and
       relocks a superframe later, so its start (at 120 words) is the last of the set.
       Output must resume at exactly that superframe with exact data.
   * - Stale address acknowledge
     - Run ``deskew``: lane 5 leads and misses every other marker, so that its lock losses
       fall from about 20 ns before to about 17 ns after a set's output starts. No overflow
       alarm may rise, and alignment must come back each time.
   * - Skew beyond the window
     - Run ``marker``: lane 3 is 17 blocks late after a reset. No output and ALIGNED low
       over five superframes, with the restart count growing; alignment returns once the
       skew is back within the window.
   * - Abort and retry
     - Runs ``reset_dsp`` and ``reset_otn``: reset pulses of 1 to 4 cycles from -23 to
       +43 ns around APPLY writes and around reloads. Each round must end decoding on the
       applied marker and composition.
