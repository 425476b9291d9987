# ----------------------------------------------------------------------------
# mfc_top_eco.toml  sign-off configuration of the top ECO
# ----------------------------------------------------------------------------

# Named as a variant of the top, so that the top's locked limits and pending
# rows cover it
name    = "mfc_top-eco"
include = ["signoff/mfc_top.limits.toml", "signoff/mfc_top.bumps.toml"]
design  = "build/eco/src/designs/mfc_top.json"

[vars]
partition = "build/top/abstract"

[files]
synth = "build/eco/synth/mfc_top/mfc_top.v"
def   = "build/eco/top/final.def"
gds   = "build/eco/top/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the APB crossing mends are an ECO on the routed top of release 1.3.3, so its ports, pin shapes, pin order and outline must stay as they are for chip integration"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The ECO keeps sign-off slack in hand at both checks, as the frozen top
# did (+72.6 and +15.1 ps), so that later changes in metal alone start
# from a met layout.
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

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
from   = ["u_apb_slave.request", "u_regs.acknowledge", "u_regs.access_busy", "core_reset_n"]
reason = "APB request, core acknowledge and core busy levels of the four-phase handshake and the core reset state seen by the APB slave, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_apb_slave.answer_taken", "u_regs.response_rdata", "u_regs.response_error"]
reason = "request words: loaded from the setup phase's port registers one apb_clk edge before the request rises and again only at a later setup phase, which the slave takes one apb_clk edge or more after the request falls, and the core takes them only at the start of an access, while its synchronized request is high, which ends within three clk cycles of the fall; they have no reset, so apb_rst_n leaves them, and rst_n does not reach them. Taken flag: set at the edge of the master's transfer, which is at the latest the first edge at which the slave's reset acts, and cleared only as the next request rises; the request falls one apb_clk edge or more after its last change, the core reads it only while its synchronized request is low in its answer state, and it keeps its busy level high until it leaves that state, which the slave waits for before the next rise; it has no reset. Response words: loaded one clk edge before the acknowledge rises and again only at the next answer, which follows the fall of the request that the slave drops after taking them; they have no reset, rst_n keeps a raised acknowledge while the request is high, and apb_rst_n does not reach them"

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
