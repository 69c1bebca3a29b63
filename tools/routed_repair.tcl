# Repair on extracted wires after detailed routing, with laypnr's own command, which extracts, repairs,
# routes the changed nets again and takes back a round that ends worse. It runs in the stage script's
# session, where platform is set and the cut resistances are those of the sign-off.
repair_routed_timing -setup_margin 5 -hold_margin 3 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent 40]
