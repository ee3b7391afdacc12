source flow/setup.tcl
source flow/extract.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 1
set step $::env(ECO_STEP)

# extraction of the routed layout
# It runs in a session of its own that writes no database, because
# extraction orders the wires again and drops the router's patches (run 07).
if {$step eq "extract"} {
  read_design 5_route ss
  extract_routed
  write_spef $design_dir/5_eco.spef
  exit
}

# slew after the swaps
# Routing can leave a net longer or more resistive than its global route
# promised. In run 15 a 19-load net of the C4 line address, which detours
# round the monitor keep-out, reached 0.372 ns of slew at its far loads
# behind an SLVT driver, and repair_design put its one buffer beside the
# driver, which left the far loads at 0.432 ns. So a net with four loads or
# more that comes within 30 ps of the slew limit (0.32 ns) is split here by
# place: its loads fall into groups of at most 20 um from their centre, and
# each group gets a buffer of its own at the load nearest that centre, so
# that the driver sees short branches and a few buffer inputs. repair_design
# then takes what is left. The split nets lose their wires before the global
# router starts, since it cannot take a split net whose old wires miss the new
# pins (GRT-0703). The fill is taken out for the new cells and put back, and
# the nets of moved cells are routed again.
set split_cell BUFx4f_ASAP7_75t_SL
set split_radius 20.0
set split_margin 30.0

# loads of a net in groups: k-means on the load pins' places, seeded by the
# load farthest from the driver and then by the load farthest from every seed,
# with the smallest count of groups whose loads all lie within the radius
# (Manhattan) of their centre; returns a list of groups of {pin x y}
proc load_groups {driver loads radius} {
  lassign $driver dx dy
  for {set k 1} {$k <= [llength $loads]} {incr k} {
    set centres {}
    set far {}
    set far_distance -1
    foreach load $loads {
      lassign $load pin x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $x $y]
      }
    }
    lappend centres $far
    while {[llength $centres] < $k} {
      set far {}
      set far_distance -1
      foreach load $loads {
        lassign $load pin x y
        set nearest Inf
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $far_distance} {
          set far_distance $nearest
          set far [list $x $y]
        }
      }
      lappend centres $far
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $k {}]
      foreach load $loads {
        lassign $load pin x y
        set best 0
        set best_distance Inf
        set index 0
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
        lset groups $best [concat [lindex $groups $best] [list $load]]
      }
      set moved_centres {}
      foreach group $groups centre $centres {
        if {[llength $group] == 0} {
          lappend moved_centres $centre
          continue
        }
        set sx 0.0
        set sy 0.0
        foreach load $group {
          set sx [expr {$sx + [lindex $load 1]}]
          set sy [expr {$sy + [lindex $load 2]}]
        }
        lappend moved_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      if {$moved_centres eq $centres} {
        break
      }
      set centres $moved_centres
    }
    set widest 0.0
    foreach group $groups centre $centres {
      lassign $centre cx cy
      foreach load $group {
        set widest [expr {max($widest, abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy))}]
      }
    }
    if {$widest <= $radius} {
      break
    }
  }
  set result {}
  foreach group $groups {
    if {[llength $group] > 0} {
      lappend result $group
    }
  }
  return $result
}

