source flow/setup.tcl
source flow/extract.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 1

# timing of one mode at one corner on the final layout
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_design 6_final $corner
  read_spef $design_dir/6_final.spef
  read_sdc constraints/$mode.sdc
  set report [open $report_dir/final_timing_${mode}_$corner.txt w]
  puts $report "mode $mode, $corner corner, extracted parasitics, propagated clocks"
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
  sta::redirect_file_append_begin $report_dir/final_timing_${mode}_$corner.txt
  puts "\nclock skew"
  report_clock_skew -setup
  report_clock_skew -hold
  puts "\nworst setup paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nworst hold paths"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nworst setup path"
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  puts "\nworst hold path"
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  puts "\nslew, capacitance and fanout"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  exit
}

read_design 5_fix ss
set block [ord::get_db_block]

# final checks
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# area and fill figures
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach kind {cells hold taps fill macros} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind fill
  } else {
    set kind cells
    if {[regexp {^hold\d+} [$inst getName]]} {
      set area(hold) [expr {$area(hold) + $size}]
      incr count(hold)
    }
  }
  set area($kind) [expr {$area($kind) + $size}]
  incr count($kind)
}
set report [open $report_dir/final_area.txt w]
puts $report "core_area_um2 [format %.1f $core_area]"
foreach kind {cells hold taps fill macros} {
  puts $report "${kind} $count($kind)"
  puts $report "${kind}_area_um2 [format %.1f $area($kind)]"
}
puts $report "hold_buffer_area_pct [format %.2f [expr {100 * $area(hold) / $area(cells)}]]"
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $report "row_area_um2 [format %.1f $row_area]"
puts $report "row_fill_pct [format %.2f [expr {100 * ($area(cells) + $area(taps) + $area(fill)) / $row_area}]]"
puts $report "utilization_pct [format %.2f [expr {100 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]"
close $report
if {$area(cells) + $area(taps) + $area(fill) < 0.9999 * $row_area} {
  error "finish: the rows are not filled, see $report_dir/final_area.txt"
}

# final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical_only} {
    lappend physical_only $name
  }
}
write_verilog -remove_cells $physical_only $design_dir/6_final.v

# parasitics, with the vias (extract_routed in setup.tcl)
extract_routed
write_spef $design_dir/6_final.spef

# picture
# The supply mesh and the fill are left out, so that the cells and the
# signal routing show.
save_image -width 800 \
  -display_option {Layers/M9 false} \
  -display_option {Layers/M8 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $report_dir/final.png
