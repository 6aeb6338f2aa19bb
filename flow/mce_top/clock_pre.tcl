# The top's own tree, built before the stock tree builder runs
#
# The slices leave the clk net here. The top's own registers, gates and window memory
# then get the slice's tree builder, rooted in the west strip level with the centre
# channel, and clock_tree.tcl hangs that root on the leaf of slices 0 and 4 and puts
# the trunk and the H-tree in front of it afterwards. With the stock builder the top's registers sat 370 ps below that tap,
# 170 ps later than a slice's registers below its clock pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::slice_clock_pins {}
set channel_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_slice"} {
    set pin [$inst findITerm clk]
    lappend ::slice_clock_pins [$inst getName]
    lassign [$pin getAvgXY] found x y
    lappend channel_ys $y
    $pin disconnect
  }
}
puts "clock: [llength $::slice_clock_pins] slice clock pins detached"

# root of the top's tree, 24 um east of the clk pin, level with the centre channel
set port_box [[lindex [[$block findNet clk] getBTerms] 0] getBBox]
set ::clock_root_spot [list [expr {([$port_box xMin] + [$port_box xMax]) / 2 + 24 * $dbu}] \
  [expr {round([tcl::mathop::+ {*}$channel_ys] / double([llength $channel_ys]))}]]

# The strip's roots stand in one tall column, and its stems keep their groups of four.
# Tree cells keep 1.5 um off the slices and the window memory, as before.
set ::clock_stem_span 10000
set ::clock_macro_halo 1500

# The builder clocks the window memory on a leaf of its own.
set ::sram_clock_pins {}
source [file join [file dirname [info script]] .. mce_slice clock_tree.tcl]
