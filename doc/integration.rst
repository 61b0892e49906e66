Bravoite-DDM integration notes
==============================

Bravoite-DDM is placed in the receive DSP as one hard block, ddm_top, 297.746 um wide and
630.72 um tall. It holds eight copies of the hardened lane ddm_lane in a column along its
west edge and sixteen SRAMs in a column along its east edge, with the top's logic in a
strip between them. The FEC decoder feeds it from the west, the OTUC framer takes its output
on the east, and APB and the lock and alarm outputs are on the north edge.

These notes are for the chip team that places and connects the block. The figures come
from the run Release 1.2 (run record Release 1.2) unless a table names another. The block
is **not signed off**. The lane's sign-off ends SIGNOFF OPEN on its clocks check alone,
because 3 clock pins are over the 60 ps slew limit at TT (63.1 ps at worst, on
``sign_data_reg[34]/CLK``). Its setup (+15.0 ps) and hold (+6.2 ps) are met. The top's
sign-off ends SIGNOFF OPEN, with crossings and lvs passing. Open are routing and drc (6
router shorts and 4 via spacing markers at the lanes' east edge), slack (a hold miss of
9.0 ps at FF on ``scan_in[96]``), electrical slew on 2 pins, the lane's level and the die
area. The items that remain open are listed at the end.

Hand-off
--------

``make handoff`` writes the top's abstract and Liberty views and copies each level's final
build into a folder of its own in the build tree. Each view comes from that level's final
stage, and none is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (ddm_top and ddm_lane alike)
     - Contents
   * - ``6_final.odb``
     - routed database after the engineering change stage
   * - ``6_final.gds``
     - layout with the standard cells' layouts merged in, at the top also the lane's, and the
       SRAMs as empty cells
   * - ``<level>.lef``
     - abstract with the pins and an obstruction of each used layer over the whole outline
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, each written in a session that loads that corner alone
   * - ``6_final.v``
     - netlist with scan inserted, lanes and SRAMs as instances
   * - ``6_final_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of the routed wires
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and the scan shift mode

Corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF
at 0.77 V and 0 C. The top's Liberty views are written from its routed database on the
routed lane's views of the same corner.

Placement and outline
---------------------

The block is placed unrotated (R0), with its origin on the chip's bump grid, because its
supply is fed from bump sites that are counted from its south-west corner (Power below).
The abstract obstructs M1 to M9 over the whole outline, so no chip wire crosses the block.
Signal pins are on M4, M6 and M7 at the edges, and the supply pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Die (um)
     - Core (um)
     - Layers
   * - ddm_top
     - 297.746 x 630.72
     - 2.16 to 295.542 in x, 2.16 to 628.56 in y
     - signals M1 to M7, power on M8 and M9
   * - ddm_lane
     - 260.28 x 67.5
     - 1.08 to 259.2 in x, 0.27 to 67.23 in y
     - signals M1 to M6, power pins on M6

Inside the top the lanes stand at a pitch of 78 um, lane 0 at the bottom, all in the same
orientation (R0). The channels between them are 10.5 um wide. West of the lanes a feed
column 2.16 um wide holds the rx input buffers, and bands of eight rows (2.16 um) along the
south and north edges hold the scan entry flops and the scan output buffers under their
pins. Each lane's two SRAMs sit in the SRAM column within that lane's y-range, with
their pins facing the strip.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Object
     - x (um)
     - y (um)
   * - Lane n (u_lane0 to u_lane7)
     - 4.32 to 264.6
     - 4.32 + 78 n to 71.82 + 78 n
   * - Top strip (rows)
     - 265.68 to 285.552
     - 4.32 to 626.4
   * - Lane n's SRAMs (g_buffer[n] even and odd)
     - 287.182 to 295.542
     - even from 4.32 + 78 n, odd from 37.92 + 78 n, each 33.6 um tall

Top pins
~~~~~~~~

