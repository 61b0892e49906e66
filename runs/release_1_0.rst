Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on the flow inputs of commit
0401a83, with the levels side by side at pinned thread counts on the 15-core, 47 GB machine.
The run went from synthesis to both GDS and the lane's sign-off in 2 h 7 min, and its lane
failed sign-off on 139 nets without wires, which the engineering change stage had dropped.
With that stage fixed (commit 4a2f38d), ``make signoff`` ran again on the same build folder:
every stage up to the detailed route was up to date, so both levels were rebuilt from the
engineering change stage on and signed off again. The figures below come from that second
run unless a row says otherwise. The design is not signed off.

Schedule and stage times
------------------------

The first run, from the empty build folder (wall seconds and threads of each stage, from
stage_times.txt):

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane
     - Top
     - Wall time
   * - 1
     - synthesis 122 s (1), floorplan 8, grid 39, scan 8, placement 121, tree 166 (15 each),
       early views
     - synthesis 35 s (1)
     - 02:18:51 to 02:28:26, 9.6 min
   * - 2
     - global route 233 s, detailed route 5,034 s, extraction 28 s, engineering change
       134 s, final 169 s, GDS 10 s, views (9 each)
     - synthesis 35 s (1), floorplan 13, grid 87, scan 8, placement 90, tree 592, global
       route 140, detailed route 2,140 s (5 each)
     - to 04:04:41, 96.3 min
   * - 3
     - sign-off, 20.7 min (5)
     - extraction 18 s, engineering change 79 s, final 79 s, GDS 24 s (9 each)
     - to 04:25:25, 20.7 min
   * - 4
     - 
     - sign-off (9), beside the own scripts (5)
     - stopped after 4 min, once the lane's open nets were found

Phases 1 to 3 took 2 h 6.6 min. The top's sign-off took 2,836 s (47.3 min) at 10 threads on the rebuilt levels, and the own
scripts 663 s at 5 beside it, so a run from an empty build comes to about 2 h 54 min, inside
the five hours that the flow aims at. It has not yet run so from end to end (below).

The lane's detailed route took 5,034 s at 9 threads while the top routed beside it at 5
(4,476 s at 8 threads alone in the sixth pass), with a peak of 24.8 GB. Its iterations:

.. code-block:: text

   iteration            violations after   wall
   0  optimization           23,578        15:33
   1  optimization            3,198        20:45
   2  optimization            2,381        15:09
   3  optimization              107         9:07
   4  optimization                8         4:44
   5  guides tiles                8         4:29
   6  stubborn tiles              0        11:09

The top's took 2,140 s at 5 threads (11,859 violations after the first iteration, 0 after
the seventh).

Global route
------------

The lane met setup at SS and FF after one round of repair and hold at FF to 1.2 ps on one
endpoint, with 70.9 ps of skew at SS (derated) and 1,266 hold buffers (1.12% of the cell
area), without overflow. A second round on the lane stopped the router with a heap underflow
on a clock net with a non-default rule (GRT-0183), so the lane keeps one round. On the top
the first round left hold at FF 16.9 ps short on the scan inputs, and the second met it with
10.2 ps to spare (design review P21): 1,186 hold buffers, 2.45% of the cell area, no
overflow.

Engineering change stage
------------------------

The stage swaps flavors only at both levels now. Its summary on the lane said that no net
had changed and that the routed wires stood, yet sign-off found 139 nets open, without
parasitics, and hold at SS, TT and FF short on paths through them (-17.7 ps at SS, sign_data_reg[35]
into u_sign_store.g_entry[14].entry_reg[35]). Every one of the 139 nets was a net of a
swapped cell. The stage opens an incremental global route before the swaps so that the
router can follow added cells, and ending it routed every net of a swapped cell again and
dropped its detailed wires. The stage now leaves the incremental route open when no net has
changed. The sixth pass's 87 open nets on the lane came after the same stage and probably
had this cause rather than (or as well as) the global-route fault of design review P19.

.. list-table:: Lane, engineering change and final stage
   :header-rows: 1

   * - Stage as run
     - Nets without wire
     - Hold at SS, TT, FF (final, extracted)
     - Sign-off lvs, routing, parasitics
   * - commit 0401a83
     - 139
     - -17.7, -18.6, -22.9 ps
     - fail, fail, fail
   * - commit 4a2f38d
     - 0
     - met at every corner
     - pass, pass, pass

