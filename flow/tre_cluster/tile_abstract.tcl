# a provisional tile abstract from the placed tile, until the routed tile's own abstract exists
read_db build/tre_tile/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
