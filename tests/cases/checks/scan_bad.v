module crs (
  input clk,
  input rst_n,
  input req_valid,
  output req_ready,
  input [127:0] req_data,
  output ack_valid,
  input ack_ready,
  output [47:0] ack_data,
  output rel0_valid,
  input rel0_ready,
  output [127:0] rel0_data,
  output rel1_valid,
  input rel1_ready,
  output [127:0] rel1_data,
  input md_valid,
  input [63:0] md_data,
  input [63:0] exchange_time,
  input reg_clk,
  input reg_rst_n,
  input reg_req,
  input reg_write,
  input [15:0] reg_addr,
  input [31:0] reg_wdata,
  output reg_ack,
  output [31:0] reg_rdata,
  input scan_en,
  input test_mode,
  input [23:0] scan_in,
  output [23:0] scan_out
);

  wire low;
  wire gated_clk;
  wire link_2;
  wire link_5;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 2: the second flop hangs on a clock gate whose test enable is
  // tied low, so it gets no clock in shift. The trace sees a whole chain.
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain_2_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
  SDFHx1_ASAP7_75t_R chain_2_second (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(link_2), .QN(scan_out[2]));

  // Chain 5: the link between its two flops is cut.
  SDFHx1_ASAP7_75t_R chain_5_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link_5));
  SDFHx1_ASAP7_75t_R chain_5_second (.CLK(clk), .D(link_5), .SE(scan_en), .SI(low), .QN(scan_out[5]));

  // Every other chain: one flop
  SDFHx1_ASAP7_75t_R chain_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain_7 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain_8 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain_9 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain_10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain_11 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain_12 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain_13 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain_14 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain_15 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_R chain_16 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_R chain_17 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_R chain_18 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_R chain_19 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_R chain_20 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_R chain_21 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_R chain_22 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_R chain_23 (.CLK(reg_clk), .D(low), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));

endmodule
