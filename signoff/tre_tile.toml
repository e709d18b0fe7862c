include = "signoff/tre_tile.limits.toml"
design = "designs/tre_tile.json"

[files]
synth = "build/tre_tile/1_synth.v"
odb = "build/tre_tile/6_final.odb"
gds = "build/tre_tile/6_final.gds"

# The power virus's activity is counted over its steady state, from the first result word
# to the last bundles in the queue (the bench's FIGUREs virus_from_ns and virus_to_ns),
# without the reset, bring-up and drain around it, which would dilute it by about 15%.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[mode]]
name = "func"
sdc = ["sdc/tre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tre_tile.shift.sdc"]

# tile port budgets, derived in the plan from the spine's one-cycle paths
[[timing.port]]
name = ["rst_n", "instr_*", "cap_*", "res_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
