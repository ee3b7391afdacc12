# Last fixes on the repaired, routed layout (5_eco.odb to 5_fix.odb)
# The post-route repair reroutes from the global routes when the router stops
# on a pin without access (DRT-1231), and that reroute moved hold and slew
# after the repair had judged them. In release 2.0's run 21 it left hold at
# ff 1.9 ps short at two C3 to C4 rotator endpoints, the clock pins below
# one merge-stage gate copy at 61.5 ps of slew at tt (limit 60 ps), and the
# scan enable of three merge-stage gate copies at 0.33 ns (limit 0.32 ns) at
# the end of a 21-load net. This stage reads the repaired layout's own
# extraction and mends each kind by the smallest edit:
#   clock    (tt)    the gate copy or clock buffer above a clock pin within
#                    2 ps of the clock slew limit goes to a faster threshold
#                    (RVT to LVT to SLVT); the outline and wires stay
#   hold     (func and shift, one session each) cells on hold paths at ff
#                    within the target go one threshold slower (SLVT to LVT
#                    to RVT) where setup at ss through them keeps a floor;
#                    the wires stay
#   route    hold buffers where the swaps fell short, and a repeater half
#                    way from the driver to the far loads of a net within
#                    15 ps of the data slew limit; the new cells are
#                    legalised with every other cell locked, and only the
#                    nets that they touch are routed
# Each session writes a database of its own and a report under reports/.
source flow/setup.tcl
source flow/extract.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 1
set step $::env(FIX_STEP)

set clock_slew_limit 60.0
set clock_slew_margin 2.0
set data_slew_limit 320.0
set data_slew_margin 15.0
set hold_target 4.0
set setup_floor 25.0
set repeater_cell BUFx4f_ASAP7_75t_SL

# extraction of the repaired layout, in a session that writes no database,
# since extraction orders the wires again (see eco.tcl)
if {$step eq "extract"} {
  read_design 5_eco ss
  extract_routed
  write_spef $design_dir/5_fix.spef
  exit
}

proc flavour_of {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> flavour]} {
    return ""
  }
  return $flavour
}

proc swap_to {inst flavour} {
  set ref [get_property $inst ref_name]
  regsub {_ASAP7_75t_(L|R|SL)$} $ref _ASAP7_75t_$flavour target
  set cells [get_lib_cells -quiet */$target]
  if {[llength $cells] == 0} {
    return 0
  }
  replace_cell $inst [lindex $cells 0]
  return 1
}

proc worst_of {delay} {
  set worst Inf
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc timing_line {report label} {
  puts $report [format "%-10s setup_wns_ps %.1f setup_violators %d hold_wns_ps %.1f hold_violators %d" \
    $label [worst_of max] [sta::endpoint_violation_count max] [worst_of min] [sta::endpoint_violation_count min]]
  flush $report
}

# clock slew at tt
# The clock limit is judged at tt. A faster threshold of the same cell keeps
# its outline and pins, so the wires stay. Each swap is kept only where the
# clock pins below it come inside the margin and no port register leaves the
# window of 5% of the core period.
if {$step eq "clock"} {
  read_design 5_eco tt
  read_spef $design_dir/5_fix.spef
  read_sdc constraints/func.sdc
  set port_window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
  set report [open $report_dir/5_fix_clock.txt w]
  puts $report "clock slew at tt: limit $clock_slew_limit ps, aim [expr {$clock_slew_limit - $clock_slew_margin}] ps"
  source flow/eco_skew.tcl
  set registers [eco_skew::port_registers {core_clk axi_clk} {scan_en test_mode core_rst_n axi_rst_n}]
  lassign [eco_skew::spread [eco_skew::arrivals $registers core_clk]] mean early late
  puts $report [format "port registers: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (before)" $mean $early $late]
  set aim [expr {$clock_slew_limit - $clock_slew_margin}]
  set drivers [dict create]
  foreach pin [get_pins -quiet */CLK] {
    # the limit is on the clock pins of registers; gates and macros are left
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $aim} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco_fix: the clock net at [get_full_name $pin] has [llength $driver] drivers"
    }
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  puts $report "drivers above clock pins over the aim: [dict size $drivers]"
  proc worst_clock_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    return $worst
  }
  # a swap stays where it lowers the worst clock pin by 1 ps or more and
  # keeps the port registers in the window
  set swapped 0
  set left 0
  dict for {name pins} $drivers {
    set inst [get_cells $name]
    set first [flavour_of $inst]
    set kept $first
    set worst [worst_clock_slew $pins]
    puts $report [format "  %s (%s): worst clock pin %.1f ps, %d pins over the aim" $name $first $worst [llength $pins]]
    foreach flavour [lrange {R L SL} [expr {[lsearch {R L SL} $first] + 1}] end] {
      swap_to $inst $flavour
      set now [worst_clock_slew $pins]
      lassign [eco_skew::spread [eco_skew::arrivals $registers core_clk]] new_mean new_early new_late
      set in_window [expr {max(-$new_early, $new_late) <= $port_window || ($new_late <= $late + 0.5 && $new_early >= $early - 0.5)}]
      puts $report [format "    to %s: worst clock pin %.1f ps, port registers %+.1f to %+.1f ps" \
        $flavour $now $new_early $new_late]
      if {!$in_window || $now > $worst - 1.0} {
        swap_to $inst $kept
        break
      }
      set kept $flavour
      set worst $now
      if {$worst <= $aim} {
        break
      }
    }
    if {$kept ne $first} {
      incr swapped
    }
    if {$worst > $aim} {
      incr left
      puts $report [format "    left at %s, %.1f ps" $kept $worst]
    }
  }
  puts $report "clock drivers swapped $swapped; still over the aim $left"
  close $report
  write_db $design_dir/5_fix_clock.odb
  exit
}

