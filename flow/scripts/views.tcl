# ==============================================================================
# views.tcl : hand-off views of the finished block
# ==============================================================================

# settings.tcl fixes the stages' thread count. Views do not depend on it, so
# this script keeps the count that openroad was started with.
set threads_given [ord::thread_count]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads_given

if {[info exists ::env(IVY_VIEWS)]} {
  set views $::env(IVY_VIEWS)
} else {
  set views [file join [file dirname $build] views]
}
file mkdir $views
set database $build/final.odb
if {![file isfile $database]} { error "views: $database not found" }

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# Each corner gets a session of its own with only its Liberty loaded. With
# several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output. The macros' typical view serves every corner.
if {[info exists ::env(IVY_VIEWS_CORNER)]} {
  set corner $::env(IVY_VIEWS_CORNER)
  switch -- $corner {
    slow    { set libs [dict get $corner_libs slow] }
    fast    { set libs [dict get $corner_libs fast] }
    typical { set libs [string map {_SS_ _TT_} [dict get $corner_libs slow]] }
    default { error "views: unknown corner $corner" }
  }
  foreach lib [concat $libs $macro_libs] {
    if {![file isfile $lib]} { error "views: $lib not found" }
  }

  source $tech/liberty_suppressions.tcl
  foreach lib [concat $libs $macro_libs] { read_liberty $lib }
  read_db $database
  set_parasitics

  # The model is written without the input drivers, since write_timing_model
  # would count the clock port's driver into every arc (25 ps on ASAP7), and
  # the level above brings its own. The session reads a copy of the
  # constraints without set_driving_cell, in functional mode (scan_en at 0).
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  foreach sdc $sdc_files {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    set copy $views/[file rootname [file tail $sdc]]_no_driver_$corner.sdc
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    puts "views  $corner: $sdc read without its $removed set_driving_cell line(s)"
    read_sdc $copy
    file delete $copy
  }

  read_spef $views/ivy_sft.spef
  write_timing_model -library_name ivy_sft_$corner -cell_name $top $views/ivy_sft_$corner.lib
  puts "views  $corner: $views/ivy_sft_$corner.lib"
  exit
}

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
load_stage final 1
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $views/ivy_sft.lef

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/ivy_sft.v

# The block's own functional constraints, driving cell included, resolved to
# plain numbers so that nothing outside the file is needed to read them.
write_sdc -no_timestamp $views/ivy_sft.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The final stage's SPEF is taken as it is. Without one, a routed database is
# extracted, and an unrouted one (a test on an earlier stage) gets parasitics
# estimated as the clock-tree stage does, which is announced.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file isfile $build/final.spef]} {
  file copy -force $build/final.spef $views/ivy_sft.spef
  puts "views  parasitics: $build/final.spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech/rcx_patterns.rules
  write_spef $views/ivy_sft.spef
  puts "views  parasitics: extracted from $database"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $views/ivy_sft.spef

  # The estimate comes in one file a corner (ivy_sft_slow.spef and
  # ivy_sft_fast.spef). Both corners share the wire RC, so one is kept.
  if {[catch {exec cmp -s $views/ivy_sft_slow.spef $views/ivy_sft_fast.spef}]} {
    error "views: the corners' estimated SPEF files differ"
  }
  file rename -force $views/ivy_sft_slow.spef $views/ivy_sft.spef
  file delete $views/ivy_sft_fast.spef
  puts "views  note: $database is not routed, so ivy_sft.spef holds parasitics estimated from placement"
}
if {![file isfile $views/ivy_sft.spef]} { error "views: no SPEF written" }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
set missing {}
if {[file isfile $build/final.gds]} {
  file copy -force $build/final.gds $views/ivy_sft.gds
} else {
  file delete $views/ivy_sft.gds
  lappend missing "ivy_sft.gds ($build/final.gds not found)"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
foreach corner {slow typical fast} {
  file delete $views/ivy_sft_$corner.lib
  set ::env(IVY_VIEWS_CORNER) $corner
  if {[catch {exec openroad -no_init -exit -threads $threads_given [info script] >@ stdout 2>@ stderr} message]} {
    puts "views  $corner: $message"
  }
  unset ::env(IVY_VIEWS_CORNER)
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
foreach name {ivy_sft.lef ivy_sft_slow.lib ivy_sft_typical.lib ivy_sft_fast.lib
              ivy_sft.v ivy_sft.spef ivy_sft.gds ivy_sft.sdc} {
  set file $views/$name
  if {[file isfile $file] && [file size $file] > 0} {
    puts [format "views  %-20s %12d bytes" $name [file size $file]]
  } elseif {[lsearch -glob $missing "$name *"] < 0} {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "views: not written: [join $missing {, }]"
}
