Bravoite-DDM interface specification
====================================

This is what the block shows at its ports and registers. The function behind them is in
the Bravoite-DDM specification.

Top-level ports
---------------

Port budgets count from the clock at the block pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Edge
     - Clock
     - Description
   * - ``clk_dsp``
     - in
     - east
     -
     - 850 MHz, lanes and buffer write side. Pin beside clk_otn, just below the middle of the
       edge, at the root of the spine that feeds the lanes.
   * - ``clk_otn``
     - in
     - east
     -
     - 700 MHz, buffer read side and output. Pin at the middle of the edge.
   * - ``clk_apb``
     - in
     - north
     -
     - 100 MHz, APB and status
   * - ``clk_test``
     - in
     - south
     -
     - 100 MHz, scan shift
   * - ``rst_dsp_n``, ``rst_otn_n``
     - in
     - south
     -
     - asynchronous resets, active low
   * - ``rst_apb_n``
     - in
     - north
     -
     - asynchronous reset, active low
   * - ``rx_amp[127:0]``
     - in
     - west
     - clk_dsp
     - labels, lane n in bits 16n+15 to 16n; input delay 765 ps max, 120 ps min
   * - ``rx_sign[63:0]``
     - in
     - west
     - clk_dsp
     - signs, lane n in bits 8n+7 to 8n; same budget
   * - ``rx_valid[7:0]``
     - in
     - west
     - clk_dsp
     - word valid, lane n in bit n; same budget
   * - ``otuc_data[159:0]``
     - out
     - east
     - clk_otn
     - block: data in bits 95:0, signs in bits 159:96; output delay 643 ps max, 0 min
   * - ``otuc_valid``
     - out
     - east
     - clk_otn
     - a block is on otuc_data this cycle
   * - ``otuc_fs``
     - out
     - east
     - clk_otn
     - with otuc_valid: this block is the first of a superframe
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - north
     - clk_apb
     - APB3 control; 5 ns each way
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - north
     - clk_apb
     - APB3 byte address and write data
   * - ``apb_prdata[31:0]``
     - out
     - north
     - clk_apb
     - APB3 read data
   * - ``apb_pready``
     - out
     - north
     - clk_apb
     - high except while the APB logic is in reset
   * - ``apb_pslverr``
     - out
     - north
     - clk_apb
     - error response for an address outside the register map
   * - ``sts_lock[7:0]``
     - out
     - north
     - clk_apb
     - lane n is locked, synchronized into clk_apb; 5 ns
   * - ``sts_alarm``
     - out
     - north
     - clk_apb
     - an unmasked alarm flag is set; 5 ns
   * - ``test_mode``, ``scan_en``
     - in
     - south
     -
     - static: 0 and 0 in func, 1 and 1 in shift
   * - ``scan_in[N-1:0]``
     - in
     - south
     - clk_test
     - one per scan chain, shift only; 5 ns
   * - ``scan_out[N-1:0]``
     - out
     - north
     - clk_test
     - one per scan chain, shift only; 5 ns

N is eight times the lane's chain count plus the top's chain count, both set in the RTL
(``LANE_CHAINS`` and ``TOP_CHAINS``). Chain 24n+i of the top is chain i of lane n.

OTUC output
~~~~~~~~~~~

``otuc_data`` is zero in every cycle in which ``otuc_valid`` is low. When the buffers restart
after a loss of lock or an overflow, a block that is already whole in its staging registers
(Bravoite-DDM specification, Reassembly and slip control) when the restart request reaches
clk_otn is still delivered as usual, and the blocks behind it in the read pipeline are
dropped.

APB
~~~

The slave follows APB3 with no wait states: a transfer completes in its access phase
whenever ``apb_pready`` is high. Only word accesses are supported, and ``apb_paddr[1:0]``
is ignored. An address outside the register map reads zero, ignores a write and answers
with ``apb_pslverr`` high. A write to a read-only register is ignored without an error.
``apb_pready`` is low from the second clk_apb edge after rst_apb_n falls until the
synchronizer has released the APB logic. A transfer that completes while ``apb_pready`` is
still high is taken by the logic before the reset, even with the pin already low. A transfer
whose setup phase falls in the first cycle after release completes normally. ``sts_lock``
and ``sts_alarm`` read zero over the same time and follow the lanes again from the third
clk_apb edge after release.

