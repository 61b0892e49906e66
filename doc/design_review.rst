Bravoite-DDM design review
==========================

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan followed. Each finding below was
worked through as a concrete failing case, and the specification carries the fix. The last
column names the test or run in this repository that covers the case, and says so where
nothing covers it yet.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Deskew that pairs the first starts it sees can pair different superframes: a lane
       that locks one superframe late, or a restart between the lead and lag lanes' copies
       of one start, sends every eighth block from the wrong superframe under a correct
       otuc_fs.
     - serious
     - Starts are paired by arrival within ``DESKEW_WINDOW``; a start held longer while
       another lane has none is dropped; the superframe must exceed twice the window.
     - bench ``test=marker`` (lane 3's first marker corrupted); bench ``test=deskew``
       (restarts at several block offsets with one lane at the skew limit)
   * - R2
     - Slip control on the next lane parks the latest lane at the target, so an early lane
       40 blocks ahead sits at 248 of 256 words and overflows on pointer lag or a short
       burst.
     - serious
     - The mean fill of the eight buffers is regulated; a lane with less than one block is
       never read; the skew limit is derived (16 blocks, see S2).
     - bench ``test=workload`` (one lane early by 16 blocks, no overflow)
   * - R3
     - A capacity run at full input overflows the top, whose reader takes 87.5 M blocks/s
       per lane against 106.25 M written.
     - serious
     - Capacity is counted over a full-rate burst of 1,100 cycles from steady state; the
       sustained limit (82.4% data, 112 Gb/s) is stated; overflow beyond it is an alarm.
     - bench ``test=capacity``; bench ``test=overflow`` (90% valid)
   * - R4
     - With seven dematchers and no queue, a long valid run finds dematcher 0 still busy.
     - serious if 7 is chosen
     - ``DEMATCHERS`` is 8; the RTL accepts 8 to 10 and the specification states that 7
       would need a block queue, which is not built.
     - not applicable at 8; the dematcher asserts that its input buffer is free
   * - R5
     - A reset of one domain jumps a Gray pointer by many steps in view of the other side,
       giving a false fill or stale reads.
     - serious
     - The buffer logic of both sides is held in reset while either pin is asserted, each
       side is released by its own clock, and the restart handshake runs before any
       write.
     - bench ``test=reset_dsp`` and ``test=reset_otn`` (pulses of 1 to 4 cycles at random
       phases); RTL assertions that each Gray pointer moves one step at most per cycle of its
       own clock (two per receiving cycle for the faster write side)
   * - R6
     - A toggle-based apply is faked by rst_apb_n or lost by rst_dsp_n.
     - serious
     - Four-phase level handshakes that act only on a rising request seen outside the
       receiver's reset; each receiver asks for a reload when its reset ends.
     - bench ``test=reset_apb`` and ``test=reset_dsp`` (apply once then rst_apb_n, apply
       twice then rst_dsp_n); Murphi configuration model
   * - R7
     - Loss of lock in one lane stops the reader, the others overflow, and after relock the
       blocks leave out of order.
     - serious
     - Loss of lock in any lane or any overflow drops frame alignment; every buffer
       restarts and deskew runs again.
     - bench ``test=lock_loss``; Murphi reassembly model
   * - R8
     - With each lane's two SRAMs side by side, the top's free area is four times what the
       top logic needs.
     - serious
     - One SRAM column at the east edge, pins west, a lane pitch of two SRAM heights and a
       strip for the top logic sized from its synthesis at 52%.
     - floorplan check in CI; top utilization in the placement run records
   * - R9
     - SRAM write hold fails at FF when the clock advance is set at SS.
     - serious
     - The advance is specified at FF: at least 25 ps ahead of the launching flops. Each
       lane's two write clocks hang on a buffer beside the lane's clock pin, fed from the pin's
       net, where they had hung on the top's register tree and trailed their launching flops
       by 254 ps at FF. Each read clock hangs behind a buffer of its own on the clk_otn net
       common to the registers that launch into the SRAM, at least three levels above their
       leaves. Every SRAM clock now leads at FF, the least by 11.7 ps (a read clock); the
       25 ps margin is still missed.
     - flat timing's sram_clock_lead_ff at FF (own script), run records Second full pass and
       Third full pass
   * - R10
     - Choosing ``DEMATCHERS`` on synthesized cells misses the placed count by about 14%.
     - minor
     - ``DEMATCHERS`` is set against the placed count with the growth measured on the
       first placed lane.
     - placement run record of the lane

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - rst_dsp_n during an apply, before the acknowledge, leaves the request high after the
       reset. The receiver ignores a request that was already high, and the sender cannot
       lower it without an acknowledge, so every later apply hangs.
     - serious
     - The clk_apb end of each handshake is reset together with its receiver, so an
       interrupted transfer is abandoned on both ends, and the receiver's reload is answered
       from idle. The suggested abort-and-retry was modelled and found to lose an apply
       (finding M4).
     - bench ``test=reset_dsp`` (rst_dsp_n during an apply); Murphi configuration model
   * - S2
     - Regulating the mean centres only a symmetric skew. One lane 30 blocks early sits
       7/8 of the skew above the mean, and a burst and the pointer lag take it past 256.
     - serious
     - The skew limit is derived for a single early lane: 16 blocks, and the deskew window
       is 128 cycles.
     - bench ``test=workload`` (single early lane) and ``test=deskew`` (single late lane)
   * - S3
     - A start found by the aligner reaches the buffer about 200 cycles later. A restart in
       between lets the old start block be written after the restart, and the reader
       pairs that lane with the wrong superframe for good.
     - serious
     - A start is reported when its tagged block is written, with its write address; after
       a restart each buffer begins at a superframe start; the accepted addresses go to the
       reader by handshake and it discards up to exactly those addresses.
     - bench ``test=deskew`` (lock loss in another lane just after a marker); Murphi
       reassembly model
   * - S4
     - After rst_apb_n clears the register file, a later rst_dsp_n reloads cleared values
       into the lanes, which then cannot relock while clk_otn still runs the old
       configuration.
     - serious
     - The applied configuration is a register of its own, changed only by an apply and
       cleared only when all three resets are asserted together. Every reload is served
       from it.
     - bench ``test=reset_apb`` (rst_apb_n then rst_dsp_n); Murphi configuration model

Faults found later
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A lane that relocks after its first start has a start address above zero. clk_otn
       can take the set while its copy of that write pointer is still older, the fill wraps
       to 511 words, and the reader reads unwritten words.
     - serious
     - ddm_rd_ctrl reads a fill above 256 words as empty.
     - Murphi reassembly model; bench ``test=lock_loss`` (start at 120 words)
   * - M2
     - A restart that interrupts the address handshake leaves address_ack high, and the next
       set is withdrawn before clk_otn takes it, which ends in a false overflow alarm.
     - moderate
     - The restart handshake waits until both address flags are low on both sides.
     - Murphi reassembly model; bench ``test=deskew`` (lock loss around acceptance)
   * - M3
     - A lane later than the superframe less the window pairs with the next superframe of the
       others and delivers wrong blocks with no alarm.
     - serious
     - The input contract limits skew to the window, and the specification states both
       ranges beyond it.
     - bench ``test=marker`` (a lane 17 blocks late never aligns and the buffers restart)
   * - M4
     - Abort-and-retry of a configuration transfer loses an apply when the reload level is
       still high as the sender answers it.
     - serious
     - See S1: the sending end is reset with its receiver, with no abort.
     - Murphi configuration model; bench ``test=reset_dsp`` and ``test=reset_otn`` (resets
       at many phases around APPLY)
   * - B1
     - ``otuc_data`` kept the last block for one cycle after a reset of clk_otn or clk_dsp
       while ``otuc_valid`` was already low.
     - minor
     - ddm_reasm resets its output data register.
     - bench ``test=reset_otn``
   * - B2
     - A lock loss in the cycle a deskew set completed was lost, and one lane then delivered
       the next superframe's blocks with no alarm.
     - serious
     - ddm_deskew does not accept a set in a cycle in which any lane loses lock.
     - bench ``test=deskew``
   * - P1
     - The top's strip, sized by cell area at 52%, cannot carry the top's vertical wiring.
       The lanes block M1 to M6 and the top has no horizontal layer above M6, so every
       vertical top wire runs inside the strip, and global route overflows by 110,825.
     - serious
     - The strip is 19.9 um wide, set by routing; the top's starting utilization is about
       30% of its free area against the 52% target, which stays open. An 8.3 um routing
       channel without rows beside the 11.6 um strip, which would have kept 52%, overflowed
       by 20,843 around the output select at mid-height.
     - run records Top clock tree and global route 1 and First full pass
   * - P2
     - The channel between lanes 3 and 4 has no rows, so the clk_dsp trunk from the west pin
       is one buffered wire of 200 ps, and the tree builder puts the top's registers 280 ps
       behind the lane flops to balance the lanes' published latency.
     - serious
     - Partly fixed. Two islands of four rows in that channel hold the trunk's buffers. The
       eight lane pins hang on a binary spine of BUFx16f buffers in the strip that halves at
       the centre of each group of lanes, so that every lane pin sees the same buffers and
       wire; a chain of BUFx12 buffers between the clock multiplexer and the register tree
       delays the top's registers to the lanes' registers (the lane pins' mean arrival plus
       the lane's 338 ps); and each lane's SRAM write clocks hang on a buffer beside its pin.
       Still open: the spine's
       long wires take nearly the same time at SS and FF (lane pins at 294.9 ps at SS and
       266.0 ps at FF in the third full pass), while the rx inputs' hold cells are about 2.6
       times slower at SS, so with the lanes' delay lines sized for 180 ps of the top's latency
       the rx inputs have no window left (setup -41.2 ps at SS and hold -14.2 ps at FF at the
       top's final stage); the rx budgets between the levels are to be shared out again
       against the spine's arrivals. The top's register tree still spreads over about 520 ps
       at SS, and insertion to the lane flops stays over 595 ps. In shift, where every tree
       hangs on clk_test, the delay chain puts the clk_dsp side about 268 ps after the clk_otn
       side at SS, which shows in the shift removal miss at the buffer reset synchronizer.
     - run records First full pass, Top on the routed lane views, Second full pass and Third
       full pass
   * - P3
     - Stitching moved each scan_out port to its chain's tail but left synthesis's tie-off
       buffer on the old net, which the netlist writer printed as a second driver of the
       port.
     - moderate
     - The final stage removes the loadless tie-off buffers and their tie cell.
     - scan shift check (``scan_drivers``) on the lane's final netlist (run record First full
       pass)
   * - P4
     - The top was built up to its detailed route on lane views from the lane's clock-tree
       database. The routed lane's abstract obstructs M1 to M6 from 0.031 um of its edges,
       the early one from 0.247 um, so the top's wiring may not fit the routed lane.
     - serious
     - Both abstracts now cover the lane's whole outline, inset by a rail width at its south
       and north edges, where the top's rails run half over the lane (a full outline shorted
       against the top's VSS rail). They are equal while the pins stay, and the top is built
       on the routed lane's views unless the early ones are asked for.
     - run records Top on the routed lane views and Second full pass
   * - P5
     - The lane's east-edge pins sit on adjacent M4 tracks: the lane's router left one spacing
       violation between the clk_dsp and wr_data[51] pins, and the top's router 204 violations,
       mostly shorts against the lanes' abstracts, at the lanes' east edges where the pins are.
     - serious
     - Fixed. On the routed lane views, with the strip spread and more capacity on the
       vertical layers, the top's detailed route ended with no violation. The M4 tracks on
       either side of the lane's clk_dsp pin are now free, and the lane's detailed route ended
       with no violation too.
     - run records First full pass, Top on the routed lane views and Second full pass
   * - P6
     - clk_dsp reached the latest lane flop 694.7 ps after its pin (at most 595) and the rx window
       was closed: setup -41.2 ps at SS and hold -14.2 ps at FF at the top, -95.7 and -44.3 ps
       flat. The rx inputs' hold cells (HB4xp67, RVT) took 913 ps at SS for 300 ps at FF, while
       the clock reached the rx flops through wires that change little between corners, and a
       trunk from the west pin took 71 ps of the window.
     - serious
     - clk_dsp enters beside the spine's root on the east edge, with no trunk. Each rx input
       has a line of SLVT BUFx4 (SS-to-FF ratio about 1.8) sized from its own hold slack, and
       the rx budgets are shared out again between the levels (specification, Budgets). At the
       lane's tree stage the lines took 25 to 29 stages an input and rx setup kept 23.3 ps.
     - run record Fourth full pass: the lane's rx inputs meet setup (+20.2 ps at SS) and hold,
       and the top's functional timing is met at every corner, flat as well; insertion is
       630.6 ps, still over 595
   * - P7
     - In shift, hold missed by 409.2 ps at SS into the synchronizers' first stages, removal by
       144.6 ps at the buffer reset synchronizer, and the scan entry flops stood 654.6 ps from
       the mean clk_test arrival (at most 500). The tree builder had balanced the multiplexers'
       test inputs against the scan entry flops with 20 delay buffers, and the chain that delays
       the top's clk_dsp registers put that tree about 268 ps after clk_otn's.
     - serious
     - The test inputs leave clk_test before the tree and return behind a trunk from the pin
       and a branch for each multiplexer, sized so that the three trees' mean register arrivals
       in shift agree; the scan entry flops come at most 420 ps before them. Hold into the first
       stages is cut in shift, since each first stage is off the chains and reaches only scan
       flops' D inputs, which scan_en deselects; the own check ``first_stages`` holds the
       netlist to that and fails on a bad netlist (tests/cases). The chain on the clk_dsp side
       stays, since the top's registers need about 270 ps beyond their own tree in both modes.
     - run record Fourth full pass: shift hold -29.9 ps at SS (from -409.2) on held data into
       scan flops' D inputs, still open; own check first_stages
   * - P8
     - clk_otn's tree is the tree builder's own: insertion 415.0 ps (at most 350), skew 106.2 ps,
       29 clock pins over 60 ps of slew at TT (up to 189.95 ps), and the SRAM read clocks lead
       their launching flops by only 11.7 ps at FF, where R9 asks for 25.
     - moderate
     - Partly fixed: the tree is now built to 50 ps of slew at SS, and its skew came to
       61.1 ps; insertion is 371.1 ps. A spine along the strip, and read clocks hung at the
       depth that gives 25 ps at FF, are still to be built.
     - run record Fourth full pass
   * - P9
     - The top grid dropped 7.48% on VSS and 3.71% on VDD (at most 2.5% at the top). A probe of
       the grid stage with the SRAMs at 1.5 mW put the worst at the lanes' supply pins, 3.57% on
       VSS at u_lane0 and 2.88% on VDD at u_lane7.
     - serious
     - Four M8 and M9 straps every 10 um and an M7 pair over each SRAM (specification, Power
       grid). The grid-stage probe reads 1.62% on VSS and 1.11% on VDD.
     - run record Fourth full pass (grid probe); the top's sign-off ir check is still to run
   * - P10
     - After routing, 5 pins in the lane and 51 at the top stood over the 320 ps slew limit at
       SS, and clock pins over 60 ps at TT, because repair aimed at the limits themselves and
       the engineering change stage can only swap threshold-voltage flavors.
     - moderate
     - Repair now aims 20% under the slew limit and 10% under the capacitance limit, and the
       trees aim at 50 ps at SS. The lane's electrical check passes, and the top has 2 pins
       over (from 51). Buffering in the engineering change stage, with an incremental route,
       is still open.
     - run record Fourth full pass
   * - P11
     - The lane's Liberty views read the rx inputs 54 ps better at SS (setup) and 30 ps better at
       FF (hold) than flat timing, and the top was closed against them.
     - serious
     - write_timing_model leaves the derates out, and the top derates a view's delay arcs but
       not its checks. Each input check of the views now takes the difference between its
       slack with and without the lane's derates (+56 ps at SS and +26 to +28 ps at FF on
       rx_amp[0] of the third pass's lane).
     - run record Fourth full pass: flat timing meets functional setup and hold at SS and TT
       (+5.9 ps and +18.0 ps at SS)
   * - P12
     - The functional SDC bounded every crossing by its source period: the read Gray pointer
       from clk_otn into clk_dsp got 1,428 ps, more than the 1,176 ps that keeps its bits
       apart, and held configuration from clk_apb got 10,000 ps.
     - moderate
     - Each crossing is bounded by the smaller of its two periods, which a Gray pointer needs
       and which is shorter than the request synchronizer behind any held data.
     - sign-off timing and constrained checks of the top
   * - P13
     - The top's strip stays at 19.9 um for its vertical wiring, 26.0% utilization against 52%,
       and the die misses its 183,000 um2 goal (187,930 um2), because eight 160-bit staged
       blocks run to the output select at mid-height.
     - serious
     - A third attempt distributes the select along the SRAM column as an OR chain, so that the
       centre sees two buses (design review P1). A review of the change found that synthesis
       flattens the chain and rebuilds each output bit as a balanced tree across both halves,
       so the placer pulls every lane's staging registers to mid-height; on the 19.9 um strip
       global route then needed 21 extra iterations where the old select needed 2. Each lane's
       link is now a module of its own, which synthesis keeps (ddm_reasm_link), so that only
       the final OR at the output register joins the two halves. On the kept links the strip
       at 52% (11.4 um) routes globally only with a reserve of 0.05 on M3, M5 and M7 (6,081
       overflow at the flow's 0.15, 48 at 0.10): the router gives M7 no capacity over the
       lanes, and the links and staging registers of lanes 6 and 7 sit below their SRAMs
       (403 to 461 um against 472 to 618 um), so their read data make the busiest crossing,
       949 nets at 491.5 um. The flow keeps 19.9 um, which stays open.
     - netlist check of the review (each link its own instance); strip trials at global route
       (run record Sixth full pass); no detailed route of the 11.4 um strip
   * - P14
     - A reset synchronizer asserts its output asynchronously into logic that resets
       synchronously. A reset pin that falls inside the setup window of a clock edge can reset
       some registers at that edge and not others, so ``otuc_valid`` can load 1 in the same
       cycle as part of ``otuc_data`` loads 0. Found by the review of the output chain; the
       zero-delay bench cannot show it.
     - moderate
     - The pin clears the first two stages of each reset synchronizer at once, and a third
       stage without a clear drives the output, so the reset of each domain asserts on the
       first clock edge after the pin falls and releases on the third edge after it rises. The
       logic behind takes it at a fixed edge, and a pulse of any length still holds it
       across two edges. A single cleared stage ahead of the output
       was rejected, because a pulse between two clk_dsp edges then reset the buffer logic for
       one edge only and a lane write in flight broke the write count (bench
       ``test=reset_otn``). A change after the RTL freeze.
     - bench ``test=reset_edge``, which drops rst_otn_n and rst_apb_n from 1 ps to nearly a
       period ahead of an edge and checks that otuc_valid and apb_pready are not reset at that
       edge; it fails on the earlier synchronizer. The gate-level runs from random starts then
       failed at the first edge (P20)
   * - P15
     - The lane's tree builder clustered registers with leaves far from them: one register
       86 um from its leaf (72.3 ps of clock-pin slew at TT, at most 60), and a leaf 113 um from
       its parent with no repeater, whose six registers came 15.9 ps after every other register
       of the lane. That leaf alone took the lane's skew to 94.5 ps (at most 80, 78.6 ps
       without it) and left hold at FF 9.0 ps short on three of its registers (fourth full
       pass).
     - serious
     - The clock-tree stage repairs the lane's tree on placement estimates, and the
       engineering change stage again on the routed tree: a register pin more than 40 um
       from its leaf moves to the nearest leaf of the same tree that is no later, and a tree
       wire slower than 20 ps (tree stage) or 35 ps (routed, at SS) gets a repeater halfway;
       hold buffers follow where hold still misses, and the changed nets are routed again
       (specification, Clock trees).
     - run record Release 1.0: the tree stage's repairs bring the routed lane to 76.6 ps of
       skew at SS (own script); 4 clock pins on one gated leaf still reach 122.65 ps of slew
       at TT (open). The engineering change stage no longer repairs trees, since each cell
       it added had the router go over the whole lane.
   * - P16
     - Each of the top's lane clock pins shared a net with two SRAM write clocks, 39 um of
       strip wire from its spine buffer, and saw 64.5 to 82.8 ps of slew at TT (at most 60);
       22 clock pins of the top were over the limit in all, the others registers at the end of
       leaf wires of up to 145 um (fourth full pass).
     - moderate
     - A buffer of its own beside each lane pin, the same for all eight, and the tree repairs
       of P15 at the top, which leave the spine, the SRAM clock buffers, the register delay
       chain and the clk_test trunk and branches alone. The lane pins' buffers and a buffer
       beside each register clock pin still over 50 ps at SS now stand in the tree stage.
     - the top's clocks check in the run Release 1.0, with no clock pin over 60 ps at TT
   * - P17
     - In scan shift the three trees run on clk_test, and held configuration from clk_apb
       registers into clk_dsp registers missed hold by 48.5 ps at FF on 148 endpoints (207
       within 8 ps). Every one was the D input of a scan flop, which the kit's SDFH Liberty
       checks only while SE is low, but the timer also applies the cell's unconditional hold
       arc.
     - moderate
     - In shift scan_en holds every scan enable high, so a scan flop takes its scan input and
       nothing at D reaches a register, and capture is not a mode of the block. Both shift SDCs
       cut hold from registers into the D inputs of SDFH flops, found by library cell, and keep
       setup there and hold from the input ports, into scan inputs, lockup latches, SRAMs and
       registers off the chains, and to outputs. The own check scan_enable holds each netlist to
       every scan enable, and every lane's scan_en pin, being driven from scan_en through
       buffers alone. Delay cells on the 207 endpoints were not used, since they cost area and
       functional setup for paths that do nothing in shift.
     - own check scan_enable on both levels, which fails on tests/cases/scan_enable_bad.v;
       sign-off's shift hold is met at every corner on the top of the run Release 1.0
   * - P18
     - The lane's scan chains, stitched by placement along thin bands, crossed the branches
       of different clock gates at nearly every hop, and the tree stage added 5,764 hold
       buffers (5.13% of cell area), 2,005 of them on the sign store's scan inputs alone.
       Their pins loaded M2, and the detailed route took 8,651 s at 8 threads.
     - moderate
     - The chains are stitched again after the tree is built, along its leaves, so 1,144 of
       11,880 hops change leaf. The tree stage adds 1,169 hold buffers (1.09%) and the
       detailed route took 4,476 s.
     - run record Sixth full pass (tree stage and detailed route); the own scan shift passes
       through all 24 restitched chains of the lane and all 204 of the top in the run
       Release 1.0
   * - P19
     - The global-route stage repaired timing and called global_route a second time in the
       same session, which routed nothing, so the nets of the cells that the repair added
       kept the first route's guides. The detailed router left 87 of them open on the lane
       and reported no violation; sign-off's lvs and parasitics checks found them.
     - serious
     - The repairs run inside an incremental global route, as in the engineering change
       stage.
     - the lane's detailed route in the run Release 1.0 left no net without wires. The 139
       open nets of that run were dropped later, by the engineering change stage (P22), which
       probably explains the sixth pass's 87 as well.
   * - P20
     - After the change of P14 every gate-level run of the lane from a random start failed at
       the first edge: the assertion of the top's write tracking that both SRAMs of a lane are
       never written in one cycle fired at 1 ns. The synchronizer's output stage holds its
       power-up value until the first edge after the pin falls, so the buffer logic read a
       released reset while the lane's write registers held random values.
     - minor
     - Every invariant of the RTL is judged only once its reset has been seen low at a clock
       edge. The flag and the invariants are simulation code outside synthesis.
     - sign-off's gate-level runs in the run Release 1.0, 10 of 10 on the lane and 24 of 24 on
       the top
   * - P21
     - The top's hold repair at global route brought the scan inputs to its margin, but once
       the legalized buffers were routed clk_test hold at FF read 18.1 to 31.0 ps short on 11
       to 16 scan inputs, which the scan entry registers' delayed clock (about 350 ps at FF)
       makes the longest hold paths of the top.
     - moderate
     - The top repairs hold again on the new route while it misses, up to three rounds: a
       second round of 41 buffers met it with 9.3 ps to spare. The lane keeps one round,
       since a second stopped the router with a heap underflow on a clock net with a
       non-default rule (GRT-0183).
     - the top's global route on early lane views before release 1.0; run record Release 1.0
   * - P22
     - The engineering change stage opens an incremental global route before its flavor swaps,
       so that the router can follow any cell it adds. With nothing added it reported that
       the routed wires stood, but ending the incremental route routed every net of a
       swapped cell again and dropped its detailed wires: 139 nets of the lane were left
       without wires and without parasitics, and sign-off's routing, lvs and parasitics
       checks failed, with hold -17.7 to -22.9 ps on paths through them.
     - serious
     - With no net changed the stage leaves the incremental route open, so every routed wire
       stands. Flavor swaps also guard hold at every loaded corner, not at FF alone.
     - run record Release 1.0: 0 nets without wires, and sign-off's routing, lvs and
       parasitics pass on the lane, whose hold is met at every corner
   * - P23
     - In release 1.0 every SRAM write clock led its lane's write-port registers at FF by only
       15.2 to 18.6 ps (at least 25), while at SS the worst lead was 93.6 ps (at most 100).
       The tree builder had spread the lane's 73 write-port registers over 30 ps at FF and
       38 ps at SS once routed, and the routed leads came 17 to 20 ps short of the chains'
       aim on estimates, so no chain length met both limits with margin.
     - moderate
     - The lane's tree stage puts a buffer ahead of the early write-port registers of each
       leaf until all come within 8 ps of the latest at FF. On release 1.0's placement they
       moved from 178.6 to 202.6 ps to 194.8 to 204.8 ps (derated), with the lane's skew
       unchanged at 56.6 ps. The top's chains stay sized against the earlier latency, which
       leaves the 16 ps as margin at FF.
     - own script flat timing in the run Release 1.1: every SRAM clock pin leads by at least
       27.8 ps at FF (met); at SS the write clocks lead by 123.4 to 125.8 ps (missed, P33)
   * - P24
     - Four lane clock pins read up to 122.65 ps of slew at TT once routed (at most 60). The
       worst register sat 37 um from its leaf and another 48 um, on a leaf wire shared by ten
       registers within 15 um of the buffer, so the tree repair's 40 um distance let the
       first stay and found no leaf for the second.
     - moderate
     - Pins farther than 30 um move to a near leaf that is no later, and one that no leaf
       can take gets a repeater of its own halfway, unless it comes within 25 ps of the
       tree's latest register, where a repeater had added 22 ps of skew on the first try.
     - sign-off's clocks check of the lane in the run Release 1.1: no clock pin over 60 ps at
       TT
   * - P25
     - The lane had 18 pins and the top 5 over the slew limit at SS once routed (worst
       367.4 ps and 347.6 ps, at most 320), with nearly the same slew at TT and FF. They are
       ends of long nets, whose routed wires came up to 40% slower than the global route's
       estimate, and the repair there aimed only 20% under the limit.
     - moderate
     - Electrical repair at global route aims 40% under the limit at both levels, and runs
       once more on the final route (P30).
     - sign-off's electrical check in the run Release 1.1: the lane passes; the top has 4
       pins over at SS, the worst _30517_/A1 at 343.7 ps
   * - P26
     - The functional SDC's 5,000 ps maximum input delay on scan_in counts from clk_test at
       the pin, so sign-off's port check, which counts from the scan entry registers' mean
       arrival (466 ps at SS), read it 466 ps short of the budget's 5,000 ps.
     - minor
     - The maximum is now 5,600 ps, the budget plus the entry registers' arrival with room
       for it to move. A larger maximum only tightens a path that had 4,400 ps to spare.
     - sign-off's sdc check of the top in the run Release 1.1: nothing fails
   * - P27
     - clk_otn reached its latest register 357.7 ps after the pin at SS in release 1.0 (at
       most 350). Its multiplexer, an AO22x2 in the L flavor, took 38.4 ps, and the routed
       spine runs 13 to 25 ps each, against about 10 ps on the estimates that the taps were
       balanced on.
     - moderate
     - The multiplexer takes the SL flavor and the spine's nets are routed at twice the width
       and spacing on M4 to M7, since release 1.1 on M5 to M7 (P29). A global route of
       release 1.0's tree with both read the latest
       clk_otn register 23.2 ps earlier (323.7 ps, derated). clk_dsp keeps its multiplexer
       and wires, since its lane pins must stay at least 195 ps after the pin for the rx
       window.
     - own script clock tree in the run Release 1.1: clk_otn 305.0 ps (met); the rule broke
       the detailed route (P29)
   * - P28
     - With the slew repair at 40% (P25), the lane's global-route stage read 113.5 ps of skew
       after repair (derated, 70.9 ps in release 1.0): its incremental routes rerouted every
       clock net whose pins the legalizer had moved, after all other nets, and with the tree's
       double spacing the first route had already taken one leaf's input wire 60% past its
       estimate (116 ps at SS), which put six dematcher registers 80 ps after the rest. A
       repeater on that wire in an incremental route of its own made it come back elsewhere.
     - serious
     - The stage holds registers and clock tree cells in place while it legalizes its
       repairs, and the lane's clock nets take the default rules, as the top's do. The same
       tree then reads 97.2 ps (derated), still above release 1.0's 70.9 ps, and hold meets
       after one round.
     - global route of the lane in the run Release 1.1 (97.2 ps, derated), and the own
       script clock tree there: 101.1 ps (missed, P31)
   * - P29
     - The spine's double-width wires break the kit's rule that shapes on M2 to M7 be
       rectangles where they meet the vias to the buffers' pins. With the rule on M4 to M7 the
       top's detailed route of the first release 1.1 run ended with 57 such violations on M4;
       with it on M5 to M7 the run Release 1.1 ended with 30 on M5 and M6, all on the otn
       spine's nets at x 280 um. Sign-off's drc check found there 25 markers of a width that
       is an even multiple of the minimum, which the kit forbids on M5 to M7 (M5.W.3, M6.W.3,
       M7.W.3), and 16 bends on M5, so a double width is illegal on those layers.
     - serious
     - The rule comes off the spine, which routes at the default width as the clk_dsp spine
       does, and the flow no longer makes such a rule; the SL multiplexer stays. clk_otn
       reached 305.0 ps with the rule in the run Release 1.1. A trial global route without it,
       on a tree stage that also padded the hold cells (P32), read the latest clk_otn register
       at 340.1 ps (derated), 16.7 ps later than with it, so clk_otn may come near its 350 ps
       once routed; the spine's repeaters are the next lever.
     - run Release 1.2: no width or bend marker on the spine, and clk_otn reaches its
       latest register 337.4 ps after the pin (own script, at most 350)
   * - P30
     - The global-route stage repaired slew and capacitance on the route from before its own
       buffers and the hold buffers were legalized and routed. On the lane's final route 38
       pins were over the Liberty limits, and in the first release 1.1 run the routed lane had
       26 pins over at SS, the worst 465.4 ps on a select net of ten loads driven by a BUFx2,
       whose routed wire was twice its half-perimeter.
     - moderate
     - The stage ends with one more electrical and hold repair on the final route, legalized
       and routed as the rounds before it (83 cells on the lane, 92 on the top).
     - run Release 1.1: no lane driver within 10% of the limit at the engineering change
       stage, and sign-off's electrical check of the lane passes
   * - P31
     - The lane's tree is balanced on placement estimates, and the global route takes the
       clock nets of the sign store's gated trees round the congested centre of the lane:
       clknet_0 of entry 13 read 9.8 fF of wire on estimates and 26.7 fF routed, with a
       detour of about 25 um north and back, and the entry trees' nets came out 2 to 3 times
       their estimates, while all clock nets together took 26% more wire. The latest register
       came 51 ps later than at the tree stage (365.0 to 416.1 ps, derated), and skew rose from
       56.6 to 97.2 ps. A trial with the clock nets on M5 and M6 alone read 101.9 ps, so the
       layer is not the cause.
     - serious
     - Open. Either the sign store's area gets more room at placement so that its clock
       nets route straight, or the tree is balanced again on the global route's parasitics.
     - open
   * - P32
     - The scan inputs' hold delay, about 300 ps at FF for each of 204 inputs, is placed
       beside their pins: at the strip's south-east corner 10 x 10 um held 62.5 um2 of cells at
       the tree stage and 76.4 um2 at global route (over 480 hold cells), under 78 of the south
       pins. The detailed route of the run Release 1.1 left 24 violations there (shorts, end
       of line and spacing), sign-off's routing and lvs checks found 8 shorts, and scan_in[69]
       missed hold at FF by 14.5 ps once routed.
     - serious
     - A trial with two sites of placement padding on each hold cell at the tree stage left
       the corner's cell area as it was (62.2 um2 in the 10 x 10 um). The tree stage now
       spreads each scan input's hold cells, in their order along the path, over the strip's
       south 40 um before legalizing them: on this run's placement the corner then held
       24.2 um2 at the tree stage and 41.9 um2 at global route (the global-route stage's 408
       hold buffers stand beside the pins), with hold met at global route. Spreading them
       again in each global-route round held it at 25.3 um2, but left hold at FF 5.2 ps short
       after the last round, so that stays out.
     - run Release 1.2: no violation at the corner, and lvs passes; hold at FF still misses
       by 9.0 ps on 4 scan inputs once routed (P36)
   * - P33
     - The top's SRAM write chains are sized from release 1.0's latency of the lane's
       write-port registers on its tree stage (293 ps at SS, 193 at FF). The routed lane of
       release 1.1 clocks them later: its global route added a buffer on the clock pin's net
       (16.5 ps at SS) and the detours of P31. The write clocks lead by 123.4 to 125.8 ps at
       SS, against at most 100, while every SRAM clock pin keeps at least 27.8 ps at FF.
     - moderate
     - Open. The chains take the routed lane's latency, read on the lane's final views.
     - open
   * - P34
     - The lane's dealer drives its 64 sign registers from gated leaf nets, and in the run
       Release 1.2 one leaf, clknet_4_11__leaf_u_deal.block_clk (a BUFx12 at (161, 14) um),
       reaches 11 registers spread from (147, 44) to (184, 13) um over 24.5 fF of wire. Three
       of them see 63.1 ps of clock slew at TT, against 60. The tree stage's clock repair
       found no nearer leaf of the same tree that is no later.
     - moderate
     - Open. The tree stage splits a leaf whose sinks spread beyond a set distance, or the
       dealer's sign registers are kept together at placement.
     - open
   * - P35
     - The lane's abstract covers its whole outline on M6 with one obstruction. At the top the
       router brings strip nets down from an M7 track at the lanes' east edge to M6, and the
       M6 landing of the via reaches into the obstruction: 6 shorts and 6 cut-spacing markers
       at x 264.44 to 264.56 um in the run Release 1.2, on lanes 0, 1, 3, 4 and 6, and 4 of
       sign-off's V6 spacing markers. An engineering change that routed the nets again went
       over the whole top and was stopped for lack of memory.
     - serious
     - Open. A routing blockage on M6 and M7 over the last 0.3 um of each lane's east edge,
       or the lane's obstruction shrunk by the pin-access margin, before the top's global
       route.
     - open
   * - P36
     - The global-route stage meets hold at FF on the scan inputs' paths, but their routed
       wires are faster than its estimates: in the run Release 1.2, scan_in[96] and 3 more miss
       hold at FF by up to 9.0 ps once routed, after the engineering change stage's flavor
       swaps (12.9 ps before them).
     - moderate
     - Open. The global-route stage's hold repair keeps a margin on the scan input paths of
       at least the routed difference.
     - open

Clock plan review
-----------------

The revised clock plan (specification, Clock trees and Budgets) was reviewed before the
fourth build by a reviewer who had only the requirements and the specification. The
reviewer worked the rx window, the insertion and the arrivals under clk_test through with the
specification's figures. Findings, with what became of each:

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 41

   * - #
     - Failing case
     - Severity
     - Disposition
   * - C1
     - The plan put the lane's latest flop about 400 ps after its pin, which with P at SS gives
       about 624 ps against the 595 ps target.
     - serious
     - The 400 ps was a round figure. The lane's own clock-tree script measured 363.0 ps in the
       third full pass, which gives about 587 ps. The fourth pass's figure decides it.
   * - C2
     - Lane flops from 298.6 to about 400 ps spread more than 80 ps.
     - moderate
     - Same cause as C1. The lane's tree stage reads 71.6 ps of skew at SS.
   * - C3
     - With budgets of 620 and -115 ps only 28 or 29 stages work, with 14.5 ps of setup, and a
       spine whose SS and FF arrivals are nearly equal meets only one of the limits on P.
     - moderate
     - The budgets became 630 and -100 ps with P from 195 ps (SS) to 235 ps (FF), which leaves
       30 ps of setup and 19 ps of hold for 28 stages, and each line is sized from its own
       input's slack.
   * - C4
     - The slack formulas held the flop's setup (26 ps) and hold (5 ps) without stating them.
     - minor
     - The table states them.
   * - C5
     - One figure of L for every rx flop: an rx flop 15.7 ps early at SS would miss setup.
     - moderate
     - Each line is sized from its own input's slack, and the tree stage's timing covers each
       rx flop.
   * - C6
     - The hierarchical and flat results of the third pass differ by more than the margins.
     - moderate
     - Cause found and fixed (P11).
   * - C7
     - P was given raw in one place and derated in another, and 280 - 71 is 209 ps, not 230.
     - minor
     - The specification gives both, and about 212 ps at SS and 216 ps at FF after the move.
   * - C8
     - The write clocks' lead was given as 25 ps at FF in one place and most of the lane's
       latency in another.
     - minor
     - The specification gives one lead, from the write clock's place beside the lane pin.
   * - C9
     - The scan entry flops stand between 301 and 540 ps before the trees in shift, depending
       on which arrival is taken.
     - minor
     - The flow now delays the entry flops' tree until they come at most 420 ps before the
       trees' mean arrival in shift.
   * - C10
     - Under clk_test, crossing paths need 160 ps or more of clock-to-output and wire against
       trees balanced only at their means.
     - moderate
     - Hold into the synchronizers' first stages is cut in shift, with the structural check
       first_stages behind it (P7).
   * - C11
     - The chain that delays the top's clk_dsp registers is made of cells, so at FF the top's
       registers come about 50 ps earlier against the lanes' than at SS.
     - minor
     - Left as it is. Hold on the top-to-lane paths is repaired at FF by the flow.
   * - C12
     - The lane is 3.86:1 where about 3.5:1 is asked, and the specification's 5.6:1 figure
       did not follow from its own table.
     - minor
     - The figure is corrected (5.7:1 for a lane 55.2 um tall). The outline stays, since the
       10.5 um channels carry the top's grid and wiring between the lanes.

Second clock plan review
------------------------

The clock plan of release 1.0 (specification, Clock trees and Budgets: the spines and taps,
the SRAM clock window and the counted pins) was reviewed again by a reviewer who had only the
requirements and the specification. The reviewer worked insertion, skew, the SRAM clock
leads, the rx window, the arrivals under clk_test and clk_otn through by hand. The rx window
and clk_otn's insertion close on the plan's figures. Findings, with what became of each:

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 41

   * - #
     - Failing case
     - Severity
     - Disposition
   * - K1
     - The insertion closes by 8.5 ps on third-pass figures, and the target does not say
       whether the derates apply: read with the 5% late derate, 586.5 ps becomes 615.8 ps.
     - serious
     - The specification now states that the clock targets are read on raw arrivals at SS in
       functional mode. The own check measures the insertion on each pass: 583.9 ps to the latest lane flop in the run Release 1.0, 11.1 ps inside.
   * - K2
     - The rx window bounds the spine only from below at SS and from above at FF, so a spine
       at its FF ceiling gives 605.8 ps of insertion.
     - moderate
     - The spine's delay is not a free figure: sign-off times the rx inputs at both corners
       on each pass, and the own check gives the insertion. Left as it is.
   * - K3
     - The top's clk_dsp registers are aimed at the lanes' mean, 66 ps before the latest lane
       register, so a top tree 80 ps wide could leave 106 ps of skew across lanes and top.
     - moderate
     - The top's registers sit behind taps with a tree each and span far less than 80 ps.
       The own check reads the skew across lanes and top on each pass: 86.2 ps across lanes and top and 76.6 ps within a lane in the run Release 1.0.
   * - K4
     - The skew definition left derates, mode and grouping open: two lane registers 80 ps
       apart raw are 112.3 ps apart read with the derates.
     - moderate
     - The specification now gives raw arrivals at SS in functional mode, each clock on its
       own, with clk_apb at the top's 80 ps.
   * - K5
     - The chains of cells that delay the top's clk_dsp registers, the shift branches and the
       output register's tap are balanced at SS against spines of wire and lane trees, so at
       FF the top's registers come 31 to 43 ps early against the lanes'.
     - minor
     - As C11: hold across the lane boundary is repaired at FF by the flow and timed by
       sign-off at every corner. Left as it is.
   * - K6
     - The SRAM window holds only for a chain ratio between SS and FF of 1.665 to 1.854 and a
       narrow spread of the write-port registers. A chain that scales like the lane tree
       leads by 123 ps at SS, and a read chain started on a spine net trails its registers.
     - serious
     - The flow sizes each chain at FF and reports its lead at SS, and the own check flat
       timing judges each of the 32 pins at both corners and fails outside the window:
       in the run Release 1.0 every pin stayed within 100 ps at SS (93.6 ps at the worst), and 17 of the 32 led by only 15.2 to 24.0 ps at FF, because the write chains were sized on the lane's early views (open). Read chains start on the lowest clk_otn net common to their registers.
   * - K7
     - The lead is raw, and 25 ps raw is 7.0 ps read with the derates, below the 8 ps hold
       uncertainty.
     - minor
     - The lead is a scheduling window, not a hold check. Hold into the SRAMs is timed by
       sign-off with the derates and the uncertainty at every corner, on the SRAM Liberty's
       own hold arcs. Left as it is.
   * - K8
     - The shift arrival figures of the third pass disagree (850 against 886 ps) and are not
       given for the revised spine.
     - minor
     - Sign-off's port check judges the scan entry registers against the trees' mean arrival
       on each pass (within 500 ps). The clocks check of the top, which holds the registers on port paths to it, passed in the run Release 1.0.
   * - K9
     - Hold in shift across trees and at the scan ports has no budget.
     - moderate
     - The shift SDC cuts hold into the synchronizers' first stages (P7) and into the scan
       flops' D inputs (P17), each behind an own structural check. The scan ports are timed
       against clk_test at the pin with a minimum delay of 0, and the flow repairs hold on
       them at global route, in rounds since P21.
   * - K10
     - clk_otn's insertion has no derivation.
     - minor
     - Measured by the own check on each pass: 357.7 ps in the run Release 1.0, 7.7 ps over (open).
   * - K11
     - The OTUC outputs have no hold budget.
     - moderate
     - The interface gives none. The specification now states that hold at the OTUC pins is
       checked with a minimum output delay of 0, as the SDC sets it.

Third clock plan review
-----------------------

The changes to the clock plan after release 1.0 (the balanced write-port registers, the
repeaters on far lane clock pins, and clk_otn's multiplexer and spine wires, design review
P23, P24 and P27) were reviewed by a reviewer who had only the requirements and the revised
specification, while release 1.1 was being built. The reviewer worked the insertion, the
skew, the SRAM clock window, the rx window and the arrivals in shift through by hand. The rx
window and the clk_dsp insertion close on the specification's figures, and the SRAM window
closes at about 31 to 34 ps at FF if routing loses no more than in release 1.0. Findings,
with what became of each:

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 41

   * - #
     - Failing case
     - Severity
     - Disposition
   * - L1
     - The write clocks lead at FF by about 51 ps on estimates only because their chains are
       still sized against the earlier 193 ps. Resized to the balanced latency with the
       35 ps aim, the routed lead would fall back to 15 to 18 ps.
     - moderate
     - The chains stay sized against 193 ps on purpose, and the specification says that the
       balance is kept as margin for the routed wires. The own check judges every pin on the
       routed levels. Hold into the SRAMs is timed by sign-off with the derates and the
       uncertainty at every corner (K7).
   * - L2
     - The sentence on what the 75 ps window must hold was stated wrongly, and the lead from
       the earliest register is judged only at FF.
     - moderate
     - The specification now says that the window holds the registers' spread together with
       the growth of the lane's latency from FF to SS less that of the chain. Hold at SS and
       TT into the SRAMs is timed by sign-off. Left as it is otherwise.
   * - L3
     - A far pin within 25 ps of the tree's latest register gets no repeater, and a late pin
       at the end of a long leaf wire is exactly the case that failed in release 1.0.
     - serious
     - On release 1.0's placement two pins stayed so (31.5 and 31.1 um from their leaves),
       neither of them over the slew limit in release 1.0. Sign-off's clocks check of the lane
       in release 1.1 shows whether they pass. Where one does not, the proposed fix, a second
       leaf buffer beside the pin driven from its leaf's own input net, is the next change
       (open).
   * - L4
     - The repeater's cell is not named, and a repeater slower than 25 ps would make its pin
       the latest.
     - moderate
     - The repeater is the tree's own BUFx12 in the SL flavor, about 17 to 20 ps at SS at one
       register. The lane's skew at the tree stage stayed at 56.6 ps with the repeaters, and
       the own check measures skew and insertion on the routed lane.
   * - L5
     - The order of the lane's repairs is not stated, and a register moved after the balance
       could undo it.
     - moderate
     - The flow moves far pins and adds repeaters first, then balances the write-port
       registers, then stitches the chains and sizes the rx delay lines, and then repairs
       setup and hold. The specification now states that order.
   * - L6
     - The insertion and P rest on the third pass, which may not have had the buffer beside
       each lane pin.
     - moderate
     - Release 1.0 had those buffers and measured 583.9 ps of insertion, and sign-off timed the
       rx inputs at both corners. Release 1.1 measures both again.
   * - L7
     - clk_otn's saving is not stated, and the wide wires start after the output register's
       chain is sized, so that register may become the latest.
     - moderate
     - As predicted, a global route of release 1.0's tree with both changes read the output
       register (otuc_data_reg[1]) as the latest, at 323.7 ps derated against 346.9 ps
       before. The own check measures the routed figure in release 1.1.
   * - L8
     - The skew budgets lack the lane's earliest arrival and the top's spread.
     - moderate
     - The own check reads skew within each lane and across lanes and top on each pass (76.6
       and 86.2 ps in release 1.0). Left as it is.
   * - L9
     - The SRAM clock pins are left out of the skew, and the window would allow a write clock
       122 ps ahead of the lane's latest register.
     - minor
     - Each SRAM clock pin stands outside the register skew only with its own window at FF
       and SS, which the own check judges pin by pin. The skew with the SRAM pins counted is
       not reported.
   * - L10
     - The shift arrivals close only on an underived 850 ps, and the 500 ps limit's purpose
       and corner are not given.
     - moderate
     - Sign-off's port check judges the scan entry registers against the trees' mean arrival
       in shift on each pass (K8). Left as it is.
