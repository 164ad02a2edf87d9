# ==============================================================================
# eco.tcl : timing repair on extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The stage runs in rounds, each in a session of its own (the Makefile's
# ECO_ROUNDS): round 1 starts from the routed block and each later round from
# the one before. The last round repairs hold with a wider margin (below).
# ECO_FIRST_ROUND in the Makefile resumes at a later round from the database
# that the round before it wrote. A round here ends with the changed nets
# routed globally (eco_<round>_guided.odb); droute.tcl routes that in detail
# in a session of its own and writes the round's output.
set round  $::env(IVY_ECO_ROUND)
set rounds $::env(IVY_ECO_ROUNDS)
set eco_input  [expr {$round == 1 ? "route" : "eco_[expr {$round - 1}]"}]
set eco_output [expr {$round == $rounds ? "eco" : "eco_$round"}]
puts "eco  round $round of $rounds, from $eco_input to $eco_output"

set ::clock_tree_built 1
load_stage $eco_input 1

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# Repair starts from the extracted wires. A net whose pins changed or moved
# since then is timed on a placement estimate, and loses its wires so
# that the incremental router takes it up again. Cells that kept their master
# stay where they are.
proc net_signature {net {with_master 1}} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
    if {$with_master} { append pin /[[$inst getMaster] getName] }
    lappend signature $pin
  }
  foreach bterm [$net getBTerms] { lappend signature [$bterm getName] }
  return [lsort $signature]
}

proc take_snapshot {} {
  global block signatures places masters
  set signatures [dict create]
  set places [dict create]
  set masters [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
    dict set places [$net getName] [net_signature $net 0]
  }
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc changed_nets {} {
  global block signatures
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    lappend changed $net
  }
  return $changed
}

proc legalize {} {
  global block masters
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc unguided_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[llength [$net getGuides]] == 0} { incr count }
  }
  return $count
}

# Incremental global routing takes up only the nets that its callbacks saw
# change, so it is started before the first edit. A buffer added before the
# start got no guides, and reconnecting a pin afterwards did not mark its net
# (run grt, four test nets on the landing run's routed block): that left the
# landing run's 721 nets without guides. The changed nets are routed
# globally again and the others keep their guides.
proc route_changes {} {
  global block build reports
  puts "eco  [llength [changed_nets]] nets changed"
  global_route -end_incremental -congestion_report_file $reports/eco_${::round}_congestion.rpt
  set unguided [unguided_nets]
  if {$unguided > 0} { error "eco: $unguided nets without guides after incremental global routing" }
  global_connect
  save_stage eco_${::round}_guided
}

# ------------------------------------------------------------------------------
# The extraction kept through repair
# ------------------------------------------------------------------------------
# Repair gives a net a placement estimate in place of its extracted wire as
# soon as it resizes or swaps the threshold voltage of any cell on it, even
# where no pin moves, and on the nets that route slowly the estimate is much
# faster. In round 2 of the landing run of commit e8edb12, the path from
# dec_ready through the 88-load net net20880 read -23.7 ps extracted before
# repair, with 55.8 ps of wire and 171.5 ps of slew at its far load
# _59328_/A2 (the driver's own slew is 57.5 ps); repair changed no cell on
# the path, reported every endpoint at +20.2 ps or more, and the path read
# -10.9 ps once routed, with the same cells and 15.5 fF of wire on the net
# in both extractions (run diag2). A repair_timing that finds nothing to do
# leaves the extraction in place (run diag2), so it is the edits that put
# nets on the estimate. Run again with the extraction read back on every net
# whose pins had not moved, the same repaired block read -23.4 ps of setup
# and -13.1 ps of hold at FF where repair had reported +20.2 and +15.0 ps,
# and two more passes of repair_timing each reported +20 ps again and left
# -23.3 and -21.6 ps on extraction (run e10).
#
# The repair therefore runs in passes. After each, every net whose pins stand
# where they stood when routed (whatever masters its cells now have) gets its
# extracted wire back and the changed nets keep their estimate; the cells on
# the paths still under the setup margin in that view then take their SLVT
# twins (swap_on_extraction), the extraction is read back once more, and the
# next pass repairs what is left.
proc write_kept_spef {spef kept out} {
  set stream [open $spef]
  fconfigure $stream -translation binary
  set text [read $stream]
  close $stream
  set map_start [string first "\n*NAME_MAP\n" $text]
  set first [string first "\n*D_NET " $text]
  if {$map_start < 0 || $first < 0} { error "eco: no name map or no nets in $spef" }
  set names [dict create]
  foreach line [split [string range $text $map_start $first] \n] {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    }
  }
  set output [open $out w]
  fconfigure $output -translation binary
  puts -nonewline $output [string range $text 0 $first]
  set position [expr {$first + 1}]
  set length [string length $text]
  set total 0
  set written 0
  while {$position < $length} {
    set line_end [string first "\n" $text $position]
    set header [string range $text $position [expr {$line_end - 1}]]
    if {![regexp {^\*D_NET (\S+) } $header -> index]} {
      error "eco: unparsed line in $spef: $header"
    }
    set end [string first "\n*END\n" $text $position]
    if {$end < 0} { error "eco: net $index without *END in $spef" }
    set end [expr {$end + 6}]
    incr total
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
    if {[dict exists $kept $name]} {
      puts -nonewline $output [string range $text $position [expr {$end - 1}]]
      incr written
    }
    set position [string first "*D_NET " $text $end]
    if {$position < 0} break
  }
  close $output
  return [list $written $total]
}

