proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc is_array_pin {pin} {
  string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}
}

# Every net of the clock's tree below its port, with the arrival at its driver.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    }
    lappend found [list $net $arrival]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF BUFFERS BESIDE THEIR REGISTERS
# The tree builder can put a leaf buffer on the far side of an array from its
# registers (35 to 44 um away on the core, where other leaves lie within 11 um
# of their loads), and the leaf's wire then breaks the clock slew limit at TT.
# A leaf buffer more than 15 um from the centre of its registers is moved onto
# the register nearest that centre, and the detailed placement below
# legalizes it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend loads $iterm }
    }
  }
  if {![llength $loads]} { continue }
  set registers_only 1
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[is_tree_buffer $load] || [[$load getMaster] isBlock]} { set registers_only 0 }
  }
  if {!$registers_only} { continue }

  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x_centre [expr {$x_sum / [llength $loads]}]
  set y_centre [expr {$y_sum / [llength $loads]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {hypot($x - $x_centre, $y - $y_centre) <= 15 * $dbu} { continue }

  set nearest {}
  set nearest_distance 1e30
  foreach iterm $loads {
    set load_box [[$iterm getInst] getBBox]
    set distance [expr {hypot(([$load_box xMin] + [$load_box xMax]) / 2.0 - $x_centre,
                              ([$load_box yMin] + [$load_box yMax]) / 2.0 - $y_centre)}]
    if {$distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  $inst setLocation {*}[$nearest getLocation]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "moved $moved leaf buffers beside their loads"

# LEAF LOADS FAR FROM THEIR LEAF
# A leaf whose registers lie on both sides of an array keeps a few far from
# it after the move: on the replay at 1300 ps a dbg_clk leaf at x = 23.6 um
# drove the two reset synchronizer stages at x = 0.5 um, and their clock slew
# was 73.6 ps at TT against 60 (runs/21). Registers more than 15 um from their
# leaf are split off, in groups of those within 15 um of the farthest one left,
# onto a copy of the leaf driven by the leaf's own input net and placed at the
# group's centre, so they keep the leaf's depth in the tree. The detailed
# placement below legalizes the copies.
#
# A copy drives fewer loads over a shorter wire than its leaf, so it arrives
# earlier. On the replay at 1300 and 635 ps a copy with three loads 4.0 um
# from its driver, where its leaf had 13 loads 25.0 um away, clocked the port
# register u_debug/resp_data[34] 37.0 ps before the mean of dbg_clk's port
# registers, against a limit of 31.75 (runs/22). Left on their far leaf
# instead, the port register u_dbg_reset_sync/stages[1] arrived 40.4 ps after
# that mean on the seventh attempt and its group's clock slew was 135.1 ps at
# TT against 60 (runs/25). A group that holds a port register is therefore
# split too, and its copy is placed later, once the tree is final, where its
# port registers arrive nearest their clock's mean (PORT REGISTERS ON
# COPIES below). A port register is one that ends a timed path from an input
# port or starts one to an output port. Only paths that a port's input delay
# times count, so that a reset or select port that reaches most registers
# untimed, or bounded by a maximum delay alone with no clock at its start,
# does not make port registers of them all.
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e30] {
  if {[get_property $path startpoint_clock] eq "NULL"} { continue }
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { continue }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ne "NULL"} { dict set port_registers [$inst getName] 1 }
}
# The start of a path end crashes the timer here (Path::prevArc), so the
# registers that reach an output port come from its fan-in.
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} { dict set port_registers [$inst getName] 1 }
}
puts "[dict size $port_registers] registers at ports"
proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    if {$output && [$iterm isOutputSignal]} { return $iterm }
    if {!$output && [$iterm isInputSignal]} { return $iterm }
  }
  return {}
}

proc master_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {$output && [$mterm getIoType] eq "OUTPUT"} { return $iterm }
    if {!$output && [$mterm getIoType] eq "INPUT"} { return $iterm }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set split 0
