Fourth full pass
================

Both levels went through the flow again with the fixes of the third pass's reading: the lane
from its floorplan (its synthesis was unchanged), the top from synthesis, the top on early
lane views up to its detailed route and on the routed lane's views from its engineering change
stage on. The lane ran at 10 threads up to its views, the top at 6 from synthesis to its
detailed route. Flow inputs are those of commit 9ef0321 (RTL, constraints and flow), except
where a section names another.

What changed since the run Third full pass
------------------------------------------

* Lane: each rx input has a delay line of SLVT BUFx4 sized from its own hold slack, behind a
  BUFx6f SLVT input buffer, and the rx budgets at the lane pin are 630 ps and -100 ps
  (specification, Budgets). Electrical repair aims 20% under the slew limit and 10% under the
  capacitance limit, and the tree aims clock pins at 50 ps at SS.
* Lane views: each input check takes the lane's derates (design review P11).
* Top clocks: clk_dsp enters beside the spine's root on the east edge, with no trunk; the
  clock multiplexers' test inputs hang on a clk_test trunk behind branches that balance the
  three trees in shift; the scan entry registers come at most 420 ps before them.
* Top constraints: each crossing bounded by the smaller of its two periods; scan_in timed
  against the clk_test pin in both modes; the reset pins held in shift; hold into the
  synchronizers' first stages cut in shift, behind the own check first_stages.
* Top grid: four M8 and M9 straps every 10 um and an M7 pair over each SRAM.
* RTL: the output select became an OR chain along the SRAM column, one kept module a lane
  (design review P1 and P13).

Lane tree stage
---------------

The delay lines went in after the tree and before the repairs. A first form with 30 stages on
every input missed setup by 26.9 ps on 6 rx inputs, since it counted the lines from the worst
hold slack over both corners with FF's stage delay; hold at SS binds on no input. Sized from
each corner's own slack and stage delay, and lengthened where the placed line fell short:

.. code-block:: text

   rx delay: 9 lines one stage longer
   rx delay: 712 buffers of BUFx4_ASAP7_75t_SL on 25 inputs, 25 to 29 stages an input
   ddm_lane clock tree, after repair
     setup ss clk_dsp   WNS     0.0 ps  TNS        0.0 ps  0 of 23938 endpoints failing
     hold  ff clk_dsp   WNS     0.0 ps  TNS        0.0 ps  0 of 23938 endpoints failing
     ss clk_dsp   11880 registers  insertion min  305.6  mean  342.7  max  377.2 ps  skew  71.6 ps

The worst rx input keeps 23.3 ps of setup at SS at this stage (rx_sign[1]). The first
attempt's lines left the input buffer (BUFx2 LVT) driving up to 18 fF to a port flop placed
far from its pin, 79 ps at SS where the budget had 25; the buffer is now BUFx6f SLVT.

Top grid
--------

The grid stage was probed before routing (``make ir-probe-top``, flow/ir_probe.tcl) with the
lanes at 29.7 mW and the SRAMs at 1.5 mW, fed at the bump points as sign-off feeds them. On
the third pass's floorplan the probe reproduced that pass's grid database byte for byte and
read 3.61% on VSS at u_lane0 and 2.86% on VDD at u_lane7. Most of it was lateral in M8, from
the bump columns to each lane's middle, where the solver draws a lane's current: 18.9 mV of
VSS's 25.3 mV. Layers set to near-zero resistance one at a time split the new grid's drop:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level (VSS, lane 0)
     - Third pass grid
     - New grid, expected
     - New grid, probe
   * - Bump to M7 (M8, M9)
     - 18.9 mV
     - 8.4 mV
     - 8.4 mV
   * - M8 to the lanes' pins (V7, M7, V6)
     - 4.7 mV
     - 1.4 mV
     - 1.3 mV
   * - Along the lanes' M6 pins
     - 1.7 mV
     - at most 2.5 mV
     - 1.7 mV
   * - Worst, VSS and VDD
     - 3.61% and 2.86%
     - about 1.7%
     - 1.62% and 1.11%

