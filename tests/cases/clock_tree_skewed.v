// Two flops, one of them behind a long buffered branch with a resistive last net
module clock_tree_skewed (clk_dsp, d, q);
 input clk_dsp;
 input d;
 output q;

 wire trunk;
 wire near;
 wire far0;
 wire far1;
 wire far2;
 wire first_q;
 wire second_q;

 BUFx4_ASAP7_75t_SL root (.A(clk_dsp), .Y(trunk));
 BUFx4_ASAP7_75t_SL near_buffer (.A(trunk), .Y(near));
 BUFx2_ASAP7_75t_R far_buffer0 (.A(trunk), .Y(far0));
 BUFx2_ASAP7_75t_R far_buffer1 (.A(far0), .Y(far1));
 BUFx2_ASAP7_75t_R far_buffer2 (.A(far1), .Y(far2));
 SDFHx1_ASAP7_75t_L first (.CLK(near), .D(d), .SE(d), .SI(d), .QN(first_q));
 SDFHx1_ASAP7_75t_L second (.CLK(far2), .D(first_q), .SE(d), .SI(d), .QN(second_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(second_q), .Y(q));
endmodule