# the place of a pin in microns: the centre of its cell
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if {$step eq "repair"} {
  read_design 5_eco_shift {ss ff}
  foreach corner {ss ff} {
    read_spef -corner $corner $design_dir/5_eco.spef
  }
  read_sdc constraints/func.sdc
  # as in the swaps, the divided clock's hold is left to the sign-off corners
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
  set block [ord::get_db_block]
  set report [open $report_dir/5_eco_repair.txt w]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  puts $report "slew violators before [regexp -all {VIOLATED} $text]"
  # the nets within the margin of the limit: a tighter limit for the reading
  set_max_transition [expr {320.0 - $split_margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set violating_nets [dict create]
  set kept_nets [dict create]
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      set pin [get_pins [lindex $line 0]]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      # clock nets and dont_touch nets keep their wires and their loads
      set clock [expr {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]}]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        dict set kept_nets [$net getName] 1
      } else {
        dict set violating_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $kept_nets] {
    puts $report "net $name: a clock or dont_touch net, left as it is"
  }
  puts $report "pins within [format %.0f $split_margin] ps of the limit or over [regexp -all {VIOLATED} $text], on [dict size $violating_nets] nets"
  flush $report

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.10
  remove_fillers
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  foreach name [dict keys $violating_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -start_incremental
  set split_index 0
  foreach name [lsort [dict keys $violating_nets]] {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [pin_place $iterm]
      } else {
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[pin_place $iterm]]
      }
    }
    if {[llength $driver] == 0 || [llength $loads] < 4} {
      puts $report "net $name: [llength $loads] loads, left to repair_design"
      continue
    }
    set groups [load_groups $driver $loads $split_radius]
    if {[llength $groups] < 2} {
      puts $report "net $name: [llength $loads] loads in one group, left to repair_design"
      continue
    }
    puts $report [format "net %s: %d loads in %d groups, driver at %.2f %.2f" \
      $name [llength $loads] [llength $groups] {*}$driver]
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set place {}
      set nearest Inf
      set pins {}
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set place [list $x $y]
        }
      }
      # insert_buffer crashes when it has to make up the names itself
      incr split_index
      # the pins are looked up one at a time: get_pins takes a Tcl list of
      # escaped names as one pattern and matched nothing in run 21
      # (RSZ-3015), so every net whose loads had brackets stayed unsplit
      set load_pins {}
      foreach pin $pins {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
          error "eco: no pin $pin"
        }
        lappend load_pins $found
      }
      insert_buffer -buffer_cell $split_cell -load_pins $load_pins -location $place \
        -buffer_name eco_split_$split_index -net_name eco_split_net_$split_index
      puts $report [format "  eco_split_%d at %.2f %.2f: %s" $split_index {*}$place [join $pins " "]]
    }
  }
  flush $report
  repair_design -slew_margin 10

  # hold that routing took below the target and the swaps could not mend
  # With the gated nets off the tree, routing left 176 endpoints of the C3
  # to C4 rotator up to 10.9 ps short at ff in release 2.0. Buffers go in
  # here, inside the incremental route, so that their nets are routed.
  puts $report [format "hold before buffers: wns %.1f ps, %d endpoints" [sta::worst_slack -min] \
    [sta::endpoint_violation_count min]]
  unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  if {[catch {repair_timing -hold -hold_margin 3 -setup_margin 5 -max_buffer_percent 2 -verbose} message]} {
    puts $report "hold repair ended early: $message"
  }
  puts $report [format "hold after buffers: wns %.1f ps, %d endpoints" [sta::worst_slack -min] \
    [sta::endpoint_violation_count min]]
  flush $report
  detailed_placement
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set moved [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $moved] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "nets of moved cells routed again [dict size $moved]"
  set fill_masters {}
  foreach flavour [dict values $flavour_tags] {
    foreach size {10 6 4 2 1} {
      lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  global_route -end_incremental

  # The router can stop on a pin without an access point on a net that kept
  # its wires (DRT-1231). In release 2.0 it stopped on a scan input in its
  # first iteration, with and without the new buffers. The pin is named only
  # in the router's messages: they are read back (the log file is written
  # only when the session ends, so in run 21 every signal wire was removed
  # instead and the route from the guides took two hours), the wires of that
  # pin's net are removed, and the route runs again; after three such stops,
  # every signal wire goes and the route runs from the guides.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    puts $report "detailed route stopped: $message"
    flush $report
    if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    set iterm [expr {[llength $pins] && $attempt < 3 ? [$block findITerm [lindex $pins end]] : "NULL"}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      puts $report "wires of [[$iterm getNet] getName] removed, at [lindex $pins end]"
    } else {
      set removed 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
      puts $report "wires of every signal net removed ($removed nets), routed again from the guides"
    }
    flush $report
  }
  set markers 0
  if {[file exists $report_dir/5_eco_drc.rpt]} {
    set drc [open $report_dir/5_eco_drc.rpt]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  puts $report "router_markers $markers"
  write_db $design_dir/5_eco.odb
  # a reading of the routed result, after the database is written, since
  # extraction orders the wires again
  extract_routed
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  puts $report "slew violators after [regexp -all {VIOLATED} $text] (extracted at ss)"
  puts $report [string trim $text]
  close $report
  exit
}

# markers that the repair's route left, routed again on the written database
# A route from the guides alone ended with 52 markers in release 2.0.
if {$step eq "clean"} {
  read_design 5_eco ss
  set block [ord::get_db_block]
  set summary [open $report_dir/5_eco_repair.txt]
  set text [read $summary]
  close $summary
  if {![regexp {router_markers (\d+)} $text -> markers]} {
    error "eco: no router_markers line in $report_dir/5_eco_repair.txt"
  }
  set report [open $report_dir/5_eco_clean.txt w]
  puts $report "router_markers_before $markers"
  for {set round 0} {$markers > 0 && $round < 2} {incr round} {
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set markers 0
    set drc [open $report_dir/5_eco_drc.rpt]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
    puts $report "round $round router_markers $markers"
    write_db $design_dir/5_eco.odb
  }
  puts $report "router_markers $markers"
  close $report
  exit
}

# Threshold swaps on the routed layout
# Every flavour of a cell has the same outline and pins, so a swap keeps the
# routing as it is. Cells on setup paths at ss go to SLVT, cells on hold paths
# at ff go to RVT where their setup slack allows. Rerouting after repair moved
# setup by 50 ps and hold by 12 ps in run 07, so no cell is added here.
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corners [expr {$mode eq "func" ? {ss ff} : {ff}}]
set setup_target 5.0
set hold_target 4.0

read_design $input $corners
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $design_dir/5_eco.spef
  }
} else {
  read_spef $design_dir/5_eco.spef
}
read_sdc constraints/$mode.sdc
if {$mode eq "func"} {
  # The divided clock takes the slow latency at ff as well when both corners
  # are loaded, so its hold paths are left to the sign-off corners alone.
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
}

