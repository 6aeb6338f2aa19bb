include = ["signoff/mce_top.limits.toml", "signoff/mce_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/mce_top/results/asap7/mce_top/base/1_2_yosys.v"
odb = "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"
gds = "build/flow/mce_top/results/asap7/mce_top/base/6_final.gds"

# Block power at the workload, at most 90% of release 1.0's 399.5 mW
[[goal]]
figure = "power_mw"
max = 359.5

# Every pin, the clocks too, is driven by a BUFx4. Ports that the specification gives no
# budget take the downstream links' 400 ps, and the scan pins take it in the functional mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/mce_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "mce_slice"
lef = "build/flow/mce_slice/results/asap7/mce_slice/base/mce_slice.lef"
gds = "build/flow/mce_slice/results/asap7/mce_slice/base/6_final.gds"
lib = { slow = "build/flow/mce_slice/results/asap7/mce_slice/base/mce_slice_slow.lib", typical = "build/flow/mce_slice/results/asap7/mce_slice/base/mce_slice_typ.lib", fast = "build/flow/mce_slice/results/asap7/mce_slice/base/mce_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# input queue flush of a write still in the input register
[[coverage.exclude]]
module = "mce_up_write_in"
text = ["if (flush && in_valid) begin"]
reason = "in_valid rises only after an accept, which needs up_wr_ready high at the edge that loads it into ready_q, so the flush (ready_q low) never meets in_valid, and rst_n clears in_valid"

# The project's own checks, each seen to fail on a planted fault. The builds damage
# files inside sign-off's copy of the project only.

# flat timing with the functional clock cut to 500 ps
[[fault]]
name = "flat_short_period"
build = "sed -i 's/-name clk -period 1000 /-name clk -period 500 /' constraints/mce_top/func.sdc"
command = "make flat-timing FLAT_RUNS=func_slow"
says = "FLAT FAIL func slow: setup WNS"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.v", "build/flow/mce_top/results/asap7/mce_top/base/6_final.v",
         "build/flow/mce_slice/results/asap7/mce_slice/base/6_final.spef", "build/flow/mce_top/results/asap7/mce_top/base/6_final.spef"]

# slice 7 clocked through 24 more buffers in the top
[[fault]]
name = "clock_late_slice"
build = "tclsh tests/cases/timing/delay_slice_clock.tcl build/flow/mce_top/results/asap7/mce_top/base/6_final.v build/flow/mce_top/results/asap7/mce_top/base/6_final.v"
command = "make clock-skew CLOCK_CORNERS=fast"
says = "CLOCK FAIL fast: skew"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.v", "build/flow/mce_top/results/asap7/mce_top/base/6_final.v",
         "build/flow/mce_slice/results/asap7/mce_slice/base/6_final.spef", "build/flow/mce_top/results/asap7/mce_top/base/6_final.spef"]

# every RVT cell of the slice swapped for its SLVT twin
[[fault]]
name = "slvt_swap"
build = "env SWAP_DB=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb SWAP_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/timing/swap_to_slvt.tcl"
command = "make slvt-share"
says = "SLVT FAIL: mce_slice"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# every standard cell of the slice placed twice
[[fault]]
name = "utilization_double_cells"
build = "env DOUBLE_DB=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb DOUBLE_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/timing/double_cells.tcl"
command = "make slice-utilization"
says = "UTILIZATION FAIL: mce_slice"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb"]

# one link of a slice chain cut
[[fault]]
name = "scan_chain_cut"
build = "make gate-plant GATE_CASE=tests/cases/scan_shift/slice_chain_cut.tcl GATE_PLANT_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb"
command = "make scan-shift"
says = "FAIL mce_slice chain 1: broken"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# an inverter added to a top chain
[[fault]]
name = "scan_chain_inverter"
build = "make gate-plant GATE_CASE=tests/cases/scan_shift/top_chain_inverter.tcl GATE_PLANT_OUT=build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"
command = "make scan-shift"
says = "FAIL mce_top chain 17: polarity does not match"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# three register stages behind every downstream write output of the slice
[[fault]]
name = "late_write"
build = "make gate-plant GATE_CASE=tests/cases/gate_latency/slice_late_write.tcl GATE_PLANT_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb"
command = "make gate-latency"
says = "FAIL write_latency_cycles"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# rail vias with one rail's M4-M5 vias removed in the slice
[[fault]]
name = "rail_vias_removed"
build = "env BREAK_DB=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb BREAK_MODE=row BREAK_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/rails/break_rail_vias.tcl"
command = "make rail-vias"
says = "RAILS FAIL mce_slice"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# spare groups with one cell of group 3 removed in the slice
[[fault]]
name = "spare_cell_missing"
build = "env BREAK_DB=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb BREAK_MODE=missing BREAK_OUT=build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/spares/break_spares.tcl"
command = "make spare-check"
says = "SPARES FAIL mce_slice"
needs = ["build/flow/mce_slice/results/asap7/mce_slice/base/6_final.odb", "build/flow/mce_top/results/asap7/mce_top/base/6_final.odb"]

