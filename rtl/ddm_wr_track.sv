// Write side of one lane's elastic buffer: write count, Gray pointer and full flag
module ddm_wr_track (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       ptr_clear,
  input  logic [1:0] wr_en,
  input  logic [6:0] wr_addr,
  input  logic [8:0] rd_gray_async,
  output logic [8:0] wr_ptr,
  output logic [8:0] wr_gray,
  output logic       buf_full
);

  // Write count
  logic       write;
  logic [8:0] wr_ptr_next;

  assign write = |wr_en;

  always_comb begin
    if (ptr_clear)
      wr_ptr_next = '0;
    else
      wr_ptr_next = wr_ptr + {8'd0, write};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Published read pointer from clk_otn
  logic [8:0] rd_gray_sync;
  logic [8:0] rd_ptr_next;
  logic [8:0] rd_ptr;

  ddm_sync #(
    .WIDTH (9)
  ) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray_async),
    .q     (rd_gray_sync)
  );

  // The synchronized copy reads zero for the whole restart, while clk_otn clears its pointer.
  always_comb begin
    for (int i = 0; i < 9; i++)
      rd_ptr_next[i] = ^(rd_gray_sync >> i);
    if (restart)
      rd_ptr_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_ptr <= '0;
    else
      rd_ptr <= rd_ptr_next;
  end

  // Full flag
  // Words written, counting this cycle's write, less the read pointer above 253.
  logic [8:0] fill;

  assign fill = wr_ptr - rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      buf_full <= 1'b0;
    else if (write)
      buf_full <= fill >= 9'd253;
    else
      buf_full <= fill >= 9'd254;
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
    if (reset_seen && rst_n && !restart) begin
      assert (rd_ptr_next == rd_ptr || rd_ptr_next == rd_ptr + 9'd1)
        else $error("read pointer moved more than one step");
      assert (fill <= 9'd256)
        else $error("write side fill above 256 words");
    end
    if (reset_seen && rst_n && !ptr_clear) begin
      assert (wr_ptr_next == wr_ptr || wr_ptr_next == wr_ptr + 9'd1)
        else $error("write pointer moved more than one step");
    end
    if (reset_seen && rst_n) begin
      assert (!wr_en[0] || !wr_en[1])
        else $error("both SRAMs written in one cycle");
      assert (!write || wr_ptr[7:0] == {wr_addr, wr_en[1]})
        else $error("lane write address differs from the write count");
    end
  end
`endif

endmodule
