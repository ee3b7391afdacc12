source flow/setup.tcl
if {[info exists ::env(DESIGN_DIR)]} {
  set design_dir $::env(DESIGN_DIR)
}
set stage $::env(PATH_STAGE)
set mode $::env(PATH_MODE)
set sdc $::env(PATH_SDC)
set out $::env(PATH_OUT)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 3000}]

# a routed stage with its extraction, or a placed one as repair sees it
if {$stage eq "6_final" || [info exists ::env(PATH_SPEF)]} {
  set ::clock_tree_built 1
  read_design $stage ss
  read_spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$design_dir/6_final.spef"}]
} else {
  set ::clock_tree_built [expr {$stage ne "3_place"}]
  read_design $stage ss
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $sdc

# the worst path to each endpoint, in json for flow/path_groups.py
sta::redirect_file_begin $out
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format json
sta::redirect_file_end
puts "path_groups: $count endpoints of $stage, $mode, written to $out"
