set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# number in the hierarchy level whose name holds the key, e.g. gen_bank[1] or u_bank1
proc hierarchy_index {name key} {
  foreach level [split [string map {\\ {}} $name] ./] {
    if {[string match -nocase *$key* $level] && [regexp {(\d+)} $level -> index]} {
      return $index
    }
  }
  return -1
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# lower edge on the row grid with the left-edge pins on M4 tracks
proc legal_y {inst x y orient step} {
  set core_bottom [$::core yMin]
  set rows [expr {round(double([dbu $y] - $core_bottom) / $::row_height)}]
  set track_grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_origin [lindex [$track_grid getGridY] 0]
  set track_pitch [expr {[lindex [$track_grid getGridY] 1] - $track_origin}]
  set pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  for {set try 0} {$try < 64} {incr try} {
    set lower [expr {$core_bottom + $rows * $::row_height}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] $lower
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $track_origin) % $track_pitch == 0} {
      return [microns $lower]
    }
    incr rows $step
  }
  error "macros: no row of [$inst getName] puts its pins on M4 tracks"
}

proc left_on_sites {x step} {
  set core_left [$::core xMin]
  set sites [expr {double([dbu $x] - $core_left) / $::site_width}]
  set sites [expr {$step < 0 ? floor($sites) : ceil($sites)}]
  return [microns [expr {$core_left + round($sites) * $::site_width}]]
}

proc bottom_on_rows {y step} {
  set core_bottom [$::core yMin]
  set rows [expr {double([dbu $y] - $core_bottom) / $::row_height}]
  set rows [expr {$step < 0 ? floor($rows) : ceil($rows)}]
  return [microns [expr {$core_bottom + round($rows) * $::row_height}]]
}

proc place_on_grid {inst x y orient step} {
  set y [legal_y $inst $x $y $orient $step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set location [$inst getLocation]
  if {[lindex $location 0] != [dbu $x] || [lindex $location 1] != [dbu $y]} {
    error "macros: place_macro moved [$inst getName] off the row grid"
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# queue memory banks
# Each bank is two face-to-face pairs against the east edge, bank 0 flush
# north and bank 1 flush south. Bank 1 is mirrored about the corridor so that
# both banks have their read data pins nearest to it.
set bank_channel 18.0
set bank_macros [macros_of fakeram_256x128]
if {[llength $bank_macros] != 8} {
  error "macros: [llength $bank_macros] fakeram_256x128 found, 8 expected"
}
set bank_width [microns [[[lindex $bank_macros 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $bank_macros 0] getMaster] getHeight]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set lane_left(3) [left_on_sites [expr {$core_right - $bank_width}] -1]
set lane_left(2) [left_on_sites [expr {$lane_left(3) - $bank_channel - $bank_width}] -1]
set lane_left(1) [left_on_sites [expr {$lane_left(2) - $bank_width}] -1]
set lane_left(0) [left_on_sites [expr {$lane_left(1) - $bank_channel - $bank_width}] -1]
foreach inst $bank_macros {
  set bank [hierarchy_index [$inst getName] bank]
  set lane [hierarchy_index [$inst getName] lane]
  if {$bank < 0 || $bank > 1 || $lane < 0 || $lane > 3} {
    error "macros: no bank and lane index in [$inst getName]"
  }
  set pins_east [expr {$lane % 2 == 0}]
  if {$bank == 0} {
    set orient [expr {$pins_east ? "MY" : "R0"}]
    place_on_grid $inst $lane_left($lane) [expr {$core_top - $bank_height}] $orient -1
  } else {
    set orient [expr {$pins_east ? "R180" : "MX"}]
    place_on_grid $inst $lane_left($lane) $core_bottom $orient 1
  }
  set placed_bank($bank,$lane) $inst
}
if {[array size placed_bank] != 8} {
  error "macros: bank and lane indices repeat among the queue memory macros"
}

# steering-tag table and PASID context cache
# A face-to-face pair flush with the north edge. It stands 16 um off the west
# edge, which leaves tapped rows in the corner and a clear approach to the
# upper ingress pins.
set table_offset 16.0
set table_channel 18.0
set steer_table [macros_of fakeram7_256x32]
set pasid_table [macros_of fakeram7_256x34]
if {[llength $steer_table] != 1 || [llength $pasid_table] != 1} {
  error "macros: one fakeram7_256x32 and one fakeram7_256x34 expected"
}
set steer_width [microns [[$steer_table getMaster] getWidth]]
set table_height [microns [[$steer_table getMaster] getHeight]]
set table_left [left_on_sites [expr {[microns [$core xMin]] + $table_offset}] 1]
place_on_grid $steer_table $table_left [expr {$core_top - $table_height}] MY -1
place_on_grid $pasid_table [left_on_sites [expr {$table_left + $steer_width + $table_channel}] 1] \
  [expr {$core_top - $table_height}] R0 -1

# keep-out for the process and thermal monitor, centred a third of the way
# in from the block's west edge (the die outline, which the chip sees) and
# half way up the core; its edges move outward onto sites and rows
set keepout_size 25.0
set die [$block getDieArea]
set die_width [microns [$die dx]]
set core_height [expr {$core_top - $core_bottom}]
set keepout_x [expr {[microns [$die xMin]] + $die_width / 3.0}]
set keepout_y [expr {$core_bottom + $core_height / 2.0}]
set keepout [list \
  [left_on_sites [expr {$keepout_x - $keepout_size / 2}] -1] \
  [bottom_on_rows [expr {$keepout_y - $keepout_size / 2}] -1] \
  [left_on_sites [expr {$keepout_x + $keepout_size / 2}] 1] \
  [bottom_on_rows [expr {$keepout_y + $keepout_size / 2}] 1]]
lassign [lmap value $keepout {dbu $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach level {1 2 3 4 5 6 7} {
  set layer [[ord::get_db_tech] findLayer M$level]
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
puts "macros: keep-out [join $keepout { }]"

# rows
# cut_rows sees only macros, so rows across the keep-out are split here. The
# rows that only touch it go too, because their outer rail would lie half
# inside and be cut away from their cells.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_y1 || [$box yMax] < $keepout_y0} {
    continue
  }
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set right [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x0 - $origin_x) / $site_width}]
  set east_sites [expr {($right - $keepout_x1) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $keepout_x1 $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}

# taps
# Row pieces narrower than 14 um beside a macro get no tap, so they are
# dropped. The vertical halo is one period of rows against M4 tracks, which
# takes out the strip that the grid leaves between a macro and the core edge.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 2.16 \
  -row_min_width 14
