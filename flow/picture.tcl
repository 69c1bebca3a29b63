set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build/4_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.05 $build/$level.png
