// APB3 slave and register file on clk_apb
module ddm_apb_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // Configuration and commands
  output logic [31:0]       staged_comp,
  output logic [63:0]       staged_marker,
  output logic [15:0]       staged_frame,
  output logic [8:0]        staged_deskew,
  output logic [8:0]        staged_fill_target,
  output logic [2:0]        alarm_mask,
  output logic              apply,
  output logic              snapshot,
  output logic              clear,

  // Status
  input  logic              apply_busy,
  input  logic              snap_busy,
  input  logic              aligned,
  input  logic [2:0]        alarm,
  input  logic [7:0]        lock_level,
  input  logic [7:0][31:0]  lane_count,
  input  logic [31:0]       buf_count,
  input  logic [31:0]       slip_count,
  input  logic [31:0]       block_count
);

  localparam logic [31:0] ID_VALUE = 32'h0DD3_0001;

  // Word offsets
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CTRL        = 10'h001;
  localparam logic [9:0] STATUS      = 10'h002;
  localparam logic [9:0] ALARM       = 10'h003;
  localparam logic [9:0] ALARM_MASK  = 10'h004;
  localparam logic [9:0] COMP        = 10'h008;
  localparam logic [9:0] MARKER_LO   = 10'h009;
  localparam logic [9:0] MARKER_HI   = 10'h00A;
  localparam logic [9:0] FRAME       = 10'h00B;
  localparam logic [9:0] DESKEW      = 10'h00C;
  localparam logic [9:0] FILL_TARGET = 10'h00D;
  localparam logic [9:0] LANE_CNT    = 10'h010;
  localparam logic [9:0] BUF_CNT     = 10'h018;
  localparam logic [9:0] SLIP_CNT    = 10'h019;
  localparam logic [9:0] BLOCK_CNT   = 10'h01A;
  localparam logic [9:0] LOCK        = 10'h01C;

  logic [9:0] word;

  assign word = apb_paddr[11:2];

  // Ready
  // Low while the APB logic is in reset, so no transfer is accepted then.
  always_ff @(posedge clk) begin
    if (!rst_n)
      apb_pready <= 1'b0;
    else
      apb_pready <= 1'b1;
  end

  // Read mux
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (word)
      ID:          read_data = ID_VALUE;
      CTRL:        read_data = '0;
      STATUS:      read_data = {29'd0, aligned, snap_busy, apply_busy};
      ALARM:       read_data = {29'd0, alarm};
      ALARM_MASK:  read_data = {29'd0, alarm_mask};
      COMP:        read_data = staged_comp;
      MARKER_LO:   read_data = staged_marker[31:0];
      MARKER_HI:   read_data = staged_marker[63:32];
      FRAME:       read_data = {16'd0, staged_frame};
      DESKEW:      read_data = {23'd0, staged_deskew};
      FILL_TARGET: read_data = {23'd0, staged_fill_target};
      BUF_CNT:     read_data = buf_count;
      SLIP_CNT:    read_data = slip_count;
      BLOCK_CNT:   read_data = block_count;
      LOCK:        read_data = {24'd0, lock_level};
      default: begin
        if (word[9:3] == LANE_CNT[9:3])
          read_data = lane_count[word[2:0]];
        else
          mapped = 1'b0;
      end
    endcase
  end

  // Read data and error are registered in every selected cycle, so the access phase
  // returns the value from the cycle before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_data;
      apb_pslverr <= !mapped;
    end
  end

  // Writes
  // A larger fill target would let input within the contract overflow the buffers, so writes
  // above the skew limit's 128 words store 128.
  localparam logic [8:0] FILL_TARGET_MAX = 9'd128;

  logic write;

  assign write = apb_psel && apb_penable && apb_pwrite && apb_pready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_comp        <= 32'h0309_161E;
      staged_marker      <= 64'h9E37_79B9_7F4A_7C15;
      staged_frame       <= 16'h3228;
      staged_deskew      <= 9'd128;
      staged_fill_target <= 9'd128;
      alarm_mask         <= 3'b111;
    end else if (write) begin
      case (word)
        ALARM_MASK:  alarm_mask <= apb_pwdata[2:0];
        COMP:        staged_comp <= apb_pwdata & 32'h7F7F_7F7F;
        MARKER_LO:   staged_marker[31:0] <= apb_pwdata;
        MARKER_HI:   staged_marker[63:32] <= apb_pwdata;
        FRAME:       staged_frame <= apb_pwdata[15:0];
        DESKEW:      staged_deskew <= apb_pwdata[8:0];
        FILL_TARGET: staged_fill_target <= apb_pwdata[8:0] > FILL_TARGET_MAX ? FILL_TARGET_MAX : apb_pwdata[8:0];
        default: ;
      endcase
    end
  end

  // CTRL commands
  // The pulses come straight from the write, so the next read already shows the busy flags.
  assign apply = write && word == CTRL && apb_pwdata[0];
  assign snapshot = write && word == CTRL && apb_pwdata[1];
  assign clear = apb_pwdata[2];

endmodule