set port_copies {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set output [signal_iterm $inst 1]
  set input [signal_iterm $inst 0]
  if {$output eq {} || $input eq {}} { continue }
  set loads {}
  set registers_only 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} { continue }
    set load [$iterm getInst]
    if {[is_tree_buffer $load] || [[$load getMaster] isBlock]} { set registers_only 0 }
    lappend loads $iterm
  }
  if {!$registers_only || [llength $loads] < 2} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set far {}
  foreach iterm $loads {
    lassign [iterm_centre $iterm] load_x load_y
    set distance [expr {hypot($load_x - $x, $load_y - $y)}]
    if {$distance > 15 * $dbu} { lappend far [list $distance $iterm] }
  }
  # A leaf keeps at least one load.
  if {![llength $far] || [llength $far] == [llength $loads]} { continue }
  set far [lsort -real -decreasing -index 0 $far]
  set group_index 0
  while {[llength $far]} {
    lassign [iterm_centre [lindex $far 0 1]] seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign [iterm_centre [lindex $entry 1]] load_x load_y
      if {hypot($load_x - $seed_x, $load_y - $seed_y) <= 15 * $dbu} {
        lappend group [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set x_sum 0.0
    set y_sum 0.0
    set holds_port 0
    foreach iterm $group {
      if {[dict exists $port_registers [[$iterm getInst] getName]]} { set holds_port 1 }
      lassign [iterm_centre $iterm] load_x load_y
      set x_sum [expr {$x_sum + $load_x}]
      set y_sum [expr {$y_sum + $load_y}]
    }
    set name "[$inst getName]_split$group_index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [master_iterm $copy 0] connect [$input getNet]
    [master_iterm $copy 1] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set centre_x [expr {int($x_sum / [llength $group])}]
    set centre_y [expr {int($y_sum / [llength $group])}]
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    if {$holds_port} {
      lappend port_copies [list $name {*}[$inst getLocation] $centre_x $centre_y]
    }
    puts "split [llength $group] loads of [$inst getName] onto $name[expr {$holds_port ? { (holds a port register)} : {}}]"
    incr group_index
    incr split
  }
}
puts "split $split groups of far registers off their leaves"
# The moves and copies above edit the database directly, which leaves the
# placement parasitics of their nets invalid, and insert_buffer below then
# stops with EST-0104 (seen on the replay at 1300 ps). They are estimated again.
estimate_parasitics -placement

# ARRAY CLOCK BUFFERS
# The tree builder leaves up to 15 arrays on one leaf of the array clock, and
# each array clock pin is 25 fF, so those pins saw over 500 ps of slew and
# arrived up to 200 ps late at the fast corner. Each array gets its own clock
# buffer just outside its clock pin edge instead.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin_box [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {double([$box xMin]) / $dbu - 2.5}]
  } else {
    set x [expr {double([$box xMax]) / $dbu + 2.5}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name array_clkbuf_$count -net_name array_clknet_$count
  incr count
}
detailed_placement

# ARRAY CLOCK TAPS
# The arrays hang on the tree that the builder makes below the mux output. The
# mux input that serves each clock moves to the net of that clock's register
# tree that gives the arrays' own paths the least predicted loss. Matching the
# arrays' mean latency to all registers' mean clocked the fourth attempt's
# arrays 25.7 ps before the registers that feed them (runs/16), which is
# where its loss at this step lay. A tap whose driver arrives delta later
# than the present one gives each path into an array delta more setup slack
# and delta less hold slack, and each path out of an array the reverse. Hold
# repair then takes what the hold slack lacks of the hold margin out of the
# setup slack, so a path's predicted loss is
#   min(0, setup - max(0, margin - hold))
# at its shifted slacks, summed over the arrays' data pins, each pin with its
# worst path. Ties within 1 ps go to the tap nearest the mean-latency match.
# The slacks are those of the SDC after the tree, with propagated clocks on
# placement parasitics.
#
# A move changes what the prediction holds fixed: the old branch goes, which
# unloads the root net of both trees, and the new tap's wire loads the net it
# joins. On the fifth attempt one move left the arrays 29.5 ps before the
# registers, where the same measure on the slacks after the move put the
# least loss 60 to 70 ps later, 8.9 ns of endpoint TNS better
# (runs/24). The choice is therefore made again on the slacks after each
# move, for at most three rounds, and stops once no clock's tap moves or a
# move gains less than 1 ns of predicted loss.
# No move is made that its own prediction calls worse than the present tap.
proc pin_slack {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return {} }
  return $value
}

proc path_loss {setup hold margin} {
  set hold_fix [expr {max(0.0, $margin - $hold)}]
  return [expr {min(0.0, $setup - $hold_fix)}]
}

# Buffers left without a load by a moved tap.
proc remove_dead_tree_buffers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_tree_buffer $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} {
          set net [$output getNet]
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} { odb::dbNet_destroy $net }
          set removed 1
          break
        }
      }
    }
  }
}

