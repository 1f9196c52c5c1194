# ======================================================================
# hdr_deinterleaver_eco1.toml    sign-off configuration of ECO 1
# ======================================================================

include  = "signoff/hdr_deinterleaver_eco1.limits.toml"
design   = "design_eco1.json"
patience = 3

[files]
synth = "build/eco1/flow/synth/hdr_deinterleaver.synth.v"
def   = "build/eco1/flow/final/hdr_deinterleaver.def"
gds   = "build/eco1/flow/final/hdr_deinterleaver.gds"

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
    "u_ingress_fifo.ingress_pending",
]
reason = "FIFO Gray pointers and the flush handshake pass two-flop synchronizers"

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
committed = "views/eco1/hdr_deinterleaver.lef"
built     = "build/eco1/flow/views/hdr_deinterleaver.lef"

[[rebuilt]]
committed = "views/eco1/hdr_deinterleaver_*.lib"
built     = "build/eco1/flow/views/hdr_deinterleaver_*.lib"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------
# The ECO starts from release 1.1's final layout, which the release flow
# rebuilds. Only the gates that the ECO removes and the new flops, which
# join clock leaves, may differ; the lists below are written
# by the ECO stage and compared with it by make eco1-check-frozen-list.
[frozen]
start  = "build/flow/final/hdr_deinterleaver.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 1 copies the changed cones into release 1.1's routed block; removed gates lost every load, and new flops join clock leaves"
except = [
    # BEGIN ECO LISTS
    # gates left without a load, removed: 388
    "_104756_",
    "_105322_",
    "_105334_",
    "_105823_",
    "_105845_",
    "_105847_",
    "_109160_",
    "_109170_",
    "_109177_",
    "_109178_",
    "_109183_",
    "_109185_",
    "_109199_",
    "_109206_",
    "_109207_",
    "_109208_",
    "_109236_",
    "_109237_",
    "_109249_",
    "_119129_",
    "_119134_",
    "_119135_",
    "_119141_",
    "_119154_",
    "_119748_",
    "_121138_",
    "_121155_",
    "_121172_",
    "_121182_",
    "_121183_",
    "_121236_",
    "_121552_",
    "_121557_",
    "_121595_",
    "_121721_",
    "_121766_",
    "_122879_",
    "_123085_",
    "_129553_",
    "_130069_",
    "_130161_",
    "_130162_",
    "_130194_",
    "_130195_",
    "_130197_",
    "_130198_",
    "_130199_",
    "_130200_",
    "_130201_",
    "_130202_",
    "_130203_",
    "_130204_",
    "_130205_",
    "_130206_",
    "_130207_",
    "_130208_",
    "_130209_",
    "_130210_",
    "_130211_",
    "_130212_",
    "_130213_",
    "_130214_",
    "_130215_",
    "_130216_",
    "_130628_",
    "_130629_",
    "_130630_",
    "_130631_",
    "_130640_",
    "_130641_",
    "_130642_",
    "_130643_",
    "_131015_",
    "_131295_",
    "_131297_",
    "_131302_",
    "_131309_",
    "_131823_",
    "_131824_",
    "_131825_",
    "_131826_",
    "_131827_",
    "_131828_",
    "_131829_",
    "_131830_",
    "_131831_",
    "_131832_",
    "_131833_",
    "_131834_",
    "_131835_",
    "_131836_",
    "_131837_",
    "_131838_",
    "_131839_",
    "_131840_",
    "_131841_",
    "_131842_",
    "_131843_",
    "_131844_",
    "_131845_",
    "_131846_",
    "_131847_",
    "_131848_",
    "_131849_",
    "_131850_",
    "_131851_",
    "_131852_",
    "_131853_",
    "_131854_",
    "_131855_",
    "_131856_",
    "_131857_",
    "_131858_",
    "_131859_",
    "_131860_",
    "_131861_",
    "_131862_",
    "_131863_",
    "_131864_",
    "_131865_",
    "_131866_",
    "_131867_",
    "_131868_",
    "_131869_",
    "_131870_",
    "_131871_",
    "_131872_",
    "_131873_",
    "_131874_",
    "_131875_",
    "_131876_",
    "_131877_",
    "_131878_",
    "_131879_",
    "_131880_",
    "_131881_",
    "_131882_",
    "_131883_",
    "_131884_",
    "_131885_",
    "_131886_",
    "_131887_",
    "_131888_",
    "_131889_",
    "_131890_",
    "_131891_",
    "_131892_",
    "_131893_",
    "_131894_",
    "_131895_",
    "_131896_",
    "_131897_",
    "_131898_",
    "_131899_",
    "_131900_",
    "_131901_",
    "_131902_",
    "_131903_",
    "_131904_",
    "_131905_",
    "_131906_",
    "_131907_",
    "_131908_",
    "_131909_",
    "_131910_",
    "_131911_",
    "_131912_",
    "_131913_",
    "_131914_",
    "_131915_",
    "_131916_",
    "_131917_",
    "_131918_",
    "_131919_",
    "_131920_",
    "_131921_",
    "_131922_",
    "_131923_",
    "_131924_",
    "_131925_",
    "_131926_",
    "_131927_",
    "_131928_",
    "_131929_",
    "_131930_",
    "_131931_",
    "_131932_",
    "_131933_",
    "_131934_",
    "_131935_",
    "_131936_",
    "_131938_",
    "_131939_",
    "_131940_",
    "_132152_",
    "_133013_",
    "_133217_",
    "_133218_",
    "_133375_",
    "_133376_",
    "_138505_",
    "_138506_",
    "_138507_",
    "_138508_",
    "_138509_",
    "_138510_",
    "_138511_",
    "_138512_",
    "_138513_",
    "_138514_",
    "_138522_",
    "_138523_",
    "_138524_",
    "_138525_",
    "_138526_",
    "_138527_",
    "_138528_",
    "_138529_",
    "_138530_",
    "_138531_",
    "_138532_",
    "_138533_",
    "_138534_",
    "_138535_",
    "_138536_",
    "_138537_",
    "_138538_",
    "_138539_",
    "_138540_",
    "_138541_",
    "_138542_",
    "_138546_",
    "_138547_",
    "_138548_",
    "_138549_",
    "_138550_",
    "_138551_",
    "_138552_",
    "_138553_",
    "_138554_",
    "_138555_",
    "_138556_",
    "_139006_",
    "_139340_",
    "_139341_",
    "_139344_",
    "_139345_",
    "_139347_",
    "_139356_",
    "_139357_",
    "_139358_",
    "_139359_",
    "_139360_",
    "_139361_",
    "_139362_",
    "_139363_",
    "_139365_",
    "_139366_",
    "_139367_",
    "_139368_",
    "_139369_",
    "_139370_",
    "_139371_",
    "_139372_",
    "_139373_",
    "_139374_",
    "_139375_",
    "_139886_",
    "_139887_",
    "_139888_",
    "_141136_",
    "_141195_",
    "_141196_",
    "_143816_",
    "_143822_",
    "_143881_",
    "_144034_",
    "_144035_",
    "_144036_",
    "_144037_",
    "_144038_",
    "_144039_",
    "_144960_",
    "_144961_",
    "_144962_",
    "_144963_",
    "_144964_",
    "_144965_",
    "_144966_",
    "_144967_",
    "_144968_",
    "_144969_",
    "_144970_",
    "_144971_",
    "_144972_",
    "_144973_",
    "_145058_",
    "_145059_",
    "_145060_",
    "_145061_",
    "_145062_",
    "_145063_",
    "_145064_",
    "_145065_",
    "_145066_",
    "_145404_",
    "_145405_",
    "_145582_",
    "_145583_",
    "_145584_",
    "_145671_",
    "_147345_",
    "_147346_",
    "_147347_",
    "_147951_",
    "_147954_",
    "_147955_",
    "_147956_",
    "_147957_",
    "_147958_",
    "_147959_",
    "_147960_",
    "_148107_",
    "_148243_",
    "_148244_",
    "_148245_",
    "_148246_",
    "_148247_",
    "_148259_",
    "_148260_",
    "_148261_",
    "_148262_",
    "_148263_",
    "_148264_",
    "_148265_",
    "_148266_",
    "_148544_",
    "_149190_",
    "_150741_",
    "_150742_",
    "_150744_",
    "_150745_",
    "_150746_",
    "_150747_",
    "_150974_",
    "_150975_",
    "_150976_",
    "_150977_",
    "_150978_",
    "_150979_",
    "_150980_",
    "_150981_",
    "_150982_",
    "_150983_",
    "_150984_",
    "_150985_",
    "_151291_",
    "_151292_",
    "_151293_",
    "_151294_",
    "_151295_",
    "_151296_",
    "_151297_",
    "_151298_",
    "_151304_",
    "_151319_",
    "_151320_",
    "_151622_",
    "_151623_",
    "_152574_",
    "_152575_",
    "_152576_",
    "_152577_",
    "_152578_",
    "_152579_",
    "_152580_",
    "rebuffer171",
    "rebuffer20469",
    "rebuffer23257",
    "rebuffer23258",
    "rebuffer23259",
    "rebuffer23358",
    "rebuffer28294",
    "rebuffer31315",
    "rebuffer32312",
    "rebuffer34075",
    "rebuffer6401",
    "rebuffer6641",
    # new flops on clock leaves: 5
    "u_splitter.event_mode_value$_DFF_P_",
    "u_splitter.event_mode_write$_DFF_P_",
    "u_status.counter_mode$_DFFE_PP_",
    "u_status.packet_mode$_DFFE_PP_",
    "u_status.pending_mode$_DFFE_PP_",
    # END ECO LISTS
]

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------
# The cells copied from the patched netlist (481 gates and 5 flops, run
# 17) plus an allowance of 150 for the buffer trees and repeaters of the
# read and mode nets and for hold buffers; see the specification,
# section 11.
[[goal]]
figure = "cells_added"
max    = 636

[[goal]]
figure = "cells_moved"
max    = 0
