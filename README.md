# Bravoite-DDM

Bravoite-DDM is the shaped-block deframer and distribution dematcher of one 105.26 Gb/s
OTUC slice in a coherent receiver DSP, in ASAP7. Eight lanes on clk_dsp (850 MHz) find
their superframe markers, cut 64-amplitude blocks and decode them with eight
constant-composition arithmetic dematchers each. The blocks cross to clk_otn (700 MHz)
through elastic buffers of sixteen two-clock SRAMs and leave in superframe order on the
160-bit OTUC column interface. An APB3 port on clk_apb sets composition, marker and
thresholds and reads lock, slip and error counters. The lane (`ddm_lane`) is hardened once
and placed eight times in the top (`ddm_top`).

![Routed ddm_lane, 261 x 67.5 um](runs/img/ddm_lane_route_full1.png)

The routed lane above comes from the run First full pass (folder runs/).

## Status

The design is **not signed off**. The RTL is frozen (below). RTL, testbench, reference
model, model checking, constraints for both modes and the flow from synthesis to GDS, with
`make signoff`, are in place at full size.

The lane has been through the whole flow once: placement, clock tree, global route,
detailed route (one violation left after twelve iterations), fill, extraction, GDS and its
hand-off views, then `signoff run` and its own scripts (run record First full pass).
Setup is met at every corner in both modes. The sign-off run leaves four items open: the
lane's own mutant draw (25 of 30), hold in shift mode and by 1 ps at FF, the slew of the
clock gates' test enables, and port budgets that count from the clock pin where the locked
limits count from the mean register arrival. Its gate-level simulation failed from one of
three random starts at the first clock edge, because the bench's resets started low with
no falling edge; with that corrected (commit a8fa92b) every run passes.
The run's routing, IR drop, equivalence and crossings checks pass, and so do DRC, on the 38 of
189 windows that the deck ran on and with 23,031 markers in 14 rules that sign-off does not
judge, and LVS, which traces the GDS's metal to the cells' pins since ASAP7 has no LVS
deck.

The top went through placement, its clock tree and global route, with no overflow on a
19.9 um strip, on the lane's early views from its clock-tree database. Its detailed route
ended with 207 violations, nearly all shorts at the lanes' east edges. It has not reached
its final stage: the routed lane's abstract obstructs M1 to M6 from 0.031 um of the
lane's edges, the early one from 0.247 um, and the final stage stops on that difference, so
the top must be placed again on the routed lane's views. The top therefore has no GDS,
sign-off run, flat timing or scan shift of its own yet. Every open item stands in
signoff/pending.

### RTL freeze

The RTL is frozen as of commit 7812c24, the last commit that changed rtl/. A later RTL
change needs a reason from a report, a review or a failing test, and its commit names it.
The outline that goes with it is derived in the specification (Floorplan):

| Level | Die | Core | Derivation |
|---|---|---|---|
| ddm_lane | 260.9 x 67.5 um (3.87:1), pitch 78 um | 258.8 x 67.0 um | 10,045 um2 of cells with scan at 58% starting utilization over 248 rows |
| ddm_top | 298.4 x 630.7 um | 294.1 x 626.4 um | eight lane pitches, scan bands, feed column, lane column, a 19.9 um strip and the SRAM column |

At 52% of its free area the top's strip would be 11.6 um and the die 290.1 x 630.7 um, but
that strip does not route (110,825 global-route overflows); the strip is 19.9 um, which
puts the top's starting utilization at about 30%, below the 52% target (design review P1).

### Targets

