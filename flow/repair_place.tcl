source [file dirname [info script]]/common.tcl
stage_settings repair_place
load_stage scan_stitch

estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_design
report_design_area

save_stage repair_place
