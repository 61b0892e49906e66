Top on the routed lane views
============================

The top went from its floorplan to GDS, its own scripts and a full ``signoff run`` on the
routed lane's views. The lane's database is that of First full pass (flow inputs of commit
d34800b); its views were written again with obstructions over its whole outline. Flow inputs
are those of commit 2d4bda3 (trials at 2 to 3 threads, the top's stages at 10). Figures are
from this run unless a section names another.

Lane views
----------

``write_abstract_lef`` bounds each layer's obstruction by the shapes on it, so the routed
lane's LEF reached 0.031 um from its south and north edges and the clock-tree one 0.247 um,
and the top's final stage stopped on the difference (design review P4). flow/views.tcl now
sets every obstruction to the outline, 0 0 260.928 67.5, and the top is placed on the routed
lane's views unless ``LANE_VIEWS=early`` is given. Writing the lane's final stage and views
again from the same routed database gave byte-identical Liberty, LEF, DEF and netlist, so
the views depend on nothing but the database.

Top: placement and the clk_dsp trunk
------------------------------------

Two changes were judged at placement and at the clock tree:

- The strip's placement density fell from 0.80 to 0.50. At 0.80 the cells packed into
  clusters at 80% with the strip at about 30% overall, and the congestion of the first full
  pass sat on those clusters.
- Two islands of four rows, 4.32 um wide at a third and two thirds of the lane's width, in
  the channel between lanes 3 and 4 (design review P2). The trunk from the west pin had been
  one buffered wire of 270 um, 200 ps at SS.

.. list-table::
   :header-rows: 1

   * - At SS after the tree
     - Placed at 0.80, first full pass
     - 0.50, no islands
     - 0.50 with islands (this run)
   * - setup WNS at placement
     - -90.0 ps
     - -16.9 ps
     - -16.9 ps
   * - lane clock pins
     - 417 to 482 ps (global route)
     - 458 to 562 ps
     - 396 to 500 ps
   * - hold at FF after the tree's repair
     - -198.3 ps
     - -184.6 ps
     - -120.8 ps
   * - hold buffers after the tree
     - 10.68%
     - 10.45%
     - 10.22%

Two tree-builder settings were tried on the placement without islands and dropped:
``-distance_between_buffers 60 -sink_clustering_max_diameter 30`` moved clk_dsp's spread from
601 to 572 ps but took clk_otn's from 215 to 449 ps, and ``-macro_clustering_size 2
-macro_clustering_max_diameter 80`` changed nothing. The lane pins still spread over 104 ps,
lanes 2 and 5 first and 0 and 7 last, so the spine to them is not balanced.

Top: global and detailed route
------------------------------

With 0.25 on every layer, the global route's first pass overflowed by 116 on M3, M5 and M7 at
lane 4's east edge at mid-height, where the first full pass had its detailed-route shorts,
and went into extra iterations. A trial from the same clock-tree database with 0.15 on the
three vertical layers routed with no overflow in its first pass, and the stage took 18
minutes. The run took that setting.

.. code-block:: text

   first pass, 0.15 on M3, M5 and M7
   Layer   Resource   Demand   Usage (%)   Overflow
   M2       1259223    86396      6.86%     0
   M3       1613640   365272     22.64%     0
   M4       1110821    34319      3.09%     0
   M5       1231509   294183     23.89%     0
   M6        758862    20013      2.64%     0
   M7        886402   140148     15.81%     0

The congestion picture (1.4 MB at the scripts' width) is not committed. It shows the strip busy
over its whole height, darkest at lane 4's mid-height and beside lanes 6 and 7, and
lightest beside lane 0.

.. code-block:: text

   ddm_top global route, after repair (SS and FF loaded)
     setup ss clk_dsp   WNS   -90.0 ps  TNS   -1081.6 ps   80 of 4698 endpoints failing
     setup ss clk_otn   WNS   -10.6 ps  TNS     -37.2 ps    5 of 5440 endpoints failing
     hold  ff clk_dsp   WNS   -57.3 ps  TNS  -12776.9 ps  645 of 4698 endpoints failing
     hold buffers: 2107 BUFx2 and 4281 HB4xp67, 590.52 um2 (11.60%)
     overflow 0

   detailed route, 10 threads, 57 minutes, 15 to 17 GB
   iteration 0   12,997 violations   15 min    (24,663 in the first full pass)
   iteration 1    1,884 violations   17 min    (6,199)
   iterations 2 to 7: 1,510, 90, 18, 16, 16, 0

The route ended clean. The shorts against the lanes' abstracts at their east edges, 204 of
the 207 violations left in the first full pass, did not come back.

.. image:: img/ddm_top_route_full2.png
   :width: 300

The routed top (flow/pictures.tcl): lanes, the strip and the SRAM column, with the trunk
crossing the channel between lanes 3 and 4.

Top: final stage
----------------

.. code-block:: text

   ddm_top final, extracted
     setup ss clk_dsp   WNS   -79.3 ps  TNS   -5200.5 ps  201 of 4698 endpoints failing
     hold  ff clk_dsp   WNS   -39.0 ps  TNS   -4012.2 ps  287 of 4698 endpoints failing
     hold  ff clk_otn   WNS    -4.5 ps    2 endpoints;  hold ff clk_test  -7.0 ps, 1 endpoint
     ss clk_dsp   1570 registers  insertion min 322.1  mean 830.5  max 941.5 ps  skew 619.4 ps
     ss clk_otn   2633 registers  insertion min 322.5  mean 427.2  max 507.3 ps  skew 184.7 ps
     ff clk_dsp   1570 registers  insertion min 209.1  mean 560.8  max 644.2 ps  skew 435.2 ps
     hold buffers: 2107 BUFx2 and 4281 HB4xp67, 590.52 um2 (11.60% of 5090.6 um2)

The worst setup path runs from the clk_dsp reset synchronizer to the lanes' rst_n pins, 600
um up the strip. The worst hold paths at FF are lane 5's wr_data into its SRAM and the rx
inputs, whose budgets count from the top's clock pin and meet lane flops some 560 ps later
at FF.

Sign-off
--------

``signoff run signoff/ddm_top.toml --record`` ran every check in 2 h 7 min at 10 cores,
most of it DRC. It ended SIGNOFF FAIL: most
failures were pending rows from the first full pass under which nothing failed any more
(equiv, placement, parasitics, corners, grid, macros, power, exceptions, constrained,
antenna, rebuilt), and two checks needed entries that the top's configuration lacked:
1,205 crossings, and 204 scan lockup latches and the two unread address bits. Those entries
were added, and ``--only structure,crossings`` then passed both checks but for their stale
rows. A second full run with the mended configuration, SDC and pending list was stopped before its
DRC, to leave the machine to the first run's: lock, size, design, structure, equiv,
placement, crossings, grid, bench, parasitics, corners, coverage and power passed in it,
and electrical and slack were open. IR drop took the supplies at the M9 pin shapes alone. Feed points at the bump sites
that the grid stage lists were tried and refused: each VDD pad, at an odd multiple of 25 um,
lies over a VSS strap, since the grid puts its first M9 strap on VSS, so the bump plan and
the grid must be made one in flow/pdn_ddm_top.tcl.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, equiv, placement, grid, parasitics,
       corners, macros, exceptions, constrained, goals
     - pass
   * - slack
     - setup -79.3 ps at SS (reset synchronizer to the lanes' rst_n); hold -39.0 ps at FF
       (lane 5's wr_data to its SRAM); in shift, hold up to -621 ps at the lanes' rx pins and
       removal -1.24 ns at the reset synchronizers
   * - electrical
     - 257 pins over the slew limit at SS, the worst the reset synchronizers' test bypass
       inputs at 26.7 ns: test_mode is unbuffered, as in the lane
   * - clocks
     - clock-pin slew 192.8 ps at TT on 35 clk_otn flops; port skew of the scan entry flops
       720 ps at SS in shift (at most 500)
   * - sdc
     - scan_in in func and the ports in shift count from the clock pin
   * - routing
     - one short: the top's VSS rail along lane 0's south edge overlaps the lane's abstract
       by 9 nm
   * - gatesim
     - every run of both netlists stops at the first clk_dsp edge (1 ns) on an assertion in
       lane 4's packer; the lanes run as RTL there, and the RTL top from a random start
       passes, so the cause lies in the gate-level top's first nanosecond (not yet found)
   * - ir
     - 12.39% on VDD and 4.20% on VSS with the supplies at the M9 pin shapes alone; the bump
       plan puts VDD pads over VSS straps
   * - drc
     - pass on the 384 of the die's 1,920 windows that the deck ran on, in 2 h 2 min; 279,433
       markers lie in 18 rules that stock blocks break too, which sign-off does not judge
   * - lvs, rtl
     - pass; LVS traces the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck),
       and 17 of 18,766 compare points of rtl rest on random cycles
   * - power
     - 343.8 mW on the workload, each lane counted with its own run's 29.9 mW

The shift SDC timed the functional ports against clk_test at the pin, where the limits count
from the mean register arrival, and the sdc check failed on them. They now count from the
mean arrival (``at_mean_arrival``), which sign-off alone reads. Run again with ``--only
slack,sdc,constrained,exceptions``, shift mode no longer misses hold at the lanes' rx pins
(-621 ps before), removal at the clk_dsp reset synchronizer falls from -1.24 ns on 16
endpoints to -276 ps on 4, and two kinds of miss remain or appear:

.. code-block:: text

   hold/shift/SS: -0.548 ns, u_cfg_cdc.applied_comp_reg[16]/QN to u_cfg_cdc.dsp_comp_reg[16]/D; 209 endpoints
   output_hold/shift/SS: -0.097 ns, sts_lock_reg[7]/QN to sts_lock[7]; 43 of 409 endpoints

In shift every crossing runs on clk_test alone, with the trees several hundred ps apart, and
the status outputs now must hold past the mean arrival.

Own scripts
-----------

.. code-block:: text

   FAIL hold_buffers_ff_func 11.60% 10% (6388 buffers, 590.52 of 5091.7 um2, hold worst -10.2ps TNS -31.0ps)
   FAIL insertion_clk_dsp 740.1ps 595ps (from the ddm_top pin, latest u_lane0/g_dematcher[7].u_dematcher/normalize_continue_reg/CLK)
   FAIL skew_clk_dsp 186.1ps 80ps (worst in ddm_top of 9)
   FAIL skew_clk_dsp_all 312.7ps 100ps (lanes and top, 96604 flops)
   FAIL insertion_clk_otn 483.2ps 350ps (from the ddm_top pin, latest g_buffer[0].ren_even_reg/CLK)
   FAIL skew_clk_otn 126.7ps 80ps (worst in ddm_top of 1)
   PASS skew_clk_apb 15.6ps 80ps (worst in ddm_top of 1)
   PASS slvt_share 8.9% 35% (3160 of 35480 cells in ddm_top)
   PASS slvt_share_block 20.3% 35% (129840 of 640792 cells, 8 copies of ddm_lane)
   FAIL utilization 26.4% 52% (netlist cells at the start, 34.7% with the flow's cells)
   FAIL setup_func_ss -663.4ps 0ps (TNS -126489.3ps, worst at u_status_cdc.u_level_sync/meta_reg[0]/D)
   FAIL setup_func_tt -298.4ps 0ps (TNS -55082.8ps, worst at u_status_cdc.u_level_sync/meta_reg[0]/D)
   FAIL setup_func_ff -97.4ps 0ps (TNS -16252.2ps, worst at u_status_cdc.u_level_sync/meta_reg[0]/D)
   FAIL hold_func_ff -10.2ps 0ps (TNS -31.0ps, worst at lane_count_reg[206]/SI)
   FAIL sram_clock_lead_ff -253.7ps 25.0ps (32 clock pins, worst g_buffer[4].u_sram_odd/u_ram/wclk from u_lane4/wr_data_reg[15]/CLK)

The first pass of these scripts stopped on two inputs they had not met before: the unread
address bits, which have no wires and so no parasitics, and the lane's sts_marker_miss, which
the top leaves open. Both are now passed over, and each script still fails on its bad input.
The top's scan shift simulation did not finish: Verilator's build of the top with its eight
lane netlists, about 640,000 cells, ran past the script's limit of 3600 s, and the check
failed on the time-out.

Flat timing finds a setup miss of 663 ps into the first stage of the status synchronizer,
which the top alone, with the lanes as Liberty, does not show; that path was not traced in
this run. It also finds the SRAM write clocks 254 ps behind the lane flops that launch into
them at FF, where design review R9 wants them 25 ps ahead: the write clocks hang on the top's
register tree, which runs late of the lane pins (P2). Shift mode meets setup at every corner
in flat timing; hold at FF misses by 10.2 ps.

Open
----

- The lane's next build: test_mode buffered in the place stage (flow/place.tcl lifts its case
  for repair_design, tried at the lane's placement), the rx budgets made one between the SDC
  and the sign-off configuration with the hold delay in the lane, and a free track beside
  clk_dsp. The top's test_mode net needs the same.
- The clk_dsp spine to the lane pins, balanced, and the top's register tree (P2).
- The gate-level runs' stop at the first clock edge, traced to its cause.
- Hold and setup at the top by an ECO on the routed database.