| Target (specification) | Measured | Run |
|---|---|---|
| OTUC throughput at line rate, at least 105.26 Gb/s | 106.18 Gb/s | bench `test=workload`, commit 67fd147; the lane's sign-off run, first full pass |
| Capacity over a full-rate burst, at least 136 Gb/s | 136.05 Gb/s | bench `test=capacity`, commit 67fd147 |
| Bench runs pass (sign-off `bench`) | 11 of 11 at the top (commit 67fd147), 5 of 5 at the lane | sign-off bench; lane: first full pass |
| Bench runs under 40 s together | 34 to 39 s in signoff runs with other work on the machine; 43 and 47 s in two clean-clone CI runs beside an 8-thread route | sign-off bench, commit 67fd147 (run record Function runs) |
| Coverage, 90% of lines and branches | top 99.8% and 100% (commit 67fd147), lane 100% and 100% | sign-off coverage; lane: first full pass |
| Mutants caught, 26 of 30 and 14 of 20 in control (85% and 70%) | top 29 of 30 and 19 of 20 (commit 67fd147); the lane's own draw 25 of 30 (83.3%, open) | sign-off mutants; lane: first full pass |
| Gate-level simulation (sign-off `gatesim`) | lane: all runs pass on the synthesized and final netlists, once the bench's resets fall at 0.1 ns; before, seed 1 of 3 failed at the first clock edge | `signoff --only gatesim` on the lane, commit a8fa92b; first full pass |
| Placed cells, about 223,000 | 562,917 (eight lanes of 66,947 and a top of 27,341), before clock trees | first full pass |
| Lane outline, about 3.5:1 | 260.9 x 67.5 um, 3.87:1, 10.5 um channels | first full pass |
| Lane starting utilization, 58% | 58.2% of netlist cells at the start, 65.1% with the flow's cells (final) | own script, first full pass |
| Top starting utilization, 52% of its free area (the strip) | about 30%: the strip is 19.9 um for its wiring (open) | first full pass |
| Scan chains, at most 500 flops | 24 lane chains of at most 495, 12 top chains | first full pass |
| Scan shift through every chain | lane: 24 of 24 chains shift on the final netlist; top: not run | own script, first full pass |
| SLVT, at most 35% of cells | lane 20.9% (final), top 9.5% (placed) | own script and top placement, first full pass |
| Lane setup and hold, SS, TT and FF, both modes | setup met; hold at FF func -1.0 ps on 2 endpoints; shift hold -247 ps at SS from inputs whose budgets count from the pin (open) | lane sign-off run, first full pass |
| Lane clock tree, skew 80 ps at SS | insertion 376.1 ps from the lane pin, skew 81.3 ps (open) | own script, first full pass |
| Hold buffers, under 8% of a lane's and 10% of the top's standard-cell area | lane 4.08% (final); top 12.43% at global route (open) | own script and top global route, first full pass |
| Lane routing and DRC | detailed route 1 violation (M4 pin spacing at clk_dsp); signoff's routing and DRC pass | first full pass |
| Lane IR drop, at most 1% | passes (static, supplies on the lane's M6 pins) | lane sign-off run, first full pass |
| Lane power | 29.9 mW on the workload | lane sign-off run, first full pass |
| clk_dsp at most 595 ps to any lane flop, 100 ps skew across lanes and top; clk_otn at most 350 ps | lane pins at 417 to 482 ps plus about 376 ps in the lane; top registers at a mean of 887 ps with 556 ps of skew; clk_otn 323 to 622 ps (open) | top global route, first full pass |
| Top routing, DRC, GDS, IR drop, sign-off | detailed route on the early lane views: 207 violations; no final stage, GDS or sign-off run (open) | first full pass |
| Lane sign-off run | SIGNOFF FAIL on the first run, whose failures were stale pending rows and the open items mutants, gatesim, slack, electrical and sdc; the second run, with those rows removed, ended SIGNOFF OPEN (22 passed; open: mutants, gatesim, slack, electrical, sdc), before the bench's reset was corrected; gatesim has passed since (commit a8fa92b) | first full pass |

Figures in the table come from commit d34800b unless a row names another. The top's bench,
coverage and mutant figures of commit 67fd147 came out the same on commit a8fa92b, with the
corrected bench (106.18 and 136.05 Gb/s, 99.8% and 100%, 29 of 30 and 19 of 20). The runs
table in runs/ lists every run with its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top and `lock`,
`design` and `bench` on the lane, the reference model's round trips, the lane flow through
placement with its floorplan and scan check (which must also fail on a bad settings file),
the four-state reset runs (which must also fail on a design whose output valid has no
reset), top synthesis, the project's own sign-off scripts on bad inputs (each must fail), and
`signoff run --early` on both levels. It took 16 to 23 minutes in a clean clone.

`make signoff` builds both levels from the checkout to GDS and the lane's hand-off views,
runs `signoff run` on ddm_lane and then on ddm_top, and then the project's own scripts
(`make own`): hold-buffer area, clock insertion and skew, SLVT share and utilization, flat
timing of the top with its lanes, and a scan shift through every chain. It runs for hours
and stays outside CI.

Other targets: each stage of each level (`make synth-lane` through `make gds-lane`,
`make early-views-lane` for the views from the lane's clock-tree database that the top is
built on, and `make views-lane` for the routed lane's, and `make synth-top` through `make gds-top`), `make check-floorplan-lane`
and `make check-floorplan-top`, `make own-lane`, `make own-top`, `make own-bad`,
`make fourstate`, `make model-test`, and `make model`, which runs the Murphi models (outside
CI, about two minutes). Stages rerun when the content of their inputs changes.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with its built-in `read_slang`, OpenROAD and
OpenSTA with the ORFS ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), the KLayout Python
module (`klayout.db`, for the GDS merge), Verilator 5,
Icarus Verilog, Python 3, GNU make, `jq`, and `rumur` for `make model`. `.ci/run` installs
the Debian packages among them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim holds the SRAM's simulation model |
| tb/ | the top-level testbench, its matcher, cell models for Verilator, four-state benches |
| model/ | bit-exact Python reference model, its test and vector generator, Murphi models |
| doc/ | specification, interface specification, design review, model checking |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| scripts/ | the floorplan check, the four-state check and the project's own sign-off scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | test inputs that the project writes (vectors, bad settings, a bad patch, and small hand-written netlists, SPEF and SDC on which each own script must fail) |
