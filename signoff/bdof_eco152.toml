# Cinnamon-BDOF eco152: the 1.52 GHz revision (657.9 ps), made by ECO rounds on eco148's routed layout.
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
# design.json with the core clock at 657.9 ps, written by the eco152 make target
design = "build/eco152/design.json"

[vars]
revision = "eco152"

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

# Logic, pins and outline stay those of the signed-off base, and the clock tree keeps its structure. The
# rounds resize, swap and add cells and route their nets again, so placement and wiring are free.
[frozen]
start = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
# Twelve leaf buffers of the clock tree take another size for useful skew. They keep their places, inputs
# and sinks, and the project's own ECO check holds every other tree cell to the base.
except = ["clkbuf_leaf_3__016553_", "clkbuf_leaf_6__016557_", "clkbuf_leaf_7__016557_", "clkbuf_leaf_14__016551_",
          "clkbuf_leaf_14__016557_", "clkbuf_leaf_17__016557_", "clkbuf_leaf_21__016557_", "clkbuf_leaf_50__016551_",
          "clkbuf_leaf_105__016551_", "clkbuf_leaf_116__016551_", "clkbuf_leaf_155__016551_",
          "clkbuf_leaf_162__016551_"]
reason = "leaf buffers of the clock tree resized for useful skew by the ECO rounds, in place, with the same inputs and sinks"