Register map
------------

Reset values apply at rst_apb_n. Fields that are not listed read zero.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0DD30001
   * - 0x004
     - CTRL
     - WO
     - bit 0 APPLY, bit 1 SNAPSHOT, bit 2 CLEAR (with SNAPSHOT); reads zero
   * - 0x008
     - STATUS
     - RO
     - bit 0 APPLY_BUSY, bit 1 SNAP_BUSY, bit 2 ALIGNED (synchronized from clk_otn)
   * - 0x00C
     - ALARM
     - RO
     - bit 0 overflow, bit 1 lock lost, bit 2 wrong composition (sticky in clk_dsp)
   * - 0x010
     - ALARM_MASK
     - RW
     - bits 2:0 enable each ALARM bit onto sts_alarm; reset 0x7
   * - 0x020
     - COMP
     - RW
     - bits 6:0 n0, 14:8 n1, 22:16 n2, 30:24 n3; reset 0x0309161E
   * - 0x024
     - MARKER_LO
     - RW
     - marker labels 0 to 15; reset 0x7F4A7C15
   * - 0x028
     - MARKER_HI
     - RW
     - marker labels 16 to 31; reset 0x9E3779B9
   * - 0x02C
     - FRAME
     - RW
     - bits 7:0 SF_BLOCKS (reset 40), 11:8 LOCK_GOOD (reset 2), 15:12 LOCK_BAD (reset 3)
   * - 0x030
     - DESKEW
     - RW
     - bits 8:0 DESKEW_WINDOW in clk_dsp cycles; reset 128
   * - 0x034
     - FILL_TARGET
     - RW
     - bits 8:0 target mean fill in words; reset 128. A write of a value above 128 stores
       128, and a read returns the value stored.
   * - 0x040 + 4n
     - LANE_CNT[n]
     - RO
     - snapshot of lane n: bits 15:0 lock losses, 31:16 wrong-composition blocks
   * - 0x060
     - BUF_CNT
     - RO
     - snapshot: bits 15:0 overflows, 31:16 restarts
   * - 0x064
     - SLIP_CNT
     - RO
     - snapshot: slip cycles
   * - 0x068
     - BLOCK_CNT
     - RO
     - snapshot: blocks delivered on otuc_data
   * - 0x070
     - LOCK
     - RO
     - bits 7:0 lock level of each lane (synchronized)

The COMP reset value is 0x0309161E (n0 = 30, n1 = 22, n2 = 9, n3 = 3). The registers COMP,
MARKER_LO, MARKER_HI, FRAME, DESKEW and FILL_TARGET are staged: they take effect only at
an apply. The applied configuration after power-up (all three resets asserted together)
equals these reset values.

Counters are 16 or 32 bits and stop at their maximum. They count in their own clock
domain and are seen only through snapshots. The snapshot registers read zero after
rst_apb_n until the next snapshot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APPLY while an apply or a reload is in progress
     - The apply is held pending and starts when the transfer in progress ends. Several
       APPLY writes while pending make one apply. APPLY_BUSY reads high from the cycle
       after the APPLY write.
   * - Staged register write in the cycle an apply starts
     - The apply copies the value from before the write. The new value waits for the next
       apply.
   * - APPLY while clk_dsp or clk_otn is in reset
     - The apply is held pending and starts once both domains are out of reset, so it copies
       the staged registers as they are then. APPLY_BUSY stays high until it completes.
   * - rst_dsp_n or rst_otn_n during an apply
     - The transfer to that domain is abandoned on both ends with the reset. The domain
       asks for a reload when its reset ends and ends on the applied configuration.
   * - rst_apb_n during an apply
     - The transfer in progress completes from the applied configuration, which rst_apb_n
       does not clear. A pending apply that had not started is lost.
   * - SNAPSHOT while a snapshot is in progress
     - Ignored. SNAP_BUSY shows when a new snapshot can be requested.
   * - Counter event in the cycle a snapshot with CLEAR copies the counter
     - The snapshot holds the count before the event, and the counter restarts at one.
   * - Alarm event in the cycle a CLEAR snapshot clears the flags
     - The flag stays set.
   * - APB read of a snapshot register in the cycle the snapshot is captured
     - The read returns the old value.
   * - SNAPSHOT while clk_dsp or clk_otn is in reset
     - The snapshot completes after that reset ends, with counters from after the reset.
   * - rst_dsp_n or rst_otn_n during a snapshot
     - The snapshot runs again after that reset ends, with counters from after the reset,
       unless clk_apb captured the counts from before the reset first.
   * - APB transfer while rst_apb_n is asserted
     - Taken only if it completes while ``apb_pready`` is still high (APB).
   * - Lane input while rst_dsp_n is asserted
     - Ignored.
   * - Output while rst_otn_n or rst_dsp_n is asserted
     - ``otuc_valid`` and ``otuc_fs`` are low from the second clk_otn edge after the pin
       falls, and the blocks then in the read pipeline are dropped. Up to two blocks leave
       before that edge, each the correct next block.

