# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage route 1

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
read_extracted $build/eco_before.spef
timing_summary routed

# ------------------------------------------------------------------------------
# Late clock leaves
# ------------------------------------------------------------------------------
# The tree is balanced on estimated wires. Routed, the leaf of the core reset
# synchronizer at the west edge arrived 22 ps after every other sink at SS, so
# a leaf buffer whose sinks all arrive more than 70 ps after the earliest sink
# is fed from the net one level up.
set sinks    [all_registers -clock clk_core -edge_triggered -clock_pins]
set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
set earliest [tcl::mathfunc::min {*}$arrivals]
set leaf_earliest [dict create]
foreach pin $sinks arrival $arrivals {
  set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if {![dict exists $leaf_earliest $leaf] || $arrival < [dict get $leaf_earliest $leaf]} {
    dict set leaf_earliest $leaf $arrival
  }
}
dict for {leaf arrival} $leaf_earliest {
  if {$arrival - $earliest <= 70.0 || ![string match BUFx* [[$leaf getMaster] getName]]} continue
  set input  [$leaf findITerm A]
  set parent [[[$input getNet] getFirstOutput] getInst]
  if {![string match BUFx* [[$parent getMaster] getName]]} continue
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
  puts [format "eco  %s fed from above, its sinks %.1f ps after the earliest" [$leaf getName] [expr {$arrival - $earliest}]]
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
# Routed, 293 clock pins had more than the 60 ps of slew allowed at TT: the
# registers of a few stash gates, with 16 to 24 sinks on one leaf, and the
# SRAMs, whose buffers stood up to 110 um from their pins. Every leaf buffer
# whose sinks see more than 55 ps at SS becomes a BUFx24, and an SRAM buffer
# moves to its clock pin.
set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set slew_fixed [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 55.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf  [[[$iterm getNet] getFirstOutput] getInst]
  if {[dict exists $slew_fixed $leaf]} continue
  dict set slew_fixed $leaf 1
  if {[string match clkbuf_macro_* [$leaf getName]]} {
    lassign [$iterm getAvgXY] found x y
    $leaf setLocation $x $y
    puts "eco  [$leaf getName] moved to [[$iterm getInst] getName]"
  } elseif {[string match BUFx12* [[$leaf getMaster] getName]]} {
    $leaf swapMaster $strong_buffer
    puts "eco  [$leaf getName] made a BUFx24"
  }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# test_mode is held constant in both modes, so timing gives its net no slew,
# and neither buffer_ports nor repair_design touched it: routed, it reached its
# loads with 0.84 ns of slew. Two scan inputs also reached logic with no
# buffer between. Every input port that drives more than one buffer gets one.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_reg}} continue
  set net   [$bterm getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set name   [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set output [odb::dbNet_create $block port_net_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "eco  buffer on [$bterm getName]"
}
detailed_placement

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# The resizer builds its trees of changed nets from global routes. Those of a
# routed database read back from disk do not serve (RSZ-0074, or a crash in
# GlobalRouter::addDirtyNet without them), global routing skips nets that
# have wires, and repair_design stops on extracted parasitics (EST-0104). The
# wires are therefore removed, and the design is routed globally afresh and
# repaired on global-route parasitics.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
puts "eco  wires of $removed nets removed"
global_route -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
timing_summary global

# test_mode is released from case analysis while slew and load are repaired
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Repair and detailed route
# ------------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
# Extracted, hold at FF read up to 29 ps worse than on global-route
# parasitics. A margin of 30 ps made 9,320 endpoints fail, nearly every scan
# input, and repair ran for over half an hour without ending, so the margin
# stays at 5 ps and the rest is left to the sign-off figures.
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
global_connect

detailed_route \
  -output_drc  $reports/eco_drc.rpt \
  -output_maze $build/logs/eco_maze.log \
  -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco  $unrouted signal nets without wires"

save_stage eco

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------
read_extracted $build/eco_after.spef
timing_summary eco
report_design_area
