# ==============================================================================
# clock_balance.tcl : clk_core leaf drive and sink balancing
# ==============================================================================

# The caller sets ::clock_stage, which names the new cells, ::clock_parasitics,
# the command that refreshes parasitics, and ::clock_edit_begin and
# ::clock_edit_end, which frame each edit of the tree.

set block          [ord::get_db_block]
set balance_window 40e-12
set delay_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set strong_buffer  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set repeater       [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu            [$block getDbUnitsPerMicron]
set delay_index    0
set split_index    0
set long_index     0

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------
# Arrivals at SS, and the earliest and latest sink below each tree node
proc measure_sinks {} {
  global node_min node_max node_parent sorted_arrivals
  eval $::clock_parasitics
  array unset node_min
  array unset node_max
  array unset node_parent
  set arrivals {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [expr {[get_property $pin arrival_max_rise] * 1e-12}]
    lappend arrivals $arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [clock_input $inst]
      if {$input eq "NULL"} break
      if {![info exists node_min($inst)] || $arrival < $node_min($inst)} { set node_min($inst) $arrival }
      if {![info exists node_max($inst)] || $arrival > $node_max($inst)} { set node_max($inst) $arrival }
      set net [$input getNet]
      set upper [$net getFirstOutput]
      set node_parent($inst) [expr {$upper eq "NULL" ? "NULL" : [$upper getInst]}]
    }
  }
  set sorted_arrivals [lsort -real $arrivals]
  set early [lindex $sorted_arrivals 0]
  set late  [lindex $sorted_arrivals end]
  puts [format "balance  sinks %d  %.1f to %.1f ps  spread %.1f ps" \
    [llength $sorted_arrivals] [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {($late - $early) * 1e12}]]
  return [expr {$late - $early}]
}

# The tree nodes in name order. The arrays are keyed by object handles, whose
# text follows the memory layout of the session, so their own order differs
# from run to run, and so did the tree stage's delay buffers.
proc tree_nodes {} {
  global node_min
  set named {}
  foreach inst [array names node_min] { lappend named [list [$inst getName] $inst] }
  return [lmap entry [lsort -index 0 $named] { lindex $entry 1 }]
}

# ------------------------------------------------------------------------------
# Leaf drive
# ------------------------------------------------------------------------------
proc clock_pin_slews {} {
  eval $::clock_parasitics
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend slews [list [get_property $pin slew_max_rise] $pin]
  }
  return [lsort -real -index 0 -decreasing $slews]
}

# A leaf whose sinks see more than the limit at SS becomes a BUFx24, and a
# BUFx24 leaf still over it hands the half of its sinks farthest from it, along
# the longer side of their spread, to a second BUFx24 on the same input.
proc strengthen_leaves {limit} {
  global block strong_buffer split_index
  set strengthened 0
  set split 0
  set seen [dict create]
  foreach item [clock_pin_slews] {
    lassign $item slew pin
    if {$slew <= $limit} break
    set net  [[sta::sta_to_db_pin $pin] getNet]
    set leaf [[$net getFirstOutput] getInst]
    if {[dict exists $seen $leaf] || ![is_buffer $leaf]} continue
    dict set seen $leaf 1
    if {[string match BUFx12* [[$leaf getMaster] getName]]} {
      $leaf swapMaster $strong_buffer
      incr strengthened
      continue
    }

    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
    }
    if {[llength $sinks] < 4} continue
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    lassign [$leaf getLocation] leaf_x leaf_y
    set half [expr {[llength $sinks] / 2}]
    set low  [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set middle [lindex $high 0 $axis]
    set moved [expr {($axis == 0 ? $leaf_x : $leaf_y) < $middle ? $high : $low}]

    set buffer [odb::dbInst_create $block $strong_buffer clkbuf_${::clock_stage}_split_$split_index]
    set output [odb::dbNet_create $block clknet_${::clock_stage}_split_$split_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[clock_input $leaf] getNet]
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    incr split_index
    incr split
  }
  puts "balance  $strengthened leaves made BUFx24, $split leaves split, above [format %.1f $limit] ps"
  return [expr {$strengthened + $split}]
}

