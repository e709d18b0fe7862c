# clock tree
# The top tree runs along the spine to each tile's clock pin and to the spine registers, to
# 100 ps of skew across the cluster with the tiles' insertion delay counted, and delays its
# own leaves by the tile insertion delay that the tile's timing view gives.
set clock_target_skew 100
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_cell ICGx1_ASAP7_75t_L
