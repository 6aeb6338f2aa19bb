# Timing of the spare-flop trial (eco/slice_flop_trial.changes) in one corner and one mode:
# the rising clock arrival at the used spare flops, at their chain neighbours and over all
# registers, and the worst setup and hold paths through the spare cells (runs/eco_trial.rst).
# Run through the flow's make ("run" target) with CORNERS holding one corner; TRIAL_DB,
# TRIAL_SPEF and TRIAL_SDC name the database, its extraction and the mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set corner [lindex $::env(CORNERS) 0]

lassign [::clock_arrival::measure clk] name pins means

# arrivals are in seconds, slacks in the constraints' unit (ps)
proc rising {clock pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} { error "spare_flop_timing: $pin_name is not one pin" }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} { return "none" }
  return "[format %.1f [expr {[lindex [dict values [dict get $rising $clock]] 0] * 1e12}]] ps"
}

foreach pin {spare_13_gate/CLK spare_13_flop_0/CLK spare_13_flop_1/CLK
             {u_tracker.busy[117]$_SDFF_PN0_/CLK} {u_tracker.stale[118]$_SDFF_PN0_/CLK}} {
  puts "trial: $corner arrival $pin [rising $name $pin]"
}
set low ""
set high ""
dict for {pin corners} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $name]} continue
  set time [lindex [dict values [dict get $rising $name]] 0]
  if {$low eq "" || $time < $low} { set low $time }
  if {$high eq "" || $time > $high} { set high $time }
}
puts [format "trial: %s registers %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps" $corner \
  [dict size $pins] [expr {[lindex [dict values $means] 0] * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]

foreach {label args} {
  "into spare_13_flop_0/D"  {-to spare_13_flop_0/D}
  "into spare_13_flop_1/D"  {-to spare_13_flop_1/D}
  "into spare_13_flop_0/SI" {-to spare_13_flop_0/SI}
  "into spare_13_flop_1/SI" {-to spare_13_flop_1/SI}
  "into stale[118]/SI"      {-to {u_tracker.stale[118]$_SDFF_PN0_/SI}}
  "into spare_13_gate/ENA"  {-to spare_13_gate/ENA}
} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "trial: $corner $delay $label: no path"
    } else {
      puts [format "trial: %s %s %s: slack %.1f ps" $corner $delay $label [get_property $path slack]]
    }
  }
}
report_checks -through spare_13_gate/GCLK -path_delay min -format full_clock_expanded -digits 1
report_checks -to spare_13_flop_0/D -path_delay max -format full_clock_expanded -digits 1
puts "trial: done"
