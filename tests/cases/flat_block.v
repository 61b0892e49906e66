// Block of two flops, linked twice by flat_top
module flat_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire low;
 wire clock;
 wire stage0_q;
 wire stage1_q;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clock));
 SDFHx1_ASAP7_75t_L stage0 (.CLK(clock), .D(d), .SE(low), .SI(low), .QN(stage0_q));
 SDFHx1_ASAP7_75t_L stage1 (.CLK(clock), .D(stage0_q), .SE(low), .SI(low), .QN(stage1_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(stage1_q), .Y(q));
endmodule
