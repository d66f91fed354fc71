source [file dirname [info script]]/common.tcl
stage_settings global_place
load_stage scan_swap

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
