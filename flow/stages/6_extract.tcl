source [file dirname [info script]]/../lib/common.tcl

read_libraries slow
read_def $build_dir/6_final.def

# The technology LEF gives the cuts no resistance, so they take that of the
# platform's RC settings.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
