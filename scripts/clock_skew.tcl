# ==============================================================================
# clock_skew.tcl : clk_core skew over flip-flops and SRAMs
# ==============================================================================

# Runs in openroad on the database named by CLOCK_SKEW_INPUT, with the SPEF
# named by CLOCK_SKEW_SPEF where there is one.

set clock       clk_core
set limit       80.0
set macro_count 13
set listed      15

proc fail {text} {
  puts "clock_skew  FAIL $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]

if {![info exists ::env(CLOCK_SKEW_INPUT)]} { fail "CLOCK_SKEW_INPUT names no database" }
set input [file normalize $::env(CLOCK_SKEW_INPUT)]
if {![file isfile $input]} { fail "$input not found" }

set spef {}
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  set spef [file normalize $::env(CLOCK_SKEW_SPEF)]
  if {![file isfile $spef]} { fail "$spef not found" }
}

# A raised limit serves only to show the check passing on a database that
# misses the target. It is printed with every verdict, so that such a pass
# cannot be taken for the real one.
set limit_note ""
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  if {![string is double -strict $::env(CLOCK_SKEW_LIMIT_PS)]} { fail "CLOCK_SKEW_LIMIT_PS is not a number" }
  set limit $::env(CLOCK_SKEW_LIMIT_PS)
  set limit_note " (raised by CLOCK_SKEW_LIMIT_PS, target 80 ps)"
}

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
if {![info exists ::env(IVY_TECH)]}  { set ::env(IVY_TECH)  $root/build/tech7 }
if {![info exists ::env(IVY_SDC)]}   { set ::env(IVY_SDC)   $root/flow/constraints/ivy_sft_func.sdc }
if {![info exists ::env(IVY_BUILD)]} { set ::env(IVY_BUILD) [file dirname $input] }

# settings.tcl fixes the stages' thread count. A check keeps the count that
# openroad was started with.
set threads_given [ord::thread_count]
source $root/flow/scripts/settings.tcl
set_thread_count $threads_given

if {[catch read_timing message]} { fail "Liberty: $message" }
if {[catch {read_db $input} message]} { fail "read_db $input: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$input holds no block" }
set dbu [$block getDbUnitsPerMicron]
puts "clock_skew  read $input"

set_parasitics
set ::clock_tree_built 1
if {[catch read_constraints message]} { fail "constraints: $message" }
if {[get_clocks -quiet $clock] eq ""} { fail "no clock $clock in $::env(IVY_SDC)" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The estimate takes the clock wires as M5, as the tree was built, in place of
# the platform's 51 ohm/um.
if {$spef ne ""} {
  foreach corner {slow fast} {
    if {[catch {read_spef -corner $corner $spef} message]} { fail "read_spef $spef: $message" }
  }
  puts "clock_skew  parasitics from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_skew  note: no SPEF given (CLOCK_SKEW_SPEF), parasitics estimated from placement"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# The clock net is traced through buffers, inverters and clock gates. Every
# load that is none of these must be a register's clock pin. Clock gates are
# passed through, not counted.
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

set root_term [$block findBTerm $clock]
if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} { fail "no net on port $clock" }
set pending [list [get_nets [[$root_term getNet] getName]]]
set traced  [dict create]
set sinks   {}
set strays  {}
set gates   0
set repeaters 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $traced [get_full_name $net]]} continue
  dict set traced [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $register_pins $name]} {
      lappend sinks $pin
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      incr repeaters
    } elseif {[get_property $inst is_clock_gate]} {
      incr gates
    } else {
      lappend strays $name
      continue
    }
    # The tree builder's dummy loads (clkload*) have open outputs.
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ni {"" NULL}} { lappend pending $next }
    }
  }
}

