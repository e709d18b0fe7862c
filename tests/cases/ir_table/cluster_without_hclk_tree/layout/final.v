module tre_cluster (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 wire spine_clock;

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
 SDFHx1_ASAP7_75t_L ahb_status_flop (.CLK(hclk),
    .D(d),
    .QN(q),
    .SE(1'b0),
    .SI(1'b0));
endmodule
