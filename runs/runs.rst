Runs
====

Every flow run that decided something, newest last. WNS and TNS are setup at SS with 5% OCV
and the specification's uncertainty, with ideal clocks before the clock tree. Hold, overflow
and DRC stay empty until a run reaches the clock tree and routing.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 10 8 8 6 12 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Lane synthesis 1
     - 0152717
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,868
     - lane_synth_1.rst
   * - Lane placement 1
     - 0152717
     - placement
     - -358.9
     - -123.4
     - 
     - 
     - 
     - 10,892
     - lane_place_1.rst
   * - Lane placement 2
     - 12ef1b0
     - placement
     - +157.8 (worst)
     - 0
     - 
     - 
     - 
     - 10,167
     - lane_place_2.rst
   * - Top synthesis 1
     - 12ef1b0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,040 cells, 4,403 SRAMs
     - function.rst
   * - Top placement 1
     - f2b16f2
     - placement
     - -878.1 (clk_dsp), -450.1 (clk_otn)
     - -198.5, -25.3
     - 
     - 
     - 
     - 4,263
     - top_place_1.rst
   * - Top placement 2
     - 7812c24
     - placement
     - +32.0 (clk_dsp worst)
     - 0
     - 
     - 
     - 
     - 4,212
     - top_place_2.rst
   * - Lane clock tree and route 1
     - b961e3c
     - detailed route, stopped in its second pass
     - met at global route
     - 0
     - met at SS and FF (global route)
     - 0
     - 30,177 after the first pass
     - 11,058
     - lane_cts_route_1.rst
   * - Top clock tree and global route 1
     - b961e3c
     - global route (trial, lane views from its clock tree)
     - -150.9 (clk_dsp)
     - -1.5
     - -205.4 ps at FF
     - 110,825
     - 
     - 4,971
     - top_cts_grt_1.rst
   * - Top strip trial: 8.3 um routing channel beside the 11.6 um strip
     - b26db97 with the trial setting (not committed)
     - global route (three congestion iterations, on trial placement and tree)
     - -93.5 (clk_dsp, placed)
     - -0.1
     - 
     - 20,843
     - 
     - 4,276
     - full_pass_1.rst
   * - Lane, first full pass
     - d34800b
     - sign-off run
     - +108.4 (SS, extracted)
     - 0
     - -1.0 ps at FF (func), -246.8 ps at SS (shift)
     - 0
     - 1 after routing; 0 by sign-off's deck
     - 11,254
     - full_pass_1.rst
   * - Top, first full pass
     - d34800b
     - detailed route, on the lane's early views
     - -38.3 (clk_dsp, global route)
     - -0.07
     - -164.5 ps at FF
     - 0
     - 207 after routing
     - 5,166
     - full_pass_1.rst
   * - Top on the routed lane views
     - 2d4bda3
     - sign-off run
     - -79.3 (clk_dsp, SS, extracted)
     - -5.20
     - -39.0 ps at FF (func), -621 ps at SS (shift)
     - 0
     - 0 after routing; one rail short by sign-off's trace
     - 5,091
     - top_routed_views.rst
   * - Lane sign-off, shift budgets at the mean arrival
     - 3072b14
     - sign-off run on the lane of d34800b
     - +108.4 (SS, extracted)
     - 0
     - -1.0 ps at FF (func and shift)
     - 0
     - 0 by sign-off's deck
     - 11,254
     - top_routed_views.rst
   * - Second full pass, lane
     - 4614cc2
     - sign-off run
     - -18.1 (SS, extracted)
     - -0.11
     - -0.6 ps at FF (func)
     - 0
     - 0 after routing; 0 by sign-off's deck
     - 11,359
     - full_pass_2.rst
   * - Second full pass, top
     - 7d35a18
     - sign-off run
     - -77.3 (clk_dsp, SS, extracted)
     - -4.00
     - -7.9 ps at FF (func), -419.5 ps at SS (shift, flat)
     - 0
     - 0 after routing
     - 4,580
     - full_pass_2.rst
   * - Third full pass, lane
     - 9208fd2
     - make signoff
     - +5.6 (SS, sign-off)
     - 0
     - +3.0 ps (sign-off)
     - 0
     - 0 after routing; 0 by sign-off's deck
     - 11,359
     - full_pass_3.rst
   * - Third full pass, top
     - 9208fd2
     - make signoff
     - -41.2 (clk_dsp, SS, sign-off)
     - -0.30
     - -14.2 ps at FF (func), -409.2 ps at SS (shift)
     - 0
     - 0 after routing; 0 by sign-off's deck
     - 4,548
     - full_pass_3.rst
   * - Fourth full pass, lane
     - 9ef0321
     - sign-off run
     - +20.2 (SS, flow's final report)
     - 0
     - -9.0 ps at FF (3 endpoints)
     - 0
     - 0 after routing
     - 11,485
     - full_pass_4.rst
   * - Fourth full pass, top
     - 9ef0321
     - sign-off run without drc, stopped before ir and clocks
     - met (func, every corner)
     - 0
     - -29.9 ps at SS (shift), func met
     - 0
     - 0 after routing
     - 4,622
     - full_pass_4.rst
   * - Engineering change 1, lane
     - 9c6448e
     - engineering change, before its detailed route finished (stopped three times)
     - +20.2 (unchanged)
     - 0
     - met at FF in the session, before routing
     - 
     - 
     - 
     - eco_1.rst
   * - Engineering change 1, top
     - 9c6448e
     - sign-off ``--only`` clocks, ir, crossings on the fourth pass; engineering change in its
       detailed route
     - 
     - 
     - -48.5 ps at FF (shift), 207 endpoints listed
     - 
     - 
     - 
     - eco_1.rst
   * - Fifth full pass, lane (unfinished)
     - c4be51c
     - flow to the engineering change stage's detailed route, no sign-off run
     - met (flow, global route)
     - 0
     - met at global route, after repair
     - 
     - 0 after the detailed route
     - 
     - full_pass_5.rst
   * - Fifth full pass, top (unfinished)
     - c4be51c
     - flow to detailed route on early lane views, no sign-off run
     - met (func, flow, global route)
     - 0
     - -9.9 ps at FF on clk_test (5 endpoints, global route)
     - 
     - 
     - 
     - full_pass_5.rst
   * - Sixth full pass, lane
     - 1af0dae to 07389cf
     - sign-off run on a routed lane with 87 open nets (global-route stage fault, since fixed)
     - met (final, extracted)
     - 0
     - -22.4 ps at FF on 15 endpoints (open nets among them)
     - 0
     - 0 after the detailed route; 87 opens by sign-off's trace
     - 11,040
     - full_pass_6.rst
   * - Sixth full pass, lane global route with incremental repair
     - this record's fix
     - global route
     - met (global route)
     - 0
     - met at SS and FF
     - 0
     - 
     - 11,040
     - full_pass_6.rst
   * - Sixth full pass, top
     - 07389cf
     - detailed route on early lane views (same global-route fault), no sign-off run
     - met (func, global route)
     - 0
     - -25.9 ps at FF on clk_test (22 endpoints, global route)
     - 0
     - 0 after the detailed route
     - 4,628
     - full_pass_6.rst
   * - Release 1.0, from an empty build
     - 0401a83
     - both levels to GDS and the lane's sign-off (SIGNOFF FAIL on 139 nets without wires,
       dropped by the engineering change stage)
     - met (lane final)
     - 0
     - lane -22.9 ps at FF (on the nets without wires)
     - 0
     - 0 after the detailed route
     - 11,029 (lane)
     - release_1_0.rst
   * - Release 1.0, lane from the engineering change stage
     - 4a2f38d
     - sign-off run: SIGNOFF OPEN (clocks, electrical)
     - +17.6 (sign-off)
     - 0
     - met at every corner and mode (+3.2 ps)
     - 0
     - 0
     - 11,029
     - release_1_0.rst
   * - Release 1.0, top from the engineering change stage
     - 4a2f38d
     - sign-off run: SIGNOFF OPEN (electrical, sdc, levels, goals)
     - met (sign-off)
     - 0
     - met at every corner and mode
     - 0
     - 0
     - 4,642
     - release_1_0.rst
   * - Release 1.1, from an empty build, lane
     - 2823f3b
     - sign-off run: SIGNOFF FAIL only on two stale pending rows, every item passed; again
       with the pending list of ec9cd56: SIGNOFF PASS
     - met (sign-off)
     - 0
     - met at every corner and mode
     - 0
     - 0 after the detailed route
     - 11,084
     - release_1_1.rst
   * - Release 1.1, from an empty build, top
     - 2823f3b
     - sign-off run: SIGNOFF FAIL (routing, drc, lvs, slack, sdc; open electrical, levels,
       goals)
     - +9.1 (sign-off)
     - 0
     - -14.5 ps at FF on scan_in[69]
     - 0
     - 54 after 12 iterations; 45 sign-off markers, 8 shorts
     - 4,706
     - release_1_1.rst
   * - Release 1.2, from an empty build, lane
     - a71c7ab
     - sign-off run: SIGNOFF FAIL on clocks (3 clock pins at 63.1 ps at TT); again with the
       row ddm_lane:clocks pending: SIGNOFF OPEN (clocks)
     - +15.0 (sign-off)
     - 0
     - met at every corner and mode
     - 0
     - 0 after the detailed route
     - 11,066
     - release_1_2.rst
   * - Release 1.2, from an empty build, top
     - a71c7ab
     - sign-off run: SIGNOFF FAIL (crossings, lvs; open routing, drc, slack, electrical,
       levels, goals); again with this run's pending list and chain tails: SIGNOFF OPEN (routing, drc, slack, electrical, levels, goals)
     - +28.2 (sign-off)
     - 0
     - -9.0 ps at FF on scan_in[96]
     - 0
     - 12 after 11 iterations (6 shorts); 4 sign-off markers
     - 4,721
     - release_1_2.rst

