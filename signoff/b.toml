[[mode]]
name = "func"
sdc = ["constraints/qrd_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_b0_shift.sdc"]
