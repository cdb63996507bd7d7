module mgt_lookup (core_clk,
    hdr_valid,
    mask_valid,
    mask_links);
 input core_clk;
 input hdr_valid;
 output mask_valid;
 output [1:0] mask_links;

 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _14_;
 wire _15_;
 wire clknet_0_core_clk;
 wire macro_clock_u_ptr0_u_macro;
 wire net1;
 wire net2;
 wire net3;
 wire spare_g00_low;
 wire \u_fetch.gclk ;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R macro_clock_buffer_u_ptr0_u_macro (.A(clknet_0_core_clk),
    .Y(macro_clock_u_ptr0_u_macro));
 ICGx1_ASAP7_75t_R \u_fetch.u_gate.u_icg  (.ENA(_03_),
    .CLK(clknet_0_core_clk),
    .GCLK(\u_fetch.gclk ));
 BUFx2_ASAP7_75t_R input1 (.A(hdr_valid),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R \u_ingress.valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(net1),
    .QN(_04_));
 INVx1_ASAP7_75t_R _2_ (.A(_04_),
    .Y(_05_));
 AND2x2_ASAP7_75t_R _1_ (.A(_05_),
    .B(net1),
    .Y(_06_));
 AND2x2_ASAP7_75t_R _3_ (.A(_05_),
    .B(net1),
    .Y(_03_));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(_06_),
    .Y(net2));
 DFFHQNx1_ASAP7_75t_R \u_fetch.body[0]$_DFF_P_  (.CLK(\u_fetch.gclk ),
    .D(net2),
    .QN(_07_));
 BUFx2_ASAP7_75t_R hold1 (.A(_07_),
    .Y(net3));
 DFFHQNx1_ASAP7_75t_R \u_output.mask_valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(net3),
    .QN(_08_));
 DFFHQNx1_ASAP7_75t_R \u_output.mask_links[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(_09_),
    .QN(_10_));
 DFFHQNx1_ASAP7_75t_R \u_output.mask_links[1]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(_11_),
    .QN(_12_));
 fakeregfile_128x64 \u_ptr0.u_macro  (.rclk(macro_clock_u_ptr0_u_macro),
    .wclk(macro_clock_u_ptr0_u_macro),
    .ren_in(_05_),
    .raddr_in({net1,
    _05_}),
    .rdata_out({_09_,
    _11_}));
 BUFx2_ASAP7_75t_R output1 (.A(_08_),
    .Y(mask_valid));
 INVx1_ASAP7_75t_R _13_ (.A(_10_),
    .Y(_14_));
 BUFx2_ASAP7_75t_R output2 (.A(_14_),
    .Y(mask_links[0]));
 BUFx2_ASAP7_75t_R output3 (.A(_12_),
    .Y(mask_links[1]));
 TIELOx1_ASAP7_75t_R spare_g00_tielo (.L(spare_g00_low));
 DFFHQNx1_ASAP7_75t_R spare_g00_dff0 (.CLK(clknet_0_core_clk),
    .D(spare_g00_low),
    .QN());
 DFFHQNx1_ASAP7_75t_R \rst_n_q$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(net1),
    .QN(_15_));
endmodule
