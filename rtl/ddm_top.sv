// Bravoite-DDM top level: eight lanes, their elastic buffers, reassembly, APB and status.
// The lanes write their blocks into two SRAMs each on clk_dsp. The read side on clk_otn takes
// one block per cycle in superframe order and drives the OTUC column interface. Every clock
// domain crossing of the design sits in this level.
module ddm_top #(
  localparam int LANE_CHAINS = 24,
  localparam int DSP_CHAINS = 4,
  localparam int OTN_CHAINS = 6,
  localparam int APB_CHAINS = 2,
  localparam int TOP_CHAINS = DSP_CHAINS + OTN_CHAINS + APB_CHAINS,
  localparam int SCAN_CHAINS = 8 * LANE_CHAINS + TOP_CHAINS
) (
  input  logic                   clk_dsp,
  input  logic                   clk_otn,
  input  logic                   clk_apb,
  input  logic                   clk_test,
  input  logic                   rst_dsp_n,
  input  logic                   rst_otn_n,
  input  logic                   rst_apb_n,

  input  logic [127:0]           rx_amp,
  input  logic [63:0]            rx_sign,
  input  logic [7:0]             rx_valid,

  output logic [159:0]           otuc_data,
  output logic                   otuc_valid,
  output logic                   otuc_fs,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  output logic [7:0]             sts_lock,
  output logic                   sts_alarm,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clock tree roots
  logic dsp_clock;
  logic otn_clock;
  logic apb_clock;

  ddm_clock_mux u_dsp_clock_mux (
    .clk_func  (clk_dsp),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (dsp_clock)
  );

  ddm_clock_mux u_otn_clock_mux (
    .clk_func  (clk_otn),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (otn_clock)
  );

  ddm_clock_mux u_apb_clock_mux (
    .clk_func  (clk_apb),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // Resets
  // The buffer logic of both sides is held while either rst_dsp_n or rst_otn_n is low, and the
  // applied configuration is cleared only while all three reset pins are low.
  logic buffer_rst_pin_n;
  logic cfg_rst_pin_n;
  logic dsp_rst_n;
  logic otn_rst_n;
  logic apb_rst_n;
  logic dsp_buffer_rst_n;
  logic otn_buffer_rst_n;
  logic cfg_rst_n;
  logic dsp_sender_rst_n;
  logic otn_sender_rst_n;

  assign buffer_rst_pin_n = rst_dsp_n & rst_otn_n;
  assign cfg_rst_pin_n = rst_dsp_n | rst_otn_n | rst_apb_n;

  ddm_reset_sync u_dsp_reset_sync (
    .clk       (dsp_clock),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  ddm_reset_sync u_otn_reset_sync (
    .clk       (otn_clock),
    .rst_in_n  (rst_otn_n),
    .test_mode (test_mode),
    .rst_out_n (otn_rst_n)
  );

  ddm_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  ddm_reset_sync u_dsp_buffer_reset_sync (
    .clk       (dsp_clock),
    .rst_in_n  (buffer_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_buffer_rst_n)
  );

  ddm_reset_sync u_otn_buffer_reset_sync (
    .clk       (otn_clock),
    .rst_in_n  (buffer_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (otn_buffer_rst_n)
  );

  ddm_reset_sync u_cfg_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (cfg_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // The clk_apb end of each configuration handshake, and of the snapshot handshake, is reset with
  // the domain at its other end.
  ddm_reset_sync u_dsp_sender_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_sender_rst_n)
  );

  ddm_reset_sync u_otn_sender_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (rst_otn_n),
    .test_mode (test_mode),
    .rst_out_n (otn_sender_rst_n)
  );

  // Scan entry
  // Lane n takes chains 24n to 24n + 23. The top's own chains follow, grouped by clock tree
  // (clk_dsp, clk_otn, clk_apb), and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  ddm_scan_io #(
    .CHAINS (SCAN_CHAINS)
  ) u_scan_io (
    .clk_test (clk_test),
    .scan_in  (scan_in),
    .chain_in (chain_in)
  );

  assign scan_out[SCAN_CHAINS-1:8*LANE_CHAINS] = '0;

  // Configuration bus
  logic        cfg_en;
  logic [1:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [8:0]  deskew_window;
  logic [8:0]  fill_target;

  // Each lane gets its own copy of the cfg bus, one cycle later, placed beside its pins. One register
  // driving all eight lanes spends the whole period on 600 um of wire.
  logic [7:0]       lane_cfg_en;
  logic [7:0][1:0]  lane_cfg_addr;
  logic [7:0][31:0] lane_cfg_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_cfg_copy
    ddm_pipe_reg #(
      .WIDTH (35)
    ) u_cfg_copy (
      .clk   (dsp_clock),
      .rst_n (dsp_rst_n),
      .d     ({cfg_en, cfg_addr, cfg_data}),
      .q     ({lane_cfg_en[lane], lane_cfg_addr[lane], lane_cfg_data[lane]})
    );
  end

  // Lanes
  // sts_marker_miss is left open, as no register counts missed markers.
  logic [7:0][63:0] wr_data;
  logic [7:0][6:0]  wr_addr;
  logic [7:0][1:0]  wr_en;
  logic [7:0]       buf_full;
  logic             buf_restart;
  logic [7:0]       sts_lock_lane;
  logic [7:0]       sts_start;
  logic [7:0]       sts_lock_lost;
  logic [7:0]       sts_comp_err;
  logic [7:0]       sts_drop;

  /* verilator lint_off PINCONNECTEMPTY */
  ddm_lane u_lane0 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[15:0]),
    .rx_sign         (rx_sign[7:0]),
    .rx_valid        (rx_valid[0]),
    .cfg_en          (lane_cfg_en[0]),
    .cfg_addr        (lane_cfg_addr[0]),
    .cfg_data        (lane_cfg_data[0]),
    .wr_data         (wr_data[0]),
    .wr_addr         (wr_addr[0]),
    .wr_en           (wr_en[0]),
    .buf_full        (buf_full[0]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[0]),
    .sts_start       (sts_start[0]),
    .sts_lock_lost   (sts_lock_lost[0]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[0]),
    .sts_drop        (sts_drop[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[23:0]),
    .scan_out        (scan_out[23:0])
  );

  ddm_lane u_lane1 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[31:16]),
    .rx_sign         (rx_sign[15:8]),
    .rx_valid        (rx_valid[1]),
    .cfg_en          (lane_cfg_en[1]),
    .cfg_addr        (lane_cfg_addr[1]),
    .cfg_data        (lane_cfg_data[1]),
    .wr_data         (wr_data[1]),
    .wr_addr         (wr_addr[1]),
    .wr_en           (wr_en[1]),
    .buf_full        (buf_full[1]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[1]),
    .sts_start       (sts_start[1]),
    .sts_lock_lost   (sts_lock_lost[1]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[1]),
    .sts_drop        (sts_drop[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[47:24]),
    .scan_out        (scan_out[47:24])
  );

  ddm_lane u_lane2 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[47:32]),
    .rx_sign         (rx_sign[23:16]),
    .rx_valid        (rx_valid[2]),
    .cfg_en          (lane_cfg_en[2]),
    .cfg_addr        (lane_cfg_addr[2]),
    .cfg_data        (lane_cfg_data[2]),
    .wr_data         (wr_data[2]),
    .wr_addr         (wr_addr[2]),
    .wr_en           (wr_en[2]),
    .buf_full        (buf_full[2]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[2]),
    .sts_start       (sts_start[2]),
    .sts_lock_lost   (sts_lock_lost[2]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[2]),
    .sts_drop        (sts_drop[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[71:48]),
    .scan_out        (scan_out[71:48])
  );

  ddm_lane u_lane3 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[63:48]),
    .rx_sign         (rx_sign[31:24]),
    .rx_valid        (rx_valid[3]),
    .cfg_en          (lane_cfg_en[3]),
    .cfg_addr        (lane_cfg_addr[3]),
    .cfg_data        (lane_cfg_data[3]),
    .wr_data         (wr_data[3]),
    .wr_addr         (wr_addr[3]),
    .wr_en           (wr_en[3]),
    .buf_full        (buf_full[3]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[3]),
    .sts_start       (sts_start[3]),
    .sts_lock_lost   (sts_lock_lost[3]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[3]),
    .sts_drop        (sts_drop[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[95:72]),
    .scan_out        (scan_out[95:72])
  );

  ddm_lane u_lane4 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[79:64]),
    .rx_sign         (rx_sign[39:32]),
    .rx_valid        (rx_valid[4]),
    .cfg_en          (lane_cfg_en[4]),
    .cfg_addr        (lane_cfg_addr[4]),
    .cfg_data        (lane_cfg_data[4]),
    .wr_data         (wr_data[4]),
    .wr_addr         (wr_addr[4]),
    .wr_en           (wr_en[4]),
    .buf_full        (buf_full[4]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[4]),
    .sts_start       (sts_start[4]),
    .sts_lock_lost   (sts_lock_lost[4]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[4]),
    .sts_drop        (sts_drop[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[119:96]),
    .scan_out        (scan_out[119:96])
  );

  ddm_lane u_lane5 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[95:80]),
    .rx_sign         (rx_sign[47:40]),
    .rx_valid        (rx_valid[5]),
    .cfg_en          (lane_cfg_en[5]),
    .cfg_addr        (lane_cfg_addr[5]),
    .cfg_data        (lane_cfg_data[5]),
    .wr_data         (wr_data[5]),
    .wr_addr         (wr_addr[5]),
    .wr_en           (wr_en[5]),
    .buf_full        (buf_full[5]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[5]),
    .sts_start       (sts_start[5]),
    .sts_lock_lost   (sts_lock_lost[5]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[5]),
    .sts_drop        (sts_drop[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[143:120]),
    .scan_out        (scan_out[143:120])
  );

  ddm_lane u_lane6 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[111:96]),
    .rx_sign         (rx_sign[55:48]),
    .rx_valid        (rx_valid[6]),
    .cfg_en          (lane_cfg_en[6]),
    .cfg_addr        (lane_cfg_addr[6]),
    .cfg_data        (lane_cfg_data[6]),
    .wr_data         (wr_data[6]),
    .wr_addr         (wr_addr[6]),
    .wr_en           (wr_en[6]),
    .buf_full        (buf_full[6]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[6]),
    .sts_start       (sts_start[6]),
    .sts_lock_lost   (sts_lock_lost[6]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[6]),
    .sts_drop        (sts_drop[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[167:144]),
    .scan_out        (scan_out[167:144])
  );

  ddm_lane u_lane7 (
    .clk_dsp         (dsp_clock),
    .rst_n           (dsp_rst_n),
    .rx_amp          (rx_amp[127:112]),
    .rx_sign         (rx_sign[63:56]),
    .rx_valid        (rx_valid[7]),
    .cfg_en          (lane_cfg_en[7]),
    .cfg_addr        (lane_cfg_addr[7]),
    .cfg_data        (lane_cfg_data[7]),
    .wr_data         (wr_data[7]),
    .wr_addr         (wr_addr[7]),
    .wr_en           (wr_en[7]),
    .buf_full        (buf_full[7]),
    .buf_restart     (buf_restart),
    .sts_lock        (sts_lock_lane[7]),
    .sts_start       (sts_start[7]),
    .sts_lock_lost   (sts_lock_lost[7]),
    .sts_marker_miss (),
    .sts_comp_err    (sts_comp_err[7]),
    .sts_drop        (sts_drop[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_in[191:168]),
    .scan_out        (scan_out[191:168])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Elastic buffers
  logic             ptr_clear;
  logic [7:0][8:0]  wr_ptr;
  logic [7:0][8:0]  wr_gray;
  logic [7:0][8:0]  rd_gray;
  logic [7:0][8:0]  start_addr;
  logic             rd_restart;
  logic             aligned;
  logic             load;
  logic [7:0]       read;
  logic [7:0][8:0]  fill;
  logic [7:0]       ready;
  logic [7:0]       first_odd;
  logic [7:0][63:0] rdata_even;
  logic [7:0][63:0] rdata_odd;

  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer
    logic       ren_even;
    logic       ren_odd;
    logic [6:0] raddr_even;
    logic [6:0] raddr_odd;

    ddm_wr_track u_wr_track (
      .clk           (dsp_clock),
      .rst_n         (dsp_buffer_rst_n),
      .restart       (buf_restart),
      .ptr_clear     (ptr_clear),
      .wr_en         (wr_en[lane]),
      .wr_addr       (wr_addr[lane]),
      .rd_gray_async (rd_gray[lane]),
      .wr_ptr        (wr_ptr[lane]),
      .wr_gray       (wr_gray[lane]),
      .buf_full      (buf_full[lane])
    );

    ddm_sram u_sram_even (
      .wclk  (dsp_clock),
      .wen   (wr_en[lane][0]),
      .waddr (wr_addr[lane]),
      .wdata (wr_data[lane]),
      .rclk  (otn_clock),
      .ren   (ren_even),
      .raddr (raddr_even),
      .rdata (rdata_even[lane])
    );

    ddm_sram u_sram_odd (
      .wclk  (dsp_clock),
      .wen   (wr_en[lane][1]),
      .waddr (wr_addr[lane]),
      .wdata (wr_data[lane]),
      .rclk  (otn_clock),
      .ren   (ren_odd),
      .raddr (raddr_odd),
      .rdata (rdata_odd[lane])
    );

    ddm_rd_ctrl u_rd_ctrl (
      .clk           (otn_clock),
      .rst_n         (otn_buffer_rst_n),
      .restart       (rd_restart),
      .aligned       (aligned),
      .load          (load),
      .start_addr    (start_addr[lane]),
      .read          (read[lane]),
      .wr_gray_async (wr_gray[lane]),
      .rd_gray       (rd_gray[lane]),
      .fill          (fill[lane]),
      .ready         (ready[lane]),
      .first_odd     (first_odd[lane]),
      .ren_even      (ren_even),
      .raddr_even    (raddr_even),
      .ren_odd       (ren_odd),
      .raddr_odd     (raddr_odd)
    );
  end

  // Restart handshake and start-up deskew
  logic restart_req;
  logic restart_ack;
  logic address_req;
  logic address_ack;
  logic restart_event;
  logic overflow_event;

  ddm_deskew u_deskew (
    .clk               (dsp_clock),
    .rst_n             (dsp_buffer_rst_n),
    .deskew_window     (deskew_window),
    .sts_start         (sts_start),
    .sts_lock          (sts_lock_lane),
    .sts_drop          (sts_drop),
    .buf_full          (buf_full),
    .wr_ptr            (wr_ptr),
    .buf_restart       (buf_restart),
    .ptr_clear         (ptr_clear),
    .restart_req       (restart_req),
    .restart_ack_async (restart_ack),
    .address_req       (address_req),
    .address_ack_async (address_ack),
    .start_addr        (start_addr),
    .restart_event     (restart_event),
    .overflow_event    (overflow_event)
  );

  // Reassembly and output
  logic slip;

  ddm_reasm u_reasm (
    .clk               (otn_clock),
    .rst_n             (otn_buffer_rst_n),
    .restart_req_async (restart_req),
    .restart_ack       (restart_ack),
    .address_req_async (address_req),
    .address_ack       (address_ack),
    .fill_target       (fill_target),
    .fill              (fill),
    .ready             (ready),
    .first_odd         (first_odd),
    .rdata_even        (rdata_even),
    .rdata_odd         (rdata_odd),
    .restart           (rd_restart),
    .aligned           (aligned),
    .load              (load),
    .read              (read),
    .slip              (slip),
    .otuc_data         (otuc_data),
    .otuc_valid        (otuc_valid),
    .otuc_fs           (otuc_fs)
  );

  // APB register file
  logic [31:0]      staged_comp;
  logic [63:0]      staged_marker;
  logic [15:0]      staged_frame;
  logic [8:0]       staged_deskew;
  logic [8:0]       staged_fill_target;
  logic [2:0]       alarm_mask;
  logic             apply;
  logic             snapshot;
  logic             clear;
  logic             apply_busy;
  logic             snap_busy;
  logic             aligned_level;
  logic [2:0]       alarm;
  logic [7:0]       lock_level;
  logic [7:0][31:0] lane_count;
  logic [31:0]      buf_count;
  logic [31:0]      slip_count;
  logic [31:0]      block_count;

  ddm_apb_regs u_apb_regs (
    .clk                (apb_clock),
    .rst_n              (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .staged_comp        (staged_comp),
    .staged_marker      (staged_marker),
    .staged_frame       (staged_frame),
    .staged_deskew      (staged_deskew),
    .staged_fill_target (staged_fill_target),
    .alarm_mask         (alarm_mask),
    .apply              (apply),
    .snapshot           (snapshot),
    .clear              (clear),
    .apply_busy         (apply_busy),
    .snap_busy          (snap_busy),
    .aligned            (aligned_level),
    .alarm              (alarm),
    .lock_level         (lock_level),
    .lane_count         (lane_count),
    .buf_count          (buf_count),
    .slip_count         (slip_count),
    .block_count        (block_count)
  );

  // Configuration transfer
  ddm_cfg_cdc u_cfg_cdc (
    .clk_apb            (apb_clock),
    .apb_rst_n          (apb_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .dsp_sender_rst_n   (dsp_sender_rst_n),
    .otn_sender_rst_n   (otn_sender_rst_n),
    .apply              (apply),
    .staged_comp        (staged_comp),
    .staged_marker      (staged_marker),
    .staged_frame       (staged_frame),
    .staged_deskew      (staged_deskew),
    .staged_fill_target (staged_fill_target),
    .apply_busy         (apply_busy),
    .clk_dsp            (dsp_clock),
    .dsp_rst_n          (dsp_rst_n),
    .cfg_en             (cfg_en),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .deskew_window      (deskew_window),
    .clk_otn            (otn_clock),
    .otn_rst_n          (otn_rst_n),
    .fill_target        (fill_target)
  );

  // Status
  ddm_status_cdc u_status_cdc (
    .clk_dsp        (dsp_clock),
    .dsp_rst_n      (dsp_rst_n),
    .sts_lock       (sts_lock_lane),
    .sts_lock_lost  (sts_lock_lost),
    .sts_comp_err   (sts_comp_err),
    .overflow_event (overflow_event),
    .restart_event  (restart_event),
    .clk_otn        (otn_clock),
    .otn_rst_n      (otn_rst_n),
    .slip_event     (slip),
    .block_event    (otuc_valid),
    .aligned        (aligned),
    .clk_apb        (apb_clock),
    .apb_rst_n      (apb_rst_n),
    .apb_dsp_rst_n  (dsp_sender_rst_n),
    .apb_otn_rst_n  (otn_sender_rst_n),
    .snapshot       (snapshot),
    .clear          (clear),
    .alarm_mask     (alarm_mask),
    .snap_busy      (snap_busy),
    .aligned_level  (aligned_level),
    .alarm          (alarm),
    .lock_level     (lock_level),
    .lane_count     (lane_count),
    .buf_count      (buf_count),
    .slip_count     (slip_count),
    .block_count    (block_count),
    .sts_lock_out   (sts_lock),
    .sts_alarm      (sts_alarm)
  );

endmodule