Positions are the pin centres, measured from the block's south-west corner. Apart from the
rx pins, each group is spread evenly between the two positions given, in the order of its
bits. The pins reach 0.192 um into the block.

.. list-table::
   :header-rows: 1
   :widths: 34 9 8 49

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``rx_amp[16n+15:16n]``, ``rx_sign[8n+7:8n]``, ``rx_valid[n]``
     - west
     - M4
     - facing lane n's rx pins, y 11.05 + 78 n to 65.05 + 78 n
   * - ``clk_dsp``
     - east
     - M6
     - about 1 um south of clk_otn at mid-height, among the OTUC pins
   * - ``clk_otn``
     - east
     - M6
     - y 315.34, the middle of the edge
   * - ``otuc_data[159:0]``, ``otuc_valid``, ``otuc_fs``
     - east
     - M6
     - y 255.38 (``otuc_data[0]``) to 375.38 (``otuc_fs``)
   * - ``clk_apb``, ``rst_apb_n``, ``apb_*``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``sts_lock[7:0]``, ``sts_alarm``
     - north
     - M7
     - x 283.98 (``clk_apb``) to 295.76 (``sts_alarm``)
   * - ``scan_out[203:0]``
     - north
     - M7
     - x 257.87 to 283.92, west of the APB pins
   * - ``clk_test``, ``test_mode``, ``scan_en``, ``rst_dsp_n``, ``rst_otn_n``
     - south
     - M7
     - x 295.12 (``clk_test``) to 295.76 (``rst_otn_n``)
   * - ``scan_in[203:0]``
     - south
     - M7
     - x 269.01 to 295.06, west of the test controls
   * - ``VDD``, ``VSS``
     - face
     - M9
     - straps over the whole height (Power)

The APB group runs ``clk_apb``, ``rst_apb_n``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``, ``sts_lock[7:0]`` and ``sts_alarm`` from west to east. The
last pin of each scan group stands half a pitch from its neighbours (``scan_out[203]`` just
west of ``clk_apb``, ``scan_in[203]`` just west of ``clk_test``).

Within each lane's rx pins, the two label bits of one amplitude and its sign stand together,
from amplitude 0 at the bottom, with ``rx_valid`` between amplitudes 3 and 4. Each rx pin
faces the lane pin that it feeds, so each input runs straight east through its input buffer.

Lane pins
~~~~~~~~~

The chip does not connect to the lane, but its pins set where the top's wiring goes. All
lane pins are on M4. Positions are from the lane's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Ports
     - Edge
     - y (um)
   * - ``rx_amp[15:0]``, ``rx_sign[7:0]``, ``rx_valid``
     - west
     - 6.73 to 60.73, in the top's order above
   * - ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in turn
     - east
     - 2.03 to 20.27
   * - ``buf_full``, ``buf_restart``, ``sts_*``
     - east
     - 24.30 to 29.68, between pins of the write port
   * - ``wr_data[63:0]``, ``wr_addr[6:0]``
     - east
     - 26.41 to 38.17, each midway between its pins on the lane's two SRAMs
   * - ``wr_en[0]``
     - east
     - 31.40, at the lower SRAM's enable
   * - ``clk_dsp``
     - east
     - 33.76, with the M4 tracks on either side left free
   * - ``rst_n``, ``cfg_en``, ``cfg_addr[1:0]``, ``cfg_data[31:0]``
     - east
     - 48.59 to 64.81
   * - ``wr_en[1]``
     - east
     - 65.00, at the upper SRAM's enable

Clocks
------

Each port budget of the block counts from the clock at the block's pin (Bravoite-DDM
interface specification, Top-level ports). The chip therefore balances its clocks to the
block's pins. clk_dsp at the pin must be aligned with the clock of the FEC decoder's last
correction stage, which drives the rx inputs, and clk_otn at the pin with the clock of the
framer's flops that capture the OTUC output. The APB budgets count from clk_apb at the pin
in the same way. The block's insertion delay is already inside those budgets. It shows
in the Liberty views as the clock-tree path of each clock pin and inside the port arcs, and
the chip must not move a pin's arrival earlier to make up for it.

