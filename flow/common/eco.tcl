# Timing ECO on a routed block: repair on extracted wires, then route only what changed
#
# Run through the flow's make ("run" target). ECO_DB and ECO_SPEF name the routed
# database and its extraction. The result goes to 6_1_fill.odb and .sdc, from which
# the flow's own final steps write 6_final again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# extracted wires at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets count from the mean clock arrival on these wires.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc failing_endpoints {corner min_max} {
  set count 0
  foreach end [find_timing_paths -scenes $corner -path_delay $min_max -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      incr count
    }
  }
  return $count
}

proc eco_report {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %-8s %-5s setup %7.1f ps  TNS %8.1f ps  %4d failing   hold %7.1f ps  TNS %8.1f ps  %4d failing" \
      $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [failing_endpoints $corner max] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] \
      [failing_endpoints $corner min]]
  }
  puts [format "eco %-8s slew violations %d, capacitance violations %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report routed

# Pins over the slew limit on the extracted wires, at every corner. repair_design
# judges a net on its own estimate of the wire, which put the slice's widest
# nets (a buffer driving the test enable of a hundred clock gate copies across
# the slice) under the limit while their extracted wires were over it.
proc slew_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    utl::teeStringBegin
    report_check_types -max_slew -violators -scene $corner
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        if {[string first / $pin] < 0} {
          continue
        }
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}
set slew_nets {}
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  if {$net ne ""} {
    dict set slew_nets [get_full_name $net] 1
  }
}
set slew_nets [dict keys $slew_nets]
puts "eco: [llength $slew_nets] nets over the slew limit on extracted wires"

# state before repair
set masters {}
set origins {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins_before [$net getName] [net_pins $net]
  }
}

# Driver sizing on extracted wires
# The second round (ECO_SKEW = 1, ECO_SETUP_REPAIR = 0) reads the first round's
# routed and extracted result. Buffers and inverters on the paths still short of
# 10 ps of setup slack are sized up here, before any net loses its extracted
# wires, so that each new size is timed on the wires it will drive. In the slice's
# first build with the SRAM gates and the split stems, setup repair's placement
# estimates read 36 ps better than the rerouted result, and 17 paths from one
# register still failed by up to 19.8 ps after the first round; two drivers of
# that register's fanout tree (an RVT BUFx16f and a BUFx3 with 23 loads) sized
# here took them to +19.3 ps, the same figure once their nets were routed again.
# Each cell tries the larger drives of its kind in its own and the SLVT flavour,
# and keeps the one that most improves the worst setup slack of the paths it is
# on, with no new hold miss at the fast corner. The resized cells' nets are routed
# again below, like those of any changed cell.
set sized 0
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
  set size_target 10.0
  proc ends_slack {ends} {
    set worst 1e9
    foreach end $ends {
      foreach path [find_timing_paths -scenes slow -path_delay max -to $end] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }
  set size_tried {}
  for {set round 1} {$round <= 3} {incr round} {
    set cells {}
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $size_target \
                    -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[regexp {^(BUF|INV)x} [get_property $cell ref_name]] && ![dict exists $size_tried $name]} {
          dict set cells $name 1
        }
      }
    }
    if {![dict size $cells]} {
      break
    }
    foreach name [dict keys $cells] {
      dict set size_tried $name 1
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size flat vt]} {
        continue
      }
      set ends {}
      foreach path [find_timing_paths -scenes slow -path_delay max -through [get_pins $name/Y] \
                      -slack_max $size_target -group_path_count 20 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
      }
      if {![llength $ends]} {
        continue
      }
      set base [ends_slack $ends]
      set hold_base [worst_slack -min -scene fast]
      set best [list $master $base]
      foreach bigger {2 3 4 5 6 8 10 12 16} {
        if {$bigger < $size} {
          continue
        }
        foreach f [lsort -unique [list $flat f ""]] {
          foreach v [lsort -unique [list $vt SL]] {
            set candidate ${kind}x${bigger}${f}_ASAP7_75t_$v
            if {$candidate eq $master || [get_lib_cells -quiet $candidate] eq ""} {
              continue
            }
            replace_cell $cell [lindex [get_lib_cells $candidate] 0]
            set slack [ends_slack $ends]
            set hold [worst_slack -min -scene fast]
            if {$slack > [lindex $best 1] + 0.5 && $hold >= min($hold_base, $::env(HOLD_SLACK_MARGIN))} {
              set best [list $candidate $slack]
            }
          }
        }
      }
      replace_cell $cell [lindex [get_lib_cells [lindex $best 0]] 0]
      if {[lindex $best 0] ne $master} {
        incr sized
        puts "eco: size: $name $master to [lindex $best 0], worst slack of its paths\
          [format %.1f $base] to [format %.1f [lindex $best 1]] ps"
      }
    }
  }
  puts "eco: size: $sized cells sized up"
  eco_report sized
}

