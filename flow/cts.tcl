source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 0

proc estimate_wires {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# timing of one mode at one corner on the tree
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set ::clock_tree_built 1
  read_design 4_cts $corner
  estimate_wires
  read_sdc constraints/$mode.sdc
  set report [open $report_dir/cts_timing_${mode}_$corner.txt w]
  puts $report "mode $mode, $corner corner, placement parasitics, propagated clocks"
  puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "setup_violators [sta::endpoint_violation_count max]"
  puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $report "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $report "hold_violators [sta::endpoint_violation_count min]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report "mean_arrival_${name}_ps [format %.1f [mean_clock_arrival $name]]"
  }
  close $report
  sta::redirect_file_append_begin $report_dir/cts_timing_${mode}_$corner.txt
  puts "\nclock skew"
  report_clock_skew -setup
  report_clock_skew -hold
  puts "\nclock latency"
  report_clock_latency
  puts "\nworst setup paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nworst hold paths"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nworst setup path"
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  puts "\nworst hold path"
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  exit
}

# clock tree and hold buffer figures of the repaired tree
if {[info exists ::env(SUMMARY)]} {
  set ::clock_tree_built 1
  read_design 4_cts ss
  read_sdc constraints/func.sdc
  estimate_wires
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set clock_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^hold\d+} [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
      incr hold_count
    }
    if {[regexp {^clkbuf|^clkload|^delaybuf} [$inst getName]]} {
      incr clock_count
    }
  }
  set report [open $report_dir/cts_summary.txt w]
  puts $report "cell_area_um2 [format %.1f $cell_area]"
  puts $report "hold_buffers $hold_count"
  puts $report "hold_buffer_area_um2 [format %.1f $hold_area]"
  puts $report "hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]"
  puts $report "clock_tree_cells $clock_count"
  puts $report "mean_arrival_core_clk_ss_ps [format %.1f [mean_clock_arrival core_clk ss]]"
  puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $report "hold_violators [sta::endpoint_violation_count min]"
  close $report
  sta::redirect_file_append_begin $report_dir/cts_summary.txt
  report_clock_skew -setup
  report_clock_skew -hold
  report_cell_usage
  sta::redirect_file_end
  exit
}

