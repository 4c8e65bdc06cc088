# ----------------------------------------------------------------------------
# mawenzi_pdcch.toml  -  sign-off configuration of the PDCCH demodulator
# ----------------------------------------------------------------------------
include = "signoff/mawenzi_pdcch.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/mawenzi_pdcch.v"
def   = "build/route/mawenzi_pdcch.def"
gds   = "build/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs writes into the word, so the project's own model of
# the SRAM is used.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Scan shift only moves the chains and is not searched for crossings, so the
# resets have an entry for the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters only the two-flop synchronizer of its own clock and acts synchronously behind it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.cfg_req", "u_cfg_core.st_req", "u_ring_node.cfg_ack", "u_ring_node.st_ack"]
reason = "four-phase requests and acknowledges of the configuration transfer and the status mirror, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_data", "u_cfg_core.st_data"]
reason = "held stable from request to acknowledge; the configuration is taken on the synchronized acknowledge and the status on the synchronized request"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The feed points on the M9 straps are set once the routed grid exists.
