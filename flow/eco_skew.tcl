# clock arrivals at the port registers within the window round their mean
# Sourced by cts.tcl on the built tree, with the slow corner loaded and
# placement parasitics. Arrivals are in ps, and they are OpenSTA's
# late-derated ones, about 5% above the underated figures.
#
# Registers on port paths are found by walking the netlist from each input
# port forwards and from each output port backwards through combinational
# cells, stopping at flip-flops, clock gates and macros. A delay buffer that
# the tree builder put above late registers, or the leaf buffer above their
# gate copy, is taken out where that leaves every port register below it
# inside the window. Then, against the new
# mean, the clock gate above early registers (or else their last clock
# buffer) gets buffers at its clock pin.

namespace eval eco_skew {
  variable window 50.0
  # where the repair aims, inside the window
  variable aim 30.0
  # registers earlier than this are moved
  variable early_limit 40.0
  # delay of one BUFx2 cell on a short clock net at ss
  variable step 23.0
}

proc eco_skew::is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

proc eco_skew::is_stop {master} {
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

proc eco_skew::port_registers {clock_ports held_ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0 || [lsearch -exact $held_ports $name] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set found [$inst getName] $inst
      } elseif {![is_stop $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set found [$inst getName] $inst
      } elseif {![is_stop $master]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
            lappend backward [$in getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc eco_skew::arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc eco_skew::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock cells above a register, nearest first, up to the root port
proc eco_skew::clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend path $cell
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc eco_skew::clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  return [lmap clock $clocks { get_name $clock }]
}

# port registers of one clock, each as {inst arrival}
proc eco_skew::arrivals {registers clock} {
  set result {}
  foreach inst $registers {
    if {[lsearch -exact [clock_of $inst] $clock] < 0} {
      continue
    }
    lappend result [list $inst [arrival $inst CLK]]
  }
  return $result
}

proc eco_skew::mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / max(1, [llength $entries])}]
}