proc restore_extraction {spef pass} {
  global block places build round
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [net_signature $net 0]} {
      dict set kept [string map {\\ {}} $name] 1
    }
  }
  set out $build/eco_${round}_kept_$pass.spef
  lassign [write_kept_spef $spef $kept $out] written total
  estimate_parasitics -placement
  read_extracted_spef $out
  file delete $out
  puts "eco  pass $pass: extracted wire back on $written of $total nets, the other nets on the estimate"
}

# Cells on the paths that the extracted view still shows under the setup
# margin take their SLVT twins, which have the same footprint and pins. The
# change is made here rather than by repair_timing, whose edits would put the
# cells' nets on their estimate again; restore_extraction then reads the
# extraction back, so that the next step sees what the swap gained. On the
# block of run e10, 61 cells on the worst paths of the 18 endpoints below
# zero took the extracted setup from -23.4 to +3.1 ps (run e11).
proc swap_on_extraction {margin} {
  set seen [dict create]
  set swapped 0
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
               -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[$inst isDoNotTouch]} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco  [llength $paths] endpoints under the setup margin on extraction: $swapped cells on their worst paths swapped to SLVT"
  return $swapped
}

# Each reroute moves data slew too. In the landing run of commit 1902eb0,
# round 1 mended 67 slew violations with a 10% margin and 8 stood once
# rerouted; round 2 mended those and the reroute left 14 new ones, all loads
# of the 53-pin net net8049, whose wires had been extracted in both rounds:
# 310.1 ps at SS and 330.4 ps at FF after the last route, so it had read
# under 288 ps before it. Slew is therefore repaired with a 20% margin.
proc repair {setup_margin hold_margin passes} {
  global before_spef
  clock_gates_kept 0
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 10
  split_slow_nets
  set_case_analysis 0 [get_ports test_mode]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    clock_gates_kept 1
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    clock_gates_kept 0
    repair_timing -hold -hold_margin $hold_margin
    clock_gates_kept 1
    legalize
    timing_summary "repaired $pass"
    restore_extraction $before_spef $pass
    timing_summary "re-read $pass"
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    if {$setup >= $setup_margin - 5 || $pass == $passes} break
    if {[swap_on_extraction $setup_margin] == 0} break
    restore_extraction $before_spef $pass
    timing_summary "swapped $pass"
  }
}

# ------------------------------------------------------------------------------
# Extracted timing, and the estimate for changed nets
# ------------------------------------------------------------------------------
# Wire capacitance of a sample of signal nets, at SS
proc wire_capacitance {names} {
  set total 0.0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "eco: net $name not found in timing" }
    tee -quiet -variable report [list report_net -corner slow [get_full_name $net]]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> capacitance]} {
      error "eco: no wire capacitance for $name in: $report"
    }
    set total [expr {$total + $capacitance}]
  }
  return $total
}

