# Bravoite-DDM

Bravoite-DDM is the shaped-block deframer and distribution dematcher of one 105.26 Gb/s
OTUC slice in a coherent receiver DSP, in ASAP7. Eight lanes on clk_dsp (850 MHz) find
their superframe markers, cut 64-amplitude blocks and decode them with eight
constant-composition arithmetic dematchers each. The blocks cross to clk_otn (700 MHz)
through elastic buffers of sixteen two-clock SRAMs and leave in superframe order on the
160-bit OTUC column interface. An APB3 port on clk_apb sets composition, marker and
thresholds and reads lock, slip and error counters. The lane (`ddm_lane`) is hardened once
and placed eight times in the top (`ddm_top`).

![Routed ddm_lane, 260.1 x 67.5 um](runs/img/ddm_lane_route_release1_1.png)

The routed lane above and the routed top in runs/img/ddm_top_route_release1_1.png come from the
run Release 1.1 (folder runs/).

## Status

Release 1.1 is **not signed off**. Its figures come from the run Release 1.1: `make signoff`
from an empty build folder on commit 2823f3b, the first to run from start to end on one
commit, in 2 h 29.6 min on 15 cores. The sign-off runs' pending list is that of commit
ec9cd56, and the lane's second sign-off run (below) ran on the same build.

The lane passes every item of its sign-off: setup and hold at SS, TT and FF in both modes,
clock-pin slew, electrical slew, routing, lvs, drc, parasitics, gatesim, bench, coverage,
mutants and ir. Its first run ended SIGNOFF FAIL only because its two pending rows had nothing
under them any more; they left the list in commit ec9cd56, and its second run on the same
build ended **SIGNOFF PASS** (28 checks passed, the record check among them). Of the own targets the lane misses its skew: 101.1 ps at
SS, against 80, since its global route takes the sign store's clock nets round the lane's
congested centre (design review P31).

The top ends **SIGNOFF FAIL**. Setup is met at every corner in both modes (+9.1 ps at SS),
and clocks, crossings, gatesim (24 of 24), bench, coverage, mutants, power and ir pass
(1.14% on VDD and 1.78% on VSS with each SRAM at its Liberty's 4.31 mW). It fails routing,
drc and lvs on two faults of this build: the clk_otn spine's double-width wires break the
kit's width and rectangle rules on M5 to M7 (design review P29, now taken out of the flow),
and the scan inputs' hold cells crowd the strip's south-east corner under the south pins,
where 8 shorts remain (P32); on the same nets hold at FF misses by 14.5 ps on scan_in[69].
Open are 4 pins over the slew limit at SS (worst 343.7 ps), the levels check, which read the
lane's first run and not its passing second one, and the die area.

The project's own scripts pass the scan shift through all 24 lane chains and 204 top chains,
the scan structure, flat setup at every corner in both modes, clk_otn (305.0 ps, 26.2 ps of
skew) and clk_apb, every SRAM clock lead at FF (at least 27.8 ps), the hold-buffer areas, the
SLVT share and the static drop at 1.5 mW. They miss clk_dsp's insertion (632.7 ps) and skew
(101.5 ps in a lane, 115.8 ps across), all from the lane's tree; flat hold at FF (-14.5 ps,
as at sign-off); the SRAM write clocks' lead at SS (123.4 to 125.8 ps, at most 100), since
the top's write chains were sized for the lane's earlier latency (P33); and the top's strip
at 26.5% against 52% (P1 and P13).

`make handoff` was not run on this build: a picture target, run without the LANE_VIEWS that
the top was built with, rebuilt the top's stages up to placement in the release build folder
after its sign-off. The picture targets no longer depend on the stages' targets.

