// Reassembly on clk_otn: round-robin block pick with slip control, read pipeline and output.
// Each cycle the registered fills of the eight buffers decide between a slip (mean fill below
// the target), a read of the current lane (at least one whole block) or a wait on that lane.
// A block is read as words 0 and 1 in one cycle and word 2 in the next, staged beside its lane,
// selected and registered onto otuc_data. The restart and address handshakes from clk_dsp
// stop, clear and restart the readers.
module ddm_reasm (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart_req_async,
  output logic              restart_ack,
  input  logic              address_req_async,
  output logic              address_ack,
  input  logic [8:0]        fill_target,
  input  logic [7:0][8:0]   fill,
  input  logic [7:0]        ready,
  input  logic [7:0]        first_odd,
  input  logic [7:0][63:0]  rdata_even,
  input  logic [7:0][63:0]  rdata_odd,
  output logic              restart,
  output logic              aligned,
  output logic              load,
  output logic [7:0]        read,
  output logic              slip,
  output logic [159:0]      otuc_data,
  output logic              otuc_valid,
  output logic              otuc_fs
);

  // Handshakes from clk_dsp
  logic restart_req;
  logic address_req;

  ddm_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({restart_req_async, address_req_async}),
    .q     ({restart_req, address_req})
  );

  // The read state is cleared while the restart request is high. A restart lowers
  // address_ack at once and is acknowledged only when address_req is seen low as well.
  // The start addresses load once on a rising address request.
  assign restart = restart_req;
  assign load = address_req && !address_ack && !restart_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_ack <= 1'b0;
      address_ack <= 1'b0;
      aligned     <= 1'b0;
    end else begin
      restart_ack <= restart_req && !address_req;
      address_ack <= address_req && !restart_req;
      if (restart_req)
        aligned <= 1'b0;
      else if (load)
        aligned <= 1'b1;
    end
  end

  // Pick and slip decision
  logic [11:0] fill_sum;
  logic        below_target;
  logic [7:0]  turn;
  logic        turn_ready;
  logic        read_any;

  always_comb begin
    fill_sum = '0;
    for (int lane = 0; lane < 8; lane++)
      fill_sum = fill_sum + {3'd0, fill[lane]};
  end

  assign below_target = fill_sum < {fill_target, 3'd0};
  assign turn_ready = |(ready & turn);
  assign read_any = aligned && !below_target && turn_ready;

  // The read command is registered before it fans out to the lanes, so a buffer's fill lags
  // its reads by two cycles. The same lane is not picked again within eight cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 8'd1;
      read <= '0;
      slip <= 1'b0;
    end else begin
      if (!aligned)
        turn <= 8'd1;
      else if (read_any)
        turn <= {turn[6:0], turn[7]};
      read <= read_any ? turn : 8'd0;
      slip <= aligned && below_target;
    end
  end

  // Read pipeline
  // One lane bit per stage after the read command: addresses out, first read, second read,
  // block staged, half selected.
  logic [7:0] address_stage;
  logic [7:0] first_stage;
  logic [7:0] second_stage;
  logic [7:0] staged;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_req) begin
      address_stage <= '0;
      first_stage   <= '0;
      second_stage  <= '0;
      staged        <= '0;
    end else begin
      address_stage <= read;
      first_stage   <= address_stage;
      second_stage  <= first_stage;
      staged        <= second_stage;
    end
  end

  // Staging by lane
  // A block that starts on an odd word has word 0 in the odd SRAM and word 1 in the even one.
  logic [7:0][31:0] stage_low;
  logic             stage_start;
  logic [7:0][63:0] stage_high;
  logic [7:0][63:0] stage_signs;

  for (genvar lane = 0; lane < 8; lane++) begin : g_staging
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;

    assign word0 = first_odd[lane] ? rdata_odd[lane] : rdata_even[lane];
    assign word1 = first_odd[lane] ? rdata_even[lane] : rdata_odd[lane];
    assign word2 = word0;

    always_ff @(posedge clk) begin
      if (first_stage[lane]) begin
        stage_low[lane]  <= word0[31:0];
        stage_high[lane] <= word1;
      end
      if (second_stage[lane])
        stage_signs[lane] <= word2;
    end

    // Only lane 0's start tag marks the frame start.
    if (lane == 0) begin : g_start
      always_ff @(posedge clk) begin
        if (first_stage[0])
          stage_start <= word0[32];
      end
    end
  end

  // Block select and output register.
  // The select runs in two registered steps, each half of the strip first, so that no path spans the
  // strip's length in one cycle. The output register sits at mid-height, beside the otuc pins.
  logic [1:0][159:0] half_block;
  logic [1:0]        half_valid;
  logic              half_start;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [159:0] block;

    always_comb begin
      block = '0;
      for (int lane = 4 * half; lane < 4 * half + 4; lane++) begin
        if (staged[lane])
          block = block | {stage_signs[lane], stage_high[lane], stage_low[lane]};
      end
    end

    always_ff @(posedge clk) begin
      half_block[half] <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_req) begin
      half_valid <= '0;
      half_start <= 1'b0;
    end else begin
      half_valid <= {|staged[7:4], |staged[3:0]};
      half_start <= staged[0] && stage_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      otuc_data <= '0;
    else
      otuc_data <= (half_valid[0] ? half_block[0] : '0) | (half_valid[1] ? half_block[1] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      otuc_valid <= 1'b0;
      otuc_fs    <= 1'b0;
    end else begin
      otuc_valid <= |half_valid;
      otuc_fs    <= half_start;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot(turn))
        else $error("turn is not one-hot");
      assert ($onehot0(staged))
        else $error("two blocks staged for output at once");
    end
  end

endmodule
