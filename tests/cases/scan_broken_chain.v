// Two scan chains of three flops behind a clock gate. Chain 1 is cut at its second flop, whose
// scan input is tied low.
module scan_broken_chain (clk_dsp, test_mode, scan_en, scan_in, scan_out);
 input clk_dsp;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire clock_buffered;
 wire clock_gated;
 wire chain0_stage0;
 wire chain0_stage1;
 wire chain1_stage0;
 wire chain1_stage1;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_SL clock_buffer (.A(clk_dsp), .Y(clock_buffered));
 ICGx1_ASAP7_75t_L gate (.CLK(clock_buffered), .ENA(low), .SE(test_mode), .GCLK(clock_gated));

 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clock_gated), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clock_buffered), .D(low), .SE(scan_en), .SI(chain0_stage0), .QN(chain0_stage1));
 SDFHx2_ASAP7_75t_L chain0_flop2 (.CLK(clock_gated), .D(low), .SE(scan_en), .SI(chain0_stage1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clock_gated), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_stage0));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clock_gated), .D(chain1_stage0), .SE(scan_en), .SI(low), .QN(chain1_stage1));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clock_buffered), .D(low), .SE(scan_en), .SI(chain1_stage1), .QN(scan_out[1]));
endmodule
