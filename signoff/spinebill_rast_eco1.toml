# Spinebill-RAST release 1.2 sign-off configuration

include = ["signoff/spinebill_rast_eco1.limits.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/synth/results/asap7/spinebill_rast/base/1_2_yosys.v"
odb = "build/eco1/synth/results/asap7/spinebill_rast/base/6_final.odb"
gds = "build/eco1/synth/results/asap7/spinebill_rast/base/6_final.gds"

# The patched RTL is laid out by a new run of the flow, which keeps the
# block's ports and outline. Release 1.2's layout (r28) moved 258 pins along
# their edges, which the flow now places as the base does.
[frozen]
start = "build/spinebill_rast/results/asap7/spinebill_rast/base/6_final.odb"
keep = ["ports", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan flip-flops replace plain ones after synthesis and are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains by placement"

# A second bench, written from the specification on its own, for coverage and mutants
[[extra_bench]]
top = "spinebill_rast_second_tb"
files = ["build/eco1/src/tb/rast_model_pkg.sv", "build/eco1/src/tb/spinebill_rast_second_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=fill_rules", "+test=clipping", "+test=random +seed=1", "+test=backpressure +seed=2", "+test=core_reset", "+test=cfg_reset", "+test=overflow", "+test=die_rewrite", "+test=short_edges,row_time", "+test=registers", "+test=skip,skip_rewrite,skip_reset,skip_clear"]

# Resets are asynchronous at the pins and pass two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its domain's synchronizer"

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "edge_tdata[122]", "edge_tdata[123]", "edge_tdata[124]", "edge_tdata[125]", "edge_tdata[126]", "edge_tdata[127]"]
reason = "registers are word-aligned, so the two low address bits are ignored, and edge beat bits 127 to 122 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low response bit is always 0"

# Own checks on the release 1.2 database, each seen to fail on a planted fault
# The four-state check's fault stays with the block's configuration, because
# its patch is written against the released RTL.
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/eco1/synth/results/asap7/spinebill_rast/base/6_final.v build/eco1/synth/results/asap7/spinebill_rast/base/scan_chains.txt"
command = "scripts/scan_flush --netlist build/eco1/synth/results/asap7/spinebill_rast/base/6_final.v --chains build/eco1/synth/results/asap7/spinebill_rast/base/scan_chains.txt --work build/scan_flush_eco1"
says = "scan_flush: FAIL"
needs = ["build/eco1/synth/results/asap7/spinebill_rast/base/6_final.v", "build/eco1/synth/results/asap7/spinebill_rast/base/scan_chains.txt"]

# The hand-off views exist only once make handoff has run after sign-off
[[fault]]
name = "drop_setup_arc"
build = "python3 tests/faults/drop_setup_arc.py"
command = "scripts/check_handoff"
says = "check_handoff: FAIL"
release = true
needs = ["build/handoff/*"]
