# ==============================================================================
# trim.tcl : threshold-voltage trim of the routed block on its extraction
# ==============================================================================
#
# The ECO stage repairs on the extraction of the block before its last route,
# and that route moves timing by some picoseconds: in the landing run of
# commit 1902eb0, the last round ended at +17.4 ps of setup at SS, read
# +4.3 ps once rerouted, and left data slew of 330.4 ps at FF on 14 loads of
# one 53-pin net whose repair had put it under the limit; clk_core arrived
# over 81.4 ps at SS (434.3 to 515.8 ps), against the 80-ps target of the
# skew check.
#
# A cell's LVT, RVT and SLVT masters share footprint and pins, so swapping
# one for another needs no new route. This stage therefore reads the final
# route's own extraction and, with swaps only:
#   1. clock tree: buffers all of whose sinks arrive late take SLVT, and
#      buffers all of whose sinks arrive early take RVT (leaves one step
#      slower), until the spread at SS is within the goal;
#   2. data slew: the driver of every net with a load over the limit at any
#      corner takes its SLVT twin;
#   3. setup: the cells on the worst path of each endpoint under the margin
#      at SS take their SLVT twins, in passes; an endpoint still under zero
#      with no cell left to swap takes a later capture clock (RVT buffers
#      above its leaf) or an earlier launch clock (SLVT), a buffer a pass;
#   4. hold: each data-cell swap of steps 2 and 3 that lies on a hold path
#      under the floor at either corner is undone;
#   5. hold left by the route: the data cells of a hold path still under
#      the floor go one threshold step slower where their setup slack at SS
#      allows it; clock swaps on a hold path still under the floor are
#      undone last, and step 5 runs again; a path still under the floor
#      then takes an earlier capture clock or a later launch clock, on
#      buffers that the two clock paths do not share.
# Every step reads the extraction again after its swaps, so that each is
# judged on the routed wires. Wires, placement and every other cell stay as
# they are.
#
# On the ECO stage's database of that landing run (run trim9), the stage took
# 10.7 minutes: 10 late buffers to SLVT and 13 early ones to RVT took the
# spread from 81.4 to 75.8 ps (setup -1.6 ps), 33 cells to SLVT took setup to
# +9.0 ps, one swap was undone for hold, which stayed at +4.1 ps at FF. The
# SLVT driver of the slow net left its 14 loads over the limit, so data slew
# has its margin in the ECO stage's repair instead. Step 5, tried on the
# same database with the hold floor raised to 8 ps (run trim9b), slowed 11
# cells and took hold at FF from +4.1 to +8.0 ps, with setup unchanged.
#
# On the ECO stage's database of the preview of commit 896ee45 (run p11:
# setup -18.1 ps at SS, hold -4.9 ps at FF, spread 104.5 ps), the stage as
# it stood swapped 219 clock buffers in one pass (spread 64.3 ps, hold at SS
# -26.0 ps), then undid 69 of them for hold and ended at setup -5.9 ps and
# a spread of 90.7 ps. The clock step now swaps one buffer a branch in each
# pass, hold undoes clock swaps only after the data cells have been slowed,
# and the worst endpoint, an SRAM read through a parity tree whose cells
# were all SLVT already, is mended by its capture clock. On the same
# database (run t1): spread 79.2 ps, setup +2.2 ps, hold +2.1 ps at FF.

source [file join [file dirname [info script]] settings.tcl]

# The clock gates stay dont-touch (settings.tcl), and odb refuses to swap a
# dont-touch cell, so the flag is lifted for the swap alone.
proc swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# ------------------------------------------------------------------------------
# The swaps, applied to the routed database
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so the
# session that extracts and chooses the swaps (below) does not write its
# database. Run e12 did: its block lost the small M2 patches at the vias and
# sign-off's DRC found 24,679 V1.M2.EN.2 markers and corner-spacing markers
# on M2 and M3, and LVS 7 shapes of the database missing from the GDS. The
# swaps go to a list, and a second session applies them to the ECO stage's
# database as the router left it.
if {[info exists ::env(IVY_TRIM_APPLY)]} {
  load_stage eco
  set block [ord::get_db_block]
  set stream [open $::env(IVY_TRIM_APPLY)]
  set applied 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "trim: cannot swap $name to $master_name" }
    swap_master $inst $master
    incr applied
  }
  close $stream
  puts "trim  $applied swaps applied to the routed database"
  save_stage trim
  exit
}