# The placement estimate gave the routed block's signal nets 21% less wire
# capacitance than their extraction, and up to 26% less on the longer nets
# (run cal, every 25th net), so repair saw the nets that it changed as
# faster than they route. The block is measured here: the estimate's signal
# capacitance per unit length is scaled by the ratio over every 20th signal
# net, so that changed nets are estimated as the routed ones extract.
proc calibrate_estimate {spef} {
  global block tech
  set names {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[incr count] % 20 != 0} continue
    if {[get_nets -quiet [$net getName]] ne ""} { lappend names [$net getName] }
  }
  estimate_parasitics -placement
  set estimated [wire_capacitance $names]
  read_extracted_spef $spef
  set extracted [wire_capacitance $names]
  set stream [open $tech/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "eco: no signal wire RC in $tech/setRC.tcl"
  }
  set ratio [expr {$extracted / $estimated}]
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $ratio}]
  puts [format "eco  estimate calibrated on %d nets: wire capacitance %.1f fF estimated, %.1f fF extracted, signal capacitance scaled by %.3f" \
    [llength $names] $estimated $extracted $ratio]
}

set before_spef $build/eco_${round}_before.spef
extract_to $before_spef
calibrate_estimate $before_spef

# Detailed routing follows the guides with every wire taken off, so the wires
# go before global routing starts, and the guides that the block was routed
# along become the global router's usage (estimate_parasitics -global_routing
# loads them). With the wires still in place at the start, the router counted
# them as obstructions and routed the changed nets around them: a new
# 25-load net extracted 63 fF where its estimate was 26 fF, and setup fell
# from -8.1 ps repaired to -96.2 ps routed (run e1). With the unchanged
# nets' wires kept through detailed routing (run e2), track assignment took
# up all 531,000 guide wires again and the first pass stood at 2.2 million
# violations at 60%; on a routed block, detailed routing of the changed nets
# alone had also stopped on DRT-1231 (run ecor).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
estimate_parasitics -global_routing

