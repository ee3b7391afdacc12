source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set report_dir $design_dir/reports
read_design 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# cluster contents
# ASAP7 has no mux cell, so the mux is an AO22 wired with its own select
# inverter. Every other input is tied low by the cluster's tie cell, and the
# tie-high cell is a spare constant for an ECO.
set cluster_cells {
  flop  SDFHx2_ASAP7_75t_R
  mux   AO22x2_ASAP7_75t_R
  muxs  INVx2_ASAP7_75t_R
  nand2 NAND2x2_ASAP7_75t_R
  nor2  NOR2x2_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx4_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx4_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}
set cluster_count 42
set bin 4.0

# A cluster reaches control registers within 32 um of its bin centre, which
# leaves 8 um of the 40 um aim for legalisation and the cluster's own width.
set control_reach 32.0
set channel_payload_limit 24
set tier_weights {1.0 0.5 0.2 0.1}

# register kinds by name
# Payload registers carry the 512-bit data, its byte enables and the line
# addresses. The match registers and the entry addresses they compare are the
# C5 match logic, whose paths are the block's worst. The rest is control.
set payload_pattern {data|_be|skid|steered|\.spare|gen_store|gen_coarse|gen_bank|c4_line|c5_line|eg_line|decode_out|ingress_hdr}
set match_pattern {^u_inflight\.(match_|entry_line)}

proc register_kind {name} {
  set name [string map {\\ {}} $name]
  if {[regexp $::match_pattern $name]} {
    return match
  }
  if {[regexp $::payload_pattern $name]} {
    return payload
  }
  return control
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# C5 match cone
# Every gate between the compared addresses and the match registers.
set cone [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^u_inflight\.match_} [string map {\\ {}} [$inst getName]]] && [is_register [$inst getMaster]]} {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend frontier $data
    }
  }
}
if {![llength $frontier]} {
  error "spares: no u_inflight.match_* registers found"
}
while {[llength $frontier]} {
  set iterm [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier $input
      }
    }
  }
}

# cell counts by bin
set columns [expr {int(([lindex $core_box 2] - [lindex $core_box 0]) / $bin)}]
set rows [expr {int(([lindex $core_box 3] - [lindex $core_box 1]) / $bin)}]
proc bin_of {x y} {
  set column [expr {int(($x - [lindex $::core_box 0]) / $::bin)}]
  set row [expr {int(($y - [lindex $::core_box 1]) / $::bin)}]
  return [list [expr {min(max($column, 0), $::columns - 1)}] [expr {min(max($row, 0), $::rows - 1)}]]
}
foreach kind {cells cone control payload match} {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set count($kind,$column,$row) 0
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [bin_of {*}[centre_of $inst]] column row
  incr count(cells,$column,$row)
  if {[dict exists $cone [$inst getName]]} {
    incr count(cone,$column,$row)
  }
  if {[is_register $master]} {
    incr count([register_kind [$inst getName]],$column,$row)
  }
}

# neighbourhood sums over a square of 2 * reach + 1 bins
proc around {kind column row reach} {
  set sum 0
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {[info exists ::count($kind,$i,$j)]} {
        incr sum $::count($kind,$i,$j)
      }
    }
  }
  return $sum
}

proc overlaps {box x0 y0 x1 y1 margin} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 + $margin && $x1 > $bx0 - $margin && $y0 < $by1 + $margin && $y1 > $by0 - $margin}]
}

# keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# payload channels
# Bank macros of one row that face each other across a gap of over 5 um hold
# a lane pair's data pins between them, and the channel runs the core's full
# height. The corridor between the two banks carries the merged lines to
# every lane and the read data to the egress, from the banks' west edge to
# the core's east edge.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set channels {}
foreach left $bank_boxes {
  foreach right $bank_boxes {
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$gap > 5.0 && $gap < 30.0 && abs([lindex $left 1] - [lindex $right 1]) < 1.0} {
      lappend channels [list [lindex $left 2] [lindex $core_box 1] [lindex $right 0] [lindex $core_box 3]]
    }
  }
}
set middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]
set corridor [list [lindex $core_box 2] [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 3]]
foreach box $bank_boxes {
  lassign $box x0 y0 x1 y1
  lset corridor 0 [expr {min([lindex $corridor 0], $x0)}]
  if {$y1 < $middle} {
    lset corridor 1 [expr {max([lindex $corridor 1], $y1)}]
  } else {
    lset corridor 3 [expr {min([lindex $corridor 3], $y0)}]
  }
}
lappend channels $corridor
set channels [lsort -unique $channels]

# C5 match region
# The bins where the match cone is over a quarter of the cells, and two bins
# around them.
set match_bins [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$count(cone,$column,$row) > 0.25 * $count(cells,$column,$row)} {
      for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
          dict set match_bins [expr {$column + $i}],[expr {$row + $j}] 1
        }
      }
    }
  }
}

