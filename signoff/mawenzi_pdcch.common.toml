# ----------------------------------------------------------------------------
# mawenzi_pdcch.common.toml  -  macro, crossings, scan and power of every build
# ----------------------------------------------------------------------------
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
# The block's supply pins are its M9 straps, VDD at x = 7.08 + 8k um and VSS
# at x = 3.08 + 8k um. The chip's top straps cross them every 50 um for each
# net, at the bump pitch, so every strap is fed at five points 50 um apart,
# the first 16 um from its south end. The workload gives the activity.
[power]
sources.VDD = [
  ["M9",   7.08,  17.18], ["M9",   7.08,  67.18], ["M9",   7.08, 117.18], ["M9",   7.08, 167.18], ["M9",   7.08, 217.18],
  ["M9",  15.08,  17.18], ["M9",  15.08,  67.18], ["M9",  15.08, 117.18], ["M9",  15.08, 167.18], ["M9",  15.08, 217.18],
  ["M9",  23.08,  17.18], ["M9",  23.08,  67.18], ["M9",  23.08, 117.18], ["M9",  23.08, 167.18], ["M9",  23.08, 217.18],
  ["M9",  31.08,  17.18], ["M9",  31.08,  67.18], ["M9",  31.08, 117.18], ["M9",  31.08, 167.18], ["M9",  31.08, 217.18],
  ["M9",  39.08,  17.18], ["M9",  39.08,  67.18], ["M9",  39.08, 117.18], ["M9",  39.08, 167.18], ["M9",  39.08, 217.18],
  ["M9",  47.08,  17.18], ["M9",  47.08,  67.18], ["M9",  47.08, 117.18], ["M9",  47.08, 167.18], ["M9",  47.08, 217.18],
  ["M9",  55.08,  17.18], ["M9",  55.08,  67.18], ["M9",  55.08, 117.18], ["M9",  55.08, 167.18], ["M9",  55.08, 217.18],
  ["M9",  63.08,  17.18], ["M9",  63.08,  67.18], ["M9",  63.08, 117.18], ["M9",  63.08, 167.18], ["M9",  63.08, 217.18],
  ["M9",  71.08,  17.18], ["M9",  71.08,  67.18], ["M9",  71.08, 117.18], ["M9",  71.08, 167.18], ["M9",  71.08, 217.18],
  ["M9",  79.08,  17.18], ["M9",  79.08,  67.18], ["M9",  79.08, 117.18], ["M9",  79.08, 167.18], ["M9",  79.08, 217.18],
  ["M9",  87.08,  17.18], ["M9",  87.08,  67.18], ["M9",  87.08, 117.18], ["M9",  87.08, 167.18], ["M9",  87.08, 217.18],
  ["M9",  95.08,  17.18], ["M9",  95.08,  67.18], ["M9",  95.08, 117.18], ["M9",  95.08, 167.18], ["M9",  95.08, 217.18],
  ["M9", 103.08,  17.18], ["M9", 103.08,  67.18], ["M9", 103.08, 117.18], ["M9", 103.08, 167.18], ["M9", 103.08, 217.18],
  ["M9", 111.08,  17.18], ["M9", 111.08,  67.18], ["M9", 111.08, 117.18], ["M9", 111.08, 167.18], ["M9", 111.08, 217.18],
  ["M9", 119.08,  17.18], ["M9", 119.08,  67.18], ["M9", 119.08, 117.18], ["M9", 119.08, 167.18], ["M9", 119.08, 217.18],
  ["M9", 127.08,  17.18], ["M9", 127.08,  67.18], ["M9", 127.08, 117.18], ["M9", 127.08, 167.18], ["M9", 127.08, 217.18],
  ["M9", 135.08,  17.18], ["M9", 135.08,  67.18], ["M9", 135.08, 117.18], ["M9", 135.08, 167.18], ["M9", 135.08, 217.18],
  ["M9", 143.08,  17.18], ["M9", 143.08,  67.18], ["M9", 143.08, 117.18], ["M9", 143.08, 167.18], ["M9", 143.08, 217.18],
]
sources.VSS = [
  ["M9",   3.08,  17.18], ["M9",   3.08,  67.18], ["M9",   3.08, 117.18], ["M9",   3.08, 167.18], ["M9",   3.08, 217.18],
  ["M9",  11.08,  17.18], ["M9",  11.08,  67.18], ["M9",  11.08, 117.18], ["M9",  11.08, 167.18], ["M9",  11.08, 217.18],
  ["M9",  19.08,  17.18], ["M9",  19.08,  67.18], ["M9",  19.08, 117.18], ["M9",  19.08, 167.18], ["M9",  19.08, 217.18],
  ["M9",  27.08,  17.18], ["M9",  27.08,  67.18], ["M9",  27.08, 117.18], ["M9",  27.08, 167.18], ["M9",  27.08, 217.18],
  ["M9",  35.08,  17.18], ["M9",  35.08,  67.18], ["M9",  35.08, 117.18], ["M9",  35.08, 167.18], ["M9",  35.08, 217.18],
  ["M9",  43.08,  17.18], ["M9",  43.08,  67.18], ["M9",  43.08, 117.18], ["M9",  43.08, 167.18], ["M9",  43.08, 217.18],
  ["M9",  51.08,  17.18], ["M9",  51.08,  67.18], ["M9",  51.08, 117.18], ["M9",  51.08, 167.18], ["M9",  51.08, 217.18],
  ["M9",  59.08,  17.18], ["M9",  59.08,  67.18], ["M9",  59.08, 117.18], ["M9",  59.08, 167.18], ["M9",  59.08, 217.18],
  ["M9",  67.08,  17.18], ["M9",  67.08,  67.18], ["M9",  67.08, 117.18], ["M9",  67.08, 167.18], ["M9",  67.08, 217.18],
  ["M9",  75.08,  17.18], ["M9",  75.08,  67.18], ["M9",  75.08, 117.18], ["M9",  75.08, 167.18], ["M9",  75.08, 217.18],
  ["M9",  83.08,  17.18], ["M9",  83.08,  67.18], ["M9",  83.08, 117.18], ["M9",  83.08, 167.18], ["M9",  83.08, 217.18],
  ["M9",  91.08,  17.18], ["M9",  91.08,  67.18], ["M9",  91.08, 117.18], ["M9",  91.08, 167.18], ["M9",  91.08, 217.18],
  ["M9",  99.08,  17.18], ["M9",  99.08,  67.18], ["M9",  99.08, 117.18], ["M9",  99.08, 167.18], ["M9",  99.08, 217.18],
  ["M9", 107.08,  17.18], ["M9", 107.08,  67.18], ["M9", 107.08, 117.18], ["M9", 107.08, 167.18], ["M9", 107.08, 217.18],
  ["M9", 115.08,  17.18], ["M9", 115.08,  67.18], ["M9", 115.08, 117.18], ["M9", 115.08, 167.18], ["M9", 115.08, 217.18],
  ["M9", 123.08,  17.18], ["M9", 123.08,  67.18], ["M9", 123.08, 117.18], ["M9", 123.08, 167.18], ["M9", 123.08, 217.18],
  ["M9", 131.08,  17.18], ["M9", 131.08,  67.18], ["M9", 131.08, 117.18], ["M9", 131.08, 167.18], ["M9", 131.08, 217.18],
  ["M9", 139.08,  17.18], ["M9", 139.08,  67.18], ["M9", 139.08, 117.18], ["M9", 139.08, 167.18], ["M9", 139.08, 217.18],
]
