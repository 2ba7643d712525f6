source flow/settings.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