The same 22 hold swaps at FF and 23 slew swaps were made both times. The swaps now also
guard hold at every loaded corner, not at FF alone.

Lane sign-off
-------------

``signoff run signoff/ddm_lane.toml -j 5 --record`` on the lane rebuilt at commit 4a2f38d
ended SIGNOFF FAIL with 24 checks passed, failed: slack, clocks, electrical. Slack failed only
because nothing failed under its pending row any more: setup and hold are met at SS, TT and
FF in both modes (setup +17.6 ps, hold +3.2 ps). With the pending list brought up to date
(commit 5b72aba) the whole run was repeated, 1,383 s at 5 threads, and ends **SIGNOFF OPEN**
with 25 checks passed, open: clocks and electrical.

.. code-block:: text

   clocks      slew/func/TT: 122.65 ps (at most 60), sign_data_reg[59]/CLK; 4 of 11880 pins over
   electrical  slew/func/SS: 18 pins over; worst _09494_/A2 0.3674 ns (at most 0.32)
               slew/func/TT: 5 pins over; worst _08597_/B1 0.3568 ns
   routing     6 of 6 items passed     lvs 7 of 7     parasitics 3 of 3     drc pass
   gatesim     10 of 10 items passed   bench 8 of 8   coverage 100% and 100%
   mutants     28 of 30, 17 of 20 in control          ir 0.14%, 30.3 mW a lane

The four slow clock pins hang on one leaf of the u_deal block clock gate's tree, 12 registers
on a BUFx12 leaf that the routed wire slows to 122.65 ps at TT. The 18 slow data pins are
drivers that have no faster flavor, which the engineering change stage left as they were (13
drivers), and nets whose routed wires are slower than the global route's estimate.

Top sign-off
------------

``signoff run signoff/ddm_top.toml -j 10 --record`` on the rebuilt top ended **SIGNOFF
OPEN** with 25 checks passed, open: electrical, sdc, levels, goals. Setup and hold are met at
SS, TT and FF in both modes (setup +12.2 ps, hold +3.2 ps), the shift SDC's cut of P17
included.

