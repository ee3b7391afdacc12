source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 0

proc estimate_wires {} {
  # clock wires are estimated on M5, a third of the platform's clock resistance
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# timing of one mode on the placed design
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_design 3_place

  # every endpoint constrained, every name matched, every register clocked
  sta::redirect_string_begin
  read_sdc constraints/$mode.sdc
  check_setup -verbose
  set setup_text [sta::redirect_string_end]
  puts $setup_text
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $setup_text problem]} {
    error "place: constraints of $mode not clean on the placed design: $problem"
  }

  # every supply pin on its net
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "place: $unconnected supply pins are not on a supply net of their kind"
  }

  estimate_wires
  set report [open $report_dir/place_timing_$mode.txt w]
  puts $report "mode $mode, ss corner, placement parasitics, ideal clocks"
  puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "violating_endpoints [sta::endpoint_violation_count max]"
  close $report
  sta::redirect_file_append_begin $report_dir/place_timing_$mode.txt
  puts "\nworst paths"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
  puts "\nworst path of each group"
  report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  exit
}

read_design 2_floorplan

# scan flops
source flow/scan.tcl
scan_swap_flops

# The test controls are left free while placing and repairing, so that their
# nets get buffered and the scan paths are timed with the functional ones.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_wires

# global placement
# The free area is about a third full, so the target density keeps the
# logic near its macros and pins rather than spread over the core.
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
scan_stitch_chains $report_dir/scan_chains.txt $report_dir/scan_chains.def
write_db $design_dir/3_scan.odb

# repair
estimate_wires
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_wires
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $design_dir/3_place.odb

# area and threshold voltage mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach kind {cells taps macros} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach flavour {L R SL} {
  set flavour_count($flavour) 0
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } else {
    set kind cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    incr flavour_count($flavour)
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    } elseif {[string match DFF* [$master getName]]} {
      incr plain_flops
    }
  }
  set area($kind) [expr {$area($kind) + $size}]
  incr count($kind)
}
set report [open $report_dir/place_area.txt w]
puts $report "core_area_um2 [format %.1f $core_area]"
foreach kind {cells taps macros} {
  puts $report "${kind} $count($kind)"
  puts $report "${kind}_area_um2 [format %.1f $area($kind)]"
}
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $plain_flops"
puts $report "utilization_pct [format %.2f [expr {100 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]"
foreach flavour {L R SL} {
  puts $report "vt_${flavour}_pct [format %.2f [expr {100.0 * $flavour_count($flavour) / $count(cells)}]]"
}
close $report
sta::redirect_file_append_begin $report_dir/place_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end
