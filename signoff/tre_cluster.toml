include = "signoff/tre_cluster.limits.toml"
design = "designs/tre_cluster.json"
patience = 4

[files]
synth = "build/tre_cluster/1_synth.v"
odb = "build/tre_cluster/6_final.odb"
gds = "build/tre_cluster/6_final.gds"

[[macro]]
name = "tre_tile"
lef = "build/tre_tile/tre_tile.lef"
gds = "build/tre_tile/6_final.gds"
lib = { slow = "build/tre_tile/tre_tile_ss.lib", fast = "build/tre_tile/tre_tile_ff.lib", typical = "build/tre_tile/tre_tile_tt.lib" }

[[mode]]
name = "func"
sdc = ["sdc/tre_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tre_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
