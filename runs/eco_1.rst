Engineering change 1
====================

The fourth full pass left its open items in a few classes that the routed databases can be
mended in without a new route: the lane's clock tree (one late leaf and one register far from
its leaf), the top's clock pins at the end of long wires, hold in scan shift across the
configuration crossing, and two slew pins at the top. The engineering change stage
(flow/eco.tcl) now adds and moves cells and routes the changed nets again, where it could only
swap threshold-voltage flavors before. This record covers its development on the fourth
pass's routed databases and what the sign-off checks read afterwards. Flow inputs are those of
the commit that adds this record, on the fourth pass's databases up to the detailed route.

What the stage does
-------------------

* A session on the scan shift constraints lists the endpoints that miss hold in shift, with
  the delay each needs at each corner, and changes nothing (the top only).
* The functional session swaps flavors for setup and hold as before, then repairs the clock
  tree: a register's clock pin more than 40 um from its leaf moves to the nearest leaf of the
  same tree whose output is no later than the pin's own arrival, a tree wire slower than 35 ps
  at SS gets a repeater halfway, and each lane pin of the top gets a BUFx16f of its own beside
  it. The trees that the flow builds itself at the top are left alone.
* Slew: flavor swaps, then repair_design at the top.
* Hold: delay cells ahead of each endpoint on the shift session's list, one at a time until
  the need at FF is met, each taken out again if it would take the endpoint's functional setup
  at SS below 5 ps; then repair_timing where functional hold still misses.
* The new and resized cells are legalized with every other cell locked, two empty sites on
  each side; the nets whose pins changed, and the nets of the cells beside a new cell, lose
  their wires; the global router routes them incrementally and the detailed router once.

What the first attempts showed
------------------------------

A first run on the lane inserted 42 clock repeaters where one was wanted: the arrival
property is already in picoseconds, and a second conversion made every tree wire look slow.
Hold then read -88.5 ps at FF on 509 endpoints, and the stage was stopped before routing. With
the conversion taken out, the tree repair on the lane does what the fourth pass's reading
asked for (extracted timing of the session, before routing):

.. code-block:: text

   clock: g_dematcher[6].u_dematcher/low_level_reg[503]/CLK moves from clkbuf_leaf_39_g_dematcher[6].u_dematcher/pipe_clk/Y (96.6 um) to clkbuf_leaf_7_g_dematcher[6].u_dematcher/pipe_clk/Y (2.9 um)
   clock: g_dematcher[6].u_dematcher/normalize_turn_reg[2]/CLK moves from clkbuf_leaf_0_g_dematcher[6].u_dematcher/pipe_clk/Y (86.4 um) to clkbuf_leaf_39_g_dematcher[6].u_dematcher/pipe_clk/Y (16.8 um)
   clock: u_align.pair_signs_reg[8]/CLK stays 40.6 um from its leaf, with no nearer leaf of its tree that is no later
   clock: u_align.pin_amp_reg[14]/CLK stays 82.8 um from its leaf, with no nearer leaf of its tree that is no later
   clock: u_pack.step_reg[0]/CLK moves from clkbuf_leaf_33_clk_dsp_regs/Y (52.6 um) to clkbuf_leaf_42_clk_dsp_regs/Y (15.0 um)
   clock: u_pack.wait_start_reg/CLK moves from clkbuf_leaf_33_clk_dsp_regs/Y (55.2 um) to clkbuf_leaf_42_clk_dsp_regs/Y (12.4 um)
   clock: wr_en_reg[1]/CLK stays 43.7 um from its leaf, with no nearer leaf of its tree that is no later
   clock: repeater eco_clock_repeater0 on clkbuf_2_1__f_g_dematcher[1].u_dematcher/pipe_clk/Y to clkbuf_leaf_39_g_dematcher[1].u_dematcher/pipe_clk/A, 66.8 ps and 116.3 um at SS
   after the tree repair: hold at FF met on all 23,938 endpoints (from -9.0 ps on 3)

The lane's arrivals before the repair (own probe at SS, no derates) spread from 290.5 ps to
369.1 ps over 11,874 registers, with the six registers behind the 113 um leaf wire at 384.3 to
385.0 ps: skew 94.5 ps with them and 78.6 ps without.

