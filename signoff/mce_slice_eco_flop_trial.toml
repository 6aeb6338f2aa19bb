include = "signoff/mce_slice.limits.toml"
name = "mce_slice_eco_flop_trial"
design = "designs/mce_slice.json"

# Trial of a used spare flop and clock gate (eco/slice_flop_trial.changes, runs/eco_trial.rst).
# It is not released: the slice's own configuration stays signoff/mce_slice.toml.
[files]
synth = "build/flow/mce_slice/results/asap7/mce_slice/base/1_2_yosys.v"
odb = "build/flow/mce_slice/results/asap7/mce_slice/eco_flop/6_final.odb"
gds = "build/flow/mce_slice/results/asap7/mce_slice/eco_flop/6_final.gds"

# The start is the copy of the routed slice that the metal-only round reads.
[frozen]
start = "build/flow/mce_slice/results/asap7/mce_slice/base/6_metal_start.odb"
keep = ["base_layers", "pins", "outline", "logic", "netlist"]
except = ["spare_*", "u_tracker.stale[118]$_SDFF_PN0_"]
reason = "the trial builds two gated shadow registers from spare group 13, read only by the scan chain, and moves the scan input of u_tracker.stale[118] behind them"

# port budgets, as constraints/mce_slice/port_budgets.tcl gives them; every pin, the clock
# too, is driven by a BUFx4
[[timing.port]]
name = "*"
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# broadcast, reset and return lanes between neighbours
[[timing.port]]
name = "bc_*"
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rt_in*"
input_ns = [0.02, 0.5]

# the top's window logic takes most of the cycle after slices 0 and 4
[[timing.port]]
name = "rt_out*"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.5]

[[timing.port]]
name = "slice_id*"
input_ns = [0.02, 0.5]

# scan pins over the top's centre channel
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[mode]]
name = "func"
sdc = ["constraints/mce_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# header bits 63:54 are zero (interface specification, downstream formats)
[[allow]]
what = "constant_output"
names = ["dn_wr_hdr[54]", "dn_wr_hdr[55]", "dn_wr_hdr[56]", "dn_wr_hdr[57]", "dn_wr_hdr[58]",
         "dn_wr_hdr[59]", "dn_wr_hdr[60]", "dn_wr_hdr[61]", "dn_wr_hdr[62]", "dn_wr_hdr[63]"]
reason = "bits 63:54 of the downstream write header are zero by the interface specification"

# completion bits above the tag and the error bit are ignored
[[allow]]
what = "unread_input"
names = ["dn_cpl_data[9]", "dn_cpl_data[10]", "dn_cpl_data[11]", "dn_cpl_data[12]", "dn_cpl_data[13]",
         "dn_cpl_data[14]", "dn_cpl_data[15]", "dn_cpl_data[16]", "dn_cpl_data[17]", "dn_cpl_data[18]",
         "dn_cpl_data[19]", "dn_cpl_data[20]", "dn_cpl_data[21]", "dn_cpl_data[22]", "dn_cpl_data[23]",
         "dn_cpl_data[24]", "dn_cpl_data[25]", "dn_cpl_data[26]", "dn_cpl_data[27]", "dn_cpl_data[28]",
         "dn_cpl_data[29]", "dn_cpl_data[30]", "dn_cpl_data[31]"]
reason = "a completion holds the tag in bits 7:0 and the error status in bit 8, the rest is ignored"

# the lanes shift by one at each station, so the highest incoming lane falls off
[[allow]]
what = "unread_input"
names = ["rt_in_lanes[30]", "rt_in_lanes[31]", "rt_in_lanes[32]", "rt_in_lanes[33]", "rt_in_lanes[34]",
         "rt_in_lanes[35]", "rt_in_lanes[36]", "rt_in_lanes[37]", "rt_in_lanes[38]", "rt_in_lanes[39]"]
reason = "each station moves lane k to lane k + 1 and puts its own report on lane 0, so incoming lane 3 is never used"

# the slice has no synchronizer for test mode to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypasses reset synchronizers, and those stand in the top; the slice keeps the pin so that every level has the same scan ports"