proc time_tree {} {
  set ::clock_tree_built 1
  source $::env(SDC_FILE_FLOW)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# One round of the choice for one clock; returns 1 if the tap moved.
proc choose_tap {taps round input port select hold_margin min_gain} {
  set array_cells [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  set mux [[ord::get_db_block] findInst u_clock_mux/u_mux]
  set_case_analysis $select [get_ports debug_mode]
  set array_pins {}
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
    if {[is_array_pin $pin]} { lappend array_pins $pin } else { lappend register_pins $pin }
  }
  set registers [mean_pin_arrival $register_pins]
  set arrays [mean_pin_arrival $array_pins]
  set tap_pin [get_pins u_clock_mux/u_mux/$input]
  set target [expr {[get_property $tap_pin arrival_max_rise] + $registers - $arrays}]

  # Slacks of the arrays' data pins: +1 for a pin that captures, -1 for one that launches.
  set slacks {}
  foreach {direction sign} {input 1 output -1} {
    foreach pin [get_pins -of_objects $array_cells -filter "direction == $direction"] {
      if {[get_property $pin is_clock]} { continue }
      set setup [pin_slack $pin slack_max]
      set hold [pin_slack $pin slack_min]
      if {$setup eq {} && $hold eq {}} { continue }
      if {$setup eq {}} { set setup 1e6 }
      if {$hold eq {}} { set hold 1e6 }
      lappend slacks [list $sign $setup $hold]
    }
  }

  set iterm [$mux findITerm $input]
  set old [$iterm getNet]
  set entries [clock_tree_nets $port]
  set old_arrival {}
  foreach entry $entries {
    if {[lindex $entry 0] eq $old} { set old_arrival [lindex $entry 1] }
  }
  if {$old_arrival eq {}} {
    set old_arrival [get_property $tap_pin arrival_max_rise]
  }
  set scored {}
  foreach entry $entries {
    lassign $entry net arrival
    set delta [expr {$arrival - $old_arrival}]
    set loss 0.0
    foreach slack $slacks {
      lassign $slack sign setup hold
      set loss [expr {$loss + [path_loss [expr {$setup + $sign * $delta}] [expr {$hold - $sign * $delta}] $hold_margin]}]
    }
    lappend scored [list $net $arrival $delta $loss]
  }
  set least 1e30
  foreach entry $scored {
    set least [expr {min($least, -[lindex $entry 3])}]
  }
  set best $old
  set best_error 1e30
  set present_loss {}
  foreach entry $scored {
    lassign $entry net arrival delta loss
    if {$net eq $old} { set present_loss $loss }
    if {-$loss > $least + 1.0} { continue }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$present_loss eq {}} {
    # The present tap is not a net of this clock's tree; score it at no shift.
    set present_loss 0.0
    foreach slack $slacks {
      lassign $slack sign setup hold
      set present_loss [expr {$present_loss + [path_loss $setup $hold $hold_margin]}]
    }
  }
  foreach entry $scored {
    if {[lindex $entry 0] eq $best} { lassign $entry - best_arrival best_delta best_loss }
  }
  set moved [expr {$best ne $old && $best_loss - $present_loss >= $min_gain}]
  if {$moved} {
    $iterm disconnect
    $iterm connect $best
  }
  puts $taps "round $round, $port: [llength $slacks] array data pins, registers [format %.1f $registers] ps, arrays [format %.1f $arrays] ps, mean-match target arrival [format %.1f $target] ps"
  puts $taps "round $round, $port: tap [$old getName] (driver arrival [format %.1f $old_arrival] ps, predicted loss [format %.1f $present_loss] ps) -> [$best getName] (driver arrival [format %.1f $best_arrival] ps, shift [format %+.1f $best_delta] ps, predicted loss [format %.1f $best_loss] ps)[expr {$moved ? {} : {, kept}}]"
  unset_case_analysis [get_ports debug_mode]
  return $moved
}

set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set taps [open $::env(REPORTS_DIR)/4_array_taps.rpt w]
puts $taps "hold margin $hold_margin ps; loss = sum over array data pins of min(0, setup - max(0, margin - hold))"
time_tree
for {set round 1} {$round <= 3} {incr round} {
  # The first round moves to the chosen tap only when its predicted loss is no
  # worse than the present tap's; later rounds only when the move gains at
  # least 1 ns. A first round that moved whatever the prediction could move
  # a clock's arrays to a tap predicted far worse than the one the tree
  # builder gave them, where the present tap is not a net of the register
  # tree and so no candidate matches it (runs/33).
  set min_gain [expr {$round == 1 ? 0.0 : 1000.0}]
  set any 0
  foreach {input port select} {A1 clk 0 B1 dbg_clk 1} {
    if {[choose_tap $taps $round $input $port $select $hold_margin $min_gain]} { set any 1 }
  }
  if {!$any} { break }
  remove_dead_tree_buffers
  time_tree
}

foreach {port select} {clk 0 dbg_clk 1} {
  set_case_analysis $select [get_ports debug_mode]
  set array_pins {}
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
    if {[is_array_pin $pin]} { lappend array_pins $pin } else { lappend register_pins $pin }
  }
  puts $taps "$port after: registers [format %.1f [mean_pin_arrival $register_pins]] ps, arrays [format %.1f [mean_pin_arrival $array_pins]] ps"
  unset_case_analysis [get_ports debug_mode]
}
close $taps