proc eco_skew::spread {entries} {
  set mean [mean $entries]
  set early 0.0
  set late 0.0
  foreach entry $entries {
    set offset [expr {[lindex $entry 1] - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  return [list $mean $early $late]
}

proc eco_skew::repair {registers clock report} {
  variable window
  variable aim
  variable early_limit
  variable step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entries [arrivals $registers $clock]
  lassign [spread $entries] mean early late
  puts $report [format "port registers of %s: %d, mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (before)" \
    $clock [llength $entries] $mean $early $late]

  # late registers: delay buffers above them that can go, and the leaf
  # buffers above gate copies
  set removable [dict create]
  set below [dict create]
  foreach entry $entries {
    lassign $entry inst time
    foreach cell [clock_path $inst] {
      dict lappend below [$cell getName] $time
    }
  }
  foreach entry $entries {
    lassign $entry inst time
    if {$time - $mean <= $aim} {
      continue
    }
    foreach cell [clock_path $inst] {
      set name [$cell getName]
      if {!([string match delaybuf_* $name] || [string match gate_clock_* $name]) || [dict exists $removable $name]} {
        continue
      }
      set delay [expr {[arrival $cell Y] - [arrival $cell A]}]
      set times [dict get $below $name]
      if {[tcl::mathfunc::min {*}$times] - $delay - $mean < -$aim} {
        continue
      }
      dict set removable $name $delay
      break
    }
  }
  # remove_buffers strips every buffer when it is given none
  if {[dict size $removable] > 0} {
    remove_buffers {*}[dict keys $removable]
  }
  foreach name [dict keys $removable] {
    puts $report [format "  delay buffer %s taken out, %.1f ps" $name [dict get $removable $name]]
  }

  # late registers with no delay buffer to spare: a stronger functional gate
  # above them (a group gate would move its whole group)
  # An ICGx1 copy drives the wire to its first buffer at 60 to 70 ps of slew,
  # and in run 09 routing left the registers below such copies 33 ps later
  # against the mean than the tree's estimate. Gates above registers within
  # 10 ps of the aim are sized as well. The size that brings the
  # latest register below the gate earliest is kept. The wires stay as
  # estimated, since the cell keeps its place until the next legalization.
  set entries [arrivals $registers $clock]
  set mean [mean $entries]
  set late_gates [dict create]
  foreach entry $entries {
    lassign $entry inst time
    if {$time - $mean <= $aim - 10.0} {
      continue
    }
    foreach cell [clock_path $inst] {
      if {[regexp {^ICGx[1-4]_} [[$cell getMaster] getName]] && ![string match u_clkgen.* [$cell getName]]} {
        dict lappend late_gates [$cell getName] $inst
        break
      }
    }
  }
  dict for {name insts} $late_gates {
    set gate [$block findInst $name]
    set original [[$gate getMaster] getName]
    set best $original
    set best_time [tcl::mathfunc::max {*}[lmap inst $insts { arrival $inst CLK }]]
    set start $best_time
    regexp {^(ICGx\d_)} $original -> from
    foreach size [lrange {ICGx1_ ICGx2_ ICGx3_ ICGx4_ ICGx5_} [expr {[string index $from 4] }] end] {
      set candidate [string map [list $from $size] $original]
      replace_cell $name $candidate
      set time [tcl::mathfunc::max {*}[lmap inst $insts { arrival $inst CLK }]]
      if {$time < $best_time - 1.0} {
        set best $candidate
        set best_time $time
      }
    }
    replace_cell $name $best
    puts $report [format "  gate %s: %s, latest register %.1f ps earlier" $name $best [expr {$start - $best_time}]]
  }

  # early registers, against the mean once the late ones have moved: the
  # clock gate above them, or else the last clock buffer, gets BUFx2 cells
  # (about 23 ps each at ss) at its clock pin, as many as bring the earliest
  # register below it to 25 ps ahead of the mean, without pushing the latest
  # one past the window
  set entries [arrivals $registers $clock]
  set mean [mean $entries]
  set below [dict create]
  foreach entry $entries {
    lassign $entry inst time
    foreach cell [clock_path $inst] {
      dict lappend below [$cell getName] $time
    }
  }
  set gates [dict create]
  foreach entry $entries {
    lassign $entry inst time
    if {$mean - $time <= $early_limit} {
      continue
    }
    set path [clock_path $inst]
    set target [lindex $path 0]
    foreach cell $path {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set target $cell
        break
      }
    }
    dict lappend gates [$target getName] $time
  }
  set index 0
  dict for {name times} $gates {
    set gate [$block findInst $name]
    set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set latest [tcl::mathfunc::max {*}[dict get $below $name]]
    set need [expr {$mean - 25.0 - [tcl::mathfunc::min {*}$times]}]
    set room [expr {$mean + $aim - $latest}]
    set count [expr {max(0, min(4, int(round(min($need, $room) / $step))))}]
    lassign [$gate getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set start [arrival $gate $pin]
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/$pin] -location $location \
        -buffer_name eco_skew_[incr index] -net_name eco_skew_net_$index
    }
    puts $report [format "  %s: %d buffers, %.1f ps later (needed %.1f, room %.1f)" \
      $name $count [expr {[arrival $gate $pin] - $start}] $need $room]
  }

  set entries [arrivals $registers $clock]
  lassign [spread $entries] mean early late
  puts $report [format "port registers of %s: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps (after, placement wires on new nets)" \
    $clock $mean $early $late]
  set sorted [lsort -real -index 1 $entries]
  foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    lassign $entry inst time
    set gate [lindex [clock_path $inst] 0]
    foreach cell [clock_path $inst] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
    }
    puts $report [format "    %-48s %+6.1f ps  below %s" [$inst getName] [expr {$time - $mean}] [$gate getName]]
  }
  return {}
}
