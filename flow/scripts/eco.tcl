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
# Clock-pin slew
# ------------------------------------------------------------------------------
# Routed, 293 clock pins had more than the 60 ps of slew allowed at TT, most of
# them the registers of stash gates with 16 to 24 sinks on one leaf. Every
# such leaf buffer whose sinks see more than 55 ps at SS becomes a BUFx24.
# Moving the SRAMs' leaf buffers to their pins and feeding late leaves from one
# level up were tried in an earlier run of this stage, and both made the
# SRAMs and the west-edge leaves later, so the tree is otherwise left alone.
set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set slew_fixed [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 55.0} continue
  set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if {[dict exists $slew_fixed $leaf]} continue
  dict set slew_fixed $leaf 1
  if {[string match BUFx12* [[$leaf getMaster] getName]]} {
    $leaf swapMaster $strong_buffer
    puts "eco  [$leaf getName] made a BUFx24"
  }
}

# ------------------------------------------------------------------------------
# Reset delay chains
# ------------------------------------------------------------------------------
# In mode shift test_mode hands each reset pin straight to its domain, and the
# tester moves it with no delay after the edge. The routed block missed removal
# at the core reset synchronizer by 110 ps at every corner, hold at the core
# clear register by 68 ps at FF, and removal at the register-side
# synchronizer by 21 ps, and the flow times mode func only. Each reset pin's
# sequential loads therefore get a chain of delay cells (HB4xp67 34 ps at FF
# and 70 ps at SS, HB2xp67 about half). In mode func the chains lie on the
# asynchronous assertion paths, bounded by one clk_core period. Four HB4xp67
# behind rst_core_n left 39 ps of removal at FF in shift but missed that
# bound by 4 ps at SS, so its last cell is an HB2xp67.
set delay_index 0

proc reset_loads {port} {
  global block
  set loads {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc delay_chain {pins cells} {
  global block delay_index
  set net [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  foreach pin $pins { $pin disconnect }
  foreach cell $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master reset_delay_$delay_index]
    set output [odb::dbNet_create $block reset_delay_net_$delay_index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr delay_index
  }
  foreach pin $pins { $pin connect $net }
}

# The core clear register takes the core reset through a mux, and the gate on
# the reset pin's side joins the synchronizers' chain.
set clear_fanin [dict create]
foreach pin [get_fanin -to [get_pins {u_core.u_clear.local_reset$_DFF_P_/D}] -flat -trace_arcs all] {
  dict set clear_fanin [get_full_name $pin] 1
}
if {[dict size $clear_fanin] < 2} { error "eco: no fan-in found at the core clear register" }
set chains {
  rst_core_n {HB4xp67 HB4xp67 HB4xp67 HB2xp67}
  rst_reg_n  {HB4xp67 HB4xp67}
}
foreach {port cells} $chains {
  set pins {}
  set gates 0
  foreach iterm [reset_loads $port] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
      lappend pins $iterm
    } elseif {[dict exists $clear_fanin $name]} {
      lappend pins $iterm
      incr gates
    }
  }
  if {[llength $pins] - $gates < 2} { error "eco: no reset synchronizer found behind $port" }
  if {$port eq "rst_core_n" && $gates != 1} { error "eco: $gates gates found ahead of the core clear register" }
  delay_chain $pins $cells
  puts "eco  $port: [join $cells {, }] ahead of [llength $pins] pins"
}

# global_connect leaves dont_touch cells alone, so the chains get their
# supplies before they are fixed against repair.
global_connect
set_dont_touch [get_cells reset_delay_*]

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
# Extracted, 160 data pins still had up to 540 ps of slew after a plain
# repair_design on these parasitics, so slew gets a 30% margin and load 20%.
# With 40%, hold repair stopped after 22 buffers (RSZ-0064).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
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

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$unpowered ne {}} {
  error "eco: [llength $unpowered] supply pins on no net: [lrange $unpowered 0 9]"
}

save_stage eco

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------
read_extracted $build/eco_after.spef
timing_summary eco
report_design_area
