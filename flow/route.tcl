source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
set ::clock_tree_built 1
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# detailed routing
if {$step eq "detailed"} {
  read_db $design_dir/5_1_grt.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set markers 0
  if {[file exists $report_dir/5_route_drc.rpt]} {
    set drc [open $report_dir/5_route_drc.rpt]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  set report [open $report_dir/5_route_summary.txt w]
  puts $report "router_markers $markers"
  close $report
  puts "route: $markers markers left after detailed routing"
  write_db $design_dir/5_route.odb
  if {$markers > 0} {
    error "route: detailed routing left $markers markers, see $report_dir/5_route_drc.rpt"
  }
  exit
}

# Both corners are loaded, so that hold buffers at ff keep setup at ss. The
# divided clock would take the slow latency at ff as well, so its hold paths
# are left out here and checked on the routed database.
read_design 4_cts {ss ff}
set_wire_rc -clock -layer M5
# the port delays take their reference registers from the arrivals when the
# constraints are read, so the wires are estimated first
estimate_parasitics -placement
set ::input_hold_margin 5
read_sdc constraints/func.sdc
set_false_path -hold -from [get_clocks axi_clk]
set_false_path -hold -to [get_clocks axi_clk]
set block [ord::get_db_block]

# layers
# Signals and clocks stay at or below M7, M8 and M9 carry the mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

# capacity left to the router
# The first detailed route of a run with 0.30 on M2 and 0.20 on M3 began with
# 21,000 markers, two thirds of them on M2 and a quarter on M3, while global
# routing had used under 40% of every layer. M2 and M3 keep more back for pin
# access under the rails.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# global route
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -verbose
write_db $design_dir/5_1_grt_unrepaired.odb

# timing on the global routes
estimate_parasitics -global_routing
set report [open $report_dir/5_1_grt_timing.txt w]
puts $report "func, ss and ff corners, global-route parasitics, axi_clk hold left out"
puts $report "before repair"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_violators [sta::endpoint_violation_count min]"

# repair on the global routes
# The test controls are freed for the slew and capacitance repair, so that
# their nets are buffered as well. Held constant, their nets to the gate
# copies were left at up to 0.7 ns of slew in run 06. The margins allow for
# the routed wires: sign-off read slews up to 0.37 ns on nets that met
# 0.32 ns here.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Detailed routing and extraction took 18 ps from the worst setup path and
# moved hold arrivals by up to 8 ps in run 06 (the C5 match registers: -24 ps
# here, -42 ps at sign-off; hold +4 ps here, -7.9 ps at sign-off). A hold
# margin of 10 ps left -3.2 ps between two spare registers in run 09, a move
# of 13 ps. A margin of 15 ps with inputs 15 ps early left +5.0 ps at sign-off
# in run 10 (a move of 10 ps) and took hold buffers to 8.45% of the cell area
# against under 8%, so the margin is 12 ps and inputs count 5 ps early.
# With those margins the repair stopped at its cap of 2% of the instances
# (RSZ-0060, 1,423 insertions) with 10 endpoints below zero, the spare
# registers of the split stage among them (run 11), so the cap was 4%. In
# run 26 the repair added 2,609 buffers at that cap and left -8.1 ps on the
# ingress port registers, whose clock arrives up to 49 ps after the mean that
# the input delays count from, so the cap is 5%.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin 12 -max_buffer_percent 5} message]} {
  puts "route: hold repair ended early: $message"
}
detailed_placement
check_placement -verbose

# The incremental route of the repaired nets ended with overflow in run 26,
# while a route of the whole design on the same placement had none (22.85%
# of the resources used). So the design is routed again in full.
global_route -end_incremental -allow_congestion
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_congestion_repaired.rpt \
  -verbose

estimate_parasitics -global_routing
puts $report "after repair"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_violators [sta::endpoint_violation_count min]"
close $report
sta::redirect_file_append_begin $report_dir/5_1_grt_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end

# fill
# Every row is filled and the taps stay. Decaps placed after detailed
# routing can break spacing to the wires, so the fill goes in here. Each
# threshold flavour has its own fillers, because filler_placement matches
# the implant of the neighbours.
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
write_db $design_dir/5_1_grt.odb
