// One lane's link of the output chain, kept as its own module so that lanes do not merge
module ddm_reasm_link #(
  parameter bit FIRST = 1'b0
) (
  input  logic         staged,
  input  logic [159:0] block,
  input  logic [159:0] chain_in,
  output logic [159:0] chain_out
);

  logic [159:0] own;

  assign own = staged ? block : '0;

  // The first link of a bus ignores chain_in. Tied off, it would cost 160 gates and give the
  // top's one tie cell 160 loads at each end of the column.
  if (FIRST) begin : g_first
    assign chain_out = own;
  end else begin : g_next
    assign chain_out = chain_in | own;
  end

endmodule