set report [open $report_dir/${output}.txt w]
puts $report "threshold swaps $output: mode $mode, corners $corners, from $input"

# sta::worst_slack read a stale -1,278 ps after replace_cell, so the worst
# slack is taken from the worst path of each group
proc worst_slack {delay} {
  set worst Inf
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc slack_line {report label} {
  puts $report [format "%-8s setup_wns_ps %.1f setup_violators %d hold_wns_ps %.1f hold_violators %d" \
    $label [worst_slack max] [sta::endpoint_violation_count max] \
    [worst_slack min] [sta::endpoint_violation_count min]]
  flush $report
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> flavour
  return $flavour
}

# the cells of a path's data part, launch register first
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {[string match ICG* $ref] || [string match fakeram* $ref] || ![regexp {_ASAP7_75t_} $ref]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc swap {inst flavour} {
  set ref [get_property $inst ref_name]
  regsub {_ASAP7_75t_(L|R|SL)$} $ref _ASAP7_75t_$flavour target
  set cells [get_lib_cells */$target]
  if {[llength $cells] == 0} {
    return 0
  }
  replace_cell $inst [lindex $cells 0]
  return 1
}

# A slower cell must leave the pins that it drives inside the slew limit
# (0.32 ns), with 20 ps to spare.
proc slew_over {inst} {
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 300.0} {
        return 1
      }
    }
  }
  return 0
}

slack_line $report before
set swapped_fast 0
set swapped_slow 0

# setup at ss
if {$mode eq "func"} {
  for {set round 1} {$round <= 12} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_target -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set cells {}
    foreach path_end $ends {
      lappend cells {*}[path_cells $path_end]
    }
    set count 0
    foreach inst [lsort -unique $cells] {
      if {[flavour_of $inst] ne "SL" && [swap $inst SL]} {
        incr count
      }
    }
    incr swapped_fast $count
    slack_line $report "setup $round: $count to SLVT"
    if {$count == 0} {
      break
    }
  }
}

# slew at ss
# A few nets that met the slew limit with margin on the global routes were
# over it after routing (0.342 ns against 0.32 ns in run 09). Their drivers
# go to SLVT, which keeps the outline, unless hold at ff then falls short.
# Scan flip-flops count too: in run 12 an SDFHx1 drove a net to its own
# logic and to the scan input of a register by the other queue bank, at
# 0.342 ns. Clock gates and tie cells stay as they are.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc slew_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

