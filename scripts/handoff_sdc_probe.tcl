# One-corner reading of a hand-off SDC, as a chip team's timer reads it: the worst path through one
# SRAM's outputs shows whether its derate applies (runs/release.rst)
# env: PROBE_LIBS, PROBE_NETLIST, PROBE_SDC, PROBE_CELL

foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design mce_slice
read_sdc $::env(PROBE_SDC)
set cell $::env(PROBE_CELL)
set insts [get_cells -hierarchical -filter "ref_name == $cell"]
set inst [lindex $insts 0]
set outputs [get_pins -of_objects $inst -filter "direction == output"]
puts "probe: [llength $insts] instances of $cell, [llength $outputs] outputs"
report_checks -through $outputs -path_delay max -format full -digits 2
