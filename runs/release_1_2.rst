Release 1.2
===========

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on commit a71c7ab, the RTL
that mends a loss of lock with short superframes, the FILL_TARGET range and the snapshot
handshake at a domain reset, with the flow of Release 1.1 and the two changes made after it
(the clk_otn spine at the default width, design review P29, and the scan inputs' hold cells
spread at the top's tree stage, P32). The run started at 02:22:01 UTC on the 15-core, 47 GB
machine. At 03:54, while both levels were still in their detailed routes, the run's checkout
moved on to commit 0db0cfd, which adds the testbench's new checks, the documents and the top's
floorplan check and changes no input of any stage, so the sign-off runs and the own scripts
read that commit. Both sign-off runs were then repeated on the same build, the lane's at
commit 68a4b64 and the top's at commit 75d9f61, with the pending list of this run's results
and the crossings list of this build's chain tails (below). The design is not signed off.

Schedule and stage times
------------------------

Wall seconds and threads of each stage, from stage_times.txt and signoff_times.txt:

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane
     - Top
     - Wall time (UTC)
   * - 1
     - synthesis 177 s (1), floorplan 9, grid 48, scan 8, placement 168, tree 221 (15 each),
       early views
     - synthesis 43 s and 53 s (1)
     - 02:22:01 to 02:35:41, 13.7 min
   * - 2
     - global route 328 s, detailed route 2,605 s, extraction 29 s, engineering change 156 s,
       final 197 s, GDS 9 s, views (9 each), done at 03:30
     - floorplan 14 s, grid 107, scan 13, placement 102, tree 799, global route 485,
       detailed route 3,575 s (5 each)
     - to 04:00:37, 85.0 min
   * - 3
     - sign-off 1,601 s (5)
     - extraction 19 s, engineering change 103 s, final 98 s, GDS 24 s (9 each)
     - to 04:27:18, 26.7 min
   * - 4
     - 
     - sign-off 3,424 s (9), beside the own scripts, 802 s (5)
     - to 05:24:22, 57.1 min; 3 h 2.4 min from the start

The stages ran beside other work on the same machine (a continuous-integration run and
testbench runs), so their times are longer than Release 1.1's: the lane's synthesis took 177 s
against 106 s and its detailed route 2,605 s against 1,955 s. The lane's route ended with 0
violations. The top's route stopped after 11 iterations with 12 violations (below), against
54 in Release 1.1.

Lane
----

The lane's first sign-off run ended SIGNOFF FAIL with 26 checks passed and one failed:

.. code-block:: text

   clocks      8 of 10: slew/func/TT and slew/shift/TT 63.077 ps (at most 60),
               sign_data_reg[34]/CLK; 3 of 11880 pins over
   slack       30 of 30 (setup +15.0 ps, hold +6.2 ps)   electrical 13 of 13
   routing 6 of 6   lvs 7 of 7   drc 3 of 3 (38 of 189 windows)   ir 0.18%, 30.2 mW a lane
   gatesim 10 of 10   bench 8 of 8   coverage 100% and 100%
   mutants     27 of 30, 17 of 20 in control

The three slow clock pins hang on one leaf net of the dealer's tree,
clknet_4_11__leaf_u_deal.block_clk. Its BUFx12 stands at (161, 14) um and its 11 sign
registers are spread from (147, 44) to (184, 13) um over 24.5 fF of wire, and the tree stage's
clock repair reported the farthest of them with no nearer leaf of the same tree that is no
later. Release 1.1 met the limit with the same tree settings; the placement of the new RTL
moved these registers apart. The row ddm_lane:clocks now stands in the pending list.

Mutant 3 of the lane's draw (the cfg write's flush stuck at 0 in the new
``flush | sts_lock_lost``) survived the lane's bench runs, since the runs that the lane uses
apply no new configuration while a superframe start is inside the lanes. The ``lock_loss``
run now applies the configuration with every lane's start block in its dematchers and
requires the output to resume at the next whole superframe; the lane's mutant run then
caught 28 of 30 and 17 of 20, survivor 3 among the caught (run ``--only mutants`` on the
same RTL with the new bench, 263 s).

Lane sign-off again
~~~~~~~~~~~~~~~~~~~

``make signoff-lane-check`` on the same build at commit 68a4b64, whose pending list holds
the row ddm_lane:clocks and whose ``lock_loss`` run holds the new check, took 1,576 s and
ended:

.. code-block:: text

   SIGNOFF OPEN ddm_lane (not signed off): 27 passed; open: clocks; not applicable: frozen,
   macros, antenna, rebuilt, levels, faults
   mutants     28 of 30, 17 of 20 in control (survivors 9, 19, 91, 97 and 100)

Its record check compared its 16 figures with those that the first run wrote, and passed.

Top
---