set ::clock_tree_built 1
load_stage eco 1

set block   [ord::get_db_block]
set reports $build/reports
set start   [clock seconds]

source $scripts/timing.tcl

set clock_stage      trim
set clock_parasitics {}
set clock_edit_begin {}
set clock_edit_end   {}
source $scripts/clock_balance.tcl

set spread_goal   72e-12
set setup_margin  10.0
set hold_floor    1.0
set slew_limit    320e-12
set original      [dict create]
set swap_step     [dict create]

proc reread {} {
  global spef
  read_extracted_spef $spef
}

proc flavour_of {inst} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc slower_flavour {flavour} {
  return [dict get {SL L L R R {}} $flavour]
}

# Swaps a cell to the given flavour and remembers its first master and the
# step that moved it
proc swappable {inst} {
  return [expr {![$inst isDoNotTouch] || ($::gates_free && [string match ICG* [[$inst getMaster] getName]])}]
}
set gates_free 0

# 1 when swap_to would swap the cell: it may be swapped, it is not at the
# flavour yet, and that flavour has its twin.
proc will_swap {inst target} {
  if {$target eq {} || ![swappable $inst]} { return 0 }
  set parts [flavour_of $inst]
  if {$parts eq {}} { return 0 }
  lassign $parts base current
  if {$current eq $target} { return 0 }
  return [expr {[[ord::get_db] findMaster ${base}_ASAP7_75t_$target] ne "NULL"}]
}

proc swap_to {inst flavour step} {
  global original swap_step
  if {![will_swap $inst $flavour]} { return 0 }
  set base [lindex [flavour_of $inst] 0]
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  set name [$inst getName]
  if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
  dict set swap_step $name $step
  swap_master $inst $twin
  return 1
}

proc undo_swap {inst} {
  global original swap_step
  set name [$inst getName]
  if {![dict exists $original $name]} { return 0 }
  swap_master $inst [[ord::get_db] findMaster [dict get $original $name]]
  dict unset original $name
  dict unset swap_step $name
  return 1
}

proc slew_violations {} {
  set pins {}
  foreach scene {slow fast} {
    tee -quiet -variable report [list report_check_types -max_slew -violators -scenes $scene]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

set spef $build/trim.spef
extract_to $spef
reread
timing_summary routed
set slews_before [llength [slew_violations]]
puts "trim  routed: $slews_before pins over the slew limit"

# The clock buffers above a clock pin, its leaf first
proc clock_ancestors {pin} {
  set found {}
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} { return {} }
  set net [$db_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    lappend found $inst
    set net [$input getNet]
  }
  return $found
}

# ------------------------------------------------------------------------------
# 1. Clock tree
# ------------------------------------------------------------------------------
# The sinks' arrivals at SS (clock_balance.tcl) give each tree buffer the
# earliest and latest sink below it. A buffer whose every sink lies above
# the earliest arrival plus the goal takes SLVT; one whose every sink lies
# below the latest arrival less the goal takes RVT, and a leaf one threshold
# step only, since its drive sets its sinks' clock-pin slew (the next step
# gives a leaf back where a register goes over the limit). SRAM leaves keep
# their flavour. A swapped buffer is not swapped again in a later pass.
#
# With leaves left out, the clock step stopped at 91.3 ps in run p19 (the
# trim of commit 4f6c122 on the ECO database of the landing run of commit
# e9d6852), where 45 leaves held every sink below 446.9 ps. On its trimmed
# block, those leaves one step slower took the spread to 79.5 ps at SS,
# with setup, hold and the worst register clock-pin slew (55.8 ps at SS)
# unchanged (runs h2 and h3).
proc leaf_buffer {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} { return 1 }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[clock_input $load] eq "NULL" || [$load isBlock] || [[$load getMaster] isSequential]} { return 1 }
    if {![is_buffer $load] && ![string match INV* [[$load getMaster] getName]]} { return 1 }
  }
  return 0
}

