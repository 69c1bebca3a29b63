source flow/setup.tcl
load_stage $build/4_place.odb

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_verilog $build/$level.v