Each net now has two 1.48 um straps in every 10 um on M8 and M9, from one stripe command with
the nets repeated, since pdngen dropped without a message a second strap set laid 2.5 um from
the first. The third pass's straps stood half a width off their bump lines, because pdngen
offsets to a strap's centre. Each SRAM has an M7 pair from its M6 straps to M8. Twice the M7
width over the lanes took only 0.05% off, so M7 stays narrow for the top's vertical wiring.
Shapes per net: M7 50 and 43 (from 34 and 27), M8 126 and 125 (from 25), M9 60 and 58 (from 12
and 11). The bump points are unchanged, and signoff/ddm_top_sources.toml still equals what
scripts/bump_sources.py makes of the new grid's sites.

Output chain and the strip
--------------------------

The first form of the OR chain (commit b9f9843) did not survive synthesis: ABC rebuilt each
output bit as a balanced tree, 446 of its 640 two-lane gates paired a lane from the lower half
with one from the upper, and the placer pulled lane 0's staging registers from y = 4 to 72 um
(its SRAMs) up to 157 to 238 um. A review placed and routed both forms and the fix on the
19.9 um strip:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - Two-step select
     - Chain, flattened
     - Chain, kept links
   * - Strip nets across mid-height
     - 707
     - 1,054
     - 766
   * - Strip nets across the quarter points
     - 748 and 693
     - 907 and 963
     - 528 and 578
   * - Global-route wire length (um)
     - 563,409
     - 651,430
     - 543,743
   * - Extra iterations to clear overflow
     - 2
     - 21
     - 2

In this pass's own top, built on the flattened chain with its tree and repairs, global route
had not cleared its overflow after 42 extra iterations and was stopped. An 11.1 um strip
(52%, die 289.2 x 630.7 um) on the flattened chain had not cleared it after 19 and was stopped
too; its placement also left otuc_valid's register 414 ps short of its output budget, since
that register also feeds the status counters at the north end. Each lane's link is now a module
that synthesis keeps (ddm_reasm_link, commit 88c5431), and only the 160 gates of the final OR
join the two halves. The top of this pass is built on it, at 19.9 um; the strip at 52% was not
tried on the kept links.

Lane route, engineering change and final stage
----------------------------------------------

Global route (451 s) ended with no overflow, with setup met and hold at FF -19.1 ps on 4
dematcher endpoints after its repair; its skew estimate was 94.5 ps at SS. Detailed route took
10,720 s at 10 threads, longer than the third pass's 2 h 25 min beside the top's runs and
probes, and ended with no violation. The engineering change stage:

.. code-block:: text

   before:  hold  ff clk_dsp   WNS   -16.9 ps  TNS      -36.9 ps  3 of 23938 endpoints failing
   hold at FF: 4 swaps to a slower flavor on 4 endpoints under 3.0 ps, 3 still under
   slew at SS: 17 swaps to a faster flavor on 15 drivers within 10% of the limit, 3 left as they were
   after:   hold  ff clk_dsp   WNS    -9.0 ps  TNS      -17.3 ps  3 of 23938 endpoints failing

The final stage's electrical report is empty: no pin over a slew, capacitance or fanout limit
in the flow's view, where the third pass left 5. The rx inputs keep 20.2 ps of setup at SS
(rx_sign[1] into u_align.pin_sign_reg[1]). The tree is worse than the third pass's:

.. code-block:: text

   ss clk_dsp   11880 registers  insertion min  305.0  mean  344.9  max  404.3 ps  skew  99.2 ps  latest g_dematcher[1].u_dematcher/normalize_turn_reg[0]
   ff clk_dsp   11880 registers  insertion min  199.0  mean  226.2  max  285.3 ps  skew  86.4 ps

The latest flops are a few normalize_turn registers of one dematcher, the same group whose
clock pins stood at 103.6 ps of slew in the third pass, and the three hold misses are paths
into registers behind that late leaf. A Vt swap cannot move them; a hold buffer, or a leaf
rebuilt nearer its flops, needs the nets routed again, which this pass's engineering change
stage does not do.