With these budgets, flat timing with the lanes' netlists and SPEF meets setup at SS, TT and
FF in both modes, the rx inputs included, with +52.9 ps at SS on
``u_status_cdc.lock_lost_count_reg[8]``, and hold at SS and TT (+31.0 and +16.5 ps). At FF
hold misses by 9.0 ps on ``scan_in[96]`` (4 endpoints). Hold on these scan input paths was
repaired on the global route's estimates, and their routed wires come out faster (run record
Release 1.2). Sign-off times the top on the lane's Liberty views rather than flat, and reads
+28.2 ps of setup at SS and the same hold miss at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Pin
     - Frequency
     - Source
     - Drives
   * - ``clk_dsp``
     - 850 MHz
     - DSP PLL
     - the eight lanes, the SRAM write ports and the top's clk_dsp logic
   * - ``clk_otn``
     - 700 MHz
     - framer PLL
     - the SRAM read ports, reassembly and the OTUC output register
   * - ``clk_apb``
     - 100 MHz
     - system clock
     - APB, register file, applied configuration and status outputs
   * - ``clk_test``
     - 100 MHz
     - tester
     - all three trees in scan shift, and the scan entry flops in both modes

The three functional clocks are asynchronous to each other, and all crossings between them
are inside the top. No phase relation between them is needed.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the registers, from the block's pin, at each corner. It
is the late arrival with the 5% derate, from the top's and the lane's final stage reports,
given as earliest to latest with the difference in brackets. The lanes are timed from their
own pin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_dsp, top
     - 1,575 in the top
     - 260.6 to 621.0 (360.4)
     - 207.0 to 492.8 (285.8)
     - 178.3 to 422.6 (244.3)
   * - clk_dsp, lane from its pin
     - 11,880 in each lane
     - 322.8 to 422.5 (99.7)
     - 246.2 to 329.8 (83.6)
     - 205.2 to 281.6 (76.4)
   * - clk_otn
     - 2,315
     - 258.3 to 354.3 (96.1)
     - 206.6 to 286.3 (79.7)
     - 179.4 to 251.6 (72.3)
   * - clk_apb
     - 710
     - 172.5 to 189.2 (16.7)
     - 125.0 to 140.8 (15.8)
     - 99.3 to 114.8 (15.5)
   * - clk_test, scan entry
     - 204
     - 475.9 to 678.9 (203.0)
     - 372.5 to 549.0 (176.4)
     - 317.4 to 479.6 (162.3)

The project's clock-tree script measures the trees without derates at SS, where the targets
apply, flat with the lanes' netlists. The table below compares its figures with the targets
of the Bravoite-DDM specification, Clock trees. clk_dsp's insertion and its skew within a
lane are missed, both from the lane's tree, whose latest flop
``u_sign_store.g_entry[1].entry_reg[55]`` comes late on the routed clock nets of the lane's
sign store. The skew across the lanes and the top is met.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Measure at SS, without derates
     - Release 1.2
     - Target
   * - clk_dsp insertion to the latest lane flop
     - 625.4 ps (missed)
     - at most 595 ps
   * - clk_dsp skew within a lane
     - 95.0 ps (missed)
     - 80 ps
   * - clk_dsp skew across the lanes and the top
     - 99.3 ps
     - 100 ps
   * - clk_otn insertion
     - 337.4 ps
     - at most 350 ps
   * - clk_otn skew
     - 37.0 ps
     - 80 ps
   * - clk_apb skew
     - 15.9 ps
     - 80 ps