# ------------------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------------------
# The placement estimate times a clock wire as a straight run on M5, which
# held for short nets and not for long ones. On the landing run of commit
# 2b33eee, eleven clock nets reached loads 100 to 196 um from their driver:
# the tree builder's own level-5 nets at the west end, the SRAM buffers' feeds
# and the subtrees raised onto a level-3 net. Extracted, the level-3 net
# clknet_3_6_0 (13 loads over 160 um) brought 340 ps of slew to its far
# loads, its SRAM buffer took 183 ps, and its leaves' registers and SRAMs
# were the latest sinks of the block (478 to 492 ps against a mean of 418),
# while the tree stage had estimated the whole spread at 47 ps.
#
# Each clock net's loads farther than the limit from its driver are grouped
# (each group within half the limit of its farthest member) and fed through a
# chain of repeaters towards the group's centre. Each repeater stands at most
# the limit from the one before, on the free site nearest to the point one
# limit further along the straight line, and at least half the limit closer
# to the group, so that a chain finds its way round the SRAM columns and their
# blockages, where no cell can stand; the last stands within half the limit
# of the group's centre. Where the SRAMs wall a group in, so that no free site
# within the limit brings the chain that much closer, the last repeater
# stands at the group and its one wire crosses the SRAMs.
proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keepouts [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}

proc is_free {x y} {
  global keepouts block dbu
  set core [$block getCoreArea]
  set margin [expr {2 * $dbu}]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin} { return 0 }
  if {$y < [$core yMin] + $margin || $y > [$core yMax] - $margin} { return 0 }
  foreach box $keepouts {
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
        $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} { return 0 }
  }
  return 1
}

# The free point nearest to (x, y) within reach of (from_x, from_y) that is
# at least the given progress closer to the goal than the start, searched on
# a 1 um grid
proc free_site {x y from_x from_y goal_x goal_y reach progress} {
  global dbu
  if {[is_free $x $y]} { return [list $x $y] }
  set step $dbu
  set before [expr {[distance $from_x $from_y $goal_x $goal_y] - $progress}]
  for {set ring 1} {$ring <= 80} {incr ring} {
    set best {}
    set best_goal inf
    for {set i -$ring} {$i <= $ring} {incr i} {
      set j [expr {$ring - abs($i)}]
      foreach sign {1 -1} {
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $sign * $j * $step}]
        if {[distance $cx $cy $from_x $from_y] > $reach} continue
        set to_goal [distance $cx $cy $goal_x $goal_y]
        if {$to_goal >= $before || $to_goal >= $best_goal || ![is_free $cx $cy]} continue
        set best [list $cx $cy]
        set best_goal $to_goal
      }
    }
    if {$best ne {}} { return $best }
  }
  return {}
}