set macros 0
foreach pin $sinks {
  if {[[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} { incr macros }
}
set flops [expr {[llength $sinks] - $macros}]
set expected [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
puts [format "clock_skew  %s tree: %d sinks (%d flip-flops, %d SRAMs), %d buffers and inverters, %d clock gates" \
        $clock [llength $sinks] $flops $macros $repeaters $gates]

set problems {}
if {[llength $sinks] == 0} { fail "no sink found on $clock" }
if {$strays ne {}} {
  lappend problems "[llength $strays] loads on the $clock tree that are neither register, buffer nor clock gate, such as [lrange $strays 0 2]"
}
if {$macros != $macro_count} {
  lappend problems "$macros SRAM clock pins on $clock, expected $macro_count"
}
if {[llength $sinks] != $expected} {
  lappend problems "[llength $sinks] sinks traced, but STA clocks $expected registers by $clock"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Skew is taken between late arrivals of the rising edge, derates included.
# The spread from the earliest early arrival, which report_clock_latency calls
# skew, also holds the 5% derate between early and late, and is printed too.
# A pin's arrival property is the worst over both scenes, so the text of
# report_arrival is read back for each scene instead.
set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set sink_sites {}
foreach pin $sinks {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  set net [get_nets -quiet -of_objects $pin]
  dict set sink_sites $pin [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                                 [expr {$net eq "" ? "-" : [get_full_name $net]}]]
}

set verdicts {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set arrivals {}
  set early_arrivals {}
  set missing {}
  foreach pin $sinks {
    sta::redirect_string_begin
    sta::report_arrival_wrt_clks $pin $scene 0 3
    set text [sta::redirect_string_end]
    if {[regexp -line "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]
        || [regexp -line "^\\($clock v\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [expr {$late * $ps_per_unit}] $pin]
      lappend early_arrivals [expr {$early * $ps_per_unit}]
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  if {$missing ne {}} {
    lappend problems "$corner: [llength $missing] sinks without a rising $clock arrival, such as [lrange $missing 0 2]"
  }
  if {$arrivals eq {}} { fail "$corner: no $clock arrival at any sink" }

  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest   [lindex $arrivals end 0]
  set skew     [expr {$latest - $earliest}]
  set verdict  [expr {$skew <= $limit && [llength $arrivals] == $expected ? "PASS" : "FAIL"}]
  lappend verdicts $corner $verdict $skew [llength $arrivals]
  puts [format "clock_skew  %-4s min %6.1f ps  max %6.1f ps  skew %6.1f ps  sinks %d of %d  %s, limit %.0f ps%s" \
          $corner $earliest $latest $skew [llength $arrivals] $expected $verdict $limit $limit_note]
  set earliest_early [tcl::mathfunc::min {*}$early_arrivals]
  puts [format "clock_skew  %-4s earliest early arrival %6.1f ps, %6.1f ps below the latest late one (not judged)" \
          $corner $earliest_early [expr {$latest - $earliest_early}]]

  foreach {label range} [list latest [lreverse [lrange $arrivals end-[expr {$listed - 1}] end]] \
                              earliest [lrange $arrivals 0 [expr {$listed - 1}]]] {
    foreach entry $range {
      lassign $entry arrival pin
      lassign [dict get $sink_sites $pin] x y net
      puts [format "clock_skew  %-4s %-8s %6.1f ps  (%7.2f, %7.2f) um  %-28s %s" \
              $corner $label $arrival $x $y $net [get_full_name $pin]]
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach {corner verdict skew count} $verdicts {
  if {$verdict eq "FAIL" && $skew > $limit} {
    lappend problems [format "%s skew %.1f ps above %.0f ps" $corner $skew $limit]
  }
}
if {$problems ne {}} {
  foreach problem $problems { puts "clock_skew  FAIL $problem" }
  exit 1
}
puts [format "clock_skew  PASS %s skew %s within %.0f ps%s" $clock \
        [join [lmap {corner verdict skew count} $verdicts {format "%.1f ps (%s)" $skew $corner}] ", "] \
        $limit $limit_note]
