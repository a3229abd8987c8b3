# Sign-off configuration of rcmd at the 1.1 GHz speed grade: the implementation's part
# Written by scripts/grade_files.py from signoff/rcmd.toml; edit that file, not this one.
include = "signoff/rcmd_1100.limits.toml"
design = "design_1100.json"

[files]
synth = "build/grade_1100/flow/synth/rcmd_spares.v"
def = "build/grade_1100/flow/pnr/final/rcmd.def"
gds = "build/grade_1100/flow/pnr/final/rcmd.gds"

# Histogram banks and the row store, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcmd_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcmd_1100_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low"

[power]
workload = "test=workload,hclk_period_ns=2.0"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot", "la_data[58]", "la_data[59]", "la_data[60]", "la_data[61]", "la_data[62]", "la_data[63]"]
reason = "AHB-Lite SEQ and NONSEQ are alike, and burst and protection are not decoded; record bits 63:58 are reserved (interface, Ports and Lookahead record)"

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
reason = "response words with no reset, loaded by the core's answer before the acknowledge level rises and unchanged until the next request is taken, which a core reset does not alter; the bus side reads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only the core reset synchronizer"

# Release 1.1's stale rule, planted in the row store, must fail the bench's late-record runs
[[fault]]
patch = "tests/faults/stale_rule_1_1.patch"
fails = "bench"

# Release 2.0's three interface faults, each planted alone, must fail the bench: the held
# answer cleared by a core reset, a lane idle that counts the sweep, and pairs compared
# by size class
[[fault]]
patch = "tests/faults/held_answer_reset_2_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_clears_idle_2_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/size_class_pairing_2_0.patch"
fails = "bench"
