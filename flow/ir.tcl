source flow/setup.tcl

set mode $::env(MODE)
set database $::env(IR_DB)
set sources_file $::env(IR_SOURCES)
set report_dir $::env(IR_REPORTS)
set work_dir $::env(IR_WORK)
if {$mode ni {shift peak}} {
  error "MODE must be shift or peak, not $mode"
}
file mkdir $report_dir $work_dir

# report text of a command, whose errors still stop the run
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# supply and limit
set supply_v 0.7
set limit_pct 3.0
set peak_scale 1.25

# sram power in mW, marked as an estimate in the report
# The functional figures are the specification's one access a cycle at 1.0 GHz,
# scaled by 1.1 for the core clock of 1.1 GHz.
set macro_mw(peak) {fakeram_256x128 4.4 fakeram7_256x32 1.65 fakeram7_256x34 1.65}
set macro_mw(shift) {fakeram_256x128 0.2 fakeram7_256x32 0.2 fakeram7_256x34 0.2}

# design at the typical corner
source $platform_dir/liberty_suppressions.tcl
read_libraries tt
read_db $database
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the solver (PSM-0021).
# These are the extraction rules' values in kohm/um, 0.336 and 0.356 ohm a square
# at the layers' 40 nm width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clocks and activity
# Peak: every clock pin toggles on every edge, no clock gate is credited, and every other
# pin toggles in half the core cycles, which is the most that data changing at random on
# every beat gives without glitches. The clocks then run 1.25 times fast, so that every
# switching and internal power term is 1.25 times the peak.
# Shift: the SDC's shift clocks give each group's registers one edge in four core cycles,
# and every other pin toggles in half the shift cycles.
if {$mode eq "peak"} {
  read_sdc constraints/func.sdc
  set core_period [get_property [get_clocks core_clk] period]
  create_clock -name core_clk -period [expr {$core_period / $peak_scale}] [get_ports core_clk]
  set toggle_period [get_property [get_clocks core_clk] period]
} else {
  read_sdc constraints/shift.sdc

  # STA models the ICG as if SE were absent, so with scan_en held high a gate whose enable
  # is then held low (u_ingress.u_skid_gate) passes no clock in STA, although scan_en
  # opens it. The test controls are left free here, which counts their own nets as
  # toggling and overstates power slightly.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# parasitics, after the SDC so that clock nets take the clock wire values
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# generated clocks get their periods at the first timing update
sta::worst_slack -max

if {$mode eq "shift"} {
  set toggle_period [get_property [get_clocks shift_clk0] period]
}
if {$toggle_period <= 0} {
  error "no clock period for the activity in mode $mode"
}

# Every register and gate must see a clock, or the power engine fails on its clock pin.
# The spare flip-flops' clocks are tied low, and are left out.
set unclocked 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![llength [get_property $pin clocks]] && ![string match spare_*/CLK [get_full_name $pin]]} {
    incr unclocked
  }
}
if {$unclocked} {
  error "$unclocked clock pins see no clock in mode $mode"
}

# set_power_activity -activity ignores -clock and divides by the fastest clock, so the
# density is given per ps
set toggle_density [expr {0.5 / $toggle_period}]
set_power_activity -global -density $toggle_density

set power_text [capture { report_power }]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage cell_total]} {
  error "no Total line in report_power"
}
foreach value [list $internal $switching $leakage $cell_total] {
  if {![string is double -strict $value]} {
    error "report_power gave $value"
  }
}

# sram power, added to each macro's current by the solver
set scale [expr {$mode eq "peak" ? $peak_scale : 1.0}]
set macro_total_mw 0.0
array set macro_count {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw($mode) $master]} {
    error "no power figure for macro $master"
  }
  set inst_mw [expr {[dict get $macro_mw($mode) $master] * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$inst_mw * 1e-3}]
  set macro_total_mw [expr {$macro_total_mw + $inst_mw}]
  incr macro_count($master)
}
if {$macro_total_mw == 0.0} {
  error "no macro found in $database"
}

