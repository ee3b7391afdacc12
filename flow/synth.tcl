yosys -import
source flow/setup.tcl

if {[info exists ::env(DESIGN_DIR)]} {
    set design_dir $::env(DESIGN_DIR)
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set work_dir [expr {[info exists ::env(SYNTH_WORK)] ? $::env(SYNTH_WORK) : "build/synth_work"}]
set report_dir $design_dir/reports
file mkdir $work_dir $report_dir

# synthesis maps to LVT and RVT at SS and leaves SLVT to repair. The flip-flops are LVT,
# whose clock-to-output and setup time are 25 ps shorter than RVT's at SS.
set synth_flavours {LVT RVT}
set flop_lib [cell_libs ss LVT SEQ]
set logic_libs [cell_libs ss $synth_flavours {AO INVBUF OA SIMPLE}]

# cells and macros as black boxes
foreach lib [concat [cell_libs ss $synth_flavours] [macro_libs]] {
    read_liberty -lib $lib
}

# rtl
set parameters {}
if {[info exists ::env(INFLIGHT_ENTRIES)] && $::env(INFLIGHT_ENTRIES) ne ""} {
    lappend parameters -G INFLIGHT_ENTRIES=$::env(INFLIGHT_ENTRIES)
}
read_slang -j $threads --top tph --ignore-assertions {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top tph

# every clock gate is kept, because group gates 1 to 3 drive nothing until scan insertion
setattr -set keep 1 t:ICG*

# generic synthesis with prefix-tree carry chains
synth -top tph -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
opt_clean -purge

# registers keep the names of their rtl signals
splitnets
yosys rename -wire t:*DFF*

# flip-flops
set dont_use_args [concat {*}[lmap pattern $dont_use_cells { list -dont_use $pattern }]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# delay-oriented mapping; the stock adder map is left out because its full adders are slow
set constraints [open $work_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args [concat {*}[lmap lib $logic_libs { list -liberty $lib }]]
abc -D 909 -constr $work_dir/abc.constr {*}$liberty_args {*}$dont_use_args \
    -script {+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}}
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# cell count
set stat_args [concat {*}[lmap lib [concat [cell_libs ss $synth_flavours] [macro_libs]] { list -liberty $lib }]]
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
proc count {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
    return $number
}
set report [open $report_dir/synth_stat.txt]
regexp {Chip area for (?:top )?module '\\tph': ([0-9.]+)} [read $report] -> area
close $report
set total [count t:*]
set buffers [count t:BUF*]
set ties [count t:TIE*]
set report [open $report_dir/synth_stat.txt a]
puts $report "\ncells without buffers and ties: [expr {$total - $buffers - $ties}]"
puts $report "cells: $total"
puts $report "area_um2: $area"
puts $report "flip-flops: [count t:DFF*]"
puts $report "clock gates: [count t:ICG*]"
puts $report "macros: [count t:fakeram*]"
close $report

write_verilog -noexpr -noattr -nohex -nodec $design_dir/1_synth.v
