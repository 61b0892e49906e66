// Applied configuration and its transfer to clk_dsp and clk_otn.
// An apply copies the staged registers into the applied configuration, which is the held data of
// two four-phase handshakes. The clk_apb end of each handshake is reset together with its
// receiver, so a reset abandons a transfer on both ends, and the receiver then asks for a
// reload, which the sender answers from idle. The clk_dsp receiver writes the four lane
// registers over the cfg bus before it acknowledges.
module ddm_cfg_cdc (
  // clk_apb side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        cfg_rst_n,
  input  logic        dsp_sender_rst_n,
  input  logic        otn_sender_rst_n,
  input  logic        apply,
  input  logic [31:0] staged_comp,
  input  logic [63:0] staged_marker,
  input  logic [15:0] staged_frame,
  input  logic [8:0]  staged_deskew,
  input  logic [8:0]  staged_fill_target,
  output logic        apply_busy,

  // clk_dsp side
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  output logic        cfg_en,
  output logic [1:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic [8:0]  deskew_window,

  // clk_otn side
  input  logic        clk_otn,
  input  logic        otn_rst_n,
  output logic [8:0]  fill_target
);

  localparam logic [31:0] COMP_RESET = 32'h0309_161E;
  localparam logic [63:0] MARKER_RESET = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [15:0] FRAME_RESET = 16'h3228;
  localparam logic [8:0]  DESKEW_RESET = 9'd128;
  localparam logic [8:0]  FILL_TARGET_RESET = 9'd128;

  localparam int DSP = 0;
  localparam int OTN = 1;

  // Applied configuration
  // Cleared only when all three reset pins are asserted together.
  logic [31:0] applied_comp;
  logic [63:0] applied_marker;
  logic [15:0] applied_frame;
  logic [8:0]  applied_deskew;
  logic [8:0]  applied_fill_target;
  logic        apply_pending;
  logic        apply_start;
  logic        apply_copied;
  logic [1:0]  sender_rst_n;
  logic [1:0]  sender_idle;

  // An apply starts only when both sending ends are idle and out of reset.
  assign sender_rst_n = {otn_sender_rst_n, dsp_sender_rst_n};
  assign apply_start = apply_pending && (&sender_rst_n) && (&sender_idle);

  // The requests rise one cycle after the copy, so the held data has a whole clk_apb period
  // to settle before any receiver can see a request.
  always_ff @(posedge clk_apb) begin
    if (!cfg_rst_n)
      apply_copied <= 1'b0;
    else
      apply_copied <= apply_start;
  end

  always_ff @(posedge clk_apb) begin
    if (!cfg_rst_n) begin
      applied_comp        <= COMP_RESET;
      applied_marker      <= MARKER_RESET;
      applied_frame       <= FRAME_RESET;
      applied_deskew      <= DESKEW_RESET;
      applied_fill_target <= FILL_TARGET_RESET;
    end else if (apply_start) begin
      applied_comp        <= staged_comp;
      applied_marker      <= staged_marker;
      applied_frame       <= staged_frame;
      applied_deskew      <= staged_deskew;
      applied_fill_target <= staged_fill_target;
    end
  end

  // Pending apply
  // Several APPLY writes while pending make one apply. rst_apb_n drops a pending apply.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n)
      apply_pending <= 1'b0;
    else if (apply)
      apply_pending <= 1'b1;
    else if (apply_start)
      apply_pending <= 1'b0;
  end

  assign apply_busy = apply_pending || apply_copied || !(&sender_idle);

  // Senders, one per receiving domain
  // A reload is answered only from idle. An apply also answers a reload that is waiting.
  logic [1:0] req;
  logic [1:0] ack;
  logic [1:0] reload;
  logic       dsp_ack;
  logic       dsp_reload;
  logic       otn_ack;
  logic       otn_reload;

  ddm_sync #(
    .WIDTH (2)
  ) u_dsp_sender_sync (
    .clk   (clk_apb),
    .rst_n (dsp_sender_rst_n),
    .d     ({dsp_ack, dsp_reload}),
    .q     ({ack[DSP], reload[DSP]})
  );

  ddm_sync #(
    .WIDTH (2)
  ) u_otn_sender_sync (
    .clk   (clk_apb),
    .rst_n (otn_sender_rst_n),
    .d     ({otn_ack, otn_reload}),
    .q     ({ack[OTN], reload[OTN]})
  );

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    DROP
  } sender_t;

  for (genvar side = 0; side < 2; side++) begin : g_sender
    sender_t state;
    logic    request;

    assign sender_idle[side] = state == IDLE;
    assign req[side] = request;

    always_ff @(posedge clk_apb) begin
      if (!sender_rst_n[side]) begin
        state   <= IDLE;
        request <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if ((apply_copied || reload[side]) && !apply_start) begin
              request <= 1'b1;
              state   <= SEND;
            end
          end
          SEND: begin
            if (ack[side]) begin
              request <= 1'b0;
              state   <= DROP;
            end
          end
          default: begin
            if (!ack[side])
              state <= IDLE;
          end
        endcase
      end
    end

    // Judged once a reset has acted (design review P14)
