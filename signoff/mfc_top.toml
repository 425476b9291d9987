# ----------------------------------------------------------------------------
# mfc_top.toml  sign-off configuration of the top
# ----------------------------------------------------------------------------

include = ["signoff/mfc_top.limits.toml", "signoff/mfc_top.bumps.toml"]
design  = "designs/mfc_top.json"

[vars]
partition = "build/top/abstract"

[files]
synth = "build/synth/mfc_top/mfc_top.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mfc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "mfc_partition"
lef  = "$partition/mfc_partition.lef"
gds  = "build/partition/6_final.gds"
lib  = { SS = "$partition/mfc_partition_SS.lib", TT = "$partition/mfc_partition_TT.lib", FF = "$partition/mfc_partition_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_regs.acknowledge", "core_reset_n"]
reason = "APB request and core acknowledge levels of the four-phase handshake, and the core reset state seen by the APB slave, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "APB access and response words, held while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs are static in functional operation, and scan_en holds every scan multiplexer on its functional input"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the first global placement and regrouped by clock leaf after the tree"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits of the APB port, which carries 32-bit word accesses only"