Configuration field rules
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Rule
   * - n0 to n3
     - an allowed composition (Bravoite-DDM specification, Dematcher arithmetic); a sum
       other than 64 marks every block wrong
   * - SF_BLOCKS
     - (SF_BLOCKS + 1) x 8 must exceed 2 x DESKEW_WINDOW; 1 to 255
   * - LOCK_GOOD
     - 0 to 15
   * - LOCK_BAD
     - 1 to 15, 0 acts as 1
   * - DESKEW_WINDOW
     - 1 to 128 (8 x the skew limit of 16 blocks). Larger values are not supported.
   * - FILL_TARGET
     - 3 to 128, the largest target for which the skew limit holds (Bravoite-DDM
       specification, Skew limit)

Lane ports (ddm_lane)
---------------------

The lane is hardened once and placed eight times. Its outputs all come from flops. cfg,
wr, buf and sts signals are on clk_dsp.

.. list-table::
   :header-rows: 1
   :widths: 25 6 8 61

   * - Port
     - Dir
     - Edge
     - Description
   * - ``rx_amp[15:0]``, ``rx_sign[7:0]``, ``rx_valid``
     - in
     - west
     - the lane's input word
   * - ``clk_dsp``
     - in
     - east
     - lane clock (clk_test in shift)
   * - ``rst_n``
     - in
     - east
     - synchronous reset from the top's reset synchronizer, active low. The cfg registers
       take it at the edge that samples it low and the rest of the lane one edge later, so a
       word 0 or a status pulse can still leave at that first edge.
   * - ``cfg_en``, ``cfg_addr[1:0]``, ``cfg_data[31:0]``
     - in
     - east
     - register write: 0 COMP, 1 MARKER_LO, 2 MARKER_HI, 3 FRAME (fields as in the register
       map); every write flushes the lane to HUNT
   * - ``wr_data[63:0]``, ``wr_addr[6:0]``, ``wr_en[1:0]``
     - out
     - east
     - buffer write to SRAM 0 or 1 of the lane
   * - ``buf_full``
     - in
     - east
     - sampled before word 0 of each block
   * - ``buf_restart``
     - in
     - east
     - hold the write pointer at zero, then begin at the next superframe start
   * - ``sts_lock``
     - out
     - east
     - lock level
   * - ``sts_start``
     - out
     - east
     - pulse with word 0 of a start-tagged block
   * - ``sts_lock_lost``, ``sts_marker_miss``
     - out
     - east
     - pulses of the lock state machine
   * - ``sts_comp_err``
     - out
     - east
     - pulse for each wrong-composition block packed
   * - ``sts_drop``
     - out
     - east
     - pulse for each block dropped because ``buf_full`` was high, only for a block that
       would otherwise be written (not while ``buf_restart`` is high or the packer waits for
       a superframe start)
   * - ``test_mode``, ``scan_en``
     - in
     - east
     - static test controls
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - east
     - scan chains (outputs tied low until scan insertion)

The cfg registers of a lane reset to the same values as the staged registers.