# early port registers at ss
# Sign-off holds the port registers within 5% of the core period of their
# mean arrival at every corner, 45.4 ps at 1.1 GHz, and the slow corner
# spreads them most. The post-route repair only pulls late registers in, so
# here the clock cells above the earliest register go one threshold slower
# (SLVT, LVT, RVT), nearest the register first. A swap stays only where the
# earliest register comes later, the latest stays inside the aim, setup at ss
# keeps its floor and no register clock pin gets a slower edge than the
# worst one before the step.
if {$step eq "window"} {
  read_design 5_fix_clock ss
  read_spef $design_dir/5_fix.spef
  read_sdc constraints/func.sdc
  set report [open $report_dir/5_fix_window.txt w]
  set aim [expr {0.05 * [get_property [get_clocks core_clk] period] - 5.0}]
  source flow/eco_skew.tcl
  set registers [eco_skew::port_registers {core_clk axi_clk} {scan_en test_mode core_rst_n axi_rst_n}]
  set entries [eco_skew::arrivals $registers core_clk]
  lassign [eco_skew::spread $entries] mean early late
  puts $report [format "port registers at ss: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps, aim %.1f ps (before)" \
    $mean $early $late $aim]
  timing_line $report "before"
  set setup_before [worst_of max]
  set slew_bound 0.0
  foreach pin [get_pins -quiet */CLK] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set slew_bound [expr {max($slew_bound, [get_property $pin slew_max])}]
    }
  }
  puts $report [format "worst register clock pin slew at ss %.1f ps" $slew_bound]
  proc driven_clock_slew {inst} {
    set worst 0.0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    return $worst
  }
  set tried [dict create]
  set swapped 0
  while {-$early > $aim} {
    set earliest [lindex [lsort -real -index 1 $entries] 0 0]
    set candidate ""
    foreach cell [eco_skew::clock_path $earliest] {
      set name [$cell getName]
      set ref [[$cell getMaster] getName]
      if {[dict exists $tried $name] || ![regexp {^(BUF|INV|CKINV|ICG)} $ref] || [string match *_R $ref]
          || [string match u_clkgen.* $name]} {
        continue
      }
      set candidate $name
      break
    }
    if {$candidate eq ""} {
      puts $report "  no clock cell left above [$earliest getName]"
      break
    }
    dict set tried $candidate 1
    set inst [get_cells $candidate]
    set first [flavour_of $inst]
    swap_to $inst [dict get {SL L L R} $first]
    set entries [eco_skew::arrivals $registers core_clk]
    lassign [eco_skew::spread $entries] new_mean new_early new_late
    set setup [worst_of max]
    set slew [driven_clock_slew $inst]
    if {$new_early <= $early + 0.2 || $new_late > max($late, $aim) || $setup < min($setup_before, $setup_floor)
        || $slew > $slew_bound} {
      swap_to $inst $first
      set entries [eco_skew::arrivals $registers core_clk]
      puts $report [format "  %s %s kept: earliest would be %+.1f ps, latest %+.1f ps, setup %.1f ps, slew %.1f ps" \
        $candidate $first $new_early $new_late $setup $slew]
      continue
    }
    set early $new_early
    set late $new_late
    incr swapped
    puts $report [format "  %s %s to %s: earliest %+.1f ps, latest %+.1f ps, setup %.1f ps" \
      $candidate $first [flavour_of $inst] $early $late $setup]
  }
  lassign [eco_skew::spread $entries] mean early late
  puts $report [format "port registers at ss: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (after %d swaps)" \
    $mean $early $late $swapped]
  timing_line $report "after"
  close $report
  write_db $design_dir/5_fix_window.odb
  exit
}

