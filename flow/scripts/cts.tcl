# ==============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage place 1

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
set start   [clock seconds]

proc timing_summary {label} {
  global start
  estimate_parasitics -placement
  set setup_slow [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_fast [sta::worst_slack_scene [sta::find_scene fast] max]
  set hold_slow  [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast  [sta::worst_slack_scene [sta::find_scene fast] min]
  set tns_slow   [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set tns_hold   [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]
  puts [format "timing  %-10s %5.1f min  setup WNS %7.1f ps TNS %9.1f ps (slow) %7.1f ps (fast)  hold WNS %7.1f ps (slow) %7.1f ps TNS %8.1f ps (fast)" \
    $label [expr {([clock seconds] - $start) / 60.0}] \
    [expr {$setup_slow * 1e12}] [expr {$tns_slow * 1e12}] [expr {$setup_fast * 1e12}] \
    [expr {$hold_slow * 1e12}] [expr {$hold_fast * 1e12}] [expr {$tns_hold * 1e12}]]
}

proc clock_report {label} {
  global reports
  set file $reports/cts_clocks.txt
  foreach scene {slow fast} {
    puts "clock  $label $scene"
    tee -file $file -append "puts {== $label $scene}"
    tee -file $file -append "report_clock_latency -scenes $scene -digits 1"
    tee -file $file -append "report_clock_skew -setup -scenes $scene -digits 1"
    tee -file $file -append "report_clock_skew -hold -scenes $scene -digits 1"
  }
}

file delete $reports/cts_clocks.txt

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Left on clk_core, the 13 SRAMs get a macro tree of their own that is balanced
# apart from the registers, and hold repair then pays for the offset. Their
# clock pins come off the net here and join the register tree once it is built.
set clock_net [$block findNet clk_core]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend macro_clocks $iterm
  $iterm disconnect
}
puts "cts  [llength $macro_clocks] macro clock pins taken off clk_core"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 and
# above, where a wire has 19.
set_wire_rc -clock -layer M5

repair_clock_inverters

# Without the non-default rules, repair_timing after the tree stops with ODB-0445.
clock_tree_synthesis \
  -buf_list        {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf        BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr       none

# ------------------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, placed beside the ungated leaf buffer
# nearest to its clock pin, which drives the 40 to 110 um of wire to the pin.
# That wire costs about one buffer stage, so the buffer is fed from one level
# above the leaf buffer's input. A leaf behind a clock gate never feeds a macro.
proc ungated {net clock_net} {
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
  set buffer [$driver getInst]
  if {[dict exists $leaf_buffers $buffer] || ![ungated $net $clock_net]} continue
  lassign [$buffer getLocation] x y
  set feed [[$buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  dict set leaf_buffers $buffer [list $x $y $feed]
}
puts "cts  [dict size $leaf_buffers] ungated leaf buffers on clk_core"

set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] ok macro_x macro_y
  set best_distance inf
  dict for {buffer place} $leaf_buffers {
    lassign $place x y net
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set parent $net
      set site [list $x $y]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
  puts [format "cts  %-44s from %-28s %6.1f um" [[$iterm getInst] getName]/clk [$parent getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}

# ------------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------------
# The tree builder leaves clk_core spread over about 140 ps at SS: the west
# branch has one more stage, the subtrees below some clock gates run deeper,
# and the SRAM buffers differ in wire. The sinks' arrival at SS is measured,
# and the few subtrees whose sinks all arrive late are fed from the net one
# level up. Raising loads the upper net, so it is done in two passes only.
# Then, in rounds, every subtree whose sinks all arrive more than the window
# before the latest sink gets a delay buffer at its input.
set balance_window 45e-12
set delay_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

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

set delay_index 0

# Sink arrivals at SS, and the earliest and latest sink below each tree node
proc measure_sinks {} {
  global node_min node_max node_parent sorted_arrivals
  estimate_parasitics -placement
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

# Late subtrees, in two passes: fed from the net one level up
for {set pass 1} {$pass <= 2} {incr pass} {
  measure_sinks
  set count [llength $sorted_arrivals]
  set high  [expr {[lindex $sorted_arrivals [expr {int($count * 0.975)}]] + 15e-12}]
  set raised 0
  foreach inst [array names node_min] {
    set parent $node_parent($inst)
    if {$node_min($inst) <= $high || $parent eq "NULL" || ![is_buffer $parent]} continue
    if {$node_min($parent) > $high} continue
    set upper [[clock_input $parent] getNet]
    if {[$upper getFirstOutput] eq "NULL"} continue
    set input [clock_input $inst]
    $input disconnect
    $input connect $upper
    incr raised
  }
  puts [format "balance  %d subtrees above %.1f ps raised one level" $raised [expr {$high * 1e12}]]
}

# Early subtrees, in rounds: one delay buffer each at their input
for {set round 1} {$round <= 8} {incr round} {
  if {[measure_sinks] <= $balance_window} break
  set low [expr {[lindex $sorted_arrivals end] - $balance_window}]
  set delayed 0
  foreach inst [array names node_min] {
    set parent $node_parent($inst)
    if {$node_max($inst) >= $low} continue
    if {$parent ne "NULL" && [info exists node_max($parent)] && $node_max($parent) < $low} continue
    set input [clock_input $inst]
    set net   [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_index]
    set delay_net [odb::dbNet_create $block clknet_delay_$delay_index]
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
  puts [format "balance  round %d  %d subtrees below %.1f ps delayed" $round $delayed [expr {$low * 1e12}]]
  detailed_placement
}
measure_sinks

detailed_placement
global_connect
save_stage tree

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the SDC
# can only find once the tree exists.
set ::clock_tree_built 1
read_constraints

clock_report tree
timing_summary tree

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
# Setup lost about 95 ps from estimated to global-route parasitics on the
# first pass, so setup is repaired with 30 ps to spare. The SDC's hold
# uncertainty is 8 ps, and 5 ps more covers the same change for hold.
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement
global_connect

clock_report repaired
timing_summary repaired
save_stage cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
