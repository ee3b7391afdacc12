source flow/setup.tcl
set design_dir $::env(DESIGN_DIR)
set report_dir $design_dir/reports
set ::clock_tree_built 1
file mkdir $report_dir

# Metal-only change on a routed database. Only spare cells are rewired, so the
# cells, their places and the fill stay as they are. The change file calls
# the procs below, and every net that it touches is routed again.
read_libraries ss
read_db $::env(ECO_START)
set_dont_use [get_lib_cells $dont_use_cells]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set touched_nets [dict create]
set touched_cells [dict create]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    # only nets named eco_* are new, so a misspelt existing net stops the change
    if {![string match eco_* $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $::block $name]
    puts "eco: net $name created"
  }
  return $net
}

proc eco_pin {path} {
  if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name]} {
    error "eco: $path is not INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# moves one pin to a net. A spare's pin must leave its tie net or its
# cluster's own net, and any other pin must be a load.
proc eco_connect {path net_name} {
  set iterm [eco_pin $path]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {[string match spare_* [$inst getName]]} {
    if {$old ne "NULL" && ![string match spare_* [$old getName]]} {
      error "eco: $path is already in use on [$old getName]"
    }
  } elseif {![$iterm isInputSignal]} {
    error "eco: $path is not a spare's pin nor a load"
  }
  set net [eco_net $net_name]
  eco_touch $old
  eco_touch $net

  # a spare in use is an ordinary cell, free of the spares' dont_touch
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && [string match spare_* [$old getName]]} {
    $old setDoNotTouch 1
  }
  dict set ::touched_cells [$inst getName] 1
  puts "eco: $path from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# cells and places before the change
set before {}
foreach inst [$block getInsts] {
  lappend before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental
source $::env(ECO_CHANGE)
if {![dict size $touched_nets]} {
  error "eco: $::env(ECO_CHANGE) changed nothing"
}

# the touched nets lose their wires and are routed again
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# nothing added, removed, moved or resized
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$before ne $after} {
  error "eco: the change added, removed, moved or resized a cell"
}

set start_time [clock seconds]
detailed_route \
  -output_drc $report_dir/5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set route_seconds [expr {[clock seconds] - $start_time}]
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

set report [open $report_dir/eco_summary.txt w]
puts $report "start $::env(ECO_START)"
puts $report "change $::env(ECO_CHANGE)"
puts $report "cells_touched [dict size $touched_cells] [lsort [dict keys $touched_cells]]"
puts $report "nets_touched [dict size $touched_nets] [lsort [dict keys $touched_nets]]"
puts $report "detailed_route_seconds $route_seconds"
puts $report "router_markers $markers"
close $report
write_db $design_dir/5_eco.odb
if {$markers > 0} {
  error "eco: detailed routing left $markers markers, see $report_dir/5_eco_drc.rpt"
}
