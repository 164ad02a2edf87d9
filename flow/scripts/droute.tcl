# ==============================================================================
# droute.tcl : detailed route of a globally routed block, in a session of its own
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The route stage (input groute, output route) and each round of the ECO stage
# (input eco_<round>_guided, output eco_<round> or eco) end here. The session
# reads nothing but the saved database: detailed routing that ran in the
# session of global routing and repair did not repeat from identical guides
# (route.tcl), and two sessions that read the same database agreed.
set input  $::env(IVY_DROUTE_INPUT)
set output $::env(IVY_DROUTE_OUTPUT)
set label  $::env(IVY_DROUTE_LABEL)
puts "droute  $label: from $input to $output"

set ::clock_tree_built 1
load_stage $input 1

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

detailed_route \
  -output_drc  $reports/${label}_drc.rpt \
  -output_maze $build/logs/${label}_maze.log \
  -verbose 1

check_antennas -report_file $reports/${label}_antennas.txt

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "droute  $unrouted signal nets without wires"
save_stage $output
if {$unrouted > 0} { error "droute: $unrouted signal nets without wires" }

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$unpowered ne {}} {
  error "droute: [llength $unpowered] supply pins on no net: [lrange $unpowered 0 9]"
}

# ------------------------------------------------------------------------------
# Timing on the extracted block
# ------------------------------------------------------------------------------
# The database is saved above, ahead of the extraction.
read_extracted $build/${label}_after.spef
timing_summary $label
puts [format "droute  extracted: %d slew and %d load violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_design_area