# the cells of a path's data part, endpoint first
proc data_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {[regexp {^(ICG|TIE|fakeram)} $ref] || [flavour_of $inst] eq ""} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [lreverse $cells]
}

# the worst slew on the nets that a cell drives
proc driven_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      set slew [get_property $pin slew_max]
      if {$slew ne ""} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# hold at ff, one mode a session
# RVT is the slowest threshold here, and LVT lies between it and SLVT.
# A cell goes one threshold slower only where setup at ss through it keeps
# the floor plus three times the shortfall, since the slow corner moves
# more, and the nets that it drives stay 20 ps inside the data slew limit.
# Flip-flops stay as they are. Shift has the fast corner alone, so its floor
# is taken high, as in the post-route repair.
if {$step eq "hold"} {
  set mode $::env(FIX_MODE)
  set input $::env(FIX_INPUT)
  set output $::env(FIX_OUTPUT)
  set corners [expr {$mode eq "func" ? {ss ff} : {ff}}]
  read_design $input $corners
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $design_dir/5_fix.spef
    } else {
      read_spef $design_dir/5_fix.spef
    }
  }
  read_sdc constraints/$mode.sdc
  if {$mode eq "func"} {
    # the divided clock takes the slow latency at ff too with both corners
    # loaded, so its hold is left to the sign-off corners, as in the repair
    set_false_path -hold -from [get_clocks axi_clk]
    set_false_path -hold -to [get_clocks axi_clk]
  }
  set floor [expr {$mode eq "func" ? $setup_floor : 400.0}]
  set report [open $report_dir/$output.txt w]
  puts $report "hold at ff in $mode: target $hold_target ps, setup floor $floor ps, corners $corners"
  timing_line $report before
  set slower {SL L L R}
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_target -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set paths {}
    foreach path_end $ends {
      set end_pin [get_property [lindex [get_property $path_end points] end] pin]
      if {[get_property $end_pin is_port]} {
        puts $report "  output port [get_full_name $end_pin]: left as it is"
        continue
      }
      set endpoint [get_full_name $end_pin]
      set cells {}
      foreach inst [data_cells $path_end] {
        if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property $inst ref_name]]} {
          lappend cells [get_full_name $inst]
        }
      }
      lappend paths [list $endpoint $cells]
    }
    set count 0
    foreach entry $paths {
      lassign $entry endpoint cells
      foreach name $cells {
        set slack [get_property [get_pins $endpoint] slack_min]
        set need [expr {$hold_target - $slack}]
        if {$need <= 0} {
          break
        }
        set inst [get_cells $name]
        set flavour [flavour_of $inst]
        if {$flavour eq "R"} {
          continue
        }
        set setup Inf
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
          set setup [expr {min($setup, [get_property $pin slack_max])}]
        }
        if {$setup <= $floor + 3 * $need} {
          continue
        }
        swap_to $inst [dict get $slower $flavour]
        if {[driven_slew $inst] > $data_slew_limit - 20.0} {
          swap_to $inst $flavour
        } else {
          incr count
          puts $report [format "  %s %s to %s for %s (%.1f ps)" $name $flavour [dict get $slower $flavour] $endpoint $slack]
        }
      }
    }
    incr total $count
    timing_line $report "round $round"
    if {$count == 0} {
      break
    }
  }
  puts $report "cells one threshold slower $total"
  sta::redirect_file_append_begin $report_dir/$output.txt
  puts "\nworst hold paths"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nworst setup paths"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  sta::redirect_file_end
  close $report
  write_db $design_dir/$output.odb
  exit
}

# the place of a pin in microns: the centre of its cell
proc cell_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set drc [open $file]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  return $markers
}

