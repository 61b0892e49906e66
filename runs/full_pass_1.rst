First full pass: the lane to sign-off, the top to detailed route
=================================================================

The lane went from placement to GDS, its hand-off views and ``signoff run``; the top went
from its floorplan to detailed route on the lane's early views and stopped there, since its
final stage needs the routed lane's views and those differ from the early ones (below).
Flow inputs are those of commit d34800b. The lane ran at 10 threads and the top at 4, side
by side. Figures are from this run unless a section names another.

Lane: placement, clock tree and global route
--------------------------------------------

The lane was placed again with two changes: a density of 0.62 (0.68 before), so that cells
spread close to the lane's 60% utilization instead of clustering, and the placer's
routability mode, which found no congestion and inflated no cell. scan_en is now buffered
in the place stage.

.. code-block:: text

   ddm_lane placed
     core 17327.1 um2, utilization 60.0% (cells, taps and macros)
     cells 66947 (10340.6 um2), taps 1746, macros 0
     flops 11880, of which scan 11880
     Vt: LVT 14581, RVT 38533, SLVT 13833 (20.7% of cells)
     setup at SS: no failing endpoint
   ddm_lane clock tree, after repair
     setup and hold met at SS and FF
     ss clk_dsp  11880 registers  insertion min 313.5  mean 332.9  max 365.7 ps  skew 52.2 ps
     ff clk_dsp  11880 registers  insertion min 199.0  mean 213.4  max 246.7 ps  skew 47.6 ps
     hold buffers: 5472 BUFx2, 398.91 um2 (3.56% of 11192.6 um2 of standard cells)
   ddm_lane global route, after repair
     setup met at SS and FF; hold at FF -1.3 ps on 2 endpoints
     ss clk_dsp  11880 registers  insertion min 335.2  mean 368.8  max 423.8 ps  skew 88.6 ps
     ff clk_dsp  11880 registers  insertion min 211.8  mean 240.8  max 293.0 ps  skew 81.2 ps
     hold buffers: 6305 BUFx2, 459.63 um2 (4.08% of 11255.6 um2 of standard cells)
     overflow 0

The tree's skew fell from 116 ps (lane clock tree and route 1) to 52 ps at SS, and rose to
88.6 ps once the global route's parasitics replaced the placement estimate: the latest
register, in dematcher 7, is 55 ps later there than at the tree stage. The skew target is
80 ps.

Lane: detailed route
--------------------

The router ran with the global-route adjustments M2 0.55, M3 0.5, M4 0.3, M5 0.2 and M6
0.2 and a bound of twelve iterations.

.. code-block:: text

   pin access                          8 min
   iteration 0   21,703 violations   42 min
   iteration 1    2,758 violations   60 min
   iteration 2    1,950 violations   44 min
   iteration 3       36 violations   22 min
   iteration 4       10 violations    2 min
   iteration 5        9 violations    2 min
   iteration 6        9 violations    1 min
   iteration 7        1 violation    21 min
   iterations 8 to 11, 1 violation each, under a minute each
   in all 3 h 17 min (12,372 s for the stage), 22 to 25 GB

   the one left:
   violation type: Metal Spacing
     srcs: net:clk_dsp net:wr_data[51]
     bbox = (260.7370, 33.7200) - (260.9280, 33.7440) on Layer M4

   after iteration 1:
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     79      0     24      0     11      0
   EOL                  0    130     18      0     41      0      2      0      0
   Metal Spacing       68     46    308      0    104      0     13      0      5
   Recheck              4    363    281      0     33      0      0      0      0
   Short                0     70     68      0     79      0      2      0      0
   eolKeepOut           0    759     74      0    167      0      9      0      0

The first pass left 21,703 violations, against 30,177 in lane clock tree and route 1, and
took 42 minutes at 10 threads, against 62 at 8. Most of those were on M2 (5,301 end-of-line
keep-outs, 4,334 rechecks, 1,228 shorts), and the first three passes cleared them. The one
violation left is between two pins on the lane's east edge: the clk_dsp pin at mid-height
and the wr_data[51] pin on the next M4 track, 24 nm apart at their ends. The router cannot
move pins, so it needs a free track on each side of clk_dsp in flow/pins_ddm_lane.tcl, which
reruns the lane from its floorplan.

Top: the strip's width
----------------------

