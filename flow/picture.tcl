# openroad -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
source flow/settings.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(PICTURE_PNG)
