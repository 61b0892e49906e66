// Read side of one lane's elastic buffer: fill, read pointer and read addresses
module ddm_rd_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       aligned,
  input  logic       load,
  input  logic [8:0] start_addr,
  input  logic       read,
  input  logic [8:0] wr_gray_async,
  output logic [8:0] rd_gray,
  output logic [8:0] fill,
  output logic       ready,
  output logic       first_odd,
  output logic       ren_even,
  output logic [6:0] raddr_even,
  output logic       ren_odd,
  output logic [6:0] raddr_odd
);

  // Write pointer from clk_dsp
  logic [8:0] wr_gray_sync;
  logic [8:0] wr_ptr_next;
  logic [8:0] wr_ptr;

  ddm_sync #(
    .WIDTH (9)
  ) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_async),
    .q     (wr_gray_sync)
  );

  // The synchronized copy reads zero from a restart until the start addresses are loaded.
  logic tracking;

  assign tracking = aligned || load;

  always_comb begin
    for (int i = 0; i < 9; i++)
      wr_ptr_next[i] = ^(wr_gray_sync >> i);
    if (!tracking)
      wr_ptr_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_ptr <= '0;
    else
      wr_ptr <= wr_ptr_next;
  end

  // Read pointer
  // A block read takes three words. A load skips the words ahead of the superframe start.
  logic [8:0] rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_ptr <= '0;
    else if (restart)
      rd_ptr <= '0;
    else if (load)
      rd_ptr <= start_addr;
    else if (read)
      rd_ptr <= rd_ptr + 9'd3;
  end

  // Fill
  // A difference above 256 words means the synchronized write pointer still lags a freshly
  // loaded read pointer. It is taken as an empty buffer, so nothing is read from it.
  logic [8:0] difference;
  logic       behind;

  assign difference = wr_ptr - rd_ptr;
  assign behind = difference > 9'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill  <= '0;
      ready <= 1'b0;
    end else begin
      fill  <= behind ? 9'd0 : difference;
      ready <= !behind && difference >= 9'd3;
    end
  end

  // Published pointer
  // Steps one word per cycle towards the read pointer, so its Gray code changes one bit at a time.
  logic [8:0] published;
  logic [8:0] published_next;

  always_comb begin
    if (restart)
      published_next = '0;
    else if (published != rd_ptr)
      published_next = published + 9'd1;
    else
      published_next = published;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      published <= '0;
      rd_gray   <= '0;
    end else begin
      published <= published_next;
      rd_gray   <= published_next ^ (published_next >> 1);
    end
  end

  // SRAM read addresses
  // Word w lives in SRAM w[0] at address w[7:1]. The first cycle reads words w and w + 1 from
  // both SRAMs, the second reads word w + 2 from SRAM w[0] at the next address.
  logic [6:0] word_addr;
  logic [6:0] word_addr_next;
  logic       second;

  assign word_addr = rd_ptr[7:1];
  assign word_addr_next = word_addr + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_even  <= 1'b0;
      ren_odd   <= 1'b0;
      second    <= 1'b0;
      first_odd <= 1'b0;
    end else begin
      ren_even <= read || (second && !first_odd);
      ren_odd  <= read || (second && first_odd);
      second   <= read;
      if (read)
        first_odd <= rd_ptr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      raddr_even <= rd_ptr[0] ? word_addr_next : word_addr;
      raddr_odd  <= word_addr;
    end else if (second) begin
      if (first_odd)
        raddr_odd <= raddr_odd + 7'd1;
      else
        raddr_even <= raddr_even + 7'd1;
    end
  end

  // Invariants
  logic was_tracking;

  always_ff @(posedge clk) begin
    was_tracking <= rst_n && tracking;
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
    if (reset_seen && rst_n && tracking && was_tracking) begin
      assert (wr_ptr_next - wr_ptr <= 9'd2)
        else $error("write pointer moved more than two steps in one clk_otn cycle");
      assert (difference <= 9'd256)
        else $error("read side fill above 256 words");
    end
    if (reset_seen && rst_n && !restart) begin
      assert (published_next == published || published_next == published + 9'd1)
        else $error("published pointer moved more than one step");
    end
    if (reset_seen && rst_n) begin
      assert (!(read && second))
        else $error("block read while the previous one is still reading");
      assert (!read || ready)
        else $error("block read with fewer than three words");
    end
  end
`endif

endmodule
