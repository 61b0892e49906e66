Top placement 2: registered lane interfaces and a wider strip meet setup
=======================================================================

Top placement 1 missed clk_dsp by 878 ps and clk_otn by 450 ps. This run carries the fixes
that its record listed, and one more that the first attempt at this run showed.

- Each lane takes the cfg bus from a register of its own (ddm_pipe_reg, kept as a module so
  that synthesis does not merge the eight copies), placed beside the lane's pins.
- The snapshot take and clear strobes in clk_dsp are registered before they fan out to the
  576 counter and held bits.
- The 8:1 block select runs in two registered steps, four lanes of each half of the strip
  and then the two halves, so a block leaves four cycles after its first SRAM read.
- The functional SDC cuts the paths from the functional clocks into scan_out, which the
  tester reads only in shift.
- The strip alone is the top's free area. It was 6.9 um wide when the bands and the feed
  column were counted, which left nearly all top logic at close to 100% in the strip, and
  legalization then moved cells thousands of sites along it. At 52% of the strip alone it
  is 11.6 um, and the die is 290.1 x 630.7 um.

The lane views were written from the lane's clock-tree database (lane clock tree 1, with
estimated parasitics), because the views from the placed lane carried an unbuffered clock
net: their clock tree path read 506 ps at least and 2,260 ps at most, and every lane input
looked 250 to 400 ps short. From the clock-tree database the lane publishes 284 ps.

With those views the first attempt left one endpoint failing:

.. code-block:: text

   clock       slack  depth  startpoint                         endpoint
   clk_dsp     -68.3     18  u_lane0/sts_lock                   restart_event_reg/D

The lock level of lane 0, at the bottom, runs about 300 um to the deskew unit, through the
whole restart decision, and on to the restart counter's event flop beside the status
counters. The event is now taken from the deskew state register, one cycle after the
restart, so the count is unchanged and the path ends at the state register, which had room.
The top bench passes 17 of 17 items on this RTL.

.. code-block:: text

   floorplan: die 290.078 x 630.720 um, strip 11.610 um wide
   ddm_top placed
     core 178971.2 um2, utilization 83.7% (cells, taps and macros)
     cells 27192 (4212.3 um2), taps 9358, macros 24
     flops 5095, of which scan 4705
     Vt: LVT 6888, RVT 17717, SLVT 2587 (9.5% of cells)
     setup at SS:
       clk_dsp   WNS     0.0 ps  TNS        0.0 ps  0 of 4698 endpoints failing
       clk_otn   WNS     0.0 ps  TNS        0.0 ps  0 of 5440 endpoints failing
       clk_apb   WNS     0.0 ps  TNS        0.0 ps  0 of 1427 endpoints failing
       clk_test  WNS     0.0 ps  TNS        0.0 ps  0 of 408 endpoints failing

.. code-block:: text

   clock       slack  depth  startpoint                         endpoint
   clk_dsp      32.0      0  input94/Y                          u_lane1/rx_amp[13]
   clk_otn     189.5      6  u_otn_reset_sync/stages_reg[1]/QN  u_status_cdc.slip_counter_reg[6]/D
   clk_apb    3840.1      9  input3/Y                           apb_prdata_reg[23]/D

The floorplan and scan check passes on this placement: 53.4% of the free area at the start
and 59.8% after placement and repair, 12 chains of at most 424 flops, and 24 macros without
fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 1
     - Top placement 2
   * - clk_dsp WNS
     - -878.1 ps
     - met, worst +32.0 ps
   * - clk_otn WNS
     - -450.1 ps
     - met, worst +189.5 ps
   * - place stage
     - 2,220 s
     - 225 s
   * - strip
     - 6.9 um, utilization not checked
     - 11.6 um, 59.8% placed

The timing is with ideal clocks, so it says nothing yet of hold or of the balance of the lane
pins against the lane's 284 ps, which the top's clock tree has to give.

.. image:: img/ddm_top_place_small.png
