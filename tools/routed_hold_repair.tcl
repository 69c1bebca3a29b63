# Hold repair alone on extracted wires after detailed routing, with laypnr's repair_routed_timing: no
# design-rule repair (-skip_design) and no second route of late nets on faster layers (-skip_layers), so that
# only the nets of the paths that miss hold change. Its hold repair gets -hold_missed_only: by default it also
# keeps slack in hand at ends that already meet the margin, and so padded 18 coded-row bits and resized 16
# cells of paths that met hold (trial SE3); with the option the same stage inserted 3 buffers, resized
# nothing and left the same worst slack (trial SE4). It runs in the stage script's session, where platform
# and the margins are set.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -skip_design \
    -skip_layers -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent 40 -hold_missed_only]