# The tree is built with the functional constraints and the test controls
# free, as in placement. Repair follows in sessions of one mode and one corner
# each, because with two corners loaded the divided clock took the slow
# corner's latency up to its divider at the fast corner too, and hold repair
# then padded core_clk to axi_clk paths by up to 700 ps.
# shift phase counter, port registers and the enable nets on the built tree
# These edits run in a session of their own: made in the tree's session, the
# reconnected counter left the estimator's parasitics inconsistent (EST-0104).
if {[info exists ::env(TREE_EDITS)]} {
  set ::clock_tree_built 1
  read_design 4_1_tree ss
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set block [ord::get_db_block]

  # shift phase counter at the level of the group gates
  # The counter drives the enables of the four group gates and of their copies
  # beside the SRAMs. As a sink of the tree it was clocked with the registers,
  # about 250 ps after the gates' clock pins and 380 ps after the SRAM copies'
  # (run 06), and its enables missed setup in shift by 495 ps at ss. Its
  # flip-flops are taken off the tree and joined to the net that clocks group
  # gate 0, beside that gate. They are in no scan chain and hold no functional
  # state (the counter is cleared whenever scan_en is low).
  set group_gate [$block findInst {u_clkgen.gen_group\[0\].u_group_gate.u_icg}]
  set gate_clock [[$group_gate findITerm CLK] getNet]
  lassign [$group_gate getLocation] gate_x gate_y
  set counter_flops 0
  foreach inst [$block getInsts] {
    if {![string match {u_clkgen.shift_phase*} [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $gate_clock
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    incr counter_flops
    puts "cts: [$inst getName] moved from [$old getName] to [$gate_clock getName]"

    # the tree's buffers that now drive nothing are taken out
    while {$old ne "NULL" && [$old getName] ne [$gate_clock getName]} {
      set driver NULL
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      puts "cts: clock buffer [$driver getName] left without loads, taken out"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
  if {$counter_flops != 2} {
    error "cts: expected two shift phase flip-flops, found $counter_flops"
  }

  detailed_placement
  estimate_wires

  # far registers of slow leaf nets on a buffer of their own
  # On one long leaf net a register's clock edge reached 62.2 ps at tt in
  # run 09, against 60 ps. That pin read 66.4 ps at ss here and 67.0 ps at
  # ss after routing, and taking the net's dummy load off gained 0.2 ps. The
  # registers over 58 ps at ss get a buffer at their centre instead. Port
  # registers are left out, because the buffer and its wire made three of
  # them 55 ps later in the first try, at the edge of their window.
  source flow/eco_skew.tcl
  set registers [eco_skew::port_registers {core_clk axi_clk} {scan_en test_mode core_rst_n axi_rst_n}]
  set port_names [dict create]
  foreach inst $registers {
    dict set port_names [$inst getName] 1
  }
  set slow_pins [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $port_names [$inst getName]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew eq "" || $slew <= 58.0} {
      continue
    }
    dict lappend slow_pins [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set leaf_index 0
  dict for {name insts} $slow_pins {
    # no buffer comes below a gate copy, whose size and spread the tree step sets
    set driver NULL
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      puts "cts: [llength $insts] registers of $name over 58 ps at ss, below gate [$driver getName]"
      continue
    }
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    set pins {}
    foreach inst $insts {
      lappend pins [get_pins [$inst getName]/CLK]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location $location -buffer_name leaf_split_[incr leaf_index] -net_name leaf_split_net_$leaf_index
    puts "cts: [llength $insts] registers of $name on a buffer of their own"
  }
  detailed_placement
  estimate_wires

  # port registers within the window round their mean
  # The specification allows port registers 5% of the period from the mean
  # clock arrival. Registers below an early gate copy get buffers at that
  # copy's clock pin, and delay buffers above late ones are taken out, on the
  # tree as built, where run 07 did the same after routing.
  set eco_skew::aim 25.0
  set eco_skew::early_limit 30.0
  set skew_report [open $report_dir/cts_port_skew.txt w]
  eco_skew::repair $registers core_clk $skew_report
  close $skew_report
  detailed_placement
  estimate_wires

  # one tie cell for each constant pin
  # Synthesis leaves a single tie-low cell (and no tie-high), whose net
  # reached the test enables of the group gates and their SRAM copies across
  # the core at 0.68 ns of slew in run 09. Each pin gets a tie cell beside it.
  repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
  detailed_placement
  estimate_wires

  # The enables now reach the gate copies beside the SRAMs, and the test
  # controls every gate copy: their nets are buffered here, with the test
  # controls free. Sign-off read slews up to 1.56 ns on them in run 06, where
  # this repair was left out. The margin allows for routed wires.
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_wires
  global_connect
  write_db $design_dir/4_1_edits.odb
  exit
}

# Hold is repaired with 5 ps to spare here. Detailed routing moved hold
# arrivals by up to 8 ps in run 06, which the global-route repair and the
# threshold swaps after routing take up. A margin of 12 ps here found 7,072
# endpoints inside it and took hold buffers to 9% of the cell area.
set ::hold_margin 5
# see the input budgets in the constraints. Inputs counted 15 ps early in
# run 10, and padded ingress paths that sign-off read with 95 ps of hold to
# spare; with the port registers within 36 ps of their mean (run 10, against
# 63 ps in run 09) the allowance is 5 ps.
set ::input_hold_margin 5
if {[info exists ::env(REPAIR)]} {
  lassign $::env(REPAIR) kind mode corner input output
  set ::clock_tree_built 1
  read_design $input [split $corner +]
  # the port delays take their reference registers from the arrivals at
  # reading, so the wires are estimated first
  estimate_wires
  read_sdc constraints/$mode.sdc
  if {$corner eq "ss+ff"} {
    # Both corners are loaded, so that hold buffers at ff keep setup at ss.
    # The divided clock would take the slow latency at ff as well, so its
    # hold paths are left to a session at ff alone.
    set_false_path -hold -from [get_clocks axi_clk]
    set_false_path -hold -to [get_clocks axi_clk]
  }
  if {$mode eq "shift"} {
    # With scan_en held high, OpenSTA passes no edge through a functional gate
    # whose enable is also constant, and the registers below it go untimed.
    # Hold is therefore repaired with scan_en free, which times the functional
    # paths on the shift clocks as well.
    unset_case_analysis [get_ports scan_en]
  }
  estimate_wires
  set report [open $report_dir/cts_repair_${kind}_${mode}_$corner.txt w]
  puts $report "$kind repair, mode $mode, $corner corner"
  puts $report "before: setup_wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  if {$kind eq "setup"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20 -verbose
  } elseif {$kind eq "recover"} {
    # setup again after hold repair, keeping every buffer
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20 -skip_buffer_removal -verbose
  } else {
    # The platform bars the delay cells for congestion. They are freed for
    # hold repair, since they give more delay per area than buffers at the
    # SRAM inputs, which need 50 ps of hold each.
    unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
    if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10 -verbose} message]} {
      # the buffer limit ends the repair, and what is left is reported
      puts $report "hold repair ended early: $message"
    }
  }
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_wires
  puts $report "after: setup_wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $report "setup_violators [sta::endpoint_violation_count max] hold_violators [sta::endpoint_violation_count min]"
  close $report
  global_connect
  write_db $design_dir/$output.odb
  exit
}

read_design 3_spares ss
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_wires
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# buffers on the clock nets
# Placement repair buffered the group clock nets in chains, and the tree
# builder then grew a tree below every buffer of a chain, up to 1.2 ns
# deep. They are removed so that each gated net gets one tree. The list
# must not be empty, because remove_buffers then strips every buffer.
set clock_buffers {}
set pending [list [[$block findBTerm core_clk] getNet]]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend clock_buffers [$inst getName]
    }
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "cts: [llength $clock_buffers] buffers removed from the clock nets"
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}