.. code-block:: text

   electrical  slew/func/SS: 5 pins over; worst _30516_/A1 0.3476 ns (at most 0.32)
   sdc         input_delay/func: scan_in[0] ... and 201 more: [-0.4661, 4.534] ns against the
               mean clock arrival at SS (min at most 0, max at least 5)
   levels      ddm_lane: no run of its own has judged this GDS (the lane's run ends OPEN)
   goals       die_area_um2: 1.8766e+05 (at most 1.83e+05)
   ir          VDD 1.02%, VSS 1.73%, each SRAM at its Liberty's 4.31 mW
   crossings   11 of 11     clocks 16 of 16     gatesim 24 of 24     bench 18 of 18
   coverage    99.77% and 100%                  mutants 29 of 30, 19 of 20 in control
   routing, lvs, drc (384 windows), parasitics, power 80.3 mW: pass

The first attempt at this run failed its lock check: a ``against = "pin"`` on the scan_in
budget, which would have matched how the SDC times scan_in, moves a locked budget, so it was
taken out again and the sdc item stands open. The functional SDC times scan_in against the
pin so that the hold repair puts the scan entry registers' delay (about 466 ps at SS) on
scan_in; its maximum must add that mean arrival, a change of a flow input for the next pass.
The chain tails into scan_out changed with this build's placement, and the crossing list
names them again. ``make LANE_VIEWS=early handoff`` then wrote the top's views for each corner
and copied both levels' final builds, views and constraints into build/handoff.

Own scripts
-----------

``make -k -j 5 own`` on the rebuilt levels took 663 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - Lane clock tree, insertion and skew at SS
     - 354.8 ps from the lane pin, 76.6 ps
     - skew 80 ps
   * - clk_dsp, flat, to the latest lane flop
     - 583.9 ps, skew 76.6 ps in a lane and 86.2 ps across lanes and top
     - 595, 80 and 100 ps
   * - clk_otn insertion and skew
     - 357.7 ps (missed), 51.6 ps
     - 350 and 80 ps
   * - clk_apb skew
     - 18.8 ps
     - 80 ps
   * - Flat setup, func, SS, TT, FF
     - +16.7, +183.3, +260.6 ps
     - 0
   * - Flat hold, func and shift, SS, TT, FF
     - +30.0, +15.2, +3.2 ps
     - 0
   * - SRAM clock lead at FF, at least
     - 17 of 32 pins at 15.2 to 24.0 ps (missed)
     - 25 ps
   * - SRAM clock lead at SS, at most
     - 93.6 ps
     - 100 ps
   * - Scan shift
     - 24 of 24 lane chains (11,880 flops), 204 of 204 top chains (99,422 flops)
     - every chain
   * - Scan enables and synchronizer first stages
     - 11,880 and 4,382 SDFH flops on scan_en through buffers alone; 170 first stages
     - structure
   * - SLVT share
     - lane 21.7%, top 15.3%, together 21.4%
     - 35%
   * - Utilization at the start
     - lane 58.7%, top strip 26.4% (missed)
     - 58% and 52%
   * - Static drop with each SRAM at 1.5 mW
     - 1.11% on VDD at u_lane7, 1.57% on VSS at u_lane0
     - 2.5%

The top's write chains are sized from the lane's latency to its write-port registers on the
lane's tree stage (193 ps at FF), and the top is built on the lane's early views, so the
probable cause of the short lead at FF is that the routed lane's write-port registers come
earlier than that figure. It was not measured on the routed lane. clk_otn gained 33 ps from
the top's global route (325.0 ps in a trial on the same flow) to the routed database.

.. list-table:: Hold buffers by level, corner and mode (own script)
   :header-rows: 1

   * - Level
     - Buffers and area
     - Worst hold, func SS, TT, FF
     - Worst hold, shift SS, TT, FF
   * - ddm_lane
     - 1,969, 195.77 of 11,028.9 um2 (1.78%, the rx delay lines included)
     - +3.3, +6.8, +3.2 ps
     - +29.6, +18.6, +7.3 ps
   * - ddm_top
     - 1,186, 113.84 of 4,642.7 um2 (2.45%)
     - +30.0, +15.2, +3.2 ps
     - +30.0, +15.2, +3.2 ps

The buffer area is the same at every corner and mode, since it counts the cells of one
netlist; the limit is 8% in the lane and 10% at the top.

Final stage reports
-------------------

Clock arrivals, late with the 5% derate (final_summary.rpt of each level):

.. code-block:: text

   ddm_lane  ss clk_dsp 11880 registers  min 292.1  mean 328.7  max 372.5 ps  skew 80.4 ps
             ff clk_dsp 11880 registers  min 186.7  mean 213.2  max 248.8 ps  skew 62.1 ps
   ddm_top   ss clk_dsp  1572 registers  min 254.5  mean 570.9  max 584.1 ps
             ss clk_otn  2312 registers  min 262.6  mean 351.2  max 375.6 ps  skew 112.9 ps
             ss clk_apb   708 registers  min 183.5  mean 191.5  max 203.3 ps  skew  19.8 ps
             ss clk_test  204 registers  min 421.8  mean 479.8  max 531.7 ps  skew 109.9 ps

These are the flow's own reports; the targets are judged by the own script's raw figures
above, which count the lanes' registers flat. Global route left no overflow on either level. The worst setup path of
the top at SS in flat timing ends on ``otuc_fs`` (+16.7 ps), and the worst hold path at FF on
``u_lane6/g_dematcher[1].u_dematcher/normalize_low_n_reg[28]/SI`` (+3.2 ps).

What failed or went unchecked
-----------------------------

* No ``make signoff`` has yet run start to end on one commit from an empty build. The run
  from the empty build stopped in its fourth phase once the lane's open nets were found, and
  the second run resumed it from the engineering change stage. In that second run the
  recipe was stopped with the own scripts' first step, so both sign-off runs and the own
  scripts were started again by hand on the same build, with the same commands and thread
  counts (the lane's beside the top's for its first 25 minutes).
* The own scripts' first step in the second run failed on a tie cell that nothing reads
  (no wire, so no parasitics); the scripts now pass over such a driver, and they still fail
  on each bad input of tests/cases (``make own-bad``).
* ``signoff run --release`` was not run, since items are open.
* The short SRAM clock lead at FF is not traced to a figure of the routed lane.
* The 52% strip was not tried again; the flow keeps 19.9 um.
* The top's detailed route and every stage before it were built on the lane's early views
  (from its tree stage), and only the engineering change, final and sign-off stages read the
  routed lane's views.
