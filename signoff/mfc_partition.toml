# ----------------------------------------------------------------------------
# mfc_partition.toml  sign-off configuration of the partition
# ----------------------------------------------------------------------------

# The ECO leaves the partition's RTL as it is. Its description is the
# patched copy's, so that its bench is the one delivered with the ECO.
include = "signoff/mfc_partition.limits.toml"
design  = "build/eco/src/designs/mfc_partition.json"

[files]
synth = "build/partition/synth/mfc_partition.v"
def   = "build/partition/6_final.def"
gds   = "build/partition/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mfc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfc_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input enters a register and every output leaves one, and the top
# takes 60% of the cycle on each side of the boundary.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, the chains are stitched after global placement and regrouped by clock leaf after the tree"