# Nets that repair touches lose their extracted wires and are estimated from
# placement. Every other net keeps its SPEF.
est::set_parasitics_src placement

remove_fillers
global_route -start_incremental

# Each net over the slew limit on its extracted wires gets buffers of its own: its
# loads are split into groups of at most 24 by place (k-means), and a buffer at
# each group's centre drives it. A net of at most 24 loads gets one buffer halfway
# between its driver and the loads' centre, which halves its wire.
proc load_groups {loads size} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  set centres {}
  set sorted [lsort -real -index 1 [lsort -real -index 2 $loads]]
  for {set k 0} {$k < $count} {incr k} {
    set item [lindex $sorted [expr {$k * [llength $sorted] / $count}]]
    lappend centres [lrange $item 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach item $loads {
      lassign $item pin x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $item]]
    }
    set centres {}
    foreach group $groups {
      if {$group eq {}} {
        lappend centres {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach item $group {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups centre $centres {
    if {$group ne {}} {
      lappend result [list $centre [lmap item $group {lindex $item 0}]]
    }
  }
  return $result
}
set dbu [$block getDbUnitsPerMicron]

# A buffer's spot stays off the macros (SRAMs, and the slices at the top), with
# 2 um to spare: a spot inside one moves towards the net's driver until it is
# clear, so that legalization keeps the buffer near its spot.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
      [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
  }
}
proc in_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc clear_spot {x y anchor boxes} {
  lassign $anchor ax ay
  for {set step 0} {$step <= 100} {incr step} {
    set t [expr {$step / 100.0}]
    set px [expr {$x + ($ax - $x) * $t}]
    set py [expr {$y + ($ay - $y) * $t}]
    if {![in_macro $px $py $boxes]} {
      return [list $px $py]
    }
  }
  return $anchor
}
set slew_buffer [lindex [get_lib_cells BUFx6f_ASAP7_75t_R] 0]
set slew_buffers 0
set slew_drivers 0
foreach name $slew_nets {
  set net [get_nets $name]
  set loads {}
  set driver {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[get_property $pin direction] eq "output"} {
      set driver [list $x $y]
    } else {
      lappend loads [list $pin $x $y]
    }
  }
  if {$driver eq {} || $loads eq {}} {
    puts "eco: $name has no cell driver or no loads, left to repair_design"
    continue
  }
  # A net with one load gets a driver of at least twice the drive instead, which
  # needs no new net. (insert_buffer ignores -net on a net with one load.)
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set stronger ""
    if {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(.+)$} $master -> stem size flat vt]} {
      foreach bigger {2 3 4 5 6 8 10 12 16} {
        if {$bigger >= 2 * $size && [get_lib_cells -quiet ${stem}x${bigger}${flat}_ASAP7_75t_$vt] ne ""} {
          set stronger ${stem}x${bigger}${flat}_ASAP7_75t_$vt
          break
        }
      }
    }
    if {$stronger eq ""} {
      puts "eco: $name has one load and no stronger driver than $master, left to repair_design"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells $stronger] 0]
    puts "eco: [$inst getName] $master replaced by $stronger, driving $name"
    incr slew_drivers
    continue
  }
  foreach group [load_groups $loads 24] {
    lassign $group centre pins
    lassign $centre cx cy
    if {[llength $loads] <= 24} {
      set cx [expr {($cx + [lindex $driver 0]) / 2}]
      set cy [expr {($cy + [lindex $driver 1]) / 2}]
    }
    lassign [clear_spot $cx $cy $driver $macro_boxes] cx cy
    insert_buffer -net $net -buffer_cell $slew_buffer -load_pins $pins \
      -location [list $cx $cy] -buffer_name eco_slew_buf[incr slew_buffers] -net_name eco_slew_net$slew_buffers
  }
}
puts "eco: $slew_buffers buffers and $slew_drivers stronger drivers on [llength $slew_nets] nets over the slew limit"