Stage times
-----------

Wall seconds and threads of each stage of the release run from an empty build (Release 1.0,
commit 0401a83), as stage_times.txt records them. Phase 1 runs the lane to its early views
and synthesizes the top, phase 2 the lane to its views beside the top to its detailed route
on the early views, phase 3 the lane's sign-off beside the top's last stages, and phase 4
the top's sign-off beside the own scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane (s, threads)
     - Top (s, threads)
   * - synthesis
     - 122, 1
     - 35, 1 (twice, once for each set of lane views)
   * - floorplan, grid, scan
     - 8, 39, 8 at 15
     - 13, 87, 8 at 5
   * - placement
     - 121, 15
     - 90, 5
   * - clock tree
     - 166, 15
     - 592, 5
   * - global route
     - 233, 9
     - 140, 5
   * - detailed route
     - 5,034, 9
     - 2,140, 5
   * - extraction, engineering change, final, GDS
     - 28, 134, 169, 10 at 9
     - 18, 79, 79, 24 at 9
   * - sign-off
     - 1,244 (20.7 min), 5
     - 2,836 (47.3 min), 10, on the rebuilt top
   * - own scripts
     - 
     - 663 (both levels), 5

Phases 1 to 3 took 2 h 6.6 min (02:18:51 to 04:25:25 UTC). The second run at commit 4a2f38d
took 153 s for the lane's engineering change, 157 s for its final stage and 91 s and 74 s for
the top's.

