include = ["signoff/ddm_top.limits.toml", "signoff/ddm_top_lane_$lane.toml", "signoff/ddm_top_sources.toml"]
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

# Structure
[[allow]]
what = "latch"
names = ["u_scan_io.g_chain[*].u_lockup.latch"]
reason = "lockup latches after the scan entry flops, one for each chain, open on the low phase of the early clk_test branch"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register file is addressed by 32-bit words, so the byte-address bits are not decoded"

# Clock-domain crossings.
# Single-bit flags and Gray pointers go through two-flop synchronizers, and everything wider is held
# data that a synchronized handshake qualifies.
[[crossing]]
scheme = "synchroniser"
from = ["address_ack_reg", "address_req_reg", "aligned_reg", "g_buffer[*].u_rd_ctrl.published_reg", "g_buffer[*].u_rd_ctrl.rd_gray_reg", "g_buffer[*].u_rd_ctrl.wr_gray_async_reg", "restart_ack_reg", "restart_req_reg", "u_cfg_cdc.dsp_ack_reg", "u_cfg_cdc.dsp_reload_reg", "u_cfg_cdc.g_sender[*].request_reg", "u_cfg_cdc.otn_ack_reg", "u_cfg_cdc.otn_reload_reg", "u_lane*.sts_lock", "u_status_cdc.alarm_flags_reg", "u_status_cdc.dsp_ack_reg", "u_status_cdc.otn_ack_reg", "u_status_cdc.snap_req_reg"]
reason = "handshake flags, Gray write and read pointers, lock levels and alarm flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_cfg_reset_sync.stages_reg", "u_dsp_buffer_reset_sync.stages_reg", "u_dsp_reset_sync.stages_reg", "u_dsp_sender_reset_sync.stages_reg", "u_otn_buffer_reset_sync.stages_reg"]
modes = ["func"]
reason = "clears the first two stages of a reset synchronizer in each domain that it resets, whose third stage, without a clear, asserts and releases that domain's reset on its clock"

[[crossing]]
scheme = "reset"
from = ["rst_otn_n"]
to = ["u_cfg_reset_sync.stages_reg", "u_dsp_buffer_reset_sync.stages_reg", "u_otn_buffer_reset_sync.stages_reg", "u_otn_reset_sync.stages_reg", "u_otn_sender_reset_sync.stages_reg"]
modes = ["func"]
reason = "clears the first two stages of a reset synchronizer in each domain that it resets, whose third stage, without a clear, asserts and releases that domain's reset on its clock"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset_sync.stages_reg", "u_cfg_reset_sync.stages_reg"]
modes = ["func"]
reason = "clears the first two stages of a reset synchronizer in each domain that it resets, whose third stage, without a clear, asserts and releases that domain's reset on its clock"

[[crossing]]
scheme = "other"
from = ["u_scan_io.g_chain[*].u_lockup.latch"]
to = ["u_lane*.scan_in"]
reason = "scan entry into the lanes' chains, which moves data only in shift mode, where clk_test alone clocks every register"

[[crossing]]
scheme = "other"
from = ["g_buffer[1].ren_even_reg", "g_buffer[3].u_rd_ctrl.start_addr_reg[0]", "g_buffer[7].ren_odd_reg", "otuc_data_reg[74]", "otuc_data_reg[134]", "staged_fill_target_reg[1]", "sts_lock_reg[5]", "u_reasm.stage_high_reg[212]", "u_reasm.stage_signs_reg[416]", "u_status_cdc.buf_held_reg[7]", "u_status_cdc.lane_held_reg[34]", "u_status_cdc.lock_lost_count_reg[75]", "u_lane*.scan_out"]
to = ["scan_out"]
reason = "chain tails into the scan_out ports, timed against clk_test; they carry data only in shift mode, with clk_test alone. The tails follow the stitching by placement, so this list is the build's (release 1.2, the top's scan_chains.rpt)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.applied_marker_reg", "u_cfg_cdc.applied_frame_reg", "u_cfg_cdc.applied_comp_reg", "u_cfg_cdc.applied_fill_target_reg", "u_cfg_cdc.applied_deskew_reg"]
reason = "applied configuration, held while the four-phase apply handshake runs and taken on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.clear_hold_reg", "u_status_cdc.slip_held_reg", "u_status_cdc.lane_held_reg", "u_status_cdc.buf_held_reg", "u_status_cdc.block_held_reg"]
reason = "counter snapshots and the clear flag, held while the snapshot request and acknowledge run and taken on the synchronized flag"

[[crossing]]
scheme = "qualified"
from = ["g_buffer[*].u_rd_ctrl.start_addr_reg"]
reason = "restart address of each buffer, held while the restart handshake runs and loaded on its synchronized request"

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
