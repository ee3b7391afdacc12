source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
read_db $design_dir/3_spares.odb

# Spare cells are highlighted over the placed cells, with the metal left out.
# Highlighting needs the GUI, which runs offscreen.
select -type Inst -name spare_* -highlight 0
gui::clear_selections
set hidden {}
foreach level {1 2 3 4 5 6 7 8 9} {
  lappend hidden -display_option [list Layers/M$level false]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 800 {*}$hidden $design_dir/reports/spares.png
exit
