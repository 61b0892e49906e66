// Takes the dematcher results in block order, joins each with its signs and writes the block
// as three words into the lane's buffer. The packer owns the write pointer. buf_full is
// sampled in the cycle that loads word 0, and a full buffer drops the whole block. After a
// buffer restart, blocks are dropped until the first superframe start.
module ddm_pack #(
  parameter int DEMATCHERS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  // The lane's reset pin, read by the invariants alone. rst_n is the lane's registered copy, which
  // holds its power-on value until the first clock edge; the pin is low by then, so the invariants
  // are judged only once the reset has reached this unit.
  input  logic                       pin_rst_n,
  input  logic                       flush,
  input  logic                       test_mode,
  input  logic [DEMATCHERS-1:0]      result_valid,
  input  logic [DEMATCHERS-1:0][95:0] result_data,
  input  logic [DEMATCHERS-1:0]      result_start,
  input  logic [DEMATCHERS-1:0]      result_err,
  output logic [DEMATCHERS-1:0]      result_ack,
  output logic                       sign_pop,
  input  logic [63:0]                sign_head,
  input  logic                       buf_full,
  input  logic                       buf_restart,
  output logic [63:0]                wr_data,
  output logic [6:0]                 wr_addr,
  output logic [1:0]                 wr_en,
  output logic                       sts_start,
  output logic                       sts_drop,
  output logic                       sts_comp_err
);

  // Result of the dematcher whose turn it is
  logic [DEMATCHERS-1:0] turn;
  logic                  pick_valid;
  logic [95:0]           pick_data;
  logic                  pick_start;
  logic                  pick_err;

  always_comb begin
    pick_valid = 1'b0;
    pick_data = '0;
    pick_start = 1'b0;
    pick_err = 1'b0;
    for (int d = 0; d < DEMATCHERS; d++) begin
      pick_valid = pick_valid | (turn[d] & result_valid[d]);
      pick_data = pick_data | (result_data[d] & {96{turn[d]}});
      pick_start = pick_start | (turn[d] & result_start[d]);
      pick_err = pick_err | (turn[d] & result_err[d]);
    end
  end

  // Take and write decision
  // A written block takes four cycles (three words and one idle), so the previous word 2 is
  // already counted in buf_full when the next word 0 is decided.
  logic [1:0] step;
  logic       take;
  logic       wait_start;
  logic       eligible;
  logic       keep;
  logic       write_word;

  assign take = step == 2'd0 && pick_valid && !flush;
  assign eligible = !buf_restart && (!wait_start || pick_start);
  assign keep = eligible && !buf_full;
  assign write_word = (take && keep) || step == 2'd1 || step == 2'd2;
  assign sign_pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
      turn <= DEMATCHERS'(1);
      result_ack <= '0;
      sts_start <= 1'b0;
      sts_drop <= 1'b0;
      sts_comp_err <= 1'b0;
    end else begin
      result_ack <= take ? turn : '0;
      sts_start <= take && keep && pick_start;
      sts_drop <= take && eligible && buf_full;
      sts_comp_err <= take && keep && pick_err;

      if (take && keep) begin
        step <= 2'd1;
      end else if (step != 2'd0) begin
        step <= step + 2'd1;
      end
      if (buf_restart) begin
        step <= 2'd0;
      end

      if (flush) begin
        turn <= DEMATCHERS'(1);
      end else if (take) begin
        turn <= {turn[DEMATCHERS-2:0], turn[DEMATCHERS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || buf_restart) begin
      wait_start <= 1'b1;
    end else if (take && keep && pick_start) begin
      wait_start <= 1'b0;
    end
  end

  // Words 1 and 2 held from the take
  // The dematcher and the sign store may be flushed while the block is still being written.
  logic        held_clk;
  logic [63:0] held_data;
  logic [63:0] held_signs;

  ddm_clock_gate u_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= pick_data[95:32];
    held_signs <= sign_head;
  end

  // Buffer write
  logic [7:0] write_ptr;

  always_ff @(posedge clk) begin
    case (step)
      2'd1: wr_data <= held_data;
      2'd2: wr_data <= held_signs;
      default: wr_data <= {30'd0, pick_err, pick_start, pick_data[31:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || buf_restart) begin
      write_ptr <= 8'd0;
      wr_addr <= 7'd0;
      wr_en <= 2'b00;
    end else begin
      wr_en <= 2'b00;
      if (write_word) begin
        write_ptr <= write_ptr + 8'd1;
        wr_addr <= write_ptr[7:1];
        wr_en <= write_ptr[0] ? 2'b10 : 2'b01;
      end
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pin_rst_n && take) begin
      assert (!pick_err || pick_data == 96'd0);
    end
  end
`endif

endmodule
