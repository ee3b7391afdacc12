# a copy of the placed design with the keep-out and its obstructions centred a
# third of the way across the core instead of the die, which check_placed.py
# must refuse
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set shift [expr {([$core xMin] + [$core dx] / 3.0) - ([$die xMin] + [$die dx] / 3.0)}]
set shift [expr {round($shift / $site_width) * $site_width}]

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
    set x0 [$keepout xMin]
    set y0 [$keepout yMin]
    set x1 [$keepout xMax]
    set y1 [$keepout yMax]
    odb::dbBlockage_destroy $blockage
  }
}
odb::dbBlockage_create $block [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] == $y0 && [$box yMax] == $y1} {
    set layer [$box getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
  }
}
puts "moved the keep-out [expr {double($shift) / [$block getDbUnitsPerMicron]}] um east"
write_db $::env(BAD_DB)