On its own the lane's tree reaches its latest flop 402.4 ps after the lane's pin, with
95.0 ps of skew. The 32 SRAM clock pins are scheduled outside the register skew, and flat
timing judges each against the flops that launch into it. At FF the read clock of the odd
SRAM of ``g_buffer[7]`` leads its launching register ``g_buffer[7].raddr_odd_reg[1]`` by
21.7 ps, where 25 ps is wanted. At SS the 16 write clocks lead by 104.1 to 109.9 ps, more
than the 100 ps allowed, since the top's write chains were sized for an earlier latency of
the lane's write-port registers (Bravoite-DDM design review, P33).

clk_test
~~~~~~~~

Each functional tree starts at a clock multiplexer that passes clk_test while test_mode is
high. In shift, clk_test therefore clocks all registers of the block, the lanes included,
and the three functional clocks are not used. In functional mode clk_test clocks only the
scan entry flops and their lockup latches, which sit off the functional paths, so it can
be held quiet.

The multiplexer is a plain AND-OR gate without glitch protection, since test_mode is
static. test_mode should therefore change only while clk_test and the functional clocks are
stopped. In test_mode each reset synchronizer's output is held released, so the reset pins
have no effect in shift.

Resets and configuration
------------------------

Each reset pin is active low. It clears the first stages of a reset synchronizer in its own
domain at once, which asserts the domain's reset at the next edge of that domain's clock and
releases it three edges after the pin rises. The
logic behind the synchronizer resets synchronously, so the domain's clock must run while
the reset is asserted. A pulse of any length then resets its domain, and the testbench drives
pulses of one to four cycles at random phases (Bravoite-DDM design review, R5). At power-up
all three resets are asserted together, which also sets the applied configuration to the
register reset values.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - What the pins show
   * - ``rst_dsp_n``
     - The lanes and the buffers' write side reset, and both sides of the buffers are held.
       The output stops as the Bravoite-DDM interface specification gives (Requests that
       meet), the rx inputs are ignored, ``sts_lock`` falls and the alarm flags clear, so
       ``sts_alarm`` falls. APB keeps working, and an APPLY waits. After release the lanes
       reload the applied configuration and relock, the buffers restart, deskew runs and
       ``otuc_valid`` returns. The clk_dsp counters restart from zero, and the restart count
       reads 1.
   * - ``rst_otn_n``
     - The read side resets and both sides of the buffers are held, so the lanes stop
       writing. The output stops as for ``rst_dsp_n``. The lanes stay locked. After release
       clk_otn reloads its configuration, the buffers restart and the output returns once
       deskew has aligned them. The restart count reads one more.
   * - ``rst_apb_n``
     - The APB logic resets, and ``apb_pready``, ``sts_lock`` and ``sts_alarm`` are low for
       the time that the Bravoite-DDM interface specification gives (APB). The staged
       registers, the alarm mask and the snapshot copies return to their reset values.
       Traffic, the applied configuration and the counters in clk_dsp and clk_otn are
       untouched. An apply in progress completes, and one that was pending and had not
       started is lost.

Note that after ``rst_apb_n`` alone the staged registers hold their reset values, while
the lanes still run on the last applied configuration. The next APPLY copies whatever is
staged, so software must write the staged registers again before it applies.

A configuration is applied in two steps over APB. Software writes the staged registers
(COMP, MARKER_LO, MARKER_HI, FRAME, DESKEW and FILL_TARGET) and then sets APPLY in CTRL.
STATUS.APPLY_BUSY is high until both clk_dsp and clk_otn have taken the new values. The
apply writes the registers of all lanes, which sends each lane back to HUNT, so ``sts_lock``
falls, the buffers restart and ``otuc_valid`` stays low until the lanes have relocked and
deskew has aligned them again (STATUS.ALIGNED). Registers, fields and the cases in which
requests meet are in the Bravoite-DDM interface specification (Register map, Requests that
meet).

Scan
----

