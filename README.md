# Bravoite-DDM

Bravoite-DDM is the shaped-block deframer and distribution dematcher of one 105.26 Gb/s
OTUC slice in a coherent receiver DSP, in ASAP7. Eight lanes on clk_dsp (850 MHz) find
their superframe markers, cut 64-amplitude blocks and decode them with eight
constant-composition arithmetic dematchers each. The blocks cross to clk_otn (700 MHz)
through elastic buffers of sixteen two-clock SRAMs and leave in superframe order on the
160-bit OTUC column interface. An APB3 port on clk_apb sets composition, marker and
thresholds and reads lock, slip and error counters. The lane (`ddm_lane`) is hardened once
and placed eight times in the top (`ddm_top`).

![Routed ddm_lane, 260.28 x 67.5 um](runs/img/ddm_lane_route_release1_2.png)

The routed lane above and the routed top in runs/img/ddm_top_route_release1_2.png come from the
run Release 1.2 (folder runs/).

## Status

Release 1.2 is **not signed off**. Its figures come from the run Release 1.2: `make signoff`
from an empty build folder, whose stages ran on commit a71c7ab and whose sign-off runs and
own scripts ran on commit 0db0cfd, which changes no input of any stage. Both sign-off runs
were repeated on the same build, the lane's on commit 68a4b64 and the top's on commit
75d9f61, with the pending list of this run's results and the crossings list of its scan
chain tails; those commits change no stage input either. The RTL is that of commit a71c7ab,
with the three mends below.

The lane meets every item of its sign-off but one: setup and hold at SS, TT and FF in both
modes (+15.0 and +6.2 ps), electrical slew, routing, lvs, drc, parasitics, gatesim, bench,
coverage, mutants and ir pass, and 3 of its 11,880 clock pins have 63.1 ps of slew at TT,
against 60. They hang on one leaf net of the dealer's tree whose registers the placement
spread over 37 by 31 um (design review P34). Its second sign-off run, with that row in the
pending list, ended SIGNOFF OPEN (27 checks passed, the record check among them; open:
clocks). Of the own targets the lane misses its skew: 95.0 ps at SS, against 80 (design
review P31).

The top's first sign-off run ended SIGNOFF FAIL on two stale settings, the crossings list's
chain tails from Release 1.0 and the pending row of the lvs check that now passes; with both
mended, its second run on the same build ended **SIGNOFF OPEN** (24 checks passed, the
record check among them; open: routing, drc, slack, electrical, levels and goals). Setup is
met at every corner in both modes (+28.2 ps at SS), and clocks, crossings, lvs, gatesim (24
of 24), bench (18 of 18), coverage, mutants, power and ir pass (1.13% on VDD and 1.76% on
VSS with each SRAM at its Liberty's 4.31 mW). The clk_otn spine's double-width markers and
the shorts at the strip's south-east corner of Release 1.1 are gone. Open are 6 router
shorts and 4 V6 spacing markers at x 264.5 um, where strip nets' vias from M7 to M6 reach
into the lanes' M6 obstruction at their east edge (P35); hold at FF 9.0 ps short on
scan_in[96] (4 endpoints), on paths that the global route met and whose routed wires are
faster (P36); 2 pins over the slew limit at SS (worst 332.6 ps); the levels check, which
reads the lane's open run; and the die area (187,794 um2 against 183,000).

The project's own scripts pass the scan shift through all 24 lane chains and 204 top chains,
the scan structure, flat setup at every corner in both modes, clk_dsp's skew across lanes
and top (99.3 ps), clk_otn (337.4 ps, 37.0 ps of skew) and clk_apb, the hold-buffer areas,
the SLVT share, the top's floorplan and scan check but its utilization, and the static drop
at 1.5 mW. They miss clk_dsp's insertion (625.4 ps) and skew in a lane (95.0 ps), both from
the lane's tree; flat hold at FF (-9.0 ps, as at sign-off); the SRAM write clocks' lead at
SS (104.1 to 109.9 ps, at most 100, design review P33) and one read clock's lead at FF
(21.7 ps, at least 25); and the top's strip at 26.6% against 52% (30.6% in the floorplan
check, P1 and P13).

An engineering change that adds hold buffers on the 4 scan inputs and routes the 6 nets
again was tried on a copy of this build: its detailed route went over the whole top and was
stopped for lack of memory, so it is not in the flow (run record Release 1.2).
`make handoff` and `signoff run --release` were not run, since items fail. Every open item
stands in signoff/pending with its figure and cause.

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