# Placement is made the estimate for changed nets before the extraction is read.
estimate_parasitics -placement
read_extracted_spef $before_spef
timing_summary routed
take_snapshot
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slow signal nets
# ------------------------------------------------------------------------------
# repair_design judges a net's repair on its estimated wire, so a net whose
# routed wire is much slower than its estimate keeps its slew violation. In
# the landing run of commits c5375cf and 74f16ef, u_core.action_write_word[44]
# (an INVx6 and 11 loads within 65 um of it, 125 um of half-perimeter)
# routed as about 250 um of wire with 138 vias, 47 fF: 49 ps of slew at the
# driver and 427 ps at the far loads at SS, over the 320-ps limit at every
# corner. Its pins and wires were the same from the routing stage on, each
# round's repair_design counted it among the violations and left it as it
# was (run drift). Each group of such far loads (within 20 um of the
# farthest one) is therefore fed from a BUFx6f halfway between the driver and
# the group, on the nearest free site, which halves the wire that each
# driver sees; the net then routes again. It runs after repair_design, on
# what that leaves, with the clock gates free (repair, below): called
# before repair_design, in the landing run of commit bfce85b it took up 15
# groups that repair_design would have mended, one of them on a clock
# gate's SE pin, and stopped on ODB-0370 (a pin of a dont-touch instance).
proc split_slow_nets {} {
  global block dbu
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  tee -quiet -variable report {report_check_types -max_slew -violators -scenes slow}
  set far [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::sta_to_db_pin [get_pins $name]]
    if {$pin eq "NULL" || [$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend far [$net getName] $pin
  }
  set added 0
  foreach name [lsort [dict keys $far]] {
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
    set loads {}
    foreach pin [dict get $far $name] {
      lassign [$pin getAvgXY] ok x y
      lappend loads [list [distance $x $y $driver_x $driver_y] $x $y $pin]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    while {[llength $loads] > 0} {
      lassign [lindex $loads 0] length seed_x seed_y
      set group {}
      set rest {}
      foreach load $loads {
        if {[distance [lindex $load 1] [lindex $load 2] $seed_x $seed_y] <= 20 * $dbu} { lappend group $load } else { lappend rest $load }
      }
      set loads $rest
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set mid_x [expr {($driver_x + $centre_x) / 2}]
      set mid_y [expr {($driver_y + $centre_y) / 2}]
      set site [free_site $mid_x $mid_y $driver_x $driver_y $centre_x $centre_y inf 0]
      if {$site eq {}} { set site [list $mid_x $mid_y] }
      set buffer [odb::dbInst_create $block $master slow_buffer_${::round}_$added]
      set output [odb::dbNet_create $block slow_net_${::round}_$added]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set pins {}
      foreach load $group {
        set pin [lindex $load 3]
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
        $pin disconnect
        $pin connect $output
      }
      $buffer setLocation {*}$site
      $buffer setPlacementStatus PLACED
      puts [format "eco  slow net %s: %s fed from slow_buffer_%s at (%.1f,%.1f)" $name [join $pins " "] ${::round}_$added \
        [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
      incr added
    }
  }
  puts "eco  $added buffers on slow signal nets"
}
source $scripts/clock_balance.tcl

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
# Every leaf buffer whose sinks still see more than the limit at SS once extracted
# becomes a BUFx24, and a BUFx24 leaf still over it hands half of its sinks to
# a second BUFx24 (clock_balance.tcl). Only the swap was made here before:
# the landing run of commit 2b33eee kept seven stash register clock pins at
# 65.6 ps at TT in sign-off, all below BUFx24 leaves with 20 and 21 sinks
# (68 ps at SS on the flow's extraction).
#
# The limit was 55 ps at SS until commit 896ee45. The reroute that follows
# moves clock-pin slew as it moves data slew: after the last round of the
# landing run of 896ee45, five stash registers read up to 63.5 ps at TT in
# sign-off, and in run p11 two read 63.6 and 62.8 ps at SS on the routed
# extraction. Leaves are therefore strengthened from 50 ps at SS.
set clock_stage      eco_$round
set clock_parasitics {}
set clock_edit_begin {}
set clock_edit_end   {}
strengthen_leaves 50.0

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
legalize

# Repair refuses to start while the edits above leave nets for the estimator
# to update (EST-0104), so the block is estimated afresh and the routed
# block's extraction is read again. The leaf buffers' nets keep their pins;
# the port nets lost theirs to the new buffers and are estimated once
# repair changes them.
estimate_parasitics -placement
read_extracted_spef $before_spef

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold at FF read up to 29 ps worse on extraction than on global-route
# parasitics, so the repair runs on the extracted wires, with the nets that
# it changes estimated from placement (calibrated above). After one round
# with a 5 ps hold margin, the landing run of commit 2b33eee read -11.9 ps of
# hold at FF on extraction; a second round with the same margin (run e4)
# left -0.2 ps, so rerouting still moved hold by about 5 ps. The last round
# therefore repaired hold with a 10 ps margin.
#
# Rerouting moves setup too. In the landing run of commits c5375cf and
# 74f16ef, round 1 repaired setup at SS to +3.0 ps with a 5 ps margin and
# read -57.8 ps once routed and extracted; round 2 repaired to +2.9 ps and
# read -31.8 ps (34 endpoints); its hold at FF went from +10.0 ps repaired
# to -5.4 ps routed. Every round therefore repairs setup with a 20 ps
# margin, so that the endpoints that repair can lift sit clear of most of
# that change, and the last round repairs hold with 15 ps. Most of the
# change came from the estimates that repair puts on the nets it edits
# (section on the extraction kept through repair); each round now ends on
# the extracted view, in at most three passes.
#
# With that, the last round's 15 ps routed at +4.1 and +5.7 ps of hold at FF
# (the landing run of commit 1902eb0, run e12), but in the landing run of
# commit 9d9153b it took 3,369 endpoints into hold repair, 1,275 buffers and
# 7,144 changed nets, for a worst miss of 8.9 ps (TNS -50.1 ps), and that
# round's detailed routing stopped converging (guides-tiles iterations of 12
# to 34 min on one worker). Two other rounds with 15 ps inserted 301 and 639
# buffers. The last round therefore repairs hold with 12 ps, and the trim
# stage mends what the route leaves under its floor.
repair 20 [expr {$round == $rounds ? 12 : 5}] 3
route_changes