# candidate bins
# A bin is refused where it touches a macro, the keep-out or the core edge,
# and where it holds no cell. Bins in a payload channel, in its crowded rows
# and in the match region rank lower, in that order: they take only
# clusters that reach control registers no better bin reaches.
set candidates {}
set refused [dict create]
set tiers [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[lindex $core_box 0] + $column * $bin}]
    set y0 [expr {[lindex $core_box 1] + $row * $bin}]
    set x1 [expr {$x0 + $bin}]
    set y1 [expr {$y0 + $bin}]
    set reason ""
    if {$x0 < [lindex $core_box 0] + 2.0 || $y0 < [lindex $core_box 1] + 2.0 \
        || $x1 > [lindex $core_box 2] - 2.0 || $y1 > [lindex $core_box 3] - 2.0} {
      set reason edge
    }
    foreach box $macro_boxes {
      if {$reason eq "" && [overlaps $box $x0 $y0 $x1 $y1 3.0]} {
        set reason macro
      }
    }
    foreach box $keepouts {
      if {$reason eq "" && [overlaps $box $x0 $y0 $x1 $y1 3.0]} {
        set reason keepout
      }
    }
    if {$reason eq "" && $count(cells,$column,$row) == 0} {
      set reason empty
    }
    if {$reason ne ""} {
      dict incr refused $reason
      continue
    }
    set tier 0
    foreach box $channels {
      if {[overlaps $box $x0 $y0 $x1 $y1 0.0]} {
        set tier 1
      }
    }
    if {$tier == 1 && [around payload $column $row 1] > $channel_payload_limit} {
      set tier 2
    }
    if {[dict exists $match_bins $column,$row]} {
      set tier 3
    }
    dict incr tiers $tier
    lappend candidates [list $column $row [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
      [around control $column $row 3] $tier]
  }
}
if {[dict get $tiers 0] < 2 * $cluster_count} {
  error "spares: only [dict get $tiers 0] bins outside the channels can take a cluster (refused: $refused)"
}

proc far_enough {x y sites} {
  foreach site $sites {
    if {hypot($x - [lindex $site 2], $y - [lindex $site 3]) < 2 * $::bin - 0.1} {
      return 0
    }
  }
  return 1
}

# clusters that reach the control registers
# Every control register gets a cluster within the reach, counted in
# Manhattan distance from the register to the bin centre. Each step takes the
# bin that reaches the most registers still without one, weighted by its
# rank.
set uncovered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && ![string match ICG* [$master getName]] \
      && [register_kind [$inst getName]] eq "control"} {
    lappend uncovered [centre_of $inst]
  }
}
set control_registers [llength $uncovered]
set sites {}
while {[llength $uncovered] && [llength $sites] < $cluster_count} {
  set best ""
  set best_score 0.0
  foreach candidate $candidates {
    lassign $candidate column row x y control tier
    if {![far_enough $x $y $sites]} {
      continue
    }
    set reached 0
    foreach point $uncovered {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $control_reach} {
        incr reached
      }
    }
    set score [expr {[lindex $tier_weights $tier] * $reached}]
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    break
  }
  lappend sites $best
  set x [lindex $best 2]
  set y [lindex $best 3]
  set left {}
  foreach point $uncovered {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $control_reach} {
      lappend left $point
    }
  }
  set uncovered $left
}
# registers left out of reach are reported, and the spare-reach table fails on them
set reach_clusters [llength $sites]

# remaining cluster sites
# Each further cluster goes where the distance to the nearest cluster,
# weighted up to two and a half times by the control registers around it, is
# largest, outside the channels, and no two clusters are closer than two bins.
set most_control 1
foreach candidate $candidates {
  set most_control [expr {max($most_control, [lindex $candidate 4])}]
}
while {[llength $sites] < $cluster_count} {
  set best ""
  set best_score -1.0
  foreach candidate $candidates {
    lassign $candidate column row x y control tier
    if {$tier} {
      continue
    }
    set weight [expr {1.0 + 1.5 * $control / $most_control}]
    set nearest 1e9
    foreach site $sites {
      set nearest [expr {min($nearest, hypot($x - [lindex $site 2], $y - [lindex $site 3]))}]
    }
    set score [expr {$nearest < 2 * $bin - 0.1 ? -1.0 : $nearest * $weight}]
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "spares: no bin left for cluster [llength $sites]"
  }
  lappend sites $best
}

# cells, tie nets and placement
set spares {}
set index 0
foreach site $sites {
  lassign $site column row x y control tier
  set prefix [format spare_%02d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set select_net [odb::dbNet_create $block ${prefix}_mux_select]
  set offset 0
  foreach {role master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "mux" && $pin eq "A2"} {
        $iterm connect $select_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {$role eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    }
    if {$role eq "muxs"} {
      [$inst findITerm Y] connect $select_net
    }
    $inst setLocation [expr {round(($x - 3.0 + $offset * 0.4) * $dbu)}] [expr {round(($y - 0.135) * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr offset
  }
  incr index
}
detailed_placement

# supplies first, because global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# fixed in place, and kept from repair
# The flip-flops are left free of dont_touch, because the tree builder stops
# on a dont_touch register (ODB-0370). Their nets are held, and nothing sizes
# a register that has no timing path.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_placement -verbose
write_db $design_dir/3_spares.odb

# report
set report [open $report_dir/spares.txt w]
puts $report "clusters $cluster_count"
puts $report "cells [llength $spares]"
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "area_um2 [format %.2f $spare_area]"
puts $report "match_cone_cells [dict size $cone]"
puts $report "candidate_bins [llength $candidates]"
puts $report "control_registers $control_registers"
puts $report "reach_clusters $reach_clusters"
puts $report "control_registers_out_of_reach [llength $uncovered]"
foreach point $uncovered {
  puts $report [format "out_of_reach %.1f %.1f" {*}$point]
}
dict for {reason number} $refused {
  puts $report "refused_bins_$reason $number"
}
dict for {tier number} $tiers {
  puts $report "rank_${tier}_bins $number"
}
foreach box $channels {
  puts $report "channel [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
set index 0
foreach site $sites {
  lassign $site column row x y control tier
  set prefix [format spare_%02d $index]
  set far 0.0
  foreach inst $spares {
    if {[string match ${prefix}_* [$inst getName]]} {
      lassign [centre_of $inst] cx cy
      set far [expr {max($far, hypot($cx - $x, $cy - $y))}]
    }
  }
  puts $report [format "cluster %s at %.3f %.3f control_registers %d rank %d farthest_cell_um %.2f" $prefix $x $y $control $tier $far]
  incr index
}
close $report
