include = ["signoff/eqm.limits.toml", "signoff/block.toml", "signoff/$variant.toml", "signoff/bumps.toml"]
name = "eqm-$variant"
# the port census of the timing audit takes about 70 minutes a mode at SS, over the 60 that the time-out allows
patience = 3

[vars]
variant = "frozen"

[[mode]]
name = "func"
sdc = ["constraints/eqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_shift.sdc"]
