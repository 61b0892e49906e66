// One lane of Bravoite-DDM, hardened once and placed eight times
module ddm_lane #(
  parameter int DEMATCHERS = 8,
  parameter int LANE_CHAINS = 24
) (
  input  logic                   clk_dsp,
  input  logic                   rst_n,
  input  logic [15:0]            rx_amp,
  input  logic [7:0]             rx_sign,
  input  logic                   rx_valid,
  input  logic                   cfg_en,
  input  logic [1:0]             cfg_addr,
  input  logic [31:0]            cfg_data,
  output logic [63:0]            wr_data,
  output logic [6:0]             wr_addr,
  output logic [1:0]             wr_en,
  input  logic                   buf_full,
  input  logic                   buf_restart,
  output logic                   sts_lock,
  output logic                   sts_start,
  output logic                   sts_lock_lost,
  output logic                   sts_marker_miss,
  output logic                   sts_comp_err,
  output logic                   sts_drop,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // Lane reset
  // The datapath resets from a local copy of rst_n, one cycle later. The cfg registers take the
  // pin reset, so a write in the first cycle after release is kept.
  logic lane_rst_n;

  always_ff @(posedge clk_dsp) begin
    lane_rst_n <= rst_n;
    assert (DEMATCHERS >= 8 && DEMATCHERS <= 10);
  end

  // Configuration
  logic [3:0][6:0] comp;
  logic [63:0]     marker;
  logic [7:0]      sf_blocks;
  logic [3:0]      lock_good;
  logic [3:0]      lock_bad;
  logic            flush;

  ddm_lane_cfg u_cfg (
    .clk       (clk_dsp),
    .rst_n     (rst_n),
    .cfg_en    (cfg_en),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .comp      (comp),
    .marker    (marker),
    .sf_blocks (sf_blocks),
    .lock_good (lock_good),
    .lock_bad  (lock_bad),
    .flush     (flush)
  );

  // Alignment and lock
  logic        word_valid;
  logic [15:0] word_labels;
  logic [7:0]  word_signs;
  logic        word_last;
  logic        word_start;

  ddm_align u_align (
    .clk         (clk_dsp),
    .rst_n       (lane_rst_n),
    .pin_rst_n   (rst_n),
    .flush       (flush),
    .test_mode   (test_mode),
    .rx_amp      (rx_amp),
    .rx_sign     (rx_sign),
    .rx_valid    (rx_valid),
    .marker      (marker),
    .sf_blocks   (sf_blocks),
    .lock_good   (lock_good),
    .lock_bad    (lock_bad),
    .word_valid  (word_valid),
    .word_labels (word_labels),
    .word_signs  (word_signs),
    .word_last   (word_last),
    .word_start  (word_start),
    .lock        (sts_lock),
    .marker_miss (sts_marker_miss),
    .lock_lost   (sts_lock_lost)
  );

  // Datapath flush
  // A loss of lock flushes the blocks in flight as a cfg write does. A block cut before the loss
  // could otherwise be written after the restart and taken as a superframe start.
  logic datapath_flush;

  assign datapath_flush = flush | sts_lock_lost;

  // Dealer
  logic [DEMATCHERS-1:0] deal_valid;
  logic [127:0]          deal_labels;
  logic                  deal_start;
  logic                  sign_push;
  logic [63:0]           sign_data;

  ddm_deal #(
    .DEMATCHERS (DEMATCHERS)
  ) u_deal (
    .clk         (clk_dsp),
    .rst_n       (lane_rst_n),
    .flush       (datapath_flush),
    .test_mode   (test_mode),
    .word_valid  (word_valid),
    .word_labels (word_labels),
    .word_signs  (word_signs),
    .word_last   (word_last),
    .word_start  (word_start),
    .deal_valid  (deal_valid),
    .deal_labels (deal_labels),
    .deal_start  (deal_start),
    .sign_push   (sign_push),
    .sign_data   (sign_data)
  );

  // Dematchers
  logic [DEMATCHERS-1:0]       result_valid;
  logic [DEMATCHERS-1:0][95:0] result_data;
  logic [DEMATCHERS-1:0]       result_start;
  logic [DEMATCHERS-1:0]       result_err;
  logic [DEMATCHERS-1:0]       result_ack;

  for (genvar d = 0; d < DEMATCHERS; d++) begin : g_dematcher
    ddm_dematcher u_dematcher (
      .clk       (clk_dsp),
      .rst_n     (lane_rst_n),
      .pin_rst_n (rst_n),
      .flush     (datapath_flush),
      .test_mode (test_mode),
      .comp      (comp),
      .in_valid  (deal_valid[d]),
      .in_labels (deal_labels),
      .in_start  (deal_start),
      .out_valid (result_valid[d]),
      .out_data  (result_data[d]),
      .out_start (result_start[d]),
      .out_err   (result_err[d]),
      .out_ack   (result_ack[d])
    );
  end

  // Sign store
  logic        sign_pop;
  logic [63:0] sign_head;

  ddm_sign_store u_sign_store (
    .clk        (clk_dsp),
    .rst_n      (lane_rst_n),
    .pin_rst_n  (rst_n),
    .flush      (datapath_flush),
    .test_mode  (test_mode),
    .push       (sign_push),
    .push_data  (sign_data),
    .pop        (sign_pop),
    .head       (sign_head)
  );

  // Packer
  ddm_pack #(
    .DEMATCHERS (DEMATCHERS)
  ) u_pack (
    .clk          (clk_dsp),
    .rst_n        (lane_rst_n),
    .pin_rst_n    (rst_n),
    .flush        (datapath_flush),
    .test_mode    (test_mode),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_start (result_start),
    .result_err   (result_err),
    .result_ack   (result_ack),
    .sign_pop     (sign_pop),
    .sign_head    (sign_head),
    .buf_full     (buf_full),
    .buf_restart  (buf_restart),
    .wr_data      (wr_data),
    .wr_addr      (wr_addr),
    .wr_en        (wr_en),
    .sts_start    (sts_start),
    .sts_drop     (sts_drop),
    .sts_comp_err (sts_comp_err)
  );

  // Scan chains are stitched by the flow after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
