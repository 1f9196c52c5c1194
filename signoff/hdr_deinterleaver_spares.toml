# ======================================================================
# hdr_deinterleaver_spares.toml    sign-off configuration of the release
# ======================================================================

include  = "signoff/hdr_deinterleaver_spares.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/hdr_deinterleaver.synth.v"
def   = "build/spares/flow/final/hdr_deinterleaver.def"
gds   = "build/spares/flow/final/hdr_deinterleaver.gds"

# ----------------------------------------------------------------------
# Trimmed kit
# ----------------------------------------------------------------------
# Every view comes from the kit copy that flow/setup_kit.tcl builds with
# the SLVT cells removed.
[platform]
lef = [
    "build/kit/lef/asap7_tech_1x_201209.lef",
    "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/kit/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef",
]
gds = [
    "build/kit/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/kit/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/kit/gds/asap7sc7p5t_28_SRAM_220121a.gds",
]

[[corner]]
name = "SS"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The kit's 256x256 model ORs a write into the old word and its 128x64
# model is an empty stub, so both are simulated from models of our own.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hdr_deinterleaver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdr_deinterleaver_shift.sdc"]

# ----------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------
# The specification gives no budget for the scan ports; the tester's
# share is 30% of the chain's clock in both modes.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 30]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 30]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ingress_n"]
reason = "reset requests are asynchronous and pass two-flop synchronizers in each domain that reads them"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_ingress_fifo.write_gray*",
    "u_ingress_fifo.read_gray_register*",
    "u_ingress_fifo.flush_request",
    "u_ingress_fifo.acknowledge",
    "u_ingress_fifo.request_gray*",
    "u_ingress_fifo.served_gray_register*",
]
reason = "FIFO Gray pointers, the Gray counts of reset requests and of served requests, and the flush handshake pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage*"]
reason = "FIFO words are read only once the synchronized write pointer covers them, two core cycles after the write"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree, one clock leaf after another"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
[[rebuilt]]
committed = "views/spares/hdr_deinterleaver.lef"
built     = "build/spares/flow/views/hdr_deinterleaver.lef"

[[rebuilt]]
committed = "views/spares/hdr_deinterleaver_*.lib"
built     = "build/spares/flow/views/hdr_deinterleaver_*.lib"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------
# The release is the layout's routed block with spare cell groups in
# free sites. Only the spare cells, their tie cells and the tie nets may
# be new.
[frozen]
start  = "build/flow/final/hdr_deinterleaver.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
layers = ["V7", "M8", "V8", "M9"]
reason = "spare cell groups and their tie cells stand in sites that fillers held, with every input on the group's own tie net and every output open"
except = ["spare_*"]

# ----------------------------------------------------------------------
# Goals of the spare stage
# ----------------------------------------------------------------------
# The planned groups and nothing else: 194 groups of 14 spare cells and
# a tie cell (specification, section 12.3).
[[goal]]
figure = "cells_added"
min    = 2910
max    = 2910

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
