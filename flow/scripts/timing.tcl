# ==============================================================================
# timing.tcl : timing summary line of the routing stages
# ==============================================================================

# Parasitics must be set beforehand. The line is the one that runs/ quotes.
proc timing_summary {label} {
  global start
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

# Extracted parasitics, one SPEF for both corners, since ASAP7 has one set of
# extraction rules. The port budgets take as reference the register whose
# clock arrives nearest the mean, so the constraints are read again once the
# extracted wires are in, as sign-off reads them.
proc extract_to {spef} {
  global tech
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech/rcx_patterns.rules
  write_spef $spef
}

proc read_extracted_spef {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
}

proc read_extracted {spef} {
  extract_to $spef
  read_extracted_spef $spef
}
