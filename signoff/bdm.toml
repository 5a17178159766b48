# Sandfly-BDM sign-off: the implementation's part, on top of the locked limits
include = "signoff/bdm.limits.toml"
design = "design.json"

# ctl_clk is core_clk divided by two in the chip's clock unit and arrives edge-aligned
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/synth/bdm.v"
def = "build/flow/final/bdm.def"
gds = "build/flow/final/bdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
