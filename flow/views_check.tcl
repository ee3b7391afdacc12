source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set step $::env(CHECK)
file mkdir $work_dir
set failures 0

proc judge {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures failed"
    exit 1
  }
  puts "$name: every item passed"
  exit 0
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# constraints of one mode and corner, read by OpenSTA on the written netlist and SPEF
# Each session holds the view's own corner, as sign-off's do. With both
# corners loaded, a generated clock takes its source latency up to its gate
# from whichever corner is worse for the check, and slack read up to 190 ps
# short.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set sdc $views_dir/tph_${mode}_$corner.sdc
  puts "views-check sdc: $sdc on $views_dir/tph.v and $views_dir/tph.spef at $corner alone"
  judge {![regexp {sdc\.tcl|at_mean_arrival} [read_text $sdc]]} "$sdc needs no sign-off helper"

  suppress_msg 1212
  read_libraries $corner
  read_verilog $views_dir/tph.v
  link_design tph
  read_spef $views_dir/tph.spef

  sta::redirect_string_begin
  read_sdc $sdc
  set messages [string trim [sta::redirect_string_end]]
  judge {$messages eq ""} "read_sdc gives no message[expr {$messages eq "" ? "" : ": [lindex [split $messages \n] 0]"}]"

  # clocks and check_setup as the layout's constraints gave them
  source flow/views_timing.tcl
  lassign [timing_figures] figures found
  set expected [string trim [read_text $::env(VIEWS_FIGURES)]]
  foreach line [split $figures \n] want [split $expected \n] {
    judge {$line eq $want} "$line[expr {$line eq $want ? "" : " (the layout's constraints gave: $want)"}]"
  }
  if {$found ne ""} {
    puts "check_setup -verbose:\n$found"
  }

  # worst slack against sign-off's, which is in ns
  set signoff {}
  foreach line [split [string trim [read_text $::env(VIEWS_SIGNOFF)]] \n] {
    dict set signoff {*}$line
  }
  foreach {side check} {max setup min hold} {
    set read [sta::worst_slack -$side]
    set key ${check}_slack_${mode}_[string toupper $corner]_ns
    if {![dict exists $signoff $key] || ![string is double -strict [dict get $signoff $key]]} {
      judge 0 "sign-off gives $key"
      continue
    }
    set reference [expr {[dict get $signoff $key] * 1000.0}]
    set difference [expr {$read - $reference}]
    judge {abs($difference) <= 2.0} [format "worst %s slack at %s %.2f ps, sign-off %.2f ps, difference %+.2f ps" \
      $check $corner $read $reference $difference]
  }
  puts ""
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  finish "views-check sdc $mode $corner"
}

if {$step ne "block"} {
  error "views_check: unknown step $step"
}

# abstract
set lef $views_dir/tph.lef
puts "views-check block: $lef, $views_dir/tph_ss.lib and $views_dir/tph_ff.lib in a test top"
read_lef $tech_lef
foreach cell_lef $cell_lefs {
  read_lef $cell_lef
}
read_lef $lef
set db [ord::get_db]
set master [$db findMaster tph]
if {$master eq "NULL"} {
  judge 0 "$lef defines the block tph"
  finish "views-check block"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "size %.3f x %.3f um, class [$master getType]" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
judge {[$master getType] eq "BLOCK"} "the abstract is of class BLOCK"

# signal pins by edge and layer
set lef_pins {}
set sides {}
set odd {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edges {}
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == $height} { lappend edges north }
      if {[llength $edges] != 1} {
        lappend odd $name
        continue
      }
      dict incr sides "[lindex $edges 0] [[$box getTechLayer] getName]"
    }
  }
}
foreach key [lsort [dict keys $sides]] {
  puts "pins $key [dict get $sides $key]"
}
judge {[llength $odd] == 0} "every signal pin touches exactly one edge[expr {[llength $odd] ? ": not [lrange $odd 0 4]" : ""}]"

# supply pins: whole straps on M8 and M9
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    judge 0 "$net is a pin"
    continue
  }
  set straps {M8 0 M9 0}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {($layer eq "M8" && [$box getDX] == $width) || ($layer eq "M9" && [$box getDY] == $height)} {
        dict incr straps $layer
      }
    }
  }
  judge {[dict get $straps M8] > 0 && [dict get $straps M9] > 0} \
    "$net has [dict get $straps M8] straps across the block on M8 and [dict get $straps M9] on M9"
}

# obstructions: M1 to M7 over the block less the monitor keep-out
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set block_area [expr {double($width) * $height / $dbu / $dbu}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  judge {$area > 0.98 * $block_area && $area < $block_area} \
    [format "%s blocked on %.1f of %.1f um2, open %.1f um2 for the monitor" $layer $area $block_area [expr {$block_area - $area}]]
}
judge {![dict exists $covered M8] && ![dict exists $covered M9]} "no obstruction on M8 and M9"