proc split_long_nets {limit} {
  global block repeater long_index dbu
  set reach [expr {$limit * $dbu}]
  set named {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend named [list [$net getName] $net] }
  }
  set chains 0
  set repeaters 0
  foreach entry [lsort -index 0 $named] {
    set net [lindex $entry 1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      set length [distance $x $y $driver_x $driver_y]
      if {$length > $reach} {
        lappend far [list $length $x $y $iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set far [lsort -real -decreasing -index 0 [lsort -index 4 $far]]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] length seed_x seed_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load length x y
        if {[distance $x $y $seed_x $seed_y] <= $reach / 2} { lappend group $load } else { lappend rest $load }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set centre_x [expr {int($sum_x / [llength $group])}]
      set centre_y [expr {int($sum_y / [llength $group])}]

      set at_x $driver_x
      set at_y $driver_y
      set sites {}
      while {[llength $sites] < 8} {
        set left [distance $at_x $at_y $centre_x $centre_y]
        if {$sites ne {} && $left <= $reach / 2} break
        if {$left <= $reach} {
          set site [free_site $centre_x $centre_y $at_x $at_y $centre_x $centre_y $reach 0]
          if {$site eq {}} { set site [list $centre_x $centre_y] }
          lappend sites $site
          break
        }
        set fraction [expr {double($reach) / $left}]
        set ideal_x [expr {int($at_x + ($centre_x - $at_x) * $fraction)}]
        set ideal_y [expr {int($at_y + ($centre_y - $at_y) * $fraction)}]
        set site [free_site $ideal_x $ideal_y $at_x $at_y $centre_x $centre_y $reach [expr {$reach / 2}]]
        if {$site eq {}} {
          # Walled in by SRAMs: one segment over them, to the group itself
          set site [free_site $centre_x $centre_y $at_x $at_y $centre_x $centre_y inf 0]
          if {$site eq {}} { error "balance: no free site for a repeater of [$net getName] near [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]" }
          lappend sites $site
          break
        }
        lappend sites $site
        lassign $site at_x at_y
      }

      set feed $net
      foreach site $sites {
        set buffer [odb::dbInst_create $block $repeater clkbuf_${::clock_stage}_long_$long_index]
        set output [odb::dbNet_create $block clknet_${::clock_stage}_long_$long_index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        set feed $output
        incr long_index
        incr repeaters
      }
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $feed
      }
      puts [format "balance  %-40s %2d loads %5.1f um away, through repeaters at %s" [$net getName] \
        [llength $group] [expr {[distance $centre_x $centre_y $driver_x $driver_y] / $dbu}] \
        [join [lmap site $sites { format (%.1f,%.1f) [expr {[lindex $site 0] / $dbu}] [expr {[lindex $site 1] / $dbu}] }] " "]]
      incr chains
    }
  }
  puts "balance  $chains groups of far clock loads fed through $repeaters repeaters, limit [format %.0f $limit] um"
  return $repeaters
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------
# Subtrees whose sinks all arrive late are fed from the net one level up.
# Raising loads the upper net, so it is done in two passes only, and only
# where the upper net's driver lies within the wire limit of the subtree,
# since a raise across the block made the long wires described above.
proc raise_late {limit} {
  global node_min node_parent sorted_arrivals dbu
  for {set pass 1} {$pass <= 2} {incr pass} {
    measure_sinks
    eval $::clock_edit_begin
    set count [llength $sorted_arrivals]
    set high  [expr {[lindex $sorted_arrivals [expr {int($count * 0.975)}]] + 15e-12}]
    set raised 0
    foreach inst [tree_nodes] {
      set parent $node_parent($inst)
      if {$node_min($inst) <= $high || $parent eq "NULL" || ![is_buffer $parent]} continue
      if {$node_min($parent) > $high} continue
      set upper [[clock_input $parent] getNet]
      set upper_driver [$upper getFirstOutput]
      if {$upper_driver eq "NULL"} continue
      set input [clock_input $inst]
      lassign [$upper_driver getAvgXY] ok upper_x upper_y
      lassign [$input getAvgXY] ok x y
      if {[distance $x $y $upper_x $upper_y] > $limit * $dbu} continue
      $input disconnect
      $input connect $upper
      incr raised
    }
    eval $::clock_edit_end
    puts [format "balance  %d subtrees above %.1f ps raised one level" $raised [expr {$high * 1e12}]]
  }
}

# Every subtree whose sinks all arrive more than the window before the latest
# sink gets a delay buffer at its input, in rounds.
proc delay_early {rounds} {
  global block node_min node_max node_parent sorted_arrivals balance_window delay_master delay_index
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[measure_sinks] <= $balance_window} break
    eval $::clock_edit_begin
    set low [expr {[lindex $sorted_arrivals end] - $balance_window}]
    set delayed 0
    foreach inst [tree_nodes] {
      set parent $node_parent($inst)
      if {$node_max($inst) >= $low} continue
      if {$parent ne "NULL" && [info exists node_max($parent)] && $node_max($parent) < $low} continue
      set input [clock_input $inst]
      set net   [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clkbuf_${::clock_stage}_delay_$delay_index]
      set delay_net [odb::dbNet_create $block clknet_${::clock_stage}_delay_$delay_index]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $input disconnect
      $input connect $delay_net
      [$buffer findITerm Y] connect $delay_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr delay_index
      incr delayed
    }
    eval $::clock_edit_end
    puts [format "balance  round %d  %d subtrees below %.1f ps delayed" $round $delayed [expr {$low * 1e12}]]
    if {$delayed == 0} break
  }
  measure_sinks
}

