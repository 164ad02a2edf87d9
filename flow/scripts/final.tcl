# ==============================================================================
# final.tcl : fill, final checks, views and GDS
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage trim 1

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already on M1. Each Vt needs its own, to match the implant
# of the cells beside the gap.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/final_antennas.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
read_extracted $build/final.spef
timing_summary extracted

foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout reads the LEFs relative to the DEF's folder, so the run-time .lyt is
# written beside final.def. The SRAM views are abstracts with no layout.
set lyt $build/final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $tech/KLayout/asap7.lyt --output $lyt --reference-dir $build \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr

set cell_gds [glob $tech/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build/final.def -rd in_files=$cell_gds \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