proc drives_block {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] isBlock]} { return 1 }
  }
  return 0
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set spread [measure_sinks]
  if {$spread <= $spread_goal} break
  set early [lindex $sorted_arrivals 0]
  set late  [lindex $sorted_arrivals end]
  set faster 0
  set slower 0
  set chosen [dict create]
  foreach inst [tree_nodes] {
    if {![is_buffer $inst]} continue
    set name [$inst getName]
    set target {}
    if {$node_min($inst) > $early + $spread_goal} {
      if {[dict exists $swap_step $name] && [dict get $swap_step $name] eq "clock_slow"} continue
      set target SL
    } elseif {$node_max($inst) < $late - $spread_goal} {
      if {[dict exists $swap_step $name]} continue
      if {![leaf_buffer $inst]} {
        set target R
      } elseif {![drives_block $inst]} {
        set target [slower_flavour [lindex [flavour_of $inst] 1]]
      }
    }
    # A buffer is chosen only where its swap changes it, since a chosen
    # parent holds its children back for the pass: in landing run land23
    # the step stopped at 85.2 ps at SS in its third pass with no swap,
    # because clkbuf_cts_long_18, SLVT since the first pass, was chosen
    # again and kept the late leaf clkbuf_leaf_12_clk_core_regs and its
    # parent, all of whose sinks lay above the goal, from their SLVT twins.
    if {[will_swap $inst $target]} { dict set chosen $inst $target }
  }
  # One buffer a branch in each pass: a buffer whose parent is chosen the
  # same way waits, so that the shifts do not add up along a branch.
  dict for {inst flavour} $chosen {
    set parent $node_parent($inst)
    if {$parent ne "NULL" && [dict exists $chosen $parent] && ([dict get $chosen $parent] eq "SL") == ($flavour eq "SL")} continue
    if {$flavour eq "SL"} {
      incr faster [swap_to $inst SL clock_fast]
    } else {
      incr slower [swap_to $inst $flavour clock_slow]
    }
  }
  puts [format "trim  clock pass %d: spread %.1f ps at SS, %d late buffers to SLVT, %d early buffers to RVT" \
    $pass [expr {$spread * 1e12}] $faster $slower]
  if {$faster + $slower == 0} break
  reread
}
measure_sinks

# A register's clock pin over the slew limit at SS gets its leaf's SLVT twin,
# and the buffers above it that this step made RVT go back. On run p11's
# block two stash registers read 63.6 and 62.8 ps at SS on the ECO stage's
# own route, before any swap, and sign-off read 60.9 ps at TT after the trim
# (run t1b); with this step, 60.4 ps (run t2): the leaf's drive is not what
# sets that slew, and the ECO stage keeps its margin instead. Flip-flops
# read about 4% less at TT than at SS there; the SRAMs' clock pins have
# their own limit.
set clock_slew_limit 58.0
proc mend_clock_slew {} {
  global swap_step clock_slew_limit
  set changed 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
    set ancestors [clock_ancestors $pin]
    foreach inst [lrange $ancestors 1 end] {
      set name [$inst getName]
      if {[dict exists $swap_step $name] && [dict get $swap_step $name] eq "clock_slow"} {
        incr changed [undo_swap $inst]
      }
    }
    set leaf [lindex $ancestors 0]
    if {$leaf ne {}} { incr changed [swap_to $leaf SL clock_slew] }
  }
  return $changed
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed [mend_clock_slew]
  puts "trim  clock-pin slew pass $pass: $changed swaps for registers over $clock_slew_limit ps at SS"
  if {$changed == 0} break
  reread
}
measure_sinks
set worst_clock_slew [lindex [clock_pin_slews] 0 0]
puts [format "trim  clock-pin slew at SS at most %.1f ps (SRAMs included)" $worst_clock_slew]
timing_summary clock

# ------------------------------------------------------------------------------
# 2. Data slew
# ------------------------------------------------------------------------------
set drivers [dict create]
foreach name [slew_violations] {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set drivers [[$driver getInst] getName] [$driver getInst]
}
set swapped 0
foreach name [lsort [dict keys $drivers]] {
  set inst [dict get $drivers $name]
  if {[$inst isDoNotTouch]} continue
  if {[swap_to $inst SL slew]} {
    incr swapped
    puts "trim  slew: $name to [[$inst getMaster] getName]"
  }
}
if {$swapped > 0} { reread }
puts "trim  slew: $swapped drivers to SLVT, [llength [slew_violations]] pins over the limit"

