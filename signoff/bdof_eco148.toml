# Cinnamon-BDOF eco148: the 1.48 GHz revision, made by timing ECO on the routed base
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
# design.json with the core clock at 675.7 ps, written by the eco148 make target
design = "build/eco148/design.json"

[vars]
revision = "eco148"

[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "675.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "675.7" }

[[goal]]
figure = "period_ns"
max = 0.6757

[files]
synth = "build/bdof/synth/bdof.v"
def = "build/eco148/flow/results/asap7/bdof/eco148/6_final.def"
gds = "build/eco148/flow/results/asap7/bdof/eco148/6_final.gds"

# Logic, pins and outline stay those of the signed-off base. The rounds resize, swap and add cells and
# route their nets again, so placement and wiring are free.
[frozen]
start = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
