# Mean clock arrival and the port budgets' reference register of each clock in PROBE_CLOCKS,
# in one session with the corners in the order that PROBE_CORNERS gives; the offset of the
# hand-off SDC's registers (PROBE_REFERENCES, lines of 'clock pin') from the mean; and every
# register's upright rising arrival, written to PROBE_ARRIVALS (runs/release.rst)

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $::env(PROBE_CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONSTRAINTS_DB)
read_spef $::env(CONSTRAINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

set references {}
set channel [open $::env(PROBE_REFERENCES)]
foreach line [split [string trim [read $channel]] \n] {
  dict set references [lindex $line 0] [lindex $line 1]
}
close $channel

set arrivals [open $::env(PROBE_ARRIVALS) w]
puts $arrivals "clock\tcorner\tpin\tarrival_ps\tmean_ps"
foreach clock $::env(PROBE_CLOCKS) {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { error "probe: $clock reaches no register with its tree built" }
  foreach corner $::env(CORNERS) {
    puts [format "probe: %-4s %-5s mean arrival %.2f ps over %d registers" $clock $corner \
      [expr {[dict get $means $corner] * 1e12}] [dict size $pins]]
  }
  set written 0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    dict for {corner time} [dict get $rising $name] {
      puts $arrivals [format "%s\t%s\t%s\t%.4f\t%.4f" $name $corner [sta::get_full_name $pin] \
        [expr {$time * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
      incr written
    }
  }
  if {!$written} { error "probe: no upright register arrival of $clock" }

  # the register that the SDC chose in this session, while it was read
  set chosen [array names ::clock_arrival::chosen "$name,*"]
  if {[llength $chosen] != 1} { error "probe: the SDC chose [llength $chosen] reference registers of $name" }
  puts "probe: $clock reference chosen in this session [lindex [split [lindex $chosen 0] ,] 1]"

  # the hand-off SDC's register against the mean
  if {![dict exists $references $name]} { error "probe: the hand-off SDC gives no reference register of $name" }
  set reference [dict get $references $name]
  set pin [get_pins $reference]
  if {[llength $pin] != 1} { error "probe: $reference is not one pin" }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner time} [dict get $rising $name] {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    puts [format "probe: %-4s %-5s %s is %+.2f ps off the mean" $clock $corner $reference $offset]
  }
}
close $arrivals

# worst slack of each corner, as this session times it
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    # in the session's time unit, ps with these libraries
    set slack [sta::worst_slack -corner $corner -$side]
    puts [format "probe: %-5s worst %s slack %.2f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
puts "probe: done"
