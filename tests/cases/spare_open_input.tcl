# Spare gate with an input taken off its tie cell

source flow/platform.tcl
foreach lef [lef_files] {
  read_lef $lef
}
read_db $::env(CHECK_SOURCE)

set inst [[ord::get_db_block] findInst spare_c00_nand20]
if {$inst eq "NULL"} {
  error "case: no spare_c00_nand20 in $::env(CHECK_SOURCE)"
}
set pin [$inst findITerm A]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "case: spare_c00_nand20/A disconnected from its tie"

write_db $::env(CHECK_DB)