# ------------------------------------------------------------------------------
# 3. Setup
# ------------------------------------------------------------------------------
proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}
proc worst_hold {scene} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  if {[worst_setup] >= $setup_margin} break
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
               -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$setup_margin * 1e-12}]]]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[$inst isDoNotTouch]} continue
      if {[dict exists $swap_step [$inst getName]] && [dict get $swap_step [$inst getName]] eq "clock_slow"} continue
      incr swapped [swap_to $inst SL setup]
    }
  }
  puts [format "trim  setup pass %d: %d endpoints under %.1f ps at SS, %d cells to SLVT" \
    $pass [llength $paths] $setup_margin $swapped]
  if {$swapped == 0} break
  reread
  timing_summary "setup $pass"
}


# ------------------------------------------------------------------------------
# 3b. Setup by the clock
# ------------------------------------------------------------------------------
# An endpoint still under zero whose path has no cell left to swap takes a
# later clock: the buffers above its register's leaf with at most 256 sinks
# below them take their RVT twins, the lowest first, one a pass; where none
# is left, the launching register's clock buffers take SLVT the same way. A
# pass that leaves setup at SS worse is undone, and ends the step. Hold is
# left to steps 4 and 5, which slow data cells first and undo a clock swap
# only where that fails. Judged on hold as well, the third pass in run p20
# (setup -5.5 to -0.2 ps, hold at SS -6.7 to -10.3 ps) was undone and the
# trim ended at -5.5 ps of setup, where those steps had taken hold at SS from
# -6.7 to +5.6 ps on the data cells alone.
# The clock buffers above a path's capture register, its leaf first
proc capture_clock_buffers {path} {
  set point [get_property $path endpoint]
  if {[get_property $point is_port]} { return {} }
  set instance [[sta::sta_to_db_pin $point] getInst]
  if {[$instance findITerm CLK] eq "NULL"} { return {} }
  return [clock_ancestors [get_pins [$instance getName]/CLK]]
}
proc capture_buffers {path} {
  return [lrange [capture_clock_buffers $path] 1 end]
}
# The launching register's own leaf and the buffers above it with few sinks
# take SLVT where the capture side has nothing left.
proc launch_buffers {path} {
  set point [get_property $path startpoint]
  if {[get_property $point is_port]} { return {} }
  set instance [[sta::sta_to_db_pin $point] getInst]
  set clock [$instance findITerm CLK]
  if {$clock eq "NULL"} { set clock [$instance findITerm clk] }
  if {$clock eq "NULL"} { return {} }
  return [clock_ancestors [get_pins [$instance getName]/[[$clock getMTerm] getName]]]
}
# The lowest of the buffers, leaf first, that is not yet of the flavour nor
# swapped by this stage, if no buffer with more than 256 sinks lies below it.
# The clock gates on the way are dont-touch (settings.tcl) and are passed
# over outside the hold clock step (step 5): in the landing run of commit
# e9d6852 that step chose the gate u_core.u_stash.g_entry[18].u_clock_gate.u_icg
# above a capture register, and swapMaster stopped the stage on ODB-0368.
proc first_swappable {buffers flavour} {
  global swap_step
  foreach inst $buffers {
    if {![swappable $inst]} continue
    set parts [flavour_of $inst]
    if {$parts eq {} || [lindex $parts 1] eq $flavour} continue
    if {[dict exists $swap_step [$inst getName]]} continue
    if {[sinks_below $inst] > 256} { return {} }
    return $inst
  }
  return {}
}
for {set pass 1} {$pass <= 8} {incr pass} {
  if {[worst_setup] >= 0} break
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
               -endpoint_path_count 1 -slack_max 0]
  set chosen [dict create]
  foreach path $paths {
    set inst [first_swappable [capture_buffers $path] R]
    if {$inst ne {}} {
      dict set chosen $inst R
      continue
    }
    set inst [first_swappable [launch_buffers $path] SL]
    if {$inst ne {}} { dict set chosen $inst SL }
  }
  set before [list [worst_setup] [worst_hold slow] [worst_hold fast]]
  set swapped 0
  dict for {inst flavour} $chosen { incr swapped [swap_to $inst $flavour skew_setup] }
  set chosen [dict keys $chosen]
  puts [format "trim  capture pass %d: %d endpoints under 0 ps at SS, %d clock buffers swapped" $pass [llength $paths] $swapped]
  if {$swapped == 0} break
  reread
  set after [list [worst_setup] [worst_hold slow] [worst_hold fast]]
  if {[lindex $after 0] < [lindex $before 0]} {
    foreach inst $chosen { undo_swap $inst }
    reread
    puts "trim  capture pass $pass undone: setup and hold [format {%.1f %.1f %.1f} {*}$after] ps against [format {%.1f %.1f %.1f} {*}$before] ps"
    break
  }
  timing_summary "capture $pass"
}

