// Small partition for the flat checks
module dcc_channel (core_clk, ring_clk, link_in, link_out);
  input core_clk;
  input ring_clk;
  input link_in;
  output link_out;
  wire clk_root;
  wire stage_n;
  wire stage;
  wire ring_q;

  BUFx12f_ASAP7_75t_R clock_root (.A(core_clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_root), .D(link_in), .QN(stage_n));
  INVx1_ASAP7_75t_R invert (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_root), .D(stage), .QN(link_out));
  DFFHQNx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(ring_q), .QN(ring_q));

  fakeram7_64x256 \u_staging.g_sram[0].u_sram.u_macro  (.clk(clk_root));
  fakeram7_64x256 \u_staging.g_sram[1].u_sram.u_macro  (.clk(clk_root));
  fakeregfile_128x64 \u_victim.g_rf[0].u_rf.u_macro  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_victim.g_rf[1].u_rf.u_macro  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_victim.g_rf[2].u_rf.u_macro  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_victim.g_rf[3].u_rf.u_macro  (.wclk(clk_root), .rclk(clk_root));
endmodule
