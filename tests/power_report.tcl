source flow/settings.tcl
set ::clock_tree_built 1

# TYPICAL LIBRARIES

# Cell power is taken at the typical corner, as sign-off's power check does. The SRAM views are typical only.
set typical_files {}
foreach vt {LVT RVT SLVT} {
    lappend typical_files $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend typical_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
    }
}
lappend typical_files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib

foreach file $lef_files { read_lef $file }
foreach file $typical_files { read_liberty $file }

# LAYOUT AND PARASITICS

read_def $::env(POWER_DEF)
read_sdc $func_sdc
read_spef $::env(POWER_SPEF)

# ACTIVITY

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 4