# ------------------------------------------------------------------------------
# 4. Hold
# ------------------------------------------------------------------------------
# A swap on a hold path under the floor is undone: for a data cell, the swap
# itself; with undo_clock set (after step 5, below), also any swapped buffer
# on the clock paths of the path's two registers.
proc undo_for_hold {} {
  global hold_floor
  for {set pass 1} {$pass <= 4} {incr pass} {
    set undone 0
    set short 0
    foreach scene {slow fast} {
      set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                   -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$hold_floor * 1e-12}]]]
      incr short [llength $paths]
      foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
          set pin [sta::sta_to_db_pin [get_property $point pin]]
          if {$pin ne "NULL"} { lappend cells [$pin getInst] }
        }
        if {$::undo_clock} {
          foreach end {startpoint endpoint} {
            set point [get_property $path $end]
            if {[get_property $point is_port]} continue
            set instance [[sta::sta_to_db_pin $point] getInst]
            if {[$instance findITerm CLK] eq "NULL"} continue
            lappend cells {*}[clock_ancestors [get_pins [$instance getName]/CLK]]
          }
        }
        foreach inst $cells { incr undone [undo_swap $inst] }
      }
    }
    puts [format "trim  hold pass %d: %d paths under %.1f ps, %d swaps undone" $pass $short $hold_floor $undone]
    if {$undone == 0} break
    reread
    timing_summary "hold $pass"
  }
}
set undo_clock 0
undo_for_hold

# ------------------------------------------------------------------------------
# 5. Hold left by the route
# ------------------------------------------------------------------------------
# A hold path still under the floor with no swap of this stage on it slows
# down by one threshold step (SLVT to LVT, LVT to RVT) on each of its data
# cells, the launching register included, whose worst setup slack through
# the cell at SS exceeds the guard, so that setup keeps its margin. Clock
# cells are left alone.
set hold_setup_guard 40.0
proc slow_for_hold {} {
  global hold_floor hold_setup_guard
  for {set pass 1} {$pass <= 4} {incr pass} {
    set slowed 0
    set short 0
    set candidates {}
    foreach scene {slow fast} {
      set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                   -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$hold_floor * 1e-12}]]]
      incr short [llength $paths]
      foreach path $paths {
        foreach point [get_property $path points] {
          set sta_pin [get_property $point pin]
          if {[get_property $sta_pin is_port]} continue
          if {[get_property $sta_pin direction] ne "output"} continue
          set inst [[sta::sta_to_db_pin $sta_pin] getInst]
          if {[$inst isDoNotTouch]} continue
          set input [clock_input $inst]
          if {[is_buffer $inst] && $input ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} continue
          lappend candidates [list $inst $sta_pin]
        }
      }
    }
    # Slack queries bring timing up to date, which frees the paths found
    # above, and a swap makes it stale: every query comes before any swap.
    set chosen {}
    foreach candidate $candidates {
      lassign $candidate inst sta_pin
      set slack [get_property $sta_pin slack_max]
      if {$slack eq "" || $slack < $hold_setup_guard} continue
      lappend chosen $inst
    }
    foreach inst [lsort -unique $chosen] {
      set parts [flavour_of $inst]
      if {$parts eq {}} continue
      set target [slower_flavour [lindex $parts 1]]
      if {$target eq {}} continue
      incr slowed [swap_to $inst $target hold]
    }
    puts [format "trim  hold slowing pass %d: %d paths under %.1f ps, %d cells one threshold step slower" \
      $pass $short $hold_floor $slowed]
    if {$slowed == 0} break
    reread
    timing_summary "slowed $pass"
  }
}
slow_for_hold

