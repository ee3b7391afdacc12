source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)

# The nets and clock sinks that the change touched, each timed on release
# 1.1's layout and on the changed one in functional mode, one session each.
proc read_summary {path} {
  set file [open $path]
  set nets {}
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "nets_touched"} {
      set nets [lrange $line 2 end]
    }
  }
  close $file
  if {![llength $nets]} {
    error "eco_paths: no nets_touched in $path"
  }
  return $nets
}

proc slack_of {pin kind} {
  set value [get_property $pin slack_$kind]
  return [expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.1f $value]}]
}

proc measure {dir nets} {
  set ::design_dir $dir
  read_design 6_final $::corner
  read_spef $dir/6_final.spef
  read_sdc constraints/func.sdc
  set block [ord::get_db_block]
  set rows {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      if {[$iterm isOutputSignal]} {
        dict set rows "driver [$iterm getName]" [list [slack_of $pin max] [slack_of $pin min] -]
      } elseif {[string match clknet* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [get_property $pin arrival_max_rise]
        set data [get_pins -quiet [[$iterm getInst] getName]/D]
        set row [list - - [format %.1f $arrival]]
        if {[llength $data]} {
          set row [list [slack_of $data max] [slack_of $data min] [format %.1f $arrival]]
        }
        dict set rows "sink [$iterm getName]" $row
      }
    }
  }
  dict set rows "design worst" [list [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]] -]
  return $rows
}

set nets [read_summary $::env(AFTER_DIR)/reports/eco_summary.txt]
set which $::env(WHICH)
set rows [measure $::env([string toupper $which]_DIR) $nets]
set out [open $::env(AFTER_DIR)/reports/eco_paths_${corner}_$which.tsv w]
dict for {key row} $rows {
  puts $out [join [concat [list $key] $row] \t]
}
close $out
