include = "signoff/ddm_lane.limits.toml"
design = "designs/ddm_lane.json"
# 67,000 cells: every tool gets twice its default time
patience = 2

[files]
synth = "build/ddm_lane/1_synth.v"
odb = "build/ddm_lane/6_final.odb"
gds = "build/ddm_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_lane_shift.sdc"]

# Lane budgets, derived from the top's (specification, Budgets). The lane's east-edge ports face
# flops in the top's strip a few microns away, so they get the share of the period that the
# top leaves after its own clock-to-output and wire.
# rx_* is timed against the lane's clock pin, with the top's feed and its latency to that pin taken out of
# the top's budgets (765 ps and 120 ps at the top pin): the rx window in the specification's Budgets.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [-0.100, 0.630]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "buf_*"
modes = ["func"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the scan input leaves the top's lockup latch half a period after the edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.5, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The bench runs the lane where it stands, beside the top's SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
