# Cinnamon-BDOF, flat block in ASAP7
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
design = "design.json"

[vars]
revision = "base"

# The core clock period reaches the constraints as CLK_PERIOD_PS (704.2 ps for the base revision).
[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "704.2" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "704.2" }

# Routed layout and the netlist from synthesis, as the Makefile's final target leaves them
[files]
synth = "build/bdof/synth/bdof.v"
def = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
gds = "build/bdof/flow/results/asap7/bdof/base/6_final.gds"

