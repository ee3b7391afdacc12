read_db $::env(NETLIST_DB)

# table access error flag of the steering stage, found by its net name
set block [ord::get_db_block]
set flags {}
foreach inst [$block getInsts] {
  if {[string match {tbl_err$*} [$inst getName]]} {
    lappend flags $inst
  }
}
if {[llength $flags] != 1} {
  error "expected one tbl_err flop, found [llength $flags]"
}
set flag [lindex $flags 0]
set data [$flag findITerm D]
if {$data eq "NULL"} {
  error "[$flag getName] has no D pin"
}

# data input tied low, so that every table access answers OKAY
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] stuck_error_tie]
set low [odb::dbNet_create $block stuck_error_low]
[$tie findITerm L] connect $low
$data disconnect
$data connect $low
puts "data input of [$flag getName] ([[$flag getMaster] getName]) tied low"

write_verilog $::env(NETLIST_OUT)
