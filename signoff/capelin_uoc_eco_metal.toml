# ==============================================================================
# capelin_uoc_eco_metal.toml   Sign-off of the metal-only spare-cell ECO
# ==============================================================================

include = "signoff/capelin_uoc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/1_2_yosys.v"
odb   = "build/eco_metal/6_final.odb"
gds   = "build/eco_metal/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# The ECO starts from the release's final database and may change only wires
# and vias. Two spare inverters go in series into one net and a spare flop
# reads that net, so the flop's next state is the only logic that changes.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["base_layers", "placement", "outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
except = ["spare_g*_dff_*"]
reason = "the reconnected spare flop takes its D input from the changed net and drives nothing"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/capelin_uoc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capelin_uoc.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the 16 chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Bits 61 to 49 of a fetch block or configuration packet are reserved by the
# fetch interface and are ignored.
[[allow]]
what   = "unread_input"
names  = ["fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]"]
reason = "reserved bits of the fetch-block and configuration-packet formats, ignored by the block"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Supply enters only at the bump pads, which the grid script makes block pins
# of VDD and VSS on M9. Power is taken over the workload's sustained hit
# window, as in the release's configuration.
[power]
mode    = "func"
from_ns = "hit_window_start_ns"
to_ns   = "hit_window_end_ns"