The top's global route had overflowed by 110,825 with its strip at 52% (11.6 um). Two
floorplans were judged at global route, with three congestion iterations, on placements
made with the lane's clock-tree views of lane clock tree and route 1:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die
     - Overflow
     - Where
   * - 11.6 um strip at 52% (top clock tree and global route 1)
     - 290.1 x 630.7 um
     - 110,825
     - M3, M5 and M7 along the whole strip
   * - 11.6 um strip beside an 8.3 um routing channel without rows
     - 298.4 x 630.7 um
     - 20,843
     - 16,131 of the 19,422 vertical overflows between y = 250 and 300 um, around the
       output select at mid-height
   * - 19.9 um strip of rows
     - 298.4 x 630.7 um
     - 95
     - 

The channel gives the long wires their tracks but not the select's dense cluster, whose
pins and short vertical wires stay inside 11.6 um. The strip is now 19.9 um of rows
(strip_min_width), and the top's starting utilization is about 30% of its free area,
against the 52% target.

Top: placement, clock tree and global route
-------------------------------------------

.. code-block:: text

   ddm_top placed
     cells 27341 (4275.7 um2), taps 9358, macros 24
     flops 5095, of which scan 4705
     Vt: LVT 6726, RVT 18028, SLVT 2587 (9.5% of cells)
     setup at SS: clk_dsp WNS -90.0 ps, TNS -479.7 ps, 38 of 4698 endpoints failing;
                  clk_otn, clk_apb and clk_test met
   ddm_top clock tree, after repair
     setup ss clk_dsp   WNS   -29.4 ps  TNS   -156.8 ps   16 of 4698 endpoints failing
     hold  ff clk_dsp   WNS  -198.3 ps  TNS -25379.1 ps  252 of 4698 endpoints failing
     ss clk_dsp   1570 registers  insertion min 462.4  mean 904.6  max 1025.8 ps  skew 563.4 ps
     ss clk_otn   2633 registers  insertion min 297.7  mean 408.4  max  622.0 ps  skew 324.3 ps
     ss clk_apb    704 registers  insertion min 228.6  mean 231.2  max  233.7 ps  skew   5.2 ps
     ss clk_test   204 registers  insertion min 335.2  mean 391.3  max  434.5 ps  skew  99.3 ps
     hold buffers: 691 BUFx2 and 4751 HB4xp67, 535.26 um2 (10.68% of 5011.3 um2)
   ddm_top global route, after repair
     setup ss clk_dsp   WNS   -38.3 ps  TNS    -66.5 ps    4 of 4698 endpoints failing
     setup ss clk_otn   WNS   -30.7 ps  TNS    -31.5 ps    2 of 5440 endpoints failing
     hold  ss clk_dsp   WNS   -11.3 ps  TNS    -24.7 ps    5 of 4698 endpoints failing
     hold  ff clk_dsp   WNS  -164.5 ps  TNS -19615.0 ps  207 of 4698 endpoints failing
     hold  ff clk_otn   WNS   -25.5 ps  TNS   -298.7 ps   33 of 5440 endpoints failing
     ss clk_dsp   1570 registers  insertion min 423.8  mean 886.5  max  980.1 ps  skew 556.3 ps
     ss clk_otn   2633 registers  insertion min 322.5  mean 437.4  max  621.5 ps  skew 299.0 ps
     hold buffers: 2231 BUFx2, 1 BUFx2 SLVT and 4698 HB4xp67, 642.19 um2 (12.43% of 5166.1 um2)
     overflow 0

   Layer   Resource   Demand   Usage (%)   Overflow
   M2       1293352    85608      6.62%     0
   M3       1517443   327481     21.58%     0
   M4       1139105    57388      5.04%     0
   M5       1123223   290915     25.90%     0
   M6        774407    34934      4.51%     0
   M7        792760   155489     19.61%     0

The top routes globally with no overflow. The worst setup path at placement runs from
lane 0's sts_lock, 224.8 ps after the lane's clock pin, through six wire buffers (400 ps) up
the strip to the restart logic; the wider strip moved the SRAM column and the north logic
8.3 um further east.

The clk_dsp tree is far from its targets. Its path at SS after the tree:

.. code-block:: text

     4.9    4.9 ^ clk_dsp (in)
    23.6   28.5 ^ u_dsp_clock_mux/wire2836/Y (BUFx12f_ASAP7_75t_SL)
   170.3  198.7 ^ u_dsp_clock_mux/wire2835/Y (BUFx12f_ASAP7_75t_SL)
    30.4  229.2 ^ u_dsp_clock_mux/mux/Y (AO22x2_ASAP7_75t_L)
    ...   361.6 ^ clkbuf_1_0_2_dsp_clock/Y (BUFx12_ASAP7_75t_SL), 4 lane pins
   120.0  481.6 ^ u_lane0/clk_dsp (ddm_lane)            lanes 3 and 4: 416.6 and 417.1
    ...
    60.5  321.3 ^ delaybuf_0_clk_dsp/Y                 13 delay buffers, 277 ps
    20.4  597.9 ^ clkbuf_regs_0_clk_dsp/Y
   204.9  963.7 ^ clkbuf_3_2_1_dsp_clock_regs/Y (fanout 12)
   152.8 1116.5 ^ clkbuf_leaf_27_dsp_clock_regs/Y (fanout 19)

