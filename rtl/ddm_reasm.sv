// Reassembly on clk_otn: round-robin block pick with slip control, read pipeline and output.
// Each cycle the registered fills of the eight buffers decide between a slip (mean fill below
// the target), a read of the current lane (at least one whole block) or a wait on that lane.
// A block is read as words 0 and 1 in one cycle and word 2 in the next and staged beside its
// lane, which ORs it into a bus passing along the SRAM column to the output register at
// mid-height. The restart and address handshakes from clk_dsp stop, clear and restart the readers.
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
  // block staged.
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

  // Staging and output chain by lane
  // A block that starts on an odd word has word 0 in the odd SRAM and word 1 in the even one.
  // Each lane ORs its staged block into a bus that runs up from lane 0 to lane 3 or down from
  // lane 7 to lane 4, so only two buses reach mid-height. An OR is enough because at most one
  // block is staged at a time, and half the column fits one clk_otn cycle without a register.
  logic [7:0][31:0]  stage_low;
  logic              stage_start;
  logic [7:0][63:0]  stage_high;
  logic [7:0][63:0]  stage_signs;
  logic [7:0][159:0] chain;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [63:0]  word0;
    logic [63:0]  word1;
    logic [63:0]  word2;
    logic [159:0] arriving;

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

    if (lane == 0 || lane == 7) begin : g_end
      assign arriving = '0;
    end else if (lane < 4) begin : g_below
      assign arriving = chain[lane - 1];
    end else begin : g_above
      assign arriving = chain[lane + 1];
    end

    // Synthesis keeps each link whole. Flattened, the chain became balanced OR trees that
    // paired lanes of both halves and drew every lane's staging registers to mid-height.
    ddm_reasm_link #(
      .FIRST (lane == 0 || lane == 7)
    ) u_link (
      .staged    (staged[lane]),
      .block     ({stage_signs[lane], stage_high[lane], stage_low[lane]}),
      .chain_in  (arriving),
      .chain_out (chain[lane])
    );
  end

  // Output register at mid-height
  always_ff @(posedge clk) begin
    if (!rst_n)
      otuc_data <= '0;
    else
      otuc_data <= chain[3] | chain[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      otuc_valid <= 1'b0;
      otuc_fs    <= 1'b0;
    end else begin
      otuc_valid <= |staged;
      otuc_fs    <= staged[0] && stage_start;
    end
  end

  // Invariants are judged once a reset has acted: a reset synchronizer's output stage holds its
  // power-up value until the first edge after the pin falls (design review P14)
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ($onehot(turn))
        else $error("turn is not one-hot");
      assert ($onehot0(staged))
        else $error("two blocks staged for output at once");
    end
  end
`endif

endmodule
