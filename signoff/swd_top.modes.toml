# Modes of release 1.0's top, with its constraints

[[mode]]
name = "func"
sdc = ["constraints/swd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swd_top/shift.sdc"]