The block has full scan with 204 chains. Modes are functional (test_mode low, scan_en
low) and scan shift (both high), and the shift clock is clk_test at 100 MHz. Chain 24n + i
is chain i of lane n, and chains 192 to 203 are the top's own, grouped by clock tree. Only
these two modes are constrained, so a capture cycle (test_mode high, scan_en low) is not
timed. The tester must hold ``rst_dsp_n``, ``rst_otn_n`` and ``rst_apb_n`` high through
shift, which the shift constraints assume. ``scan_in`` is timed against clk_test at the pin,
with 5 ns of setup and no hold margin asked of the tester.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 20 20

   * - Chains
     - Registers
     - Flops each
     - Cycles, pin to pin
     - ``scan_out``
   * - 0 to 191
     - lane n for chains 24n to 24n + 23
     - 495
     - 496
     - inverted
   * - 192
     - top, clk_dsp tree
     - 371
     - 372
     - inverted
   * - 193 to 195
     - top, clk_dsp tree
     - 372
     - 373
     - true
   * - 196
     - top, clk_otn tree
     - 369
     - 370
     - inverted
   * - 197 to 201
     - top, clk_otn tree
     - 370
     - 371
     - true
   * - 202 and 203
     - top, clk_apb tree
     - 342
     - 343
     - true

Each ``scan_in`` pin feeds a scan entry flop on the early clk_test branch in the south band,
followed by a lockup latch that is open while clk_test is low. The entry flop adds one cycle
to each chain. For a lane chain the latch drives the lane's ``scan_in[i]`` pin on its east
edge. The chain then runs through 495 of the lane's flops, which clk_test clocks through the
lane's ``clk_dsp`` pin, and leaves on the lane's ``scan_out[i]`` pin, from where a buffer in
the north band drives the block's ``scan_out`` pin. The flops are SDFH cells, whose output
inverts, so a chain of an odd number of flops gives the complement of what went in. The
project's scan shift script shifts a pattern through all 204 chains of the final netlists
(99,430 flops), drives ``scan_in`` on the falling edge of clk_test and reads ``scan_out``
there too. It checks the function of the chains only, without delays. In the run Release 1.2
it passed all 204 chains of the block and, on the lane alone, all 24 of the lane's chains.

Flat timing with the lanes' netlists and SPEF meets shift setup at SS, TT and FF with at
least 3,074 ps of slack, and shift hold at SS and TT (+31.0 and +16.5 ps). At FF shift hold
misses by 9.0 ps on ``scan_in[96]``, as in functional mode (run record Release 1.2). The
``scan_in`` budget counts its 5 ns from the scan entry flops' mean clk_test arrival, while
the functional SDC times ``scan_in`` against clk_test at the pin, so that the hold repair
puts the entry flops' delay on ``scan_in``; its maximum input delay of 5,600 ps adds that
mean arrival, and sign-off's sdc check passes it.

Power
-----

The block has one voltage domain with the rails VDD and VSS. The package feeds them through
bumps at a pitch of 50 um for each net. VDD bumps stand on the odd multiples of 25 um in both
x and y, counted from the block's south-west corner, and VSS bumps on the even multiples, which
gives 72 VDD and 60 VSS bump sites. M9 straps run north to south and M8 straps east to
west, two 1.48 um straps of each net in every 10 um, so every bump line lies on a strap of
its net (Bravoite-DDM specification, Power grid). Sign-off feeds each bump at nine points
2 um apart along 16 um of its M9 strap, 1,188 points in all. The M7 straps of the top land on
the lanes' M6 supply pins, and the SRAMs' M4 supply bars meet the top's M5 straps.

