# Bravoite-DDM

Bravoite-DDM is the shaped-block deframer and distribution dematcher of one 105.26 Gb/s
OTUC slice in a coherent receiver DSP, in ASAP7. Eight lanes on clk_dsp (850 MHz) find
their superframe markers, cut 64-amplitude blocks and decode them with eight
constant-composition arithmetic dematchers each. The blocks cross to clk_otn (700 MHz)
through elastic buffers of sixteen two-clock SRAMs and leave in superframe order on the
160-bit OTUC column interface. An APB3 port on clk_apb sets composition, marker and
thresholds and reads lock, slip and error counters. The lane (`ddm_lane`) is hardened once
and placed eight times in the top (`ddm_top`).

![Placed ddm_lane, 261 x 67.5 um](runs/img/ddm_lane_place_small.png)

The placed lane above comes from the run Lane placement 2 (folder runs/).

## Status

The design is **not signed off**. RTL, testbench, reference model, model checking,
constraints for both modes and the flow from synthesis to GDS, with `make signoff`, are in
place at full size, and both levels meet setup at placement. The stages after detailed
routing (fill, extraction and the lane's views) are written but have not yet run on a
routed database. The GDS merge has run on the placed lane only.

The lane has been through its clock tree and global route, where setup and hold are met at
SS and FF with no overflow. Its first detailed route stalled at 30,177 violations after the
first pass and was stopped, so the lane has no routed database, GDS, hand-off views or
sign-off run yet (run record Lane clock tree and route 1). The top has been through a trial
clock tree and global route only. Its 11.6 um strip does not route, with 110,825
global-route overflows (run record Top clock tree and global route 1). RTL freeze is not
declared. Every open item stands in signoff/pending.

| Target (specification) | Measured | Run |
|---|---|---|
| OTUC throughput at line rate, at least 105.26 Gb/s | 106.18 Gb/s | bench `test=workload`, commit 67fd147 |
| Capacity over a full-rate burst, at least 136 Gb/s | 136.05 Gb/s | bench `test=capacity`, commit 67fd147 |
| Bench runs pass (sign-off `bench`) | 11 of 11 at the top, 2 of 2 at the lane | sign-off bench, commit 67fd147 |
| Bench runs under 40 s together | 34 to 39 s in signoff runs with other work on the machine; 43 and 47 s in two clean-clone CI runs beside an 8-thread route | sign-off bench, commit 67fd147 (run record Function runs) |
| Coverage, 90% of lines and branches | top 99.8% and 100%, lane 100% and 100% | sign-off coverage, commit 67fd147 |
| Mutants caught, 26 of 30 and 14 of 20 in control | 29 of 30 and 19 of 20, 2 survivors explained | sign-off mutants, commit 67fd147 |
| Placed cells, about 223,000 | 558,320 (eight lanes of 66,391 and a top of 27,192), before clock trees | lane placement 2, top placement 2 |
| Lane setup at placement, SS, 5% OCV, clk_dsp | no failing endpoint, worst +158 ps | lane placement 2 |
| Top setup at placement, SS, within about 5% of each period | no failing endpoint on any clock, worst +32 ps (clk_dsp) | top placement 2, commit 7812c24 |
| Lane outline, about 3.5:1 | 260.9 x 67.5 um, 3.87:1, 10.5 um channels | lane placement 2 |
| Lane starting utilization, 58% | 58% set, 59.0% placed | lane placement 2 |
| Top starting utilization, 52% of its free area (the strip) | 53.4%, 59.8% placed, 11.6 um strip | top placement 2 |
| Scan chains, at most 500 flops | 24 lane chains of at most 495, 12 top chains of at most 424 | lane placement 2, top placement 2 |
| SLVT, at most 35% of cells | 20.8% in the lane, 9.5% in the top (placed) | lane placement 2, top placement 2 |
| Lane clock tree: insertion and skew at SS, 80 ps skew | insertion 335 to 440 ps, skew 104 ps (over 80) at global route | lane clock tree and route 1, commit b961e3c |
| Hold buffers, under 8% of a lane's standard-cell area | 6,080 buffers, 4.01% | lane clock tree and route 1, commit b961e3c |
| Lane setup and hold at global route, SS and FF | no failing endpoint | lane clock tree and route 1, commit b961e3c |
| Lane routing, DRC, GDS, IR drop, sign-off | not reached: detailed route stopped at 30,177 violations | lane clock tree and route 1 |
| Top clock tree, hold buffers, routing, IR drop | trial tree only: clk_dsp mean insertion 1,033 ps, hold buffers 11.3% (over 10%), 110,825 global-route overflows in the strip | top clock tree and global route 1, commit b961e3c |

Figures for the lane placement come from commit 12ef1b0 and those of the top placement from
commit 7812c24. The runs table in runs/ lists every run with its commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top and `lock`,
`design` and `bench` on the lane, the reference model's round trips, the lane flow through
placement with its floorplan and scan check (which must also fail on a bad settings file),
the four-state reset runs (which must also fail on a design whose output valid has no
reset), top synthesis, the project's own sign-off scripts on bad inputs (each must fail), and
`signoff run --early` on both levels. It took 18 to 23 minutes in a clean clone.

`make signoff` builds both levels from the checkout to GDS and the lane's hand-off views,
runs `signoff run` on ddm_lane and then on ddm_top, and then the project's own scripts
(`make own`): hold-buffer area, clock insertion and skew, SLVT share and utilization, flat
timing of the top with its lanes, and a scan shift through every chain. It runs for hours
and stays outside CI.

Other targets: each stage of each level (`make synth-lane` through `make gds-lane` and
`make views-lane`, and `make synth-top` through `make gds-top`), `make check-floorplan-lane`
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
