include = ["signoff/ddm_top.limits.toml", "signoff/ddm_top_lane_$lane.toml"]
name = "ddm_top"
# The top reads eight lanes flat in its GDS decks: every tool gets four times its default time
patience = 4

# The lane's views: "views" for a whole run, "early" before the lane has any
[vars]
lane = "views"
design = "design.json"

[files]
synth = "build/ddm_top/1_synth.v"
odb = "build/ddm_top/6_final.odb"
gds = "build/ddm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of the SRAM macro, not design logic"

# The scan entry flops run on clk_test in every mode, so the tester's clock and the scan ports are
# timed in func too, with the budgets of shift
[[timing.clock]]
name = "clk_test"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the tester holds the functional ports, timed against clk_test with the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