# Clock swaps on hold paths still under the floor are undone last.
set undo_clock 1
undo_for_hold
slow_for_hold

# A hold path still under the floor with no cell left to slow (a scan hop from
# one register's output straight to the next one's scan input) is mended by
# its clocks, one buffer a path in each pass: the lowest buffer above the
# capture register that the launch clock does not pass through takes SLVT,
# and where none is left, the lowest buffer above the launching register
# that the capture clock does not pass through goes one threshold step
# slower. Both keep the limit of 256 sinks below the buffer. A buffer shared
# by the two clock paths moves both arrivals and mends nothing: in run p15
# the hop u_core.u_stash.entry[2482]/QN to entry[3416]/SI stood at -9.1 ps
# at FF with every buffer of its own capture branch in SLVT already, and the
# last pass swapped a buffer above the stash clock gate, common to both.
# The clock gates on the two branches count as buffers here. Their flavour
# changes neither footprint nor function, and on run p18's trimmed block the
# capture branch's gate u_core.u_stash.g_entry[18].u_clock_gate.u_icg in
# SLVT took that hop from -0.8 to +1.2 ps at FF (run h1), where the next
# launch buffer up had put hold at SS at -7.2 ps and was undone.
# A pass is undone, and ends the step, where it leaves setup at SS under
# zero and worse than before, or hold at either corner under the floor and
# worse than before.
proc own_buffers {buffers others} {
  set own {}
  foreach inst $buffers {
    if {$inst ni $others} { lappend own $inst }
  }
  return $own
}
set gates_free 1
for {set pass 1} {$pass <= 8} {incr pass} {
  set chosen [dict create]
  set short 0
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 50 \
                 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$hold_floor * 1e-12}]]]
    incr short [llength $paths]
    foreach path $paths {
      set capture [capture_clock_buffers $path]
      set launch  [launch_buffers $path]
      set inst [first_swappable [own_buffers $capture $launch] SL]
      if {$inst ne {}} {
        dict set chosen $inst SL
        continue
      }
      set inst [first_swappable [own_buffers $launch $capture] R]
      if {$inst ne {}} { dict set chosen $inst [slower_flavour [lindex [flavour_of $inst] 1]] }
    }
  }
  if {$short == 0} break
  set before [list [worst_setup] [worst_hold slow] [worst_hold fast]]
  set earlier 0
  set later 0
  dict for {inst flavour} $chosen {
    if {$flavour eq "SL"} {
      incr earlier [swap_to $inst SL hold_clock]
    } else {
      incr later [swap_to $inst $flavour hold_launch]
    }
  }
  puts [format "trim  hold clock pass %d: %d paths under %.1f ps, %d capture clock buffers to SLVT, %d launch clock buffers one step slower" \
    $pass $short $hold_floor $earlier $later]
  if {$earlier + $later == 0} break
  reread
  set after [list [worst_setup] [worst_hold slow] [worst_hold fast]]
  set worse [expr {[lindex $after 0] < 0 && [lindex $after 0] < [lindex $before 0]}]
  foreach index {1 2} {
    if {[lindex $after $index] < $hold_floor && [lindex $after $index] < [lindex $before $index]} { set worse 1 }
  }
  if {$worse} {
    foreach inst [dict keys $chosen] { undo_swap $inst }
    reread
    puts "trim  hold clock pass $pass undone: setup and hold [format {%.1f %.1f %.1f} {*}$after] ps against [format {%.1f %.1f %.1f} {*}$before] ps"
    break
  }
  timing_summary "hold clock $pass"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set counts [dict create]
dict for {name step} $swap_step { dict incr counts $step }
puts "trim  swaps kept: [expr {[dict size $counts] ? $counts : {none}}]"
measure_sinks
timing_summary trimmed
puts "trim  [llength [slew_violations]] pins over the slew limit (routed: $slews_before)"

set list $build/trim_swaps.txt
set stream [open $list w]
foreach name [lsort [dict keys $original]] {
  puts $stream [list $name [[[$block findInst $name] getMaster] getName]]
}
close $stream
set ::env(IVY_TRIM_APPLY) $list
exec openroad -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
