// FIFO of the signs of each dealt block, held until the packer takes the block's result.
// Every entry is loaded on its own gated clock, so the 2,048 storage flops need no hold
// multiplexers.
module ddm_sign_store (
  input  logic        clk,
  input  logic        rst_n,
  // The lane's reset pin, read by the invariants alone. rst_n is the lane's registered copy, which
  // holds its power-on value until the first clock edge; the pin is low by then, so the invariants
  // are judged only once the reset has reached this unit.
  input  logic        pin_rst_n,
  input  logic        flush,
  input  logic        test_mode,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] head
);

  // Pointers, one wrap bit each
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  // Entries
  logic [31:0][63:0] selected;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    ddm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr[4:0] == 5'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign selected[i] = entry & {64{read_ptr[4:0] == 5'(i)}};
  end

  // Head of the queue
  always_comb begin
    head = '0;
    for (int i = 0; i < 32; i++) begin
      head = head | selected[i];
    end
  end

  // Invariants
  logic empty;
  logic full;

  assign empty = write_ptr == read_ptr;
  assign full = write_ptr == {~read_ptr[5], read_ptr[4:0]};

  // Invariants are judged once a reset has acted: a reset synchronizer's output stage holds its
  // power-up value until the first edge after the pin falls (design review P14)
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pin_rst_n && !flush) begin
      assert (!(push && full));
      assert (!(pop && empty));
    end
  end
`endif

endmodule
