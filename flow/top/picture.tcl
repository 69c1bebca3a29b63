set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the M8 and M9 mesh would hide the cells
save_image -resolution 0.1 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} -display_option {Layers/V9 false} $::env(PICTURE_PNG)