# repeaters on the nets within the margin of the data slew limit, and the
# route of the nets that changed
# The far end of a long net is slow through the wire's own resistance: in
# run 21 the three far loads of the scan enable net read 0.33 ns at ss, tt
# and ff alike. A buffer beside those loads would still see the long wire,
# so the repeater stands half way between the driver and the far loads'
# centre, and drives those loads alone. Loads are far where their slew is
# over the limit less the margin; they fall into groups within 20 um.
if {$step eq "route"} {
  read_design 5_fix_shift {ss ff}
  foreach corner {ss ff} {
    read_spef -corner $corner $design_dir/5_fix.spef
  }
  read_sdc constraints/func.sdc
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_dir/5_fix_route.txt w]
  timing_line $report before
  set aim [expr {$data_slew_limit - $data_slew_margin}]
  set_max_transition $aim [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $data_slew_limit [current_design]
  set far [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins [lindex $line 0]]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      puts $report "[get_full_name $pin]: a clock pin, left to the clock step"
      continue
    }
    dict lappend far [$net getName] $iterm
  }
  puts $report "nets with loads over [format %.0f $aim] ps: [dict size $far]"

  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental

  # hold that the threshold swaps left short: delay buffers, as in the
  # post-route repair, with the same setup margin
  puts $report [format "hold before buffers: wns %.1f ps, %d endpoints under %.1f ps" [worst_of min] \
    [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_target]] \
    $hold_target]
  unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  repair_timing -hold -hold_margin $hold_target -setup_margin 5 -max_buffer_percent 1 -verbose
  set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  timing_line $report "hold buffers"
  set index 0
  foreach name [lsort [dict keys $far]] {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [cell_centre $iterm]
      }
    }
    if {[llength $driver] == 0} {
      error "eco_fix: net $name has no cell driver"
    }
    lassign $driver dx dy
    # groups of far loads within 20 um of their first member, farthest first
    set loads {}
    foreach iterm [dict get $far $name] {
      lassign [cell_centre $iterm] x y
      lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    while {[llength $loads]} {
      lassign [lindex $loads 0] - fx fy
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= 20.0} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        # STA objects are looked up one pin at a time: a Tcl list of
        # escaped names handed over whole does not match them
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
          error "eco_fix: no pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set place [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
      incr index
      insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location $place \
        -buffer_name eco_fix_repeater_$index -net_name eco_fix_net_$index
      puts $report [format "net %s: repeater eco_fix_repeater_%d at %.2f %.2f (driver %.2f %.2f, loads' centre %.2f %.2f) for %d loads" \
        $name $index {*}$place $dx $dy $cx $cy [llength $pins]]
    }
  }
  # only the new cells move in legalisation
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]]} {
      incr added
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts $report "cells added $added"
  # every net on a new cell is routed anew: the nets that lost loads keep no
  # wire to the old pins
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "nets routed anew [dict size $touched]"
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
      puts $report "moved in legalisation: $name"
    }
  }
  if {$moved} {
    error "eco_fix: legalisation moved $moved cells that were locked"
  }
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
  timing_line $report "placed"

  # a router stop on a pin without access (DRT-1231) takes that pin's net's
  # wires away and routes again, as in the repair; the pin is read from the
  # router's messages
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/5_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    puts $report "detailed route stopped: $message"
    flush $report
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {[llength $pins] == 0} {
      error "eco_fix: DRT-1231 without a pin name in the router's messages"
    }
    set iterm [$block findITerm [lindex $pins end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_fix: DRT-1231 on [lindex $pins end], not found"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $report "wires of [[$iterm getNet] getName] removed, at [lindex $pins end]"
    flush $report
  }
  set markers [count_markers $report_dir/5_fix_drc.rpt]
  for {set round 0} {$markers > 0 && $round < 2} {incr round} {
    detailed_route -output_drc $report_dir/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [count_markers $report_dir/5_fix_drc.rpt]
    puts $report "clean-up round $round router_markers $markers"
  }
  puts $report "router_markers $markers"
  write_db $design_dir/5_fix.odb
  # a reading of the routed result, after the database is written, since
  # extraction orders the wires again
  extract_routed
  timing_line $report "routed"
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  puts $report "slew violators after [regexp -all {VIOLATED} $text] (extracted)"
  puts $report [string trim $text]
  close $report
  exit
}

error "eco_fix: unknown FIX_STEP $step"
