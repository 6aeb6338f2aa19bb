# One mode's constraints as the timer holds them after reading, for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONSTRAINTS_DB)
read_spef $::env(CONSTRAINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# reference pins that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts "constraints: [file tail $::env(CONSTRAINTS_SDC)] counts $clock port delays from $pin"
}

set raw_sdc $::env(CONSTRAINTS_OUT).raw
write_sdc -no_timestamp $raw_sdc
set channel [open $raw_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Library cell derates
# write_sdc gives them in the order of the cells' addresses, which changes from run
# to run, and once for each corner's copy of a library. We write each setting once
# for each cell name, sorted, with the library left open, so that a timer holding
# one library per corner resolves them too. Two values for one setting stop the run.
set kept {}
set derates_at -1
foreach line $lines {
  if {[regexp {^set_timing_derate (.*) ([0-9.]+) \[get_lib_cells \{[^{}/]+/([^{}/]+)\}\]$} $line -> options value cell]} {
    if {$derates_at < 0} {
      set derates_at [llength $kept]
    }
    if {[info exists derate($cell,$options)] && $derate($cell,$options) ne $value} {
      error "write_constraints: $cell has derate $options at $derate($cell,$options) and $value"
    }
    set derate($cell,$options) $value
    continue
  }
  if {[string match {*get_lib_cells*} $line]} {
    error "write_constraints: library cells in a form not handled: $line"
  }
  lappend kept $line
}

set derate_lines {}
foreach key [lsort [array names derate]] {
  regexp {^([^,]*),(.*)$} $key -> cell options
  lappend derate_lines "set_timing_derate $options $derate($key) \[get_lib_cells {*/$cell}\]"
}
if {$derates_at >= 0} {
  set kept [linsert $kept $derates_at {*}$derate_lines]
}

set channel [open $::env(CONSTRAINTS_OUT) w]
puts $channel [join $kept \n]
close $channel
file delete $raw_sdc
puts "constraints: [llength $derate_lines] library cell derates written"
