// Three flops whose two stages carry three hold buffers, about 15% of the cell area
module hold_buffers_heavy (clk_dsp, d, q);
 input clk_dsp;
 input d;
 output q;

 wire clock;
 wire stage0_q;
 wire stage0_delayed;
 wire stage0_late;
 wire stage1_q;
 wire stage1_late;
 wire stage2_q;

 BUFx4_ASAP7_75t_SL clock_root (.A(clk_dsp), .Y(clock));
 SDFHx1_ASAP7_75t_L stage0 (.CLK(clock), .D(d), .SE(d), .SI(d), .QN(stage0_q));
 BUFx2_ASAP7_75t_L hold1 (.A(stage0_q), .Y(stage0_delayed));
 BUFx2_ASAP7_75t_L hold2 (.A(stage0_delayed), .Y(stage0_late));
 SDFHx1_ASAP7_75t_L stage1 (.CLK(clock), .D(stage0_late), .SE(d), .SI(d), .QN(stage1_q));
 BUFx2_ASAP7_75t_L hold3 (.A(stage1_q), .Y(stage1_late));
 SDFHx1_ASAP7_75t_L stage2 (.CLK(clock), .D(stage1_late), .SE(d), .SI(d), .QN(stage2_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(stage2_q), .Y(q));
endmodule
