// Small top for the flat checks
module dcc_top (core_clk, ring_clk, link_in, link_out);
  input core_clk;
  input ring_clk;
  input link_in;
  output link_out;
  wire clk_trunk;
  wire clk_balance0;
  wire clk_top;
  wire head_n;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire link5;
  wire link6;
  wire link7;
  wire link8;

  BUFx4_ASAP7_75t_R clock_trunk (.A(core_clk), .Y(clk_trunk));
  HB4xp67_ASAP7_75t_R clock_balance0 (.A(clk_trunk), .Y(clk_balance0));
  HB1xp67_ASAP7_75t_R clock_balance1 (.A(clk_balance0), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R head (.CLK(clk_top), .D(link_in), .QN(head_n));
  INVx1_ASAP7_75t_R head_invert (.A(head_n), .Y(link0));

  dcc_channel u_ch0 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link0), .link_out(link1));
  dcc_channel u_ch1 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link1), .link_out(link2));
  dcc_channel u_ch2 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link2), .link_out(link3));
  dcc_channel u_ch3 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link3), .link_out(link4));
  dcc_channel u_ch4 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link4), .link_out(link5));
  dcc_channel u_ch5 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link5), .link_out(link6));
  dcc_channel u_ch6 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link6), .link_out(link7));
  dcc_channel u_ch7 (.core_clk(clk_trunk), .ring_clk(ring_clk), .link_in(link7), .link_out(link8));

  DFFHQNx1_ASAP7_75t_R tail (.CLK(clk_top), .D(link8), .QN(link_out));
endmodule