The static IR drop is shared between the levels, since the drop inside a lane adds to the
drop of the top's grid at the lane's pins. Each rail may drop 3% in all: 0.5% inside a lane and
2.5% at the top (Bravoite-DDM specification, Power grid). The specification takes each SRAM at
1.5 mW. Sign-off's ir check takes each SRAM at its Liberty power of 4.31 mW instead, so it
judges the top's grid at the heavier load. Each figure below names the SRAM power that it was
taken at.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 28 8 14

   * - Level
     - Check
     - SRAM power
     - Worst drop
     - Share
     - Result
   * - ddm_lane
     - sign-off's ir check
     - none in the lane
     - 0.18% on VSS
     - 0.5%
     - met
   * - ddm_top
     - own check ``make ir-drop-top``
     - 1.5 mW
     - 1.11% on VDD at u_lane7, 1.60% on VSS at u_lane0
     - 2.5%
     - met
   * - ddm_top
     - sign-off's ir check
     - 4.31 mW
     - 1.13% on VDD at u_lane7, 1.76% on VSS at the even SRAM of g_buffer[0]
     - 2.5%
     - met

Both checks of the top ran on the final top of the run Release 1.2. The own check takes each
lane at the specification's 29.7 mW and the top's cells at sign-off's power of each
instance, and its worst points on both rails are at the lanes' supply pins. With the SRAMs
at their Liberty power, sign-off's check finds its worst VSS point at an SRAM instead.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Power on the workload, TT
     - Value
   * - One lane
     - 30.20 mW
   * - Eight lanes
     - 241.6 mW
   * - SRAMs and the top's cells
     - 80.4 mW, of which the 16 SRAMs take 68.9 mW at their Liberty power, an estimate
   * - Whole block
     - 322.0 mW

The workload is the testbench's sustained run at line rate, which also measures the OTUC
throughput. The lane's figure comes from the lane's sign-off run. The top's sign-off run
counts the SRAMs and the top's own cells, and the whole block adds the eight lanes to them.

Hold buffers
------------

