# the modes of the 1.0667 GHz grade of releases 1.0 and 1.1: the project's
# SDC by mode, which gives that grade's clocks and port budgets when
# VFE_GRADE is not set
[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]
