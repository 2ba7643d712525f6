# openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
source flow/settings.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and pins on a plain background, without the supply wiring.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