# functional gates split by location
# A gate that drives hundreds of flip-flops sits 200 ps or more ahead of them
# in the tree, and its enable loses that time. Each gate is copied so that
# every copy drives at most gate_cluster flip-flops near it, and no buffer
# stands between a copy and its flip-flops.
set gate_cluster [expr {[info exists ::env(GATE_CLUSTER)] ? $::env(GATE_CLUSTER) : 24}]
# A copy drives its flip-flops without a buffer, so their bounding box is
# also kept within gate_span um of half perimeter. Copies spread wider drove
# clock pins at up to 120 ps of slew at tt.
set gate_span 32.0

proc split_by_location {items limit span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($width + $height <= $span || [llength $items] < 2)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set parts [expr {max(2, ([llength $items] + $limit - 1) / $limit)}]
  set cut [expr {(($parts + 1) / 2) * [llength $items] / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $cut end] $limit $span]]
}

set split_gates 0
set gate_copies 0
set split_list {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clkgen.* [$gate getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks {}
  set other 0
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match *DF* [$master getName]]} {
      incr other
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$other || [llength $sinks] < 2} {
    continue
  }
  set clusters [split_by_location $sinks $gate_cluster [expr {$gate_span * $dbu}]]
  if {[llength $clusters] < 2} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    set xs [lmap item $cluster { lindex $item 1 }]
    set ys [lmap item $cluster { lindex $item 2 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_part$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        [lindex $item 0] connect $net
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  lappend split_list $gate
  incr split_gates
}
puts "cts: $split_gates functional gates split into $gate_copies more copies of at most $gate_cluster flip-flops"

# enables decided by an input port
# The copies sit by their flip-flops, but the cells that decide the enable
# stay where placement left them beside the one gate, and a port decides
# some enables within the port's budget against the gate's early clock. In
# run 26 the cone of the ingress main gate lay 53 um north of tl_valid, and
# its enable reached the southern copies 124 um away, 27 ps short at ss
# after the global-route repair. The cells between such a port and the
# enable move half way from the port's pin to the centre of the copies. The
# buffer at the pin stays, and so does a cell that drives more than four
# loads, since it serves other logic as well.
proc port_cone {net depth {enable 1}} {
  if {[llength [$net getBTerms]]} {
    return [list [lindex [$net getBTerms] 0] {}]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$depth == 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return {NULL {}}
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 4 && !$enable} {
    return {NULL {}}
  }
  set port NULL
  set cells {}
  set at_pin 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [port_cone [$iterm getNet] [expr {$depth - 1}] 0] found below
    if {$found ne "NULL"} {
      set port $found
      lappend cells {*}$below
      if {[llength [[$iterm getNet] getBTerms]]} {
        set at_pin 1
      }
    }
  }
  if {$port ne "NULL" && !$at_pin} {
    lappend cells $driver
  }
  return [list $port $cells]
}