# ports agree between the abstract, both models and the netlist
proc liberty_pins {path} {
  set pins {}
  foreach {all name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} [read_text $path]] {
    dict set pins $name $direction
  }
  return $pins
}

# the port declarations stand ahead of the first wire or instance
proc netlist_ports {path} {
  set ports {}
  set in [open $path]
  set header 1
  while {[gets $in line] >= 0} {
    if {$header} {
      set header [expr {![regexp {\);\s*$} $line]}]
      continue
    }
    if {[regexp {^\s*(wire\s|\S+\s+\S+\s*\(|endmodule)} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $in
  return $ports
}

proc same_ports {name one other} {
  set differ {}
  foreach port [lsort -unique [concat [dict keys $one] [dict keys $other]]] {
    if {![dict exists $one $port] || ![dict exists $other $port] || [dict get $one $port] ne [dict get $other $port]} {
      lappend differ $port
    }
  }
  judge {[llength $differ] == 0} \
    "$name: [dict size $one] against [dict size $other] ports[expr {[llength $differ] ? ", differing in [lrange $differ 0 4]" : " with the same directions"}]"
}

# write_timing_model keeps the supply ports as plain pins without arcs
foreach corner {ss ff} {
  set ports($corner) [dict remove [liberty_pins $views_dir/tph_$corner.lib] VDD VSS]
}
set ports(netlist) [netlist_ports $views_dir/tph.v]
same_ports "abstract and SS model" $lef_pins $ports(ss)
same_ports "abstract and FF model" $lef_pins $ports(ff)
same_ports "abstract and netlist" $lef_pins $ports(netlist)

# OpenROAD crashes on an instance pin that the abstract lacks
if {$failures} {
  finish "views-check block"
}

# test top: the block between two flip-flops on each of an ingress, an AXI and
# an egress path, placed in a small die
set top $work_dir/views_top.v
set out [open $top w]
puts $out {module views_top (clk, data_in, ready_out, rvalid_out);
  input clk;
  input data_in;
  output ready_out;
  output rvalid_out;
  wire launch;
  wire ready;
  wire rvalid;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(data_in), .QN(launch));
  tph u_tph (.core_clk(clk), .tl_valid(launch), .s_axil_arvalid(launch), .tl_ready(ready), .s_axil_rvalid(rvalid));
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk), .D(ready), .QN(ready_out));
  DFFHQNx1_ASAP7_75t_R u_rvalid (.CLK(clk), .D(rvalid), .QN(rvalid_out));
endmodule}
close $out

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [cell_libs $corner RVT SEQ] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $views_dir/tph_$corner.lib
}
read_verilog $top
link_design views_top

initialize_floorplan -die_area {0 0 240 280} -core_area {10 10 230 270} -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_tph]
$instance setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set core [$block getCoreArea]
judge {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
  [format "the block is placed at (%.1f, %.1f) to (%.1f, %.1f) um inside the core" \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]

create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports data_in]
set_output_delay 0 -clock core_clk [get_ports {ready_out rvalid_out}]

# each path through the block at each corner
# The test top's own flip-flops have no tree, so hold at the block's inputs
# shows its insertion delay, which the chip balances.
set arrival {}
foreach pin {tl_valid s_axil_arvalid tl_ready s_axil_rvalid} {
  foreach {corner side} {ss max ff max ff min} {
    set ends [find_timing_paths -through [get_pins u_tph/$pin] -path_delay $side -scenes $corner]
    if {![llength $ends]} {
      judge 0 "a $side path through u_tph/$pin at $corner"
      continue
    }
    set end [lindex $ends 0]
    set time [sta::time_sta_ui [$end data_arrival_time]]
    dict set arrival $pin,$corner,$side $time
    puts [format "path  %s through u_tph/%s at %s: arrival %.1f ps, slack %.1f ps" \
      $side $pin $corner $time [sta::time_sta_ui [$end slack]]]
  }
}
judge {[dict size $arrival] == 12} "[dict size $arrival] of 12 paths through the block are timed"
foreach pin {tl_ready s_axil_rvalid} {
  if {[dict exists $arrival $pin,ss,max] && [dict exists $arrival $pin,ff,max]} {
    set ratio [expr {[dict get $arrival $pin,ss,max] / [dict get $arrival $pin,ff,max]}]
    judge {$ratio > 1.25} [format "clock to %s is %.2f times as long in the SS model as in the FF one" $pin $ratio]
  }
}
puts ""
report_checks -through [get_pins u_tph/tl_ready] -path_delay max -scenes ss -format full_clock_expanded
report_checks -through [get_pins u_tph/tl_ready] -path_delay max -scenes ff -format full_clock_expanded
finish "views-check block"