.. image:: img/ddm_lane_route_pass4.png
   :width: 100%

The routed lane, and its global-route congestion below.

.. image:: img/ddm_lane_congestion_pass4.png
   :width: 100%

Top: tree, route and engineering change
---------------------------------------

The top was built from synthesis (25,676 cells with the kept links) on the lane's early views
from its tree stage, with the strip at 19.9 um (11.4 um would be 52%). Stage times at 6
threads: placement 296 s, tree 528 s, global route 237 s with 2 extra iterations and no
overflow, detailed route 5,097 s with no violation. Its engineering change and final stage ran
at 8 threads on the routed lane's views, whose abstract equals the early one.

The tree stage's clock spine and clk_test branches:

.. code-block:: text

   clock spine: lane registers about 606.7 ps, top registers 357.3 ps at SS
   clock spine: 12 delay buffers, 20.5 ps each, top registers 603.2 ps at SS
   clock spine: clk_test trunk of 4 buffers from the pin to (275.8, 405.5)
   clock spine: dsp test branch of 1 buffers, registers at 883.4 ps in shift at SS, target 883.4 ps
   clock spine: otn test branch of 14 buffers, registers at 878.2 ps in shift at SS, target 883.4 ps
   clock spine: apb test branch of 21 buffers, registers at 881.3 ps in shift at SS, target 883.4 ps
   clock spine: scan entry registers from 482.6 ps in shift at SS behind 7 buffers, trees at 883.4 ps

Before the functional SDC timed scan_in against the clk_test pin, a timing of the tree stage's
database in shift read -480 ps of hold from scan_in into the scan entry registers and -117.6 ps
of removal at the clk_apb reset synchronizer; those two fixes came before this build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, flow's reports
     - Tree stage
     - Global route
     - Final stage
   * - Setup at SS, worst
     - met
     - -11.8 ps (1 endpoint)
     - met
   * - Hold at FF, worst
     - met
     - -8.6 ps (12, clk_test)
     - met
   * - Hold buffers
     - 1,313 (2.91%)
     - 1,456
     - 1,456 (3.12%)