# header bits 63:54 of every downstream write are zero (interface specification, downstream formats)
[[allow]]
what = "constant_output"
names = ["dn*_wr_hdr[54]", "dn*_wr_hdr[55]", "dn*_wr_hdr[56]", "dn*_wr_hdr[57]", "dn*_wr_hdr[58]", "dn*_wr_hdr[59]", "dn*_wr_hdr[60]", "dn*_wr_hdr[61]", "dn*_wr_hdr[62]", "dn*_wr_hdr[63]"]
reason = "bits 63:54 of the downstream write header are zero by the interface specification"

# completion bits 31:19 are zero
[[allow]]
what = "constant_output"
names = ["up_cpl_data[19]", "up_cpl_data[20]", "up_cpl_data[21]", "up_cpl_data[22]", "up_cpl_data[23]", "up_cpl_data[24]", "up_cpl_data[25]", "up_cpl_data[26]", "up_cpl_data[27]", "up_cpl_data[28]", "up_cpl_data[29]", "up_cpl_data[30]", "up_cpl_data[31]"]
reason = "a host completion holds the tag, the poison bit and the cause in bits 18:0, and bits 31:19 are zero"

# header bits that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["up_wr_hdr[0]", "up_wr_hdr[1]", "up_wr_hdr[2]", "up_wr_hdr[3]", "up_wr_hdr[4]", "up_wr_hdr[5]", "up_wr_hdr[52]", "up_wr_hdr[53]", "up_wr_hdr[54]", "up_wr_hdr[55]", "up_wr_hdr[56]", "up_wr_hdr[57]", "up_wr_hdr[58]", "up_wr_hdr[59]", "up_wr_hdr[60]", "up_wr_hdr[61]", "up_wr_hdr[62]", "up_wr_hdr[63]", "up_wr_hdr[80]", "up_wr_hdr[81]", "up_wr_hdr[82]", "up_wr_hdr[83]", "up_wr_hdr[84]", "up_wr_hdr[85]", "up_wr_hdr[86]", "up_wr_hdr[87]", "up_wr_hdr[88]", "up_wr_hdr[89]", "up_wr_hdr[90]", "up_wr_hdr[91]", "up_wr_hdr[92]", "up_wr_hdr[93]", "up_wr_hdr[94]", "up_wr_hdr[95]"]
reason = "a host header uses address bits 51:6 and the tag in bits 79:64; address bits 5:0 and bits 63:52 and 95:80 are ignored by the interface specification"

# the APB bridge starts an access on psel in the setup phase
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts each access on psel alone and ends it with pready, so penable carries nothing that it needs"

# clock-domain crossings (interface specification, Resets; specification, APB bridge)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the main reset enters each clock domain through an asynchronous-assert synchronizer followed by two plain flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset enters each clock domain through an asynchronous-assert synchronizer followed by two plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack"]
reason = "the request and acknowledge toggles of the APB bridge's handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_write", "u_apb_bridge.access_wdata", "u_apb_bridge.access_address", "u_apb_bridge.access_slice"]
reason = "the pclk half holds the access fields from the request toggle until the acknowledge returns, and the clk half uses them only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data"]
reason = "the clk half writes the read data only as a read ends, in the cycle in which it raises that access's acknowledge (a slice read cut off by presetn ends with no access waiting), and no reset clears it; the pclk half takes it only after the synchronized acknowledge changes"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in feeds only the chains' scan inputs, which scan_en at 0 deselects in this mode, and its setup is cut there"

# The committed hand-off views (make handoff-commit) equal those that make handoff
# writes from the final databases.
[[rebuilt]]
committed = "handoff/mce_top.lef"
built = "build/handoff/mce_top.lef"

[[rebuilt]]
committed = "handoff/mce_top_*.lib"
built = "build/handoff/mce_top_*.lib"

[[rebuilt]]
committed = "handoff/mce_top_*.sdc"
built = "build/handoff/mce_top_*.sdc"