The top's first sign-off run ended SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL ddm_top (not signed off): 21 passed; failed: crossings, lvs; open: routing,
   drc, slack, electrical, levels, goals
   crossings   7 of 11: 7 crossings with no entry, g_buffer[1].ren_even_reg (clk_otn) to
               scan_out[196] (clk_test) and 6 more; the scan_out entry's names match nothing
   lvs         7 of 8: nothing fails under the pending row ddm_top:lvs
   routing     open, 5 of 6: the rules tile 17-1 stopped (openroad exited with -9)
   drc         open, 3 of 4: V6.S.1-2-3 4 markers at (264.50, 325.97), (264.50, 290.19),
               (264.50, 62.80) um and 1 more (384 of 1,920 windows)
   slack       open, 37 of 39: hold at FF -9.0 ps, scan_in[96] to u_scan_io/retimed_reg[96]/D,
               4 of 11,146 endpoints, in both modes
   electrical  open, 11 of 13: 2 pins over at SS, _30862_/A1 332.6 ps
   levels      open: the lane's report says FAIL
   goals       open: die area 1.8779e+05 um2 (at most 1.83e+05)
   clocks 16 of 16   gatesim 24 of 24   bench 18 of 18   coverage 99.78% and 100%
   mutants 29 of 30, 18 of 20 in control   ir, power, grid, macros, parasitics: pass

Setup is met at every corner in both modes (+28.2 ps at SS).

The router's 12 violations are 6 shorts on M6 and 6 cut-spacing markers on V6, all at x
264.44 to 264.56 um, the last 0.16 um of the lanes' outlines (lanes 0, 1, 3, 4 and 6):

.. code-block:: text

   Viol/Layer          M6     V6        (after the 11th iteration)
   CutSpcTbl            0      6
   Short                6      0
   nets  net1024 (twice), net1033, net2224, g_buffer[0].u_wr_track.u_rd_sync/_16_ (twice)

The lane's abstract covers its whole outline on M6 with one obstruction, and these strip nets
drop from an M7 track at the lanes' east edge to M6, whose landing reaches into it. net1024
joins only two AND gates of the configuration copies and a wire buffer in the strip, so the
nets do not enter the lanes. The spine's double-width markers of Release 1.1 and the shorts
under the south scan pins are gone.

Hold at FF misses by 9.0 ps on scan_in[96] to u_scan_io/retimed_reg[96]/D, 4 endpoints in
both modes: the global route met hold there, and the routed wires are faster than its
estimates. The engineering change stage's flavor swaps took the worst from 12.9 ps to 9.0 ps.
Two pins stay over the slew limit at SS, _30862_/A1 at 332.6 ps and
u_reasm.g_lane[3].u_link/_019_/Y at 320.5 ps, on the output select's chain after lane 3's
link, as in Release 1.1.

The crossings check failed 4 of 11 items, because the scan chain tails into scan_out follow
the stitching by placement, and the list in signoff/ddm_top.toml named Release 1.0's tails.
It now names this build's 12 tails, and ``--only crossings`` on this build then passed.

An engineering change that would add hold buffers on the 4 endpoints and route the 6 nets
again was tried on a copy of this build at 8 threads: its detailed route went over the whole
top again (1,875 violations after the first pass, 224 after the third) and was stopped by the
kernel for lack of memory 25 minutes in, beside this run's top sign-off. It is not in the
flow. In the same minutes the kernel stopped the sign-off routing tile 17-1 of the first top
run (exit -9), so that run's routing check could not judge its rules.

Top sign-off again
~~~~~~~~~~~~~~~~~~

``signoff run signoff/ddm_top.toml -j 9`` on the same build at commit 75d9f61, with the
crossings list of this build's chain tails and the pending list of this run, took 3,432 s,
with nothing but the continuous-integration run beside it, and ended:

.. code-block:: text

   SIGNOFF OPEN ddm_top (not signed off): 24 passed; open: routing, drc, slack, electrical,
   levels, goals; not applicable: frozen, antenna, rebuilt, faults
   crossings   11 of 11     lvs 7 of 7     record 18 of 18
   routing     open, 5 of 7: Lef58CutSpacingTable/V6 6 and Short/M6 6, the router's markers
               at x 264.496 um (every rules tile judged)
   ir          1.13% on VDD and 1.76% on VSS, each SRAM at its Liberty's 4.31 mW

Every open item is a row of the pending list. The record check compared the run's 18 figures
with those that the first run wrote, and passed.

Own scripts
-----------