The project's hold-buffer script counts the hold buffers of a level and compares their area
with the level's standard-cell area. It runs at each corner in each mode on the final netlist
and SPEF. The netlist is the same for all of them, so count and area do not change, and the
table also gives the worst hold slack of each run. Both levels are well within their limits
of 8% in a lane and 10% at the top (Bravoite-DDM specification, Budgets). Hold misses at FF
at the top by 9.0 ps on ``scan_in[96]``. The script also reads the lane's shift hold at FF
6.0 ps short, where sign-off's slack check of the lane passes every hold item, and the
difference has not been traced (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 18 14 20

   * - Level
     - Corner
     - Mode
     - Buffers
     - Area (um2)
     - Share
     - Worst hold (ps)
   * - ddm_lane
     - SS
     - func
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - +27.2
   * - ddm_lane
     - SS
     - shift
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - +13.8
   * - ddm_lane
     - TT
     - func
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - +21.0
   * - ddm_lane
     - TT
     - shift
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - +3.9
   * - ddm_lane
     - FF
     - func
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - +6.2
   * - ddm_lane
     - FF
     - shift
     - 2,007
     - 199.35 of 11,066.5
     - 1.80%
     - -6.0
   * - ddm_top
     - SS
     - func
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - +31.0
   * - ddm_top
     - SS
     - shift
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - +31.0
   * - ddm_top
     - TT
     - func
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - +16.5
   * - ddm_top
     - TT
     - shift
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - +16.5
   * - ddm_top
     - FF
     - func
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - -9.0
   * - ddm_top
     - FF
     - shift
     - 1,332
     - 124.45 of 4,721.3
     - 2.64%
     - -9.0

The lane's count includes the delay lines of the rx inputs, since the hold-buffer budget
includes them (Bravoite-DDM specification, Budgets). Of the lane's cells, 188 BUFx2 and
1,098 HB4xp67 come from the hold repair, as the lane's final stage report counts them. The
top's buffers are 394 BUFx2 and 938 HB4xp67 cells.

Estimates and open items
------------------------

Some of what the views hold rests on models or estimates rather than on sign-off:

* The SRAM is the ASAP7 platform's fakeregfile_128x64, which has a typical view alone
  (0.70 V, 25 C) and no layout. At SS and FF the block times it with its typical delays and
  twice the cells' derate, 0.90 early and 1.10 late. The paths through an SRAM, the SRAM
  clocks' lead over their launching flops, the SRAMs' power and the IR drop that follows
  from it are therefore estimates. The GDS holds each SRAM as an empty cell.
* The Liberty views are written in functional mode and hold no shift timing. The top's
  ``scan_out`` arcs come from the functional clocks, whose paths to ``scan_out`` the top's
  constraints cut. Shift is timed with the shift constraints on the netlist and SPEF.
* The views leave the derates out of their delay arcs, so the chip's derates apply to
  them. The lane's views add to each input's setup and hold constraint what the derates
  take off its slack.
* The three SPEF files of a level are one extraction, since the kit's extraction rules hold
  a single model.
* The SDC files take their scan and lane budgets from the mean clock arrival at the
  registers, through procedures that the sign-off command installs, so they are read where
  that command is installed.
* DRC ran on the windows that the deck reached, at the top 384 of the die's 1,920. ASAP7 has no LVS deck, and sign-off traces
  the GDS's metal to the cells' pins instead.

Each item below is open in the sign-off pending list and keeps the block from signing
off. The figures are those of the run Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure
   * - ddm_lane:clocks
     - 3 of 11,880 clock pins over the 60 ps slew limit at TT in both modes, the worst
       ``sign_data_reg[34]/CLK`` at 63.1 ps. They hang on one leaf net of the dealer's tree,
       whose BUFx12 at (161, 14) um drives 11 sign registers spread from (147, 44) to
       (184, 13) um.
   * - clock_skew_insertion
     - clk_dsp reaches the latest lane flop 625.4 ps after the top's pin at SS (at most 595),
       with 95.0 ps of skew in a lane (at most 80). The lane's global route takes the sign
       store's gated clock nets round its congested centre (Bravoite-DDM design review, P31).
       The skew across lanes and top (99.3 ps), clk_otn (337.4 ps) and clk_apb are met.
   * - flat_timing
     - setup is met at SS, TT and FF in both modes, and hold at FF misses by 9.0 ps on
       ``scan_in[96]``, as at sign-off. The odd read clock of ``g_buffer[7]`` leads by 21.7 ps
       at FF (at least 25), and the write clocks by 104.1 to 109.9 ps at SS (at most 100).
   * - top_utilization
     - 26.6% of the strip with netlist cells at the start and 32.2% with the flow's cells,
       against 52%, since the flow keeps the 19.9 um strip. A strip at 52% has routed globally
       only with a reduced routing reserve and not yet in detail (Bravoite-DDM design review,
       P1 and P13).
   * - ddm_top:routing, ddm_top:drc
     - the detailed route stopped after 11 iterations with 6 shorts on M6 and 6 cut-spacing
       markers on V6, all at x 264.44 to 264.56 um inside the east edge of lanes 0, 1, 3, 4
       and 6, where strip nets drop from M7 into the M6 obstruction of the lane's abstract. The
       deck finds 4 V6 spacing markers (V6.S.1-2-3) on the same vias, and sign-off's routing
       check the router's 12 markers.
   * - ddm_top:slack
     - hold at FF 9.0 ps short on ``scan_in[96]`` to ``u_scan_io/retimed_reg[96]/D``, 4
       endpoints in both modes
   * - ddm_top:electrical
     - 2 pins over the slew limit at SS in both modes, ``_30862_/A1`` at 332.6 ps and
       ``u_reasm.g_lane[3].u_link/_019_/Y`` at 320.5 ps (at most 320), on the output select's
       chain after lane 3's link
   * - ddm_top:levels
     - the lane's sign-off run ends SIGNOFF FAIL on its clocks check (row ddm_lane:clocks)
   * - ddm_top:goals
     - die area 187,794 um2 (297.746 x 630.72 um) against at most 183,000 um2, with the
       19.9 um strip
