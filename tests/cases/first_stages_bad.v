// Two synchronizers whose first stages the shift false paths must not cover: one second stage is not a
// scan flop, and the other's scan enable is tied low
module first_stages_bad (
  input  wire clk,
  input  wire scan_en,
  input  wire scan_in,
  input  wire [1:0] d,
  output wire [1:0] q
);
  wire [1:0] meta_n;
  wire [1:0] meta;
  wire low;

  DFFHQNx1_ASAP7_75t_L \u_sync_a/meta_reg  (.CLK(clk), .D(d[0]), .QN(meta_n[0]));
  INVx1_ASAP7_75t_R \u_sync_a/inverter  (.A(meta_n[0]), .Y(meta[0]));
  DFFHQNx1_ASAP7_75t_L \u_sync_a/q_reg  (.CLK(clk), .D(meta[0]), .QN(q[0]));

  TIELOx1_ASAP7_75t_R tie (.L(low));
  DFFHQNx1_ASAP7_75t_L \u_sync_b/meta_reg  (.CLK(clk), .D(d[1]), .QN(meta_n[1]));
  INVx1_ASAP7_75t_R \u_sync_b/inverter  (.A(meta_n[1]), .Y(meta[1]));
  SDFHx1_ASAP7_75t_L \u_sync_b/q_reg  (.CLK(clk), .D(meta[1]), .SE(low), .SI(scan_in), .QN(q[1]));
endmodule
