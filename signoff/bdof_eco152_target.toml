# Cinnamon-BDOF eco152 at its 1.52 GHz target: the revision's layout timed at 657.9 ps. Only its slack check is
# run (make signoff-eco152-target), and its miss stands in tb/pending.
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
design = "build/eco152/design_target.json"

[vars]
revision = "eco152-target"

[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[[goal]]
figure = "period_ns"
max = 0.6579

[files]
synth = "build/bdof/synth/bdof.v"
def = "build/eco152/flow/results/asap7/bdof/eco152/6_final.def"
gds = "build/eco152/flow/results/asap7/bdof/eco152/6_final.gds"