if {$mode eq "func"} {
  set swapped_slew 0
  set kept 0
  foreach name [slew_violators] {
    set inst [slew_driver $name]
    if {$inst eq "" || [flavour_of $inst] eq "SL"} {
      continue
    }
    set ref [get_property $inst ref_name]
    if {[regexp {^(ICG|TIE)} $ref]} {
      continue
    }
    set flavour [flavour_of $inst]
    swap $inst SL
    set hold_slack Inf
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set hold_slack [expr {min($hold_slack, $slack)}]
      }
    }
    if {$hold_slack < $hold_target} {
      swap $inst $flavour
      incr kept
    } else {
      incr swapped_slew
    }
  }
  slack_line $report "slew: $swapped_slew to SLVT, $kept kept for hold"
  foreach name [slew_violators] {
    puts $report "  slew still over at $name"
  }

  # port registers that routing took late
  # A clock net routed 28 um longer than its placement estimate put the
  # egress data registers 64 ps after the mean in run 15, against 50 ps.
  # The clock buffers and functional gate copies above the latest register go
  # to SLVT one at a time, nearest the register first, as long as no port register falls more than
  # 45 ps before the mean, or further than before the swap. Like every swap
  # here, this keeps the wires.
  source flow/eco_skew.tcl
  set registers [eco_skew::port_registers {core_clk axi_clk} {scan_en test_mode core_rst_n axi_rst_n}]
  set late_limit 35.0
  set early_limit -45.0
  set entries [eco_skew::arrivals $registers core_clk]
  lassign [eco_skew::spread $entries] mean early late
  puts $report [format "port registers: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (before)" $mean $early $late]
  set tried [dict create]
  set swapped_clock 0
  while {$late > $late_limit} {
    set latest [lindex [lsort -real -index 1 $entries] end 0]
    set candidate ""
    foreach cell [eco_skew::clock_path $latest] {
      set ref [[$cell getMaster] getName]
      if {[dict exists $tried [$cell getName]] || ![regexp {^(BUF|INV|CKINV|ICG)} $ref] || [string match *_SL $ref]
          || [string match u_clkgen.* [$cell getName]]} {
        continue
      }
      set candidate $cell
      break
    }
    if {$candidate eq ""} {
      break
    }
    set name [$candidate getName]
    dict set tried $name 1
    set inst [get_cells $name]
    set flavour [flavour_of $inst]
    swap $inst SL
    set entries [eco_skew::arrivals $registers core_clk]
    lassign [eco_skew::spread $entries] new_mean new_early new_late
    if {$new_early < min($early_limit, $early) || $new_late >= $late} {
      swap $inst $flavour
      set entries [eco_skew::arrivals $registers core_clk]
    } else {
      set late $new_late
      set early $new_early
      incr swapped_clock
      puts $report [format "  clock cell %s to SLVT, latest %+.1f ps, earliest %+.1f ps" $name $new_late $new_early]
    }
  }
  lassign [eco_skew::spread $entries] mean early late
  puts $report [format "port registers: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (after %d clock cells to SLVT)" \
    $mean $early $late $swapped_clock]
  slack_line $report "skew"
}

# hold at ff
# A cell goes to RVT only where the setup slack through it stays above a
# floor by three times the hold shortfall, since the slow corner moves more.
# In shift only the fast corner is loaded, so the floor is set high there.
set setup_floor [expr {$mode eq "func" ? $setup_target + 20 : 400.0}]
for {set round 1} {$round <= 12} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # path ends are read out before any swap, which frees them
  set paths {}
  foreach path_end $ends {
    # the last pin on a cell stands for the endpoint, which may be a port
    set measure ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set measure [get_full_name $pin]
      }
    }
    lappend paths [list $measure [lreverse [path_cells $path_end]]]
  }
  set count 0
  foreach entry $paths {
    lassign $entry endpoint cells
    foreach inst $cells {
      set need [expr {$hold_target - [get_property [get_pins $endpoint] slack_min]}]
      if {$need <= 0} {
        break
      }
      set flavour [flavour_of $inst]
      if {$flavour eq "R"} {
        continue
      }
      set setup_slack Inf
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        set setup_slack [expr {min($setup_slack, $slack)}]
      }
      if {$setup_slack > $setup_floor + 3 * $need && [swap $inst R]} {
        if {[slew_over $inst]} {
          swap $inst $flavour
        } else {
          incr count
        }
      }
    }
  }
  incr swapped_slow $count
  slack_line $report "hold $round: $count to RVT"
  if {$count == 0} {
    break
  }
}

slack_line $report after
puts $report "cells to SLVT $swapped_fast, to RVT $swapped_slow"
sta::redirect_file_append_begin $report_dir/${output}.txt
puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end
close $report
write_db $design_dir/$output.odb
