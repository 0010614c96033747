module cse (core_clk,
    enable,
    d,
    q);
 input core_clk;
 input enable;
 input [1:0] d;
 output [2:0] q;

 wire clknet_0;
 wire gated;
 wire gated_buffered;
 wire \u_unit.held[0] ;

 BUFx12f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0));
 ICGx4_ASAP7_75t_L \u_unit.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 BUFx12_ASAP7_75t_L clkbuf_leaf_0_gated (.A(gated),
    .Y(gated_buffered));
 SDFHx1_ASAP7_75t_R \u_unit.held[0]$_DFF_P_  (.CLK(gated_buffered),
    .QN(\u_unit.held[0] ),
    .D(d[0]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_unit.held[1]$_DFF_P_  (.CLK(gated),
    .QN(q[1]),
    .D(d[1]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_other.free$_DFF_P_  (.CLK(clknet_0),
    .QN(q[2]),
    .D(enable),
    .SE(1'b0),
    .SI(1'b0));
 fakeram7_256x34 \u_desc.u_macro  (.clk(clknet_0),
    .ce_in(enable));
 assign q[0] = \u_unit.held[0] ;
endmodule
