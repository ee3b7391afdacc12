# extraction of a routed layout, as sign-off extracts it
# The extractor takes via resistance from the technology's cut layers, which
# the LEF leaves at zero, and not from the platform's set_layer_rc -via. The
# platform's values go onto the cut layers first (in ohms; setRC.tcl gives
# kilohms). Without them the repair stages read slack a few ps off sign-off's.
proc extract_routed {} {
    set rc_file [open $::platform_dir/setRC.tcl]
    set via_count 0
    foreach line [split [read $rc_file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via ohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms * 1000.0}]
            incr via_count
        }
    }
    close $rc_file
    if {$via_count == 0} {
        error "extract_routed: no via resistance in $::platform_dir/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}