The detailed router then stopped twice on the lane, 31 and about 45 minutes into its first
iteration, on the same pin: ``[ERROR DRT-1231] Pin
g_dematcher\[3\].u_dematcher/gen_label_store\[0\].labels_reg\[25\]/SE does not have access
point``. The router goes over every net in its first iteration, not only the changed ones.
The flop stands at (71.6, 50.5) um beside u_align, where the hold repair started on
u_align.block_index_reg[5]/SI; a new cell against the flop that blocks its pin's access is the
likely cause, and it was not confirmed in the layout. Routing the nets of every cell within 2 um of a new cell
again (the second attempt, scan_en among them) did not give the pin an access point, and
neither did two empty sites on each side of every new cell with pin access run again over the
whole lane before the route (the third attempt, built in a folder of its own): the router
stopped on the same pin at the same point. A session that only runs pin access on the routed
lane (5_route.odb, no change) gives that pin one preferred access point (its net is net837, a
branch of scan_en), so the pin has access when nothing else changes; what the router lacks
for it after the change was not found. The next attempt moves the tree repairs into the
clock-tree stage, before any route, so that the lane's own route takes them in (below). At the top the router stopped the same way 95 minutes in, in its third iteration, on
``g_buffer\[7\].u_rd_ctrl.rd_gray_reg\[4\]/SI``; the stage then routed that net again from
the start, and was stopped for a run with the padding.
A third attempt at the top, with two empty sites beside each new cell, was still in its
first iteration (11,089 violations at 90% of it) when its session ended; no routed database
of this stage exists on either level.

The same repairs at the clock-tree stage
----------------------------------------

flow/clock_repair.tcl holds the repair as one procedure, which the engineering change stage
and the clock-tree stage (flow/cts.tcl, when the level's route configuration sets
``clock_repair_sink_distance``) both call. On the lane, at 40 um and 20 ps on placement
estimates, a build in a scratch folder from the fourth pass's placement to global route gave:

.. code-block:: text

   clock tree stage: 4 register pins moved, 18 repeaters (the 116.3 um dm1 leaf wire among them)
   after the tree and hold repair: hold met at SS and FF; skew at SS 72.9 ps (flow report, derated)
   global route: overflow 0; hold met after repair; skew at SS 89.1 ps (flow report, derated),
     latest g_dematcher[1].u_dematcher/scale_busy_reg (424.3 ps against an earliest 335.3 ps)
   hold buffers 5.26% of standard-cell area

That build was not routed, and the own skew script was not run on it. The dematcher 1
control registers still come late at global route; the fifth full pass builds the lane with
these repairs in its tree stage.


Sign-off's ir check
-------------------

A sign-off run of the fourth pass's final top with only ``clocks``, ``ir`` and ``crossings``
gave:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 210 s
   OPEN  ir           0 of 1 items passed, 433 s
         error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   OPEN  clocks       14 of 16 items passed, 729 s
         fail slew/func/TT: 168.92 ps (at most 60), g_cfg_copy[0].u_cfg_copy/q_reg[9]/CLK; 22 of 4976 pins over

The locked limits take 2.8 mW off each SRAM's Liberty power, so that each counts at the
specification's 1.5 mW, and sign-off's ir check refuses an adder below zero. Its power report
gives each SRAM 4.31 mW (4.18 mW internal, 0.13 mW leakage). The ir item stays open with a
reason that starts with 'tool:', and the own check ``make ir-drop-top`` stands in: the grid
solver on the final database, fed at the bump points, with each SRAM at 1.5 mW, each lane at
its own sign-off power (29.7 mW) and the top's 31,979 cells at sign-off's power of each
instance (10.1 mW together).

.. code-block:: text

   ir_probe: VDD worst   1.11 %   7.8 mV at u_lane7 (134.6, 583.9)
   ir_probe: VDD   SRAM  0.39 %   2.7 mV at g_buffer[7].u_sram_odd/u_ram (291.6, 600.9)
   ir_probe: VDD   cell  0.44 %   3.1 mV at clkbuf_3_6_1_dsp_clock (285.2, 530.0)
   PASS ir_drop_VDD 1.11% 2.5% (at u_lane7)
   ir_probe: VSS worst   1.62 %  11.4 mV at u_lane0 (134.6, 37.5)
   ir_probe: VSS   SRAM  0.66 %   4.6 mV at g_buffer[4].u_sram_even/u_ram (291.6, 332.9)
   ir_probe: VSS   cell  0.78 %   5.4 mV at clkbuf_3_6_1_dsp_clock (285.2, 529.7)
   PASS ir_drop_VSS 1.62% 2.5% (at u_lane0)

Fed at one bump point a rail (tests/cases/ir_one_bump.toml, ``make ir-drop-bad``), the same
check fails on both rails, as it should.

The clock pins over the limit at TT were the eight lane pins (64.5 to 82.8 ps, each 39 um of
strip wire from its spine buffer, on a net shared with two SRAM write clocks) and registers
and lock-up latches at the end of leaf wires of up to 145 um (168.9 ps at
g_cfg_copy[0].u_cfg_copy/q_reg[9]/CLK, 107.3 ps at u_scan_io/g_chain[48].u_lockup/latch/CLK).

The shift session on the top's routed database listed 207 endpoints within 8 ps of missing
hold (148 missing at FF, worst -48.5 ps at u_cfg_cdc.dsp_marker_reg[63]/D).