Every open item stands in signoff/pending with its figure and cause, and the design review
lists the faults behind them (P29 to P33 for this run). Since the run the flow routes the
clk_otn spine at the default width (P29) and its tree stage spreads the scan inputs' hold
cells over the strip's south end (P32). Both were judged at global route on this run's
placement (clk_otn's latest register at 340.8 ps derated, and 41.9 um2 of cells in the
corner's 10 x 10 um against 76.4); no detailed route or sign-off has run on them yet.

### RTL changes after the freeze

The RTL was frozen at commit 43299d0. Commits b9f9843 and 88c5431 changed the output select
into an OR chain along the SRAM column, one kept module a lane, for the strip's vertical
wiring (design review P1 and P13). The bench, coverage, mutant, four-state and model runs of
the top were repeated on it with the same results, and a review of the change is in the
design review.

Commit 4d8c02c gives each reset synchronizer a third stage without a clear, so that a reset
asserts on a clock edge (design review P14). The bench run `test=reset_edge` fails on the
earlier synchronizer. Commit ca702d6 then has every invariant of the RTL wait until its reset
has been seen low at a clock edge, since the synchronizer's output holds its power-up value
until the first edge and the gate-level runs from random starts failed there (design review
P20); the invariants are simulation code outside synthesis. Commit 8ae5e11 makes the bench's
`comp_err` run put three wrong blocks in a row into every dematcher of every lane, with the
excess symbol at an odd and an even position, which catches control mutant 101 (the wrong
flag inverted in one dematcher); it had survived since the synchronizer change.

### Targets

| Target (specification) | Measured | Run |
|---|---|---|
| OTUC throughput at line rate, at least 105.26 Gb/s | 106.29 Gb/s | bench `test=workload`, both sign-off runs |
| Capacity over a full-rate burst, at least 136 Gb/s | 136.05 Gb/s | bench `test=capacity`, top sign-off run |
| Bench runs pass | 18 of 18 at the top, 8 of 8 at the lane | sign-off runs |
| Coverage, 90% of lines and branches | top 99.77% and 100%, lane 100% and 100% | sign-off runs |
| Mutants caught, 26 of 30 and 14 of 20 in control | top 29 of 30 and 19 of 20, lane 28 of 30 and 17 of 20 | sign-off runs |
| Gate-level runs pass | lane 10 of 10, top 24 of 24 | sign-off runs |
| Lane setup and hold, every mode and corner | met | lane sign-off run |
| Top setup and hold, every mode and corner | setup met (+9.1 ps at SS); hold at FF -14.5 ps on scan_in[69] (open) | top sign-off run |
| Top routing, drc and lvs | 8 shorts and 45 rule markers (open, design review P29 and P32) | top sign-off run |
| Flat timing across the hierarchy, every mode and corner | setup met (+5.7 ps at SS); hold at FF -14.5 ps (open) | own script |
| SRAM clock pins lead their launching flops by at least 25 ps at FF and at most 100 ps at SS | FF: at least 27.8 ps on all 32; SS: write clocks 123.4 to 125.8 ps (open) | own script |
| Scan shift through every chain | lane 24 of 24, top 204 of 204 (99,422 flops) | own script |
| Clock pins at most 60 ps of slew at TT | lane met; top met (53.4 ps) | sign-off runs |
| Pins within the Liberty slew limit | lane met; top 4 over at SS, worst 343.7 ps (open) | sign-off runs |
| SRAM power, 1.5 mW each | 4.31 mW each in sign-off's power report | top sign-off run |
| Lane clock tree, skew 80 ps at SS | insertion 402.3 ps from the lane pin, skew 101.1 ps (open) | own script |
| clk_dsp at most 595 ps to any lane flop, 80 ps skew in the top, 100 ps across | 632.7 ps, 101.5 ps in a lane, 115.8 ps across (open) | own script |
| clk_otn at most 350 ps, 80 ps skew | 305.0 ps, 26.2 ps | own script |
| Hold buffers, under 8% (lane) and 10% (top) of standard-cell area | lane 1.83% with the rx delay lines, top 2.62%, at SS, TT and FF in both modes | own script |
| SLVT, at most 35% of cells | lane 21.7%, top 15.0%, together 21.3% | own script |
| Lane starting utilization, 58% | 58.8% | own script |
| Top starting utilization, 52% of its free area | 26.5% (open, design review P1 and P13) | own script |
| Die area, at most 17,620 um2 (lane) and 183,000 um2 (top) | 17,554 um2; 187,658 um2 (open) | sign-off goals |
| IR drop, 0.5% in a lane and 2.5% at the top | lane 0.14%; top 1.14% (VDD) and 1.78% (VSS) with each SRAM at its Liberty's 4.31 mW; top 1.11% (VDD) and 1.57% (VSS) with the SRAMs at 1.5 mW | sign-off runs; own script |
| Placed cells, about 223,000 planned (an estimate) | lane 71,916 and top 32,476, 607,804 together | sign-off and own reports |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top and `lock`,
`design` and `bench` on the lane, the reference model's round trips, the lane flow through
placement with its floorplan and scan check (which must also fail on a bad settings file),
the four-state reset runs (which must also fail on a design whose output valid has no
reset), the project's own sign-off scripts on bad inputs (each must fail), and
`signoff run --early` on both levels.

CI also places the top on the lane's early views, as `make signoff` does, and runs the same
floorplan and scan check on it (`make ci-top`). There the check must fail on exactly the
targets whose rows stand in signoff/pending, which today is `utilization_start` under the row
`top_utilization`. A listed target that passes fails the step as well, since its row is then
stale. The check must also fail `macros` and `pin_sides` on a damaged copy of the placed top
in memory: tests/cases/ddm_top_damage.tcl turns the lowest SRAM to MY, cuts its west keep-out
and moves otuc_valid to the north edge.

| `make ci` from an empty build, 15 cores shared with another build | Wall time |
|---|---|
| lane placed, top synthesized, `signoff run --early` after the rest | 13.5 and 16.5 min |
| top placed and checked, `signoff run --early` beside the rest | 21.0 and 20.1 min |

The top's chain now sets the time. From the lane's placement it takes 12 min: the lane's
tree stage (309 s at 8 threads), its early views (109 s), the top's floorplan, grid, scan and
placement (290 s) and the two checks (12 s).

`make signoff` builds both levels from the checkout to GDS and the lane's hand-off views, runs
`signoff run` on each level and then the project's own scripts (`make own`): hold-buffer area,
clock insertion and skew, SLVT share and utilization, flat timing of the top with its lanes, a
scan shift through every chain, the structure that the shift SDCs' false paths rest on (the
synchronizers' first stages and the scan enables), the top's floorplan and scan check on its
placed database (`make check-floorplan-top`), and the top's static drop with the SRAMs
at 1.5 mW (`make ir-drop-top`). It also checks that the top's committed feed points
(signoff/ddm_top_sources.toml) are the grid's bump sites (`make sources-top`). The levels run
side by side with pinned thread counts: the top is built up to its detailed route on the
lane's early views while the lane routes, the lane's sign-off runs beside the top's last
stages, and the top's sign-off beside the own scripts. Each stage writes its wall time and
thread count to stage_times.txt in its level's build folder, and the sign-off steps to
build/signoff_times.txt. The aim is five hours from an empty build on 15 cores. The run
Release 1.1 took 2 h 29.6 min from an empty build to the end of the top's sign-off and the own
scripts, 44 min of it the top's sign-off beside the own scripts; in that phase the kernel
stopped one sign-off routing tile for lack of memory (run record Release 1.1). It stays
outside CI. `SIGNOFF_ARGS=--record` has the sign-off runs write
their figures to runs/signoff.csv for a new pass (without it their `record` check holds the
figures to that file), and the thread counts can be set (`LANE_ROUTE_CORES`,
`TOP_EARLY_CORES`, `TOP_FINAL_CORES`, `LANE_SIGNOFF_CORES`, `TOP_SIGNOFF_CORES`, `OWN_JOBS`).

Other targets: each stage of each level (`make synth-lane` through `make gds-lane`, with
`make eco-lane` for the engineering change on the routed database before the final stage,
`make views-lane` for the routed lane's views, which the top is built on, and
`make early-views-lane` for views from the lane's clock-tree database, on which
`make LANE_VIEWS=early` builds the top up to its detailed route while the lane is routed,
and `make synth-top` through `make gds-top`), `make check-floorplan-lane`
and `make check-floorplan-top` (which reads the placed top as it stands, never rebuilds it,
and fails when it is missing), `make ir-probe-top` (static drop of the top's grid stage),
`make ir-drop-bad` (the own ir check on a grid fed at one bump point a rail, which must fail),
`make handoff` (each level's final database, GDS, LEF, Liberty and SPEF at each corner,
netlist and SDC into build/handoff), `make own-lane`, `make own-top`, `make own-bad`,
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
| tests/cases/ | test inputs that the project writes (vectors, bad settings, a bad patch, a script that damages the placed top's floorplan, and small hand-written netlists, SPEF and SDC on which each own script must fail) |