set cone_moves 0
foreach gate $split_list {
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    continue
  }
  lassign [port_cone $enable 6] port cells
  if {$port eq "NULL" || ![llength $cells]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set pin [$port getBBox]
  set x [expr {round(([$pin xMin] + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) / 2.0)}]
  set y [expr {round(([$pin yMin] + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) / 2.0)}]
  foreach inst [lsort -unique $cells] {
    $inst setLocation $x $y
    incr cone_moves
  }
  puts [format "cts: enable of %s from port %s, %d cells to (%.2f, %.2f)" [$gate getName] [$port getName] \
    [llength [lsort -unique $cells]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "cts: $cone_moves cells of port-decided enables moved"
detailed_placement
estimate_wires

# the enables now fan out to every copy
repair_design
detailed_placement
estimate_wires

# macro clock pins off the tree
# The tree builder clusters macros into a tree of their own, which clocked
# them about 150 ps ahead of the registers. Their clock pins are taken off
# here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

estimate_parasitics -placement

# gated nets off the tree
# The tree builder gave every gated net a root buffer, two branch buffers
# (BUFx12 each) and a dummy load for at most 24 flip-flops, and these drew
# most of the clock power in the peak window. The tree is built on the
# root, group and axi_clk nets alone, so each functional gate copy drives
# its flip-flops itself, sized for the load.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match ICG* [[$inst getMaster] getName]] && [string match u_clkgen.* [$inst getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
set sized {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clkgen.* [$gate getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set loads 0
  if {$gclk ne "NULL"} {
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  set size [expr {$loads > 12 ? "ICGx5_ASAP7_75t_L" : $loads > 4 ? "ICGx3_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
  $gate swapMaster [[ord::get_db] findMaster $size]
  dict incr sized $size
}
puts "cts: [llength $tree_nets] nets get a tree, functional gates sized: $sized"
detailed_placement
estimate_wires

# clock tree
# Non-default rules are left off, because repair_timing on a tree whose
# root nets carry them can stop with ODB-0445.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none

# delay cells ahead of the divide-by-two gates
# The tree builder balances core_clk with the axi_clk gates taken as leaf
# sinks, so it pads each gate's clock pin to the register arrival and the
# axi_clk tree then comes on top, about 550 ps late. The padding is removed.
set gate_delays {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *clkgen*axi*u_icg*] -filter "direction == output"] {
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    lappend gate_delays [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
puts "cts: [llength $gate_delays] delay cells removed ahead of the axi_clk gates"
if {[llength $gate_delays]} {
  estimate_parasitics -placement
  remove_buffers {*}$gate_delays
}

# macro clock pins onto the register tree
# Each macro joins the ungated part of its old clock subtree, below buffers
# only, so that no functional gate comes between. The net is the one that
# reaches furthest towards the macro target while leaving room for the wire
# to the macro. A buffer beside the net's driver takes the long wire, and
# delay cells at the pin then bring it up to the target.
proc subtree_nets {name} {
  set found {}
  set pending [list [$::block findNet $name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# arrival at the loads of a net, and the place of its driver
# arrival at the driver of a net, and the place of the driver
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [pin_arrival $iterm] [[$iterm getInst] getLocation]]
    }
  }
  return {"" ""}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_wires

# leaf buffers for the gate copies
# The tree builder drove the gate copies' clock pins over long wires from
# its branch points, up to 165 ps of slew at tt. The copies on each tree net
# are grouped by place, at most 8 in a group within 30 um, and each group
# gets a buffer at its centre, so every copy sits one stage below its net.
set gate_nets [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clkgen.* [$gate getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$gate getBBox]
  dict lappend gate_nets [$net getName] [list $clock_pin [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_buffers 0
dict for {name items} $gate_nets {
  foreach group [split_by_location $items 8 [expr {30 * $dbu}]] {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    set load_pins [lmap item $group { get_pins [[[lindex $item 0] getInst] getName]/CLK }]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins -location $location \
      -buffer_name gate_clock_[incr leaf_buffers] -net_name gate_clock_net_$leaf_buffers
  }
}
puts "cts: $leaf_buffers leaf buffers for the gate copies of [dict size $gate_nets] tree nets"
estimate_wires

# ungated flip-flops brought to the gated ones
# The tree builder balances the gate copies' clock pins with the ungated
# flip-flops, which then come a gate delay (about 25 ps at ss) ahead of the
# flip-flops behind the gates. Ungated flip-flops more than 8 ps ahead of
# the gated mean of their clock get buffers in front of them.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return core
    }
    if {[string match u_clkgen.u_axi_gate* [$driver getName]]} {
      return axi
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  return core
}

set gated_sum [dict create core 0.0 axi 0.0]
set gated_count [dict create core 0 axi 0]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  # the shift phase counter leaves the tree in the edits that follow
  if {![string match *DF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || [string match u_clkgen.shift_phase* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  if {[string match ICG* [[$driver getMaster] getName]] && ![string match u_clkgen.* [$driver getName]]} {
    set domain [clock_domain $net]
    dict set gated_sum $domain [expr {[dict get $gated_sum $domain] + [pin_arrival [$inst findITerm CLK]]}]
    dict incr gated_count $domain
  } elseif {[string match BUF* [[$driver getMaster] getName]]} {
    dict lappend leaf_nets [$net getName] [$inst findITerm CLK]
  }
}

# groups of at most 12 flip-flops within 30 um, since some leaf nets run 90 um
# wide, and each early group gets up to three buffers, in rounds
set early_groups {}
dict for {name pins} $leaf_nets {
  set domain [clock_domain [$block findNet $name]]
  if {[dict get $gated_count $domain] == 0} {
    continue
  }
  set target [expr {[dict get $gated_sum $domain] / [dict get $gated_count $domain]}]
  set items [lmap iterm $pins { list $iterm {*}[[$iterm getInst] getLocation] }]
  foreach group [split_by_location $items 12 [expr {30 * $dbu}]] {
    lappend early_groups [list $target $group]
  }
}
set compensated 0
for {set round 0} {$round < 3} {incr round} {
  set later {}
  foreach entry $early_groups {
    lassign $entry target group
    set total 0.0
    foreach item $group {
      set total [expr {$total + [pin_arrival [lindex $item 0]]}]
    }
    if {$target - $total / [llength $group] <= 8.0} {
      continue
    }
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    set load_pins [lmap item $group { get_pins [[[lindex $item 0] getInst] getName]/CLK }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins -location $location \
      -buffer_name ungated_clock_[incr compensated] -net_name ungated_clock_net_$compensated
    lappend later $entry
  }
  set early_groups $later
  estimate_parasitics -placement
}
puts "cts: $compensated buffers delay ungated flip-flops"
estimate_wires

set mean_arrival [mean_clock_arrival core_clk ss]
puts "cts: mean core_clk arrival at ss [format %.1f $mean_arrival] ps"
# The macros are clocked 60 ps ahead of the mean register arrival, which their
# inputs' 50 ps of hold would otherwise take in buffers at every pin, while
# their read paths gain the same. Hung below their group gate, they came
# 50 to 110 ps late, because the gate stands near the middle of the core and
# the wire to a macro took 210 ps. Each macro therefore gets its own copy of
# its gate beside its clock pin, and the copy's clock is taken from the root
# tree above the group gates. A buffer, its wire and the copy took about
# 300 ps at ss. Every net is chosen before any copy is joined, because a
# joined copy's long wire slows the net for the next one.
set macro_lead 60.0
set macro_target [expr {$mean_arrival - $macro_lead}]
set wire_allowance 300.0
set root_nets [subtree_nets [[[$block findBTerm core_clk] getNet] getName]]
set cell_index 0
set chosen {}
set hooked {}
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set macro_box [$inst getBBox]
  set outside [expr {$pin_x * $dbu - [$macro_box xMin] < [$macro_box xMax] - $pin_x * $dbu ? -3.0 : 3.0}]

  # the macro's gate, which gets a copy beside the pin
  set gate NULL
  foreach driver [[$block findNet $old_net] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  set candidates [subtree_nets $old_net]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set candidates $root_nets
  } else {
    set gate NULL
  }

  set best NULL
  set best_cost Inf
  foreach net $candidates {
    lassign [net_arrival $net] arrival point
    if {$arrival eq "" || $point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] / $dbu - $pin_x) + abs([lindex $point 1] / $dbu - $pin_y)}]
    set early [expr {$macro_target - $wire_allowance - $arrival}]
    set cost [expr {$early < 0 ? 1e6 - $early : $early + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_point $point
      set best_arrival $arrival
    }
  }
  lappend chosen [list $iterm $old_net $gate $best $best_point $best_arrival [expr {$pin_x + $outside}] $pin_y]
}

# copies made and joined once every net is chosen
foreach entry $chosen {
  lassign $entry iterm old_net gate net point arrival copy_x copy_y
  set sink $iterm
  if {$gate ne "NULL"} {
    incr cell_index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_macro$cell_index"]
    foreach pin {ENA SE} {
      set input [[$gate findITerm $pin] getNet]
      if {$input ne "NULL"} {
        [$copy findITerm $pin] connect $input
      }
    }
    set output [odb::dbNet_create $block "${old_net}_macro$cell_index"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    $iterm connect $output
    $copy setLocation [expr {round($copy_x * $dbu)}] [expr {round($copy_y * $dbu)}]
    $copy setPlacementStatus PLACED
    set sink [$copy findITerm CLK]
  }
  $sink connect $net
  lappend hooked [list $sink $net $point $arrival $iterm]
}
estimate_parasitics -placement

# insert_buffer crashes when it has to make up the names itself
foreach entry $hooked {
  lassign $entry sink net point arrival
  set pin_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
  set location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] -location $location \
    -buffer_name macro_clock_[incr cell_index] -net_name macro_clock_net_$cell_index
}
repair_clock_nets
estimate_parasitics -placement

set delay_cell HB4xp67_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L
foreach entry $hooked {
  lassign $entry sink net point net_arrival iterm
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

  # the pins face a channel, so the cells stand just outside that edge
  set macro_box [$inst getBBox]
  set outside [expr {$pin_x * $dbu - [$macro_box xMin] < [$macro_box xMax] - $pin_x * $dbu ? -2.0 : 2.0}]
  set cell_point [list [expr {$pin_x + $outside}] $pin_y]
  # The pin itself is driven by a BUFx4, and the delay cells go ahead of it.
  # A delay cell last in the string drove the pin's 25 fF against its own
  # limit of 23 fF in run 06, with 0.47 ns of slew.
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin_name] -location $cell_point \
    -buffer_name macro_clock_[incr cell_index] -net_name macro_clock_net_$cell_index
  # insert_buffer appends a number to the name it is given
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set load_pin [[$other getInst] getName]/A
    }
  }
  estimate_parasitics -placement
  set added 1
  set arrival [pin_arrival $iterm]
  while {$added < 24 && $arrival < $macro_target - 15} {
    set cell [expr {$arrival < $macro_target - 60 ? $delay_cell : $pad_cell}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -location $cell_point \
      -buffer_name macro_clock_[incr cell_index] -net_name macro_clock_net_$cell_index
    estimate_parasitics -placement
    set arrival [pin_arrival $iterm]
    incr added
  }
  puts [format "cts: %-52s from %-36s at %6.1f ps, %2d delay cells, arrival %6.1f ps" \
    $pin_name [$net getName] $net_arrival $added $arrival]
}

# constraints again, now against the built tree
# at_mean_arrival gives each port budget a reference pin once the tree is built.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_wires
detailed_placement
estimate_wires

optimize_mirroring
check_placement -verbose
estimate_wires
global_connect
write_db $design_dir/4_1_tree.odb
