# figures that a written SDC must give again: clocks and check_setup
proc timing_figures {} {
  # a generated clock has its period only once timing is updated
  sta::worst_slack -max
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    lappend lines [format "clock %s period_ps %.1f" $clock $period]
  }
  sta::redirect_string_begin
  check_setup -verbose
  set found [string trim [sta::redirect_string_end]]
  lappend lines "check_setup_lines [expr {$found eq "" ? 0 : [llength [split $found \n]]}]"
  return [list [join $lines \n] $found]
}