- The west pin reaches the multiplexer in the strip through one buffered wire of 270 um
  (200 ps), since the channel between lanes 3 and 4 has no rows for a trunk.
- Each of two buffers drives four lane pins over up to 150 um of spine, so the lane pins
  arrive between 417 and 482 ps, and the lane flops about 330 ps later.
- The tree builder balances the top's registers against that with 13 delay buffers, and
  the register tree itself spans the strip's 620 um height in stages of up to 205 ps. The
  top's registers end at a mean of 887 ps at global route.

The hold misses that remain at FF are at the rx inputs of the lanes, whose budgets count
from the clock at the pin and meet lane flops about 700 ps later at FF. Repair at the tree
stage ran into its 50% limit with 4,751 delay cells, and the global-route stage's repair
did not free the delay cells.

Top: detailed route
-------------------

.. code-block:: text

   iteration 0   24,663 violations   44 min
   iteration 1    6,199 violations   45 min
   iteration 2    5,345 violations   23 min
   iteration 3      974 violations   15 min
   iterations 4 to 12: 492, 320, 292, 270, 256, 238, 230, 215, 207
   in all 2 h 41 min at 4 threads (10,477 s for the stage), 14 to 16 GB

   after iteration 12:
   Viol/Layer          M2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      1      0      1      0      0      0
   Metal Spacing        0      1      0      1      0      1      0      2
   Short               26     29      0     30      0     28     73      0
   eolKeepOut           0      0      0      3      0      6      5      0

204 of the 207 violations lie within the lane column, between x = 259 and 265.2 um, at the
lanes' east edges where the top meets the lane pins (M4, one track apart): top wires short
against a lane's abstract (inst:u_laneN) or the lane's VSS on M6, for example
clknet_1_0_0_clk_test against u_lane4 and VSS at (259.25, 341.50) on M6. The abstract
obstructs M1 to M6 over the whole lane but for the pins, so reaching 64 write-data pins on
adjacent tracks leaves the router no room. Three violations are in the strip.

.. image:: img/ddm_top_route_full1.png
   :width: 300

The routed top (flow/pictures.tcl with PICTURE_DB=5_route, since the top has no final
database): the clk_dsp trunk runs through the channel between lanes 3 and 4, and the strip
and SRAM column east of the lanes carry all of the top's wiring. The top's congestion picture
(1.4 MB) is not committed; its global route had no overflow.


Lane: final stage, views and GDS
--------------------------------

The final stage removed the 24 loadless scan_out tie-off buffers, filled, and extracted
(317 s); the GDS merge took 16 s; the views took one session a corner.

.. code-block:: text

   ddm_lane final, extracted
     setup met at SS, TT and FF
     hold  ff clk_dsp   WNS    -1.0 ps  TNS   -1.8 ps   2 of 23938 endpoints failing
     ss clk_dsp   11880 registers  insertion min 309.6  mean 334.5  max 394.9 ps  skew 85.3 ps
     tt clk_dsp   11880 registers  insertion min 238.0  mean 259.2  max 317.0 ps  skew 79.0 ps
     ff clk_dsp   11880 registers  insertion min 199.6  mean 219.2  max 275.5 ps  skew 75.9 ps
     hold buffers: 6305 BUFx2, 459.63 um2 (4.08% of 11253.8 um2 of standard cells)

.. image:: img/ddm_lane_route_full1.png
   :width: 640

.. image:: img/ddm_lane_congestion_full1.png
   :width: 640

The routed lane and its global-route congestion (flow/pictures.tcl).

The routed lane's abstract LEF differs from the early one that the top was built on: its
obstructions on M1 to M6 run from 0.031 um to 67.469 um of the lane's height, the early
one's from 0.247 to 67.253 um, since the routed lane has wires in its core margin. The top's
final stage compares the two and stops, so the top must be placed again on the routed views.
Writing both abstracts over the lane's whole outline would keep them equal.

Lane: sign-off run
------------------