The engineering change stage started from setup -52.0 ps at SS on 6 clk_dsp endpoints and
hold -4.2 ps at FF on 3, and ended with both met at every corner after 15 setup swaps, 9 hold
swaps and 107 slew swaps on 73 drivers (9 drivers left as they were). Clock arrival at the
final stage (late, derated, the flow's report):

.. code-block:: text

   ss clk_dsp    1570 registers  insertion min  255.0  mean  629.7  max  715.8 ps  skew 460.8 ps
   ss clk_otn    2310 registers  insertion min  132.3  mean  346.9  max  389.7 ps  skew 257.4 ps
   ss clk_apb     704 registers  insertion min  170.5  mean  180.8  max  187.9 ps  skew  17.4 ps
   ss clk_test    204 registers  insertion min  484.8  mean  549.9  max  598.7 ps  skew 113.9 ps

The clk_dsp minimum is the SRAM write clocks and the lanes' reset synchronizer on the lane
pins' nets, and clk_otn's the SRAM read clocks, which hang above the register leaves.

.. image:: img/ddm_top_route_pass4.png
   :width: 40%

The routed top, and its global-route congestion below (at half the script's width).

.. image:: img/ddm_top_congestion_pass4.png
   :width: 60%

Sign-off
--------

The lane had two full sign-off runs at 8 and 6 cores (``signoff run signoff/ddm_lane.toml
--record``). The first failed grid and ir: 1,374 supply pins of the delay lines' buffers were on
no net, since global_connect passes over cells marked do-not-touch. The final stage now lifts
the marks while it connects the supplies (commit 3560038), and the second run passed grid
and ir. It also failed electrical in the first run only on the pending list's stale row,
since the slew misses of the third pass are gone. The second run's checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lane check
     - Result (second run)
   * - slack
     - open: hold at FF -9.0 ps on 3 endpoints in func and shift
       (g_dematcher[1].u_dematcher/free_reg[2] into normalize_turn_reg[2]/SI); setup met
   * - clocks
     - open: clock-pin slew 72.3 ps at TT on g_dematcher[6].u_dematcher/normalize_turn_reg[2]/CLK
       (at most 60), from 103.6 ps on 2 pins
   * - electrical
     - passed (5 pins over the slew limit in the third pass)
   * - ir
     - passed: 0.12% on VDD and 0.13% on VSS (at most 0.5%)
   * - drc, lvs, routing, grid, gatesim, equiv, crossings, bench, coverage, power
     - passed (drc on 38 of the die's 189 windows)

The top's sign-off run (``--only`` every check but drc, 8 cores, ``--record``) had reported the
checks below when the session ended and the run was stopped. Its ir, power, clocks, routing,
lvs, gatesim, coverage, mutants, levels and record checks did not report, and it wrote no
figures to runs/signoff.csv, whose top rows are still the third pass's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Top check
     - Result
   * - slack
     - func met at SS, TT and FF; shift hold -29.9 ps at SS on 54 endpoints, -41.3 ps at TT on
       105 and -48.5 ps at FF on 145, the worst u_cfg_cdc.applied_marker_reg[63] into
       dsp_marker_reg[63]/D (from -409.2 ps)
   * - electrical
     - 2 pins over the slew limit at SS, the worst u_status_cdc.u_level_sync/_103_/B at 344.7 ps
       (from 51 pins)
   * - crossings
     - failed on the chain-tail list, which follows the stitching and named the third pass's
       tails; the list now names this build's (commit 3560038) and was not run again
   * - grid, placement, corners, design, equiv, parasitics, bench
     - passed

Held data from clk_apb into clk_dsp registers misses hold in shift because the shift mode
times each scan flop's D input although scan_en deselects it, and the three trees, balanced at
their means, still spread over about 100 ps. Those D inputs have no first stage in front, so
the first-stage false path does not cover them.

Project's own scripts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Script and target
     - Lane
     - Top
   * - Hold buffers (8% and 10%)
     - 5.88% with the delay lines (6,676 cells)
     - 3.12% (1,456 cells)
   * - SLVT share (35%)
     - 20.7%
     - 13.9%, block 20.3%
   * - Starting utilization (58% and 52%)
     - 58.7%
     - 26.2% (open)
   * - Clock insertion and skew
     - 385.0 ps, skew 94.5 ps (open)
     - clk_dsp 630.6 ps and 436.6 ps, clk_otn 371.1 ps and 61.1 ps (open)
   * - Scan shift
     - 24 of 24 chains
     - see below
   * - Flat timing, func
     -
     - setup +5.9 ps at SS, +202.7 ps at TT, +268.1 ps at FF; hold +18.0 ps at SS, +16.2 ps at
       TT, -8.6 ps at FF (open, the lanes' normalize_turn registers)
   * - Flat timing, shift
     -
     - setup met; hold -29.9 ps at SS, -41.3 ps at TT, -48.5 ps at FF (open)
   * - SRAM clocks' lead at FF (25 ps)
     -
     - -2.7 ps, g_buffer[7] odd read clock behind ren_odd_reg (open)
   * - Scan shift through every chain
     - 24 of 24
     - 204 of 204, 99,422 flops
   * - First stages behind the shift false paths
     -
     - 170, each off the chains and read only by scan flops that scan_en selects

Flat timing now agrees with the top's timing on the lanes' views in func at SS and TT, where
the third pass differed by 54 ps of setup and 30 ps of hold (design review P11). At FF it
misses hold by 8.6 ps on the lanes' own three late registers, a few ps worse than the lane
alone, as the third pass had also seen. One SRAM read clock now trails its launching register
by 2.7 ps at FF: the clk_otn tree changed with its slew target, and the read clocks still hang
three levels above the leaves (design review P8).
