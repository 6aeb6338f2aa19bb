# Mean clock arrival and the port budgets' reference register in one session, with the
# corners in the order that PROBE_CORNERS gives (runs/release.rst)

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(PROBE_CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONSTRAINTS_DB)
read_spef $::env(CONSTRAINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

lassign [::clock_arrival::measure clk] name pins means
foreach corner $::env(CORNERS) {
  puts [format "probe: %-5s mean arrival %.2f ps" $corner [expr {[dict get $means $corner] * 1e12}]]
}
foreach key [array names ::clock_arrival::chosen] {
  puts "probe: reference [lindex [split $key ,] 1]"
}

# the hand-off SDC's register against the mean
if {[info exists ::env(PROBE_REFERENCE)] && $::env(PROBE_REFERENCE) ne ""} {
  set pin [get_pins $::env(PROBE_REFERENCE)]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner time} [dict get $rising clk] {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    puts [format "probe: %-5s %s is %+.2f ps off the mean" $corner $::env(PROBE_REFERENCE) $offset]
  }
}
