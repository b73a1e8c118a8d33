// ==========================================================================
// scan_se_tied.v : slice with a chain flop off scan enable, bad input
// ==========================================================================
// Chain 0 is three flops in order. The middle flop of chain 1 has its scan
// enable tied low, so it captures D and the shifted pattern is lost.
module fmc_slice (clk, scan_en, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data;
 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire tied;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
 SDFHx1_ASAP7_75t_SL third0 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0_2), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
 TIELOx1_ASAP7_75t_R low (.L(tied));
 SDFHx1_ASAP7_75t_R second1 (.CLK(clk), .D(data), .SE(tied), .SI(chain1_1), .QN(chain1_2));
 BUFx2_ASAP7_75t_R repeater1 (.A(chain1_2), .Y(scan_out[1]));
endmodule
