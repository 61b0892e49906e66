// Top of two flat_block copies behind a long branch and an SRAM whose write clock hangs on the root, so
// the write clock leads its launching flops by far more than the window allows at SS
module flat_sram_early (clk_dsp, clk_otn, d, q);
 input clk_dsp;
 input clk_otn;
 input d;
 output q;

 wire low;
 wire dsp_clock;
 wire otn_clock;
 wire late0;
 wire late1;
 wire late2;
 wire late_clock;
 wire block0_q;
 wire block1_q;
 wire read_q;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_SL dsp_root (.A(clk_dsp), .Y(dsp_clock));
 BUFx4_ASAP7_75t_SL otn_root (.A(clk_otn), .Y(otn_clock));
 BUFx2_ASAP7_75t_R late_buffer0 (.A(dsp_clock), .Y(late0));
 BUFx2_ASAP7_75t_R late_buffer1 (.A(late0), .Y(late1));
 BUFx2_ASAP7_75t_R late_buffer2 (.A(late1), .Y(late2));
 BUFx2_ASAP7_75t_R late_buffer3 (.A(late2), .Y(late_clock));

 flat_block u_block0 (.clk(late_clock), .d(d), .q(block0_q));
 flat_block u_block1 (.clk(late_clock), .d(block0_q), .q(block1_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(block1_q), .Y(q));

 SDFHx1_ASAP7_75t_L read_enable (.CLK(otn_clock), .D(d), .SE(low), .SI(low), .QN(read_q));
 fakeregfile_128x64 u_ram (.wclk(dsp_clock), .wen_in(block1_q), .rclk(otn_clock), .ren_in(read_q));
endmodule