# ------------------------------------------------------------------------------
# Shared trunk
# ------------------------------------------------------------------------------
# The tree builder builds the clock gates' tree apart from the registers'
# tree, as it does for macros, and both start at the port. Timing between a
# register below a clock gate and one on the register tree then shares no
# clock buffer, so none of the 5% early and late derates on the two clock
# paths is taken back as clock reconvergence pessimism. On the landing run of
# commit c5375cf (extracted, SS), the worst setup path ran from a walker
# register on the register tree (clock 482.2 ps late) to an issue-stage
# register below its clock gate (410.6 ps early), with 0.0 ps of
# reconvergence credit: of its -31.8 ps, about 45 ps were the derates on two
# clock paths of 450 ps that met only at the port. The gates' tree also had
# its own 130-um wire from the port, parallel to the register trunk, and three
# delay buffers at its root that balancing had added.
#
# The gates' tree therefore joins the register trunk (the single-fanout chain
# from the port to the register tree's first branching) where the trunk passes
# its root: the deepest element of the root's own single-fanout chain that
# has a trunk load within a quarter of the wire limit and no later than its
# own input arrival (with a tolerance of 10 ps) is fed from that trunk net,
# and the delay buffers ahead of it go. Arrivals stay about the same, and the
# two trees then share the trunk up to that point.
proc single_chain {inst} {
  set chain [list $inst]
  while {1} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} break
    lappend chain $inst
  }
  return $chain
}

proc sinks_below {inst} {
  set count 0
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 1 }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_buffer $load]} { incr count [sinks_below $load] } else { incr count }
  }
  return $count
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return {} }
  return [expr {[get_property $pin arrival_max_rise] * 1e-12}]
}

proc join_trunk {limit} {
  global block dbu
  eval $::clock_parasitics
  set port_net [[$block findBTerm clk_core] getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![is_buffer [$iterm getInst]]} {
      puts "balance  trunk not joined: [[$iterm getInst] getName] on the port net is no buffer"
      return 0
    }
    lappend roots [list [sinks_below [$iterm getInst]] [[$iterm getInst] getName] [$iterm getInst]]
  }
  if {[llength $roots] != 2} {
    puts "balance  trunk not joined: the port net has [llength $roots] buffer loads, not two"
    return 0
  }
  set roots [lsort -integer -decreasing -index 0 [lsort -index 1 $roots]]
  set trunk  [single_chain [lindex $roots 0 2]]
  set branch [single_chain [lindex $roots 1 2]]

  # Trunk nets, each with its load's place and arrival
  set taps {}
  foreach inst $trunk {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net $x $y [pin_arrival $iterm] [[$iterm getInst] getName]]
    }
  }

  set reach [expr {$limit * $dbu / 4}]
  for {set index [expr {[llength $branch] - 1}]} {$index >= 0} {incr index -1} {
    set inst  [lindex $branch $index]
    set input [$inst findITerm A]
    set need  [pin_arrival $input]
    lassign [$input getAvgXY] ok x y
    set best {}
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {$arrival eq {} || [distance $x $y $tap_x $tap_y] > $reach} continue
      if {$arrival > $need + 10e-12} continue
      if {$best eq {} || $arrival > [lindex $best 3]} { set best $tap }
    }
    if {$best eq {}} continue

    lassign $best net tap_x tap_y arrival load
    $input disconnect
    $input connect $net
    set removed {}
    foreach ahead [lrange $branch 0 [expr {$index - 1}]] {
      lappend removed [$ahead getName]
      set output [[$ahead findITerm Y] getNet]
      foreach iterm [$ahead getITerms] { $iterm disconnect }
      odb::dbInst_destroy $ahead
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    puts [format "balance  trunk joined: %s (input %.1f ps) fed from %s beside %s (%.1f ps), %d buffers ahead of it removed: %s" \
      [$inst getName] [expr {$need * 1e12}] [$net getName] $load [expr {$arrival * 1e12}] [llength $removed] [join $removed " "]]
    eval $::clock_edit_end
    return 1
  }
  puts "balance  trunk not joined: no trunk load within [format %.0f [expr {$limit / 4}]] um of the clock gates' root chain arrives in time"
  return 0
}
