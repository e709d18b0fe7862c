module tre_cluster (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 wire spine_clock;
 wire west_clock;
 wire ahb_clock;

 BUFx12_ASAP7_75t_L clk_spine_buffer (.A(clk),
    .Y(spine_clock));
 tre_tile \g_tile[0].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[1].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[2].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[3].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[4].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[5].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[6].u_tile  (.clk(spine_clock));
 tre_tile \g_tile[7].u_tile  (.clk(spine_clock));
 BUFx4_ASAP7_75t_L hclk_west_buffer (.A(hclk),
    .Y(west_clock));
 ICGx1_ASAP7_75t_L ahb_clock_gate (.ENA(d),
    .GCLK(ahb_clock),
    .SE(1'b0),
    .CLK(west_clock));
 SDFHx1_ASAP7_75t_L ahb_status_flop (.CLK(ahb_clock),
    .D(d),
    .QN(q),
    .SE(1'b0),
    .SI(1'b0));
endmodule