# PORT REGISTERS ON COPIES
# Each copy whose group holds a port register (LEAF LOADS FAR FROM THEIR LEAF)
# is tried at five points on the line from its leaf buffer (0) to its group's
# centre (1): nearer its leaf, the copy's wire is longer and its loads arrive
# later. It goes to the point where the group's port registers arrive nearest
# the mean arrival of their clock's port registers, among the points where
# the group's clock slew is no worse than the worst that the clock's other
# register clock pins see; with no such point, to the point of least slew.
# All copies move together, so each point costs one estimate of the
# placement parasitics.
proc port_clock_pin {pin registers} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  expr {$inst ne "NULL" && [dict exists $registers [$inst getName]]}
}
if {[llength $port_copies]} {
  set match [open $::env(REPORTS_DIR)/4_port_copies.rpt w]
  set copy_pins [dict create]
  foreach entry $port_copies {
    set name [lindex $entry 0]
    dict set copy_pins $name [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"]
  }
  set fractions {0.0 0.25 0.5 0.75 1.0}
  set scores [dict create]
  foreach fraction $fractions {
    foreach entry $port_copies {
      lassign $entry name leaf_x leaf_y centre_x centre_y
      [$block findInst $name] setLocation [expr {int($leaf_x + $fraction * ($centre_x - $leaf_x))}] \
        [expr {int($leaf_y + $fraction * ($centre_y - $leaf_y))}]
    }
    estimate_parasitics -placement
    # Per clock: the port registers' mean arrival, and the worst slew at
    # register clock pins off the copies tried here.
    set on_copies [dict create]
    dict for {name pins} $copy_pins {
      foreach pin $pins { dict set on_copies [get_full_name $pin] 1 }
    }
    set means [dict create]
    set worst_slews [dict create]
    foreach clock [all_clocks] {
      set port_pins {}
      set worst 0.0
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_array_pin $pin]} { continue }
        if {[port_clock_pin $pin $port_registers]} { lappend port_pins $pin }
        if {![dict exists $on_copies [get_full_name $pin]]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {[llength $port_pins]} { dict set means [get_name $clock] [mean_pin_arrival $port_pins] }
      dict set worst_slews [get_name $clock] $worst
    }
    dict for {name pins} $copy_pins {
      set error 0.0
      set slew 0.0
      set bound 1e30
      foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        foreach clock [get_property $pin clocks] {
          set bound [expr {min($bound, [dict get $worst_slews [get_name $clock]])}]
          if {[port_clock_pin $pin $port_registers] && [dict exists $means [get_name $clock]]} {
            set error [expr {max($error, abs([get_property $pin arrival_max_rise] - [dict get $means [get_name $clock]]))}]
          }
        }
      }
      dict lappend scores $name [list $fraction $error $slew $bound]
      puts $match "$name at [format %.2f $fraction]: port registers [format %.1f $error] ps from their clock's mean, clock slew [format %.1f $slew] ps (others at most [format %.1f $bound] ps)"
    }
  }
  foreach entry $port_copies {
    lassign $entry name leaf_x leaf_y centre_x centre_y
    set best {}
    foreach score [dict get $scores $name] {
      lassign $score fraction error slew bound
      if {$slew > $bound} { continue }
      if {$best eq {} || $error < [lindex $best 1]} { set best $score }
    }
    if {$best eq {}} {
      foreach score [dict get $scores $name] {
        if {$best eq {} || [lindex $score 2] < [lindex $best 2]} { set best $score }
      }
    }
    set fraction [lindex $best 0]
    [$block findInst $name] setLocation [expr {int($leaf_x + $fraction * ($centre_x - $leaf_x))}] \
      [expr {int($leaf_y + $fraction * ($centre_y - $leaf_y))}]
    puts $match "$name placed at [format %.2f $fraction]"
    puts "port copy $name placed at [format %.2f $fraction] of the way from its leaf to its group"
  }
  close $match
  detailed_placement
}

# CLOCK MUX
set_dont_touch [get_cells {u_clock_mux/u_mux u_clock_mux/u_select_inv}]

# FLOW SDC WITH THE TREE
set ::clock_tree_built 1
source $::env(SDC_FILE_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# REPAIR
source [file join [file dirname [info script]] repair_quiet.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
