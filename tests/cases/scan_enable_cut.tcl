source flow/settings.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# The scan flop in the middle of the name order takes its enable from a tie-low cell instead of scan_en.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort -dictionary $flops] [expr {[llength $flops] / 2}]]]

set low [odb::dbNet_create $block scan_case_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_en cut at [$flop getName]"

write_def $::env(SCAN_BAD_DEF)
