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

# Pins and places of every signal net, to find the nets that repair touches
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
read_extracted $build/eco_before.spef
timing_summary routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Repair sees extracted wires on the nets that it does not touch. The cells
# around a change move only as far as legalisation needs.
set before [net_pins]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 3
detailed_placement
set after [net_pins]

# A net whose pins changed or moved loses its wires, and the incremental
# global route and the detailed router route it again.
set rerouted 0
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco  $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

detailed_route \
  -output_drc  $reports/eco_drc.rpt \
  -output_maze $build/logs/eco_maze.log \
  -verbose 1

save_stage eco

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------
read_extracted $build/eco_after.spef
timing_summary eco
report_design_area
