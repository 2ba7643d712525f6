# openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
source flow/settings.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)

# Cells, SRAMs, pins and the clock wiring on a plain background, without supply and signal wires.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
