source [file dirname [info script]]/../lib/common.tcl

read_cell_lefs
read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
