set spare_plan $flow_dir/spare_plan.txt
set island_width 36
set max_tie_loads 16
