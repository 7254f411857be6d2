# ---------------------------------------------------------------------------
# nfa_tile.toml: sign-off of the tile
# ---------------------------------------------------------------------------
include = "signoff/nfa_tile.limits.toml"
design  = "designs/nfa_tile.json"

[files]
synth = "build/nfa_tile/synth/nfa_tile.v"
def   = "build/nfa_tile/11_final.def"
gds   = "build/nfa_tile/nfa_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nfa_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nfa_tile_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into four chains after the first global placement"

[power]
workload = "test=virus +pclk_setup_ns=10"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ---------------------------------------------------------------------------
# Port budgets of the tile, from the specification's budget table
# ---------------------------------------------------------------------------
[[timing.port]]
name     = "class_vec"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "byte_valid"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "byte_sop"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "halt"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "rst_sync"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "cfg_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = "event_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = "hold"
output_ns = [0.0, 0.70]

[[timing.port]]
name     = "chain_in"
input_ns = [0.0, 0.60]

[[timing.port]]
name      = "chain_out"
output_ns = [0.0, 0.60]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no configuration word has a field in bits 30 to 25"

[[allow]]
what   = "unread_input"
names  = ["class_vec[31]"]
reason = "class 31 is the empty class and is forced to 0 in every state, whatever the class SRAM holds"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# An overflow of the snapshot queue shows as lost events, which the bench's
# scoreboard reports; a hold threshold two entries late must fail it.
[[fault]]
patch = "tests/faults/late_hold.patch"
fails = "bench"
