# Cinnamon-BDOF: the routed base timed at the eco148 period, before any ECO round. Only its slack check is
# run (make eco148-round0), and the ECO change lists read the parasitics that it extracts.
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
design = "build/eco148/design.json"

[vars]
revision = "eco148-round0"

[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "675.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "675.7" }

[files]
synth = "build/bdof/synth/bdof.v"
def = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
gds = "build/bdof/flow/results/asap7/bdof/base/6_final.gds"
