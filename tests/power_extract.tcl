set ::env(SCAN_DEF) $::env(POWER_DEF)
set ::env(SCAN_NETLIST) $::env(POWER_NETLIST)
source tests/scan_netlist.tcl

# PARASITICS

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