Commit a71c7ab mends three faults. A loss of lock now flushes the lane's dealer, dematchers,
sign store and packer, and the start-up deskew holds a start only while its lane is locked,
so a block cut before the loss is never paired as a superframe start after it; on the earlier
RTL the `lock_loss` run's 14-block superframes put lane 6's blocks one superframe early.
FILL_TARGET writes above 128 store 128, the largest target for which the skew limit's
derivation holds, since larger targets let input within the contract overflow (the
`overflow` and `apb` runs fail on the earlier RTL). The clk_apb end of the snapshot handshake
is now reset with rst_dsp_n and rst_otn_n as well and runs an interrupted snapshot again, and
the clk_dsp and clk_otn ends answer only a request that they have seen low after their own
reset, so the held counts never change while clk_apb can capture them. The `reset_dsp` and
`reset_otn` runs sweep a short reset pulse across 40 positions of a snapshot each; the RTL's
invariant against a second take for one request fails both runs on the earlier RTL with only
the invariant added, since the counts at the ports look alike either way. The top's mutant draw
leaves survivor 104, the clk_otn end's settle bit inverted, for the same reason: it brings
back the second take, which the ports do not show and the invariant, absent under mutants,
would. It stays a listed miss of the bench (runs/function.rst).

### Targets

| Target (specification) | Measured | Run |
|---|---|---|
| OTUC throughput at line rate, at least 105.26 Gb/s | 106.29 Gb/s | bench `test=workload`, both sign-off runs |
| Capacity over a full-rate burst, at least 136 Gb/s | 136.05 Gb/s | bench `test=capacity`, top sign-off run |
| Bench runs pass | 18 of 18 at the top, 8 of 8 at the lane | sign-off runs |
| Coverage, 90% of lines and branches | top 99.78% and 100%, lane 100% and 100% | sign-off runs |
| Mutants caught, 26 of 30 and 14 of 20 in control | top 29 of 30 and 18 of 20, lane 28 of 30 and 17 of 20 (27 of 30 in the first run, before the bench of commit 38939e9) | sign-off runs; lane `--only mutants` |
| Gate-level runs pass | lane 10 of 10, top 24 of 24 | sign-off runs |
| Lane setup and hold, every mode and corner | met (+15.0 and +6.2 ps) | lane sign-off run |
| Top setup and hold, every mode and corner | setup met (+28.2 ps at SS); hold at FF -9.0 ps on scan_in[96] (open) | top sign-off run |
| Top routing and drc | 6 router shorts and 4 V6 spacing markers at the lanes' east edge (open) | top sign-off run |
| Top lvs | met | top sign-off run |
| Flat timing across the hierarchy, every mode and corner | setup met (+52.9 ps at SS); hold at FF -9.0 ps (open) | own script |
| SRAM clock pins lead their launching flops by at least 25 ps at FF and at most 100 ps at SS | FF: 21.7 ps on one read clock (open); SS: write clocks 104.1 to 109.9 ps (open) | own script |
| Scan shift through every chain | lane 24 of 24, top 204 of 204 (99,430 flops) | own script |
| Clock pins at most 60 ps of slew at TT | lane 3 pins over, worst 63.1 ps (open); top met | sign-off runs |
| Pins within the Liberty slew limit | lane met; top 2 over at SS, worst 332.6 ps (open) | sign-off runs |
| SRAM power, 1.5 mW each | 4.31 mW each in sign-off's power report | top sign-off run |
| Lane clock tree, skew 80 ps at SS | insertion 402.4 ps from the lane pin, skew 95.0 ps (open) | own script |
| clk_dsp at most 595 ps to any lane flop, 80 ps skew in the top, 100 ps across | 625.4 ps (open), 95.0 ps in a lane (open), 99.3 ps across | own script |
| clk_otn at most 350 ps, 80 ps skew | 337.4 ps, 37.0 ps | own script |
| Hold buffers, under 8% (lane) and 10% (top) of standard-cell area | lane 1.80% with the rx delay lines, top 2.64%, at SS, TT and FF in both modes | own script |
| SLVT, at most 35% of cells | lane 21.4%, top 14.7%, together 21.0% | own script |
| Lane starting utilization, 58% | 58.8% | own script |
| Top starting utilization, 52% of its free area | 26.6%, 30.6% in the floorplan check (open, design review P1 and P13) | own scripts |
| Die area, at most 17,620 um2 (lane) and 183,000 um2 (top) | 17,569 um2; 187,794 um2 (open) | sign-off goals |
| IR drop, 0.5% in a lane and 2.5% at the top | lane 0.18%; top 1.13% (VDD) and 1.76% (VSS) with each SRAM at its Liberty's 4.31 mW; top 1.11% (VDD) and 1.60% (VSS) with the SRAMs at 1.5 mW | sign-off runs; own script |
| Placed cells, about 223,000 planned (an estimate) | lane 71,924 and top 32,638, 608,030 together | sign-off and own reports |

All figures are those of the run Release 1.2.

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