``signoff run signoff/ddm_lane.toml --record`` took 25 minutes and ended SIGNOFF FAIL. Most
failing checks failed only on pending rows that no longer had anything under them; those
rows are gone. What fails on the design:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Finding
   * - gatesim
     - seed 1 of three random starts fails at 1 ns, the first clock edge, on the synthesized
       and the final netlist alike: the top's ddm_wr_track assertions (``both SRAMs written in
       one cycle``, ``lane write address differs from the write count``) see the lane's
       outputs before any reset has acted. Seeds 2 and 3 and all ones pass. The bench's
       resets started low and never fell, so the reset synchronizers' asynchronous reset
       acted only at the first clock edge, and a random start left them released until
       then. With the resets starting high and falling at 0.1 ns (commit a8fa92b),
       ``signoff run --only gatesim`` on the lane passed all four runs of each netlist.
   * - mutants
     - 25 of 30 in the lane's own draw (83.3%, at least 85%), 70% in control logic.
       Survivors include test_mode stuck at 0 at a clock gate's SE and lane_rst_n stuck at 1.
   * - slack
     - setup met everywhere (worst +108 ps at SS in func). Hold at FF in func -1.0 ps on 2
       endpoints (a scan input in dematcher 7). Hold in shift -247 ps at SS on 158
       endpoints, from rst_n to lane_rst_n_reg and other inputs.
   * - electrical
     - 90 pins over the 0.32 ns slew limit at SS, all clock-gate SE pins (1.778 ns):
       test_mode's net is held by case analysis in both modes and was not buffered.
   * - sdc
     - the rx_* budgets count from the clock pin, but the locked limits count from the mean
       register arrival (312 ps at SS): [-0.1925, 0.4925] ns against it, where
       [0.12, 0.805] is needed. The shift SDC's port budgets also count from the pin.

Passing on the design: equiv, rtl, structure, crossings, placement, grid, routing (no open or
short), IR drop (0.15%, 1.04 mV, supplies on the lane's M6 pins), DRC (0 in the 38 of 189
windows that the deck ran on; 23,031 markers in 14 rules that sign-off leaves unjudged),
LVS (a trace of the GDS's metal and vias to the cells' pins: ASAP7 has no LVS deck),
corners, parasitics, clocks, constrained, exceptions, bench (5 of 5), coverage (100% and
100%) and size. Figures: 75,664 cells, 11,254 um2 of cells in 17,327 um2 of core (65.2%),
404,760 um of wire, 29.9 mW on the workload (7.4 mW of clock), clock latency 312 ps and skew
82 ps at SS by sign-off's measure. runs/signoff.csv holds its figures.

The run was repeated with the stale rows removed, on the same build and the old bench: it
ended SIGNOFF OPEN, 22 checks passed, with mutants, gatesim, slack, electrical and sdc open
and every figure within 2% of runs/signoff.csv. gatesim then passed alone with the
corrected bench.

Own scripts on the lane
-----------------------

.. code-block:: text

   PASS hold_buffers_ss_func 4.08% 8% (6305 buffers, 459.63 of 11253.8 um2, hold worst +12.7ps TNS 0.0ps)
   PASS hold_buffers_ff_func 4.08% 8% (6305 buffers, 459.63 of 11253.8 um2, hold worst -1.0ps TNS -1.8ps)
   PASS hold_buffers_ss_shift 4.08% 8% (... hold worst +40.7ps)     and tt_func, tt_shift, ff_shift
   PASS slvt_share 20.9% 35% (15835 of 75664 cells in ddm_lane)
   PASS utilization 58.2% 58% (netlist cells at the start, 65.1% with the flow's cells)
   PASS insertion_clk_dsp 376.1ps 595ps (from the ddm_lane pin)
   FAIL skew_clk_dsp 81.3ps 80ps (worst in ddm_lane of 1)
   PASS scan_drivers 0 0
   PASS scan_shift 24 24
   PASS scan_flops 11880 11880
   PASS scan_length 495 500

The scan shift on the final netlist confirms the final stage's removal of the second
scan_out drivers (design review P3). The hold-buffer script reads hold in shift mode as met,
where sign-off reads -247 ps: it keeps the SDC's own port budgets, which count from the
clock pin.

Next
----

- Lane: a free M4 track on each side of the clk_dsp pin; test_mode buffered like scan_en;
  rx and shift-mode budgets counted from the mean register arrival, as the locked limits
  count them; both abstracts over the lane's whole outline. Each of these reruns the lane
  from its floorplan or placement, about four and a half hours to GDS at 10 threads.
- The gatesim miss at seed 1, then the lane's mutant survivors.
- Top: placed again on the routed lane's views; the pin access at the lanes' east edges
  (wider pin spacing or pins on two layers); the clk_dsp trunk and balance (design review P2);
  hold at the rx inputs, which the clock's insertion sets.
- The top's own scripts and sign-off run once it has a final database.
