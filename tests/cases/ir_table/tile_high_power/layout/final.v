module tre_tile (clk, d, q);
 input clk;
 input d;
 output q;
 wire clknet_0_clk;
 wire gated_clock;
 wire enable;
 wire q_n;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \egress.gate.icg  (.ENA(enable),
    .GCLK(gated_clock),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_L \egress.data[0]_reg  (.CLK(gated_clock),
    .D(d),
    .QN(q_n),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_L \egress.invert  (.A(q_n),
    .Y(q));
 BUFx2_ASAP7_75t_L \egress.enable_buffer  (.A(d),
    .Y(enable));
endmodule
