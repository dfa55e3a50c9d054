// Hand-written netlist for the reset path check: presetn_int resampled before the launch
module apb_reset_synchronized (pclk,
    presetn,
    psel,
    pwrite,
    rst_n,
    scan_en,
    paddr,
    hs_addr,
    hs_req,
    hs_write,
    pready);
 input pclk;
 input presetn;
 input psel;
 input pwrite;
 input rst_n;
 input scan_en;
 input [1:0] paddr;
 output [1:0] hs_addr;
 output hs_req;
 output hs_write;
 output pready;

 wire high;
 wire clock_a;
 wire clock_b;
 wire presetn_int;
 wire clk_reset_p;
 wire clk_running;
 wire slave_running;
 wire owned;
 wire not_owned;
 wire selected;
 wire running;
 wire launch;
 wire next_write;
 wire scan_enable_n;
 wire scan_enable;
 wire \u_scan.u_presetn_sync.stage1 ;
 wire \u_scan.u_clk_reset_sync.stage1 ;
 wire \u_apb.u_clk_running_sync.stage1 ;
 wire \u_apb.u_slave_running_sync.stage1 ;
 wire \u_apb._001_ ;
 wire \u_apb._002_ ;
 wire net1;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_8 clkbuf_a (.A(pclk),
    .X(clock_a));
 sg13g2_buf_8 clkbuf_b (.A(pclk),
    .X(clock_b));
 sg13g2_inv_1 scan_inverter_1 (.A(scan_en),
    .Y(scan_enable_n));
 sg13g2_inv_1 scan_inverter_2 (.A(scan_enable_n),
    .Y(scan_enable));

 sg13g2_dfrbpq_1 \u_scan.u_presetn_sync.stage1$_DFF_PN0_  (.RESET_B(presetn),
    .D(high),
    .Q(\u_scan.u_presetn_sync.stage1 ),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 \u_scan.u_presetn_sync.stage2$_DFF_PN0_  (.RESET_B(presetn),
    .D(\u_scan.u_presetn_sync.stage1 ),
    .Q(presetn_int),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 \u_scan.u_clk_reset_sync.stage1$_DFF_PN0_  (.RESET_B(rst_n),
    .D(high),
    .Q(\u_scan.u_clk_reset_sync.stage1 ),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 \u_scan.u_clk_reset_sync.stage2$_DFF_PN0_  (.RESET_B(rst_n),
    .D(\u_scan.u_clk_reset_sync.stage1 ),
    .Q(clk_reset_p),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 \u_apb.u_clk_running_sync.stage1$_DFF_P_  (.RESET_B(high),
    .D(clk_reset_p),
    .Q(\u_apb.u_clk_running_sync.stage1 ),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 \u_apb.u_clk_running_sync.stage2$_DFF_P_  (.RESET_B(high),
    .D(\u_apb.u_clk_running_sync.stage1 ),
    .Q(clk_running),
    .CLK(clock_b));

 sg13g2_dfrbpq_1 \u_apb.u_slave_running_sync.stage1$_DFF_P_  (.RESET_B(high),
    .D(presetn_int),
    .Q(\u_apb.u_slave_running_sync.stage1 ),
    .CLK(clock_a));
 sg13g2_dlygate4sd3_1 hold1 (.A(\u_apb.u_slave_running_sync.stage1 ),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_apb.u_slave_running_sync.stage2$_DFF_P_  (.RESET_B(high),
    .D(net1),
    .SCD(pready),
    .SCE(scan_enable),
    .Q(slave_running),
    .CLK(clock_b));

 sg13g2_dfrbpq_1 \u_apb.owned$_SDFFE_PP0P_  (.RESET_B(high),
    .D(launch),
    .Q(owned),
    .CLK(clock_b));
 sg13g2_inv_1 \u_apb._101_  (.A(owned),
    .Y(not_owned));
 sg13g2_and2_1 \u_apb._102_  (.A(psel),
    .B(slave_running),
    .X(selected));
 sg13g2_and2_1 \u_apb._103_  (.A(selected),
    .B(clk_running),
    .X(running));
 sg13g2_and2_1 \u_apb._104_  (.A(running),
    .B(not_owned),
    .X(launch));

 sg13g2_dfrbpq_1 \u_apb.hs_req$_SDFFE_PP0P_  (.RESET_B(high),
    .D(launch),
    .Q(hs_req),
    .CLK(clock_b));
 sg13g2_mux2_1 \u_apb._105_  (.A0(hs_addr[0]),
    .A1(paddr[0]),
    .S(launch),
    .X(\u_apb._001_ ));
 sg13g2_dfrbpq_1 \u_apb.hs_addr[0]$_DFFE_PP_  (.RESET_B(high),
    .D(\u_apb._001_ ),
    .Q(hs_addr[0]),
    .CLK(clock_b));
 sg13g2_mux2_1 \u_apb._106_  (.A0(hs_addr[1]),
    .A1(paddr[1]),
    .S(launch),
    .X(\u_apb._002_ ));
 sg13g2_dfrbpq_1 \u_apb.hs_addr[1]$_DFFE_PP_  (.RESET_B(high),
    .D(\u_apb._002_ ),
    .Q(hs_addr[1]),
    .CLK(clock_b));
 sg13g2_mux2_1 \u_apb._107_  (.A0(hs_write),
    .A1(pwrite),
    .S(launch),
    .X(next_write));
 sg13g2_sdfrbpq_1 \u_apb.hs_write$_DFFE_PP_  (.RESET_B(high),
    .D(next_write),
    .SCD(pready),
    .SCE(scan_enable),
    .Q(hs_write),
    .CLK(clock_b));

 sg13g2_sdfrbpq_1 \u_apb.pready$_DFF_PN0_  (.RESET_B(presetn_int),
    .D(launch),
    .SCD(hs_addr[1]),
    .SCE(scan_enable),
    .Q(pready),
    .CLK(clock_b));
endmodule