``make -k -j 5 own`` took 802 s, with the top's floorplan check among the scripts for the
first time.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - Lane clock tree, insertion and skew at SS
     - 402.4 ps from the lane pin, skew 95.0 ps (missed)
     - skew 80 ps
   * - clk_dsp, flat, to the latest lane flop
     - 625.4 ps (missed), skew 95.0 ps in a lane (missed) and 99.3 ps across lanes and top
     - 595, 80 and 100 ps
   * - clk_otn insertion and skew
     - 337.4 ps, 37.0 ps
     - 350 and 80 ps
   * - clk_apb skew
     - 15.9 ps
     - 80 ps
   * - Flat setup, func, SS, TT, FF
     - +52.9, +194.9, +263.9 ps
     - 0
   * - Flat hold, func and shift, SS, TT, FF
     - +31.0, +16.5, -9.0 ps (missed, scan_in[96] as at sign-off)
     - 0
   * - SRAM clock lead at FF, at least
     - 21.7 ps on g_buffer[7]'s odd read clock (missed)
     - 25 ps
   * - SRAM clock lead at SS, at most
     - 104.1 to 109.9 ps on the 16 write clocks (missed)
     - 100 ps
   * - Scan shift
     - 24 of 24 lane chains (11,880 flops), 204 of 204 top chains (99,430 flops)
     - every chain
   * - Scan enables and synchronizer first stages
     - 11,880 and 4,390 SDFH flops on scan_en through buffers alone; 170 first stages
     - structure
   * - SLVT share
     - lane 21.4%, top 14.7%, together 21.0%
     - 35%
   * - Utilization at the start
     - lane 58.8%, top strip 26.6% (missed)
     - 58% and 52%
   * - Top floorplan and scan check
     - every target met but utilization_start, 30.6% of the free area (missed)
     - 52%
   * - Static drop with each SRAM at 1.5 mW
     - 1.11% on VDD at u_lane7, 1.60% on VSS at u_lane0
     - 2.5%

.. list-table:: Hold buffers by level, corner and mode (own script)
   :header-rows: 1

   * - Level
     - Buffers and area
     - Worst hold, func SS, TT, FF
     - Worst hold, shift SS, TT, FF
   * - ddm_lane
     - 2,007, 199.35 of 11,066.5 um2 (1.80%, the rx delay lines included)
     - +27.2, +21.0, +6.2 ps
     - +13.8, +3.9, -6.0 ps
   * - ddm_top
     - 1,332, 124.45 of 4,721.3 um2 (2.64%)
     - +31.0, +16.5, -9.0 ps
     - +31.0, +16.5, -9.0 ps

The own script reads the lane's shift hold at FF 6.0 ps short, where sign-off's slack check of
the lane passes every hold item, as in Release 1.1 (0.2 ps there); the difference was not
traced. The SRAM write clocks lead by 4 to 10 ps too much at SS, less than in Release 1.1, but
the top's chains still count from Release 1.0's lane latency (design review P33), and one
read clock now leads its launching register by 3.3 ps too little at FF.

Clock trees
-----------

Clock arrivals, late with the 5% derate, from the flow's reports:

.. code-block:: text

   ddm_lane tree stage ss  11880 registers  min 309.1  mean 335.6  max 372.8 ps  skew  63.7 ps
            global route   min 328.9  mean 358.1  max 424.8 ps  skew  96.0 ps
            final ss       min 322.8  mean 355.1  max 422.5 ps  skew  99.7 ps
            final ff       min 205.2  mean 229.1  max 281.6 ps  skew  76.4 ps
            latest u_sign_store.g_entry[1].entry_reg[55] from global route on
   ddm_top  final ss clk_dsp 1575 registers  min 260.6  mean 594.8  max 621.0 ps
            final ss clk_otn 2315 registers  min 258.3  mean 340.3  max 354.3 ps
            final ss clk_apb  710 registers  min 172.5  mean 181.7  max 189.2 ps

As in Release 1.1, the lane's skew comes from the global route of the sign store's gated
clock nets round the lane's congested centre (design review P31). Without the spine's
double width, clk_otn's latest register comes 354.3 ps after the pin derated at SS on the final
stage (323.4 at Release 1.1's global route with it), and the own script reads 337.4 ps,
without derates, against 350.

Pictures
--------

runs/img/ddm_lane_route_release1_2.png and runs/img/ddm_top_route_release1_2.png are the
routed levels of this run, and runs/img/ddm_lane_congestion_release1_2.png the lane's global
route congestion.

What failed or went unchecked
-----------------------------

* The lane fails its clocks check on 3 clock pins at TT (63.1 ps, at most 60); it is not
  signed off on this build, where Release 1.1's lane was.
* The top fails routing on the 6 shorts at the lanes' east edge and slack on 4 scan inputs
  at FF (9.0 ps); 2 pins stay over the slew limit at SS; its levels check reads a lane that
  fails, and its die area is 187,794 um2 (297.746 x 630.72 um) against 183,000.
* The own scripts miss the lane's skew, clk_dsp's insertion, flat hold at FF, both SRAM clock
  leads and the strip's utilization.
* The engineering change for the hold misses and the shorts was tried and stopped (above);
  no engineering change ran on this build beyond the flow's flavor swaps.
* ``make LANE_VIEWS=early handoff`` and ``signoff run --release`` were not run, since items
  fail.
