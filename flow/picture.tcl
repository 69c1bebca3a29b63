set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/$level.png"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build/$stage.def

# the placement shows its cells over the straps, a routed block its signal layers too
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
if {$stage ne "4_place"} {
    foreach layer {M2 M3 M4} { gui::set_display_controls "Layers/$layer" visible true }
}
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.05 $picture
