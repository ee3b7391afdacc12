# a copy of the final design with one spare input left floating and one spare
# cell free to move, which check_final.py must refuse
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

set nand [$block findInst spare_01_nand2]
if {$nand eq "NULL"} {
  error "no spare_01_nand2 in $::env(FINAL_DB)"
}
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
[$nand findITerm A] disconnect
[$block findInst spare_01_buf0] setPlacementStatus PLACED
write_db $::env(BAD_DB)
