# beaumaris: the whole chip, pad ring and core, laid out flat
include = ["signoff/beaumaris.limits.toml", "signoff/beaumaris_common.toml"]
design = "design.json"

# The flow's output folder; another run's folder can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beaumaris_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaumaris_shift.sdc"]

