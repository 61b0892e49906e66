// Top of two flat_block copies and an SRAM. The SRAM's write clock and one capture flop hang on a
// late branch, so the write clock trails its launching flop and the capture flop misses hold.
module flat_top (clk_dsp, clk_otn, d, q);
 input clk_dsp;
 input clk_otn;
 input d;
 output q;

 wire low;
 wire dsp_clock;
 wire otn_clock;
 wire late0;
 wire late_clock;
 wire block0_q;
 wire block1_q;
 wire capture_q;
 wire read_q;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_SL dsp_root (.A(clk_dsp), .Y(dsp_clock));
 BUFx4_ASAP7_75t_SL otn_root (.A(clk_otn), .Y(otn_clock));
 BUFx2_ASAP7_75t_R late_buffer0 (.A(dsp_clock), .Y(late0));
 BUFx2_ASAP7_75t_R late_buffer1 (.A(late0), .Y(late_clock));

 flat_block u_block0 (.clk(dsp_clock), .d(d), .q(block0_q));
 flat_block u_block1 (.clk(dsp_clock), .d(block0_q), .q(block1_q));

 SDFHx1_ASAP7_75t_L capture (.CLK(late_clock), .D(block0_q), .SE(low), .SI(low), .QN(capture_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(capture_q), .Y(q));

 SDFHx1_ASAP7_75t_L read_enable (.CLK(otn_clock), .D(d), .SE(low), .SI(low), .QN(read_q));
 fakeregfile_128x64 u_ram (.wclk(late_clock), .wen_in(block1_q), .rclk(otn_clock), .ren_in(read_q));
endmodule