Wall seconds and threads of each stage of the run Release 1.1 (commit 2823f3b), from an empty
build to the end of both sign-off runs and the own scripts in 2 h 29.6 min, in the same four
phases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane (s, threads)
     - Top (s, threads)
   * - synthesis
     - 106, 1
     - 28 and 29, 1 (once for each set of lane views)
   * - floorplan, grid, scan
     - 6, 31, 7 at 15
     - 11, 78, 7 at 5
   * - placement
     - 54, 15
     - 85, 5
   * - clock tree
     - 146, 15
     - 613, 5
   * - global route
     - 261, 9
     - 407, 5
   * - detailed route
     - 1,955, 9
     - 3,572, 5 (stopped at 12 iterations)
   * - extraction, engineering change, final
     - 23, 111, 126 at 9
     - 10, 48, 59 at 9
   * - sign-off
     - 1,113 (18.6 min), 5
     - 2,620 (43.7 min), 9
   * - own scripts
     - 
     - 629 (both levels), 5

Wall seconds and threads of each stage of the run Release 1.2 (stages on commit a71c7ab),
on a machine that also ran continuous integration and testbench runs, in the same four
phases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane (s, threads)
     - Top (s, threads)
   * - synthesis
     - 177, 1
     - 43 and 53, 1 (once for each set of lane views)
   * - floorplan, grid, scan
     - 9, 48, 8 at 15
     - 14, 107, 13 at 5
   * - placement
     - 168, 15
     - 102, 5
   * - clock tree
     - 221, 15
     - 799, 5
   * - global route
     - 328, 9
     - 485, 5
   * - detailed route
     - 2,605, 9
     - 3,575, 5 (11 iterations, 12 violations)
   * - extraction, engineering change, final
     - 29, 156, 197 at 9
     - 19, 103, 98 at 9
   * - sign-off
     - 1,601 (26.7 min), 5
     - 3,424 (57.1 min), 9
   * - own scripts
     - 
     - 802 (both levels), 5
