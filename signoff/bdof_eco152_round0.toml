# Cinnamon-BDOF: eco148's routed layout timed at the eco152 period, before any eco152 round. Only its slack
# check is run (make eco152-round0), and the change lists of the first round read the parasitics that it extracts.
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
design = "build/eco152/design.json"

[vars]
revision = "eco152-round0"

[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[files]
synth = "build/bdof/synth/bdof.v"
def = "build/eco148/flow/results/asap7/bdof/eco148/6_final.def"
gds = "build/eco148/flow/results/asap7/bdof/eco148/6_final.gds"
