# ==============================================================================
# route.tcl : global route, repair and antenna repair (detailed route: droute.tcl)
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage cts 1

set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals use M2 to M7 and clocks M4 to M7 (settings.tcl), and nothing lies
# above M7. Overflow stops the stage, and the database is kept for the
# congestion report.
pin_access
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  save_stage route_failed
  error $message
}

estimate_parasitics -global_routing
timing_summary global

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------
# The clock gates are dont-touch for setup repair alone (settings.tcl).
clock_gates_kept 0
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
clock_gates_kept 1
repair_timing -setup -repair_tns 100
clock_gates_kept 0
repair_timing -hold -hold_margin 5
clock_gates_kept 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
timing_summary repaired

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so both commands are expected
# to find nothing. They run so that a changed LEF is caught here.
check_antennas -report_file $reports/route_antennas_global.txt
repair_antennas -iterations 5 -ratio_margin 30

# ------------------------------------------------------------------------------
# Hand-over to detailed routing
# ------------------------------------------------------------------------------
# Detailed routing runs in a session of its own from the saved database
# (droute.tcl). Run in this session, after global routing and repair, it did
# not repeat: the landing runs land10 and land11 wrote identical groute
# databases (same DEF, same guides, same preferred access points) and routed
# them differently from the first pass on (12,386 against 12,389 violations
# at 30%), while two sessions that each read land11's groute.odb agreed
# (runs/closure_9.rst, section 1).
save_stage groute
