# global route capacity kept back on each signal layer, for pin access and repair
# M7 keeps none. Over the bottom tiles it is the only layer on which a south port's net
# can run north to the spine, and it holds no cell pins. With 0.25 kept back there, on
# run 4 the global router sent 225 of the 635 south nets over the tiles west or east
# through the south channel and up the tile channels on M3 and M5; 12 of them were
# result-data outputs whose extracted M3 wire added 100 ps to their slew at SS
# (res_data[14], 381.6 ps against the 320 ps limit). With none kept back on M7, the same
# global route on run 4's database sent 93 (runs/cluster_route.rst, "Run 5").
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.0}
