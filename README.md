# Bravoite-DDM

Bravoite-DDM is the shaped-block deframer and distribution dematcher of one 105.26 Gb/s
OTUC slice in a coherent receiver DSP, in ASAP7. Eight lanes on clk_dsp (850 MHz) find
their superframe markers, cut 64-amplitude blocks and decode them with eight
constant-composition arithmetic dematchers each. The blocks cross to clk_otn (700 MHz)
through elastic buffers of sixteen two-clock SRAMs and leave in superframe order on the
160-bit OTUC column interface. An APB3 port on clk_apb sets composition, marker and
thresholds and reads lock, slip and error counters. The lane (`ddm_lane`) is hardened once
and placed eight times in the top (`ddm_top`).

![Routed ddm_lane, 260.1 x 67.5 um](runs/img/ddm_lane_route_release1.png)

The routed lane above and the routed top in runs/img/ddm_top_route_release1.png come from the
run Release 1.0 (folder runs/).

## Status

Release 1.0 is **not signed off**. Its figures come from the run Release 1.0: `make signoff`
from an empty build folder on the flow inputs of commit 0401a83, which went from synthesis to
both GDS and the lane's sign-off in 2 h 7 min, and, once the engineering change stage's fault
that it found was fixed, `make signoff` again on the same build folder at commit 4a2f38d,
which rebuilt both levels from the engineering change stage on, with the sign-off runs at
commit 2071ff9 (the top's chain-tail list and the pending rows). Flow inputs, RTL and bench are
those of commit 4a2f38d. No `make signoff` has yet run from start to end on one commit: the
first run stopped in its last phase, once the open nets were found.

The lane ends **SIGNOFF OPEN**: setup and hold are met at SS, TT and FF in both modes, and
routing, lvs, drc, parasitics, gatesim, bench, coverage, mutants and ir pass. Open are 4
clock pins at up to 122.65 ps of slew at TT (at most 60) on one leaf of a gated tree, and 18
pins over the slew limit at SS (worst 367.4 ps, at most 320).

The top ends **SIGNOFF OPEN** with 25 checks passed: setup and hold are met at every corner in
both modes (setup +12.2 ps, hold +3.2 ps), and routing, lvs, drc, parasitics, crossings,
clocks, gatesim (24 of 24), bench, coverage, mutants and ir pass. Sign-off's ir check, which
takes each SRAM at its Liberty's 4.31 mW, reads 1.73% on VSS and 1.02% on VDD (at most 2.5%).
Open are 5 pins over the slew limit at SS (worst 347.6 ps), the functional SDC's maximum
input delay on scan_in, which counts from the pin and so comes 466 ps short of the budget
counted from the scan entry registers' mean arrival, the levels check, which waits for a
lane that passes, and the die area (187,658 um2 against 183,000 um2 with the 19.9 um strip).

The project's own scripts on the same build pass except for three targets: clk_otn reaches
357.7 ps (at most 350), 17 of the 32 SRAM clock pins lead their launching flops at FF by only
15.2 to 24.0 ps (at least 25), probably because the top's write chains were sized on the
lane's early views, and the top's strip holds 26.4% against 52% (design review P1 and P13). Flat timing
across the hierarchy meets setup and hold at every corner in both modes, clk_dsp's insertion
and skew are met, the scan shift passes through all 24 lane chains and 204 top chains, and
the static drop with the SRAMs at the specification's 1.5 mW is 1.11% on VDD and 1.57% on
VSS.

Every open item stands in signoff/pending with its figure and cause, and the design review
lists the faults behind them. The release run found two faults of the flow, now fixed: the
engineering change stage dropped the wires of every net of a swapped cell (139 nets open on
the lane, which the sixth pass's 87 opens probably came from as well, design review P22), and the top's hold
repair at global route needed a second round on the scan inputs (design review P21). The own
timing scripts also stopped on a tie cell that nothing reads, which they now pass over.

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
| Lane setup and hold, every mode and corner | met (setup +17.6 ps, hold +3.2 ps) | lane sign-off run |
| Top setup and hold, every mode and corner | met at SS, TT and FF in both modes | top sign-off run |
| Flat timing across the hierarchy, every mode and corner | met: setup +16.7 ps at SS, hold +3.2 ps at FF | own script |
| SRAM clock pins lead their launching flops by at least 25 ps at FF and at most 100 ps at SS | FF: 17 of 32 pins at 15.2 to 24.0 ps (open); SS: at most 93.6 ps | own script |
| Scan shift through every chain | lane 24 of 24, top 204 of 204 (99,422 flops) | own script |
| Clock pins at most 60 ps of slew at TT | lane 122.65 ps on 4 of 11,880 (open); top met | sign-off runs |
| Pins within the Liberty slew limit | lane 18 over at SS, worst 367.4 ps (open); top 5 over at SS, worst 347.6 ps (open) | sign-off runs |
| SRAM power, 1.5 mW each | 4.31 mW each in sign-off's power report | top sign-off run |
| Lane clock tree, skew 80 ps at SS | insertion 354.8 ps from the lane pin, skew 76.6 ps | own script |
| clk_dsp at most 595 ps to any lane flop, 80 ps skew in the top, 100 ps across | 583.9 ps, 76.6 ps in a lane, 86.2 ps across | own script |
| clk_otn at most 350 ps, 80 ps skew | 357.7 ps (open), 51.6 ps | own script |
| Hold buffers, under 8% (lane) and 10% (top) of standard-cell area | lane 1.78% with the rx delay lines, top 2.45%, at SS, TT and FF in both modes | own script |
| SLVT, at most 35% of cells | lane 21.7%, top 15.3%, together 21.4% | own script |
| Lane starting utilization, 58% | 58.7% | own script |
| Top starting utilization, 52% of its free area | 26.4% (open, design review P1 and P13) | own script |
| Die area, at most 17,620 um2 (lane) and 183,000 um2 (top) | 17,554 um2; 187,658 um2 (open) | sign-off goals |
| IR drop, 0.5% in a lane and 2.5% at the top | lane 0.14%; top 1.02% (VDD) and 1.73% (VSS) with each SRAM at its Liberty's 4.31 mW; top 1.11% (VDD) and 1.57% (VSS) with the SRAMs at 1.5 mW | sign-off runs; own script |
| Placed cells, about 223,000 planned (an estimate) | lane 71,497 and top 31,702, 603,678 together | sign-off and own reports |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top and `lock`,
`design` and `bench` on the lane, the reference model's round trips, the lane flow through
placement with its floorplan and scan check (which must also fail on a bad settings file),
the four-state reset runs (which must also fail on a design whose output valid has no
reset), top synthesis, the project's own sign-off scripts on bad inputs (each must fail), and
`signoff run --early` on both levels. It took 16 to 23 minutes in a clean clone.

`make signoff` builds both levels from the checkout to GDS and the lane's hand-off views, runs
`signoff run` on each level and then the project's own scripts (`make own`): hold-buffer area,
clock insertion and skew, SLVT share and utilization, flat timing of the top with its lanes, a
scan shift through every chain, the structure that the shift SDCs' false paths rest on (the
synchronizers' first stages and the scan enables), and the top's static drop with the SRAMs
at 1.5 mW (`make ir-drop-top`). It also checks that the top's committed feed points
(signoff/ddm_top_sources.toml) are the grid's bump sites (`make sources-top`). The levels run
side by side with pinned thread counts: the top is built up to its detailed route on the
lane's early views while the lane routes, the lane's sign-off runs beside the top's last
stages, and the top's sign-off beside the own scripts. Each stage writes its wall time and
thread count to stage_times.txt in its level's build folder, and the sign-off steps to
build/signoff_times.txt. The aim is five hours from an empty build on 15 cores. The release
run took 2 h 7 min from an empty build to both GDS and the lane's sign-off, and the top's
sign-off and the own scripts take 47 min beside each other (run record Release 1.0). It stays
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
and `make check-floorplan-top`, `make ir-probe-top` (static drop of the top's grid stage),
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
| tests/cases/ | test inputs that the project writes (vectors, bad settings, a bad patch, and small hand-written netlists, SPEF and SDC on which each own script must fail) |