# feed points
# Each point feeds the net's M9 strap over 2 um, the spacing of the points, so that
# together they cover the strap under the pad.
set feeds(VDD) {}
set feeds(VSS) {}
set source_stream [open $sources_file]
set line_number 0
while {[gets $source_stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line] || [string trim $line] eq {[power]}} {
    continue
  }
  if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body] || $net ni {VDD VSS}} {
    error "$sources_file:$line_number: unread line"
  }
  set rest [regsub -all {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body {}]
  if {[string trim $rest " ,"] ne ""} {
    error "$sources_file:$line_number: unread points ([string range [string trim $rest] 0 40])"
  }
  foreach {match x y} [regexp -all -inline {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    lappend feeds($net) [list $x $y]
  }
}
close $source_stream

set net_voltage [list VDD $supply_v VSS 0.0]
foreach net {VDD VSS} {
  if {![llength $feeds($net)]} {
    error "$sources_file gives no feed point for $net"
  }
  set stream [open $work_dir/ir_${mode}_$net.vsrc w]
  foreach point $feeds($net) {
    puts $stream [format "%s, %s, 2.0, %s" {*}$point [dict get $net_voltage $net]]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage [dict get $net_voltage $net]
}

# static drop per net
set verdict PASS
set net_rows {}
foreach net {VDD VSS} {
  set solver_text [capture {
    analyze_power_grid -net $net -vsrc $work_dir/ir_${mode}_$net.vsrc \
      -voltage_file $report_dir/ir_${mode}_$net.csv
  }]
  puts $solver_text
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $solver_text -> drop_v]
      || ![regexp {Total power\s*:\s*(\S+) W} $solver_text -> solver_w]
      || ![regexp {Average IR drop\s*:\s*(\S+) V} $solver_text -> average_v]} {
    error "no IR report for $net"
  }
  set drop_pct [expr {100.0 * $drop_v / $supply_v}]
  if {!($drop_pct <= $limit_pct)} {
    set verdict FAIL
  }
  lappend net_rows [format "%-4s %10.2f %10.3f %10.2f %8.1f %8.1f" $net [expr {$drop_v * 1e3}] $drop_pct \
    [expr {$average_v * 1e3}] $limit_pct [expr {$solver_w * 1e3}]]
}

# report
set report [open $report_dir/ir_$mode.txt w]
if {$mode eq "peak"} {
  puts $report "static IR drop at 1.25 times the functional peak, TT corner, $supply_v V"
  puts $report "clocks: func.sdc with core_clk at [format %.0f $toggle_period] ps, [format %.0f $core_period] ps / $peak_scale"
  puts $report "activity: every clock pin on every edge, no gating credited, other pins 0.5 per core cycle"
} else {
  puts $report "static IR drop in scan shift, TT corner, $supply_v V"
  puts $report "clocks: shift.sdc, core_clk at 1000 ps, each group on its own shift clock at [format %.0f $toggle_period] ps"
  puts $report "activity: clock pins at their clock, other pins 0.5 per shift cycle"
}
puts $report "database: $database"
puts $report "parasitics: $parasitics"
puts $report "feed points: $sources_file ([llength $feeds(VDD)] VDD, [llength $feeds(VSS)] VSS)"
puts $report "M8 and M9: 8.4e-3 and 8.9e-3 kohm/um"
if {$mode eq "shift"} {
  puts $report "scan_en and test_mode are left free for power, so that STA clocks the gates that scan_en opens"
}
puts $report ""
puts $report [format "cell power: %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" [expr {$cell_total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
foreach master [lsort [array names macro_count]] {
  puts $report [format "sram power (estimate): %s x %d at %.3f mW" $master $macro_count($master) \
    [expr {[dict get $macro_mw($mode) $master] * $scale}]]
}
puts $report [format "sram power total (estimate): %.2f mW" $macro_total_mw]
puts $report ""
puts $report [format "%-4s %10s %10s %10s %8s %8s" net worst_mV worst_pct average_mV limit_% power_mW]
foreach row $net_rows {
  puts $report $row
}
puts $report ""
puts $report "ir_$mode $verdict"
close $report

puts "ir_$mode $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