# Useful skew
# Also in the second round only, after the sizing: a register that launches a path
# still short of 10 ps of setup slack may take its clock from an earlier leaf
# within 30 um, and one that captures it from a later leaf. A move is kept only
# if, read again after it, the register keeps 100 ps of setup slack on its inputs
# (launch) or 30 ps on its outputs (capture), and the hold margin on its other
# side at the fast corner. Scan-in pins are left out of the hold check, since the
# hold repair below buffers them. Moved clock pins are timed on placement
# estimates until routed, which read 5 to 8 ps early in the slice's trials; there,
# moves alone took the worst slack from -19.8 to between -6.4 and -2.9 ps, and the
# sizing above made them unnecessary. Leaves are the tree's own buffers named
# clk_leaf_* that clock only registers; a level without them (the top) moves
# nothing.
set skew_moves 0
set skew_regs {}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
  set skew_radius 30.0
  set skew_min_gain 3.0
  set skew_target 10.0
  proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }
  # worst slack of the paths into or out of a register, scan-in pins aside
  # Each search frees the path ends of the one before, so each is read at once.
  proc register_slack {cell side corner min_max} {
    set worst 1e9
    if {$side eq "in"} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match */SI [get_full_name $pin]] || [string match */CLK [get_full_name $pin]]} {
          continue
        }
        foreach path [find_timing_paths -scenes $corner -path_delay $min_max -to $pin] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
    } else {
      foreach path [find_timing_paths -scenes $corner -path_delay $min_max -from $cell \
                      -group_path_count 50 -endpoint_path_count 1] {
        if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
          continue
        }
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }
  set skew_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set registers_only 0
        break
      }
    }
    if {$registers_only} {
      set box [$inst getBBox]
      lappend skew_leaves [list $inst $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  # registers at either end of the failing paths, launching ones first
  foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $skew_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      dict set skew_regs [get_full_name [get_cells -of_objects $start]] launch
    }
  }
  foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $skew_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} {
      set name [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $skew_regs $name]} {
        dict set skew_regs $name capture
      }
    }
  }
  dict for {name role} $skew_regs {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    # a register whose paths reach the target, after an earlier move, stays
    set failing 0
    if {$role eq "launch"} {
      set failing [expr {[register_slack $cell out slow max] < $skew_target}]
    } else {
      set failing [expr {[register_slack $cell in slow max] < $skew_target}]
    }
    if {!$failing} {
      continue
    }
    set old_net [$clock_iterm getNet]
    set clock_pin [get_pins $name/CLK]
    set arrival [pin_arrival $clock_pin]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set candidates {}
    foreach leaf $skew_leaves {
      lassign $leaf leaf_inst leaf_net lx ly
      if {$leaf_net eq $old_net || abs($lx - $x) + abs($ly - $y) > $skew_radius} {
        continue
      }
      set gain [expr {[pin_arrival [get_pins [$leaf_inst getName]/Y]] - $arrival}]
      if {$role eq "launch"} {
        set gain [expr {-$gain}]
      }
      if {$gain >= $skew_min_gain} {
        lappend candidates [list $leaf_net $gain]
      }
    }
    set moved 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate leaf_net gain
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      if {$role eq "launch"} {
        set keep [expr {[register_slack $cell in slow max] >= 100.0 \
                          && [register_slack $cell out fast min] >= $::env(HOLD_SLACK_MARGIN)}]
      } else {
        set keep [expr {[register_slack $cell out slow max] >= 30.0 \
                          && [register_slack $cell in fast min] >= $::env(HOLD_SLACK_MARGIN)}]
      }
      if {$keep} {
        incr skew_moves
        set moved 1
        puts "eco: skew: $role $name from [$old_net getName] ([format %.1f $arrival] ps) to\
          [$leaf_net getName] ([format %.1f [pin_arrival $clock_pin]] ps)"
        break
      }
      $clock_iterm disconnect
      $clock_iterm connect $old_net
    }
    if {!$moved} {
      puts "eco: skew: $role $name stays on [$old_net getName] ([llength $candidates] leaves tried)"
    }
  }
  puts "eco: skew: [dict size $skew_regs] registers on failing paths, $skew_moves moved"
  eco_report skewed
}

