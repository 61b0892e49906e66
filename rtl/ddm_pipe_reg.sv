// Register stage kept as its own module, so that copies of one signal are not merged
module ddm_pipe_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
