# Repair on extracted wires after detailed routing, with laypnr's own command, which extracts, repairs,
# routes the changed nets again and takes back a round that ends worse. It runs in the stage script's
# session, where platform and the margins are set and the cut resistances are those of the sign-off.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent 40]