# repair
# Slews are read on extracted wires here, so repair keeps a margin of 10% below the
# limit in place of the flow's 30%, which allows for estimates. With the flow's
# margin the round rebuffered 180 nets that sign-off passes.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -verbose

# The nets that repair touches are timed on placement estimates until they are
# routed, which read 16 ps better on the slice's worst paths than their routed
# wires. Setup repair therefore aims 20 ps above zero.
# ECO_SETUP_ARGS can leave out moves for one level. At the top, setup repair
# stopped four times with GRT-0703 (no segment at a pin position) while pin swaps,
# buffer removal and gate cloning were allowed, and ended with them left out. Which
# of the three moves caused it was not isolated.
set setup_args {}
if {[info exists ::env(ECO_SETUP_ARGS)]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 20 -verbose {*}$setup_args
}
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report repaired

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
# A net loses its wires when its pins changed, or when a cell on it was added,
# resized or moved. Every other net keeps its wires.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] \
        || [dict get $origins $name] ne [$inst getOrigin]} {
    dict set changed_cells $name 1
  }
}
set destroyed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $net_pins_before [$net getName]] \
    || [dict get $net_pins_before [$net getName]] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {$changed && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } elseif {$changed} {
    incr unrouted
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved, wires of $destroyed nets removed,\
  $unrouted new nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# wires before routing, to count what the router changes
proc wire_state {block} {
  set state {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set state [$net getName] "[$wire length] [$wire count]"
    }
  }
  return $state
}
set wires_before [wire_state $block]

# routing
# On a database that holds wires, detailed_route keeps them in its first three
# passes (rip-up mode INCR in FlexDR::main) and routes only the nets without wires
# from their guides. Later passes rip up only nets near a violation.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1

# A pass that covers the whole block (the third) can stop with DRT-1231 on a pin of
# a net that kept its wires, where a worker's edge falls between the pin's access
# point and the spot where the old wire meets the pin's M2 shape. That net then
# loses its wires too, pin_access starts the router afresh from the database (a
# second detailed_route in the same session keeps the failed run's markers), and
# routing runs again.
proc route_eco {block route_args access_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq {} || $attempt == 6} {
      error $message
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 983 "eco: wires of [$net getName] removed after DRT-1231 on $pin"
    }
    pin_access {*}$access_args
  }
}

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set_propagated_clock [all_clocks]
route_eco $block $route_args $access_args

# Rerouted long nets can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_eco $block $route_args $access_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set routed 0
set disturbed 0
dict for {name state} [wire_state $block] {
  if {![dict exists $wires_before $name]} {
    incr routed
  } elseif {[dict get $wires_before $name] ne $state} {
    incr disturbed
  }
}
puts "eco: $routed nets routed, $disturbed nets with kept wires changed by the router,\
  [expr {[dict size $wires_before] - $disturbed}] unchanged"

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  utl::error FLW 981 "eco: $violations routing violations left, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 982 "eco: nets left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl

# database before extraction
# Extraction drops the router's patch wires from the block, so the database is
# written first.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# figures on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report final