`ifndef SYNTHESIS
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk_apb)
      if (!sender_rst_n[side])
        reset_seen <= 1'b1;

    always @(posedge clk_apb) begin
      if (reset_seen && sender_rst_n[side] && state == IDLE) begin
        assert (!ack[side])
          else $error("acknowledge high while the sender is idle");
      end
    end
`endif
  end

  // clk_dsp receiver
  // An idle receiver takes any request that it sees high. After its reset it asks for a reload
  // until it has taken a configuration.
  logic        dsp_req;
  logic        dsp_take;
  logic        dsp_taken;
  logic        dsp_busy;
  logic [1:0]  dsp_step;

  logic [31:0] dsp_comp;
  logic [63:0] dsp_marker;
  logic [15:0] dsp_frame;

  ddm_sync u_dsp_sync (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (req[DSP]),
    .q     (dsp_req)
  );

  assign dsp_take = dsp_req && !dsp_ack && !dsp_busy;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      dsp_taken  <= 1'b0;
      dsp_reload <= 1'b0;
    end else begin
      if (dsp_take)
        dsp_taken <= 1'b1;
      dsp_reload <= !dsp_taken && !dsp_take;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      dsp_comp      <= COMP_RESET;
      dsp_marker    <= MARKER_RESET;
      dsp_frame     <= FRAME_RESET;
      deskew_window <= DESKEW_RESET;
    end else if (dsp_take) begin
      dsp_comp      <= applied_comp;
      dsp_marker    <= applied_marker;
      dsp_frame     <= applied_frame;
      deskew_window <= applied_deskew;
    end
  end

  // Lane write sequencer: COMP, MARKER_LO, MARKER_HI, FRAME, then acknowledge.
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      dsp_busy <= 1'b0;
      dsp_step <= '0;
      cfg_en   <= 1'b0;
      cfg_addr <= '0;
      dsp_ack  <= 1'b0;
    end else begin
      if (dsp_take)
        dsp_busy <= 1'b1;
      else if (dsp_step == 2'd3)
        dsp_busy <= 1'b0;
      if (dsp_busy)
        dsp_step <= dsp_step + 2'd1;
      cfg_en   <= dsp_busy;
      cfg_addr <= dsp_step;
      if (cfg_en && cfg_addr == 2'd3)
        dsp_ack <= 1'b1;
      else if (!dsp_req)
        dsp_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    case (dsp_step)
      2'd0: cfg_data <= dsp_comp;
      2'd1: cfg_data <= dsp_marker[31:0];
      2'd2: cfg_data <= dsp_marker[63:32];
      default: cfg_data <= {16'd0, dsp_frame};
    endcase
  end

  // clk_otn receiver
  logic otn_req;
  logic otn_take;
  logic otn_taken;

  ddm_sync u_otn_sync (
    .clk   (clk_otn),
    .rst_n (otn_rst_n),
    .d     (req[OTN]),
    .q     (otn_req)
  );

  assign otn_take = otn_req && !otn_ack;

  always_ff @(posedge clk_otn) begin
    if (!otn_rst_n) begin
      otn_taken   <= 1'b0;
      otn_reload  <= 1'b0;
      otn_ack     <= 1'b0;
      fill_target <= FILL_TARGET_RESET;
    end else begin
      if (otn_take)
        otn_taken <= 1'b1;
      otn_reload <= !otn_taken && !otn_take;
      if (otn_take)
        otn_ack <= 1'b1;
      else if (!otn_req)
        otn_ack <= 1'b0;
      if (otn_take)
        fill_target <= applied_fill_target;
    end
  end

  // Invariants are judged once a reset has acted: a reset synchronizer's output stage holds its
  // power-up value until the first edge after the pin falls (design review P14)
`ifndef SYNTHESIS
  logic cfg_reset_seen;

  initial cfg_reset_seen = 1'b0;

  always @(posedge clk_apb)
    if (!cfg_rst_n)
      cfg_reset_seen <= 1'b1;

  always @(posedge clk_apb) begin
    if (cfg_reset_seen && cfg_rst_n) begin
      assert (!apply_start || req == 2'b00)
        else $error("applied configuration changed while a request is high");
    end
  end
`endif

endmodule
