# Views of a placed or routed block for the level above: Liberty for one corner and the LEF
#
# Run through the flow's make ("run" target) with CORNERS holding one corner, so that
# each view is written in a session of its own. ABSTRACT_DB, ABSTRACT_SPEF and
# ABSTRACT_SDC name the database, its extracted wires if it is routed, and the
# functional constraints. The clock pin is left undriven, because the timing model
# would count its driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl

# The timing model takes its units, nominal conditions and tables from the first library
# read, so the kit's standard cells go ahead of the SRAMs' and the slice's views
# whatever order a caller gives.
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set cells {}
  set macros {}
  foreach file $::env($key) {
    if {[string match asap7sc7p5t_* [file tail $file]]} {
      lappend cells $file
    } else {
      lappend macros $file
    }
  }
  if {![llength $cells]} {
    error "abstract: no standard-cell library among the $corner files"
  }
  set ::env($key) [concat $cells $macros]
}
unset corner key cells macros file

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set ::clock_pin_undriven 1

# A routed block brings its clock tree, whose latency goes into every arc.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  set insertion [mean_clock_arrival clk]
  set channel [open $::env(RESULTS_DIR)/${design}_clock_$corner.txt w]
  puts $channel [format %.1f $insertion]
  close $channel
  puts "abstract: mean clock arrival at the registers [format %.1f $insertion] ps"
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -scene $corner $::env(RESULTS_DIR)/${design}_$corner.lib
set lef $::env(RESULTS_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The top mirrors the north row, which the LEF must allow.
set channel [open $lef]
set text [read $channel]
close $channel
regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
