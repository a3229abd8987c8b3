# Sign-off configuration of rcmd after ECO 1, at the 1.0 GHz grade: the implementation's part
# Written by scripts/grade_files.py from signoff/rcmd.toml and eco/rcmd_eco1.toml; edit those.
include = "signoff/rcmd_eco1.limits.toml"
design = "design_eco1.json"

[files]
synth = "build/eco1/flow/synth/rcmd.v"
def = "build/eco1/flow/pnr/final/rcmd.def"
gds = "build/eco1/flow/pnr/final/rcmd.gds"

# Histogram banks and the row store, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low"

[power]
workload = "test=workload"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["blk_size[0]", "htrans[0]", "hburst", "hprot", "la_data[58]", "la_data[59]", "la_data[60]", "la_data[61]", "la_data[62]", "la_data[63]"]
reason = "the size class is blk_size[1]; AHB-Lite SEQ and NONSEQ are alike, and burst and protection are not decoded; record bits 63:58 are reserved (interface, Ports and Lookahead record)"

# Clock-domain crossings, all inside the AHB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_level", "u_ahb_bridge.acknowledge_level", "u_config.core_ready"]
gated_by = ["u_core_reset.second_stage"]
reason = "the four-phase request and acknowledge levels and the core's ready level, each through a two-flop synchronizer; the core-side synchronizer takes the synchronized core reset as its clear"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.reg_write", "u_ahb_bridge.reg_addr", "u_ahb_bridge.reg_wdata"]
reason = "request words, loaded before the request level rises and held until the acknowledge returns; the core reads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_rdata", "u_ahb_bridge.held_error"]
reason = "response words, loaded before the acknowledge level rises and held until the request falls; the bus side reads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only the core reset synchronizer"

# ECO 1 on the released layout
[frozen]
start = "build/flow/pnr/final/rcmd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed layout of release 1.1: new cells in free sites, every start cell where it was"

# The ECO's size, from the patch's estimate (run record ECO 1): about 115 new cells, the
# late term of each channel (25) and the pick and the OR (4 to 7) with the inverters that
# the flops' polarity asks for (8 to 10); no start cell removed or resized; the new nets and
# the start nets that gain or lose a pin, about 160.
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180

# The late-record runs fail on the released row store
[[fault]]
patch = "eco/faults/released_row_store.patch"
build = "make eco-src"
fails = "bench"
