# Sandfly-BDM sign-off of a metal-only ECO: the release layout's settings, with the patched layout as
# the final one and the release layout as the start that its base layers must match. bdm.toml names
# its own files, which no including file may set again, so its other settings are repeated here.
include = "signoff/bdm.limits.toml"
design = "design.json"

# ctl_clk is core_clk divided by two in the chip's clock unit and arrives edge-aligned
related_clocks = [["core_clk", "ctl_clk"]]

# the patch's layout, make eco-metal ECO_PATCH=eco/NAME.patch (signoff run ... -D patch=NAME)
[vars]
patch = "rehearsal"

# The patch keeps the function, so the release netlist stays the synthesized one.
[files]
synth = "build/flow/synth/bdm.v"
def = "build/eco/$patch/final/bdm.def"
gds = "build/eco/$patch/final/bdm.gds"

# Taking a spare changes no cell or place, so the patch needs no except entry.
[frozen]
start = "build/flow/final/bdm.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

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

# Scan flops and chains come in after synthesis; functional mode holds the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the reset pins in place of the synchronizers, so test can reach every flop"

# Each rail's bumps stand 50 um apart over the block and feed the M9 straps beneath them; every
# point sits on the nearest M9 strap of its rail (VDD straps at 5.2 + 10.8k um, VSS at 2.0 + 10.8k um).
[power]
sources.VDD = [["M9", 26.8, 25.0], ["M9", 26.8, 75.0], ["M9", 26.8, 125.0], ["M9", 80.8, 25.0], ["M9", 80.8, 75.0], ["M9", 80.8, 125.0], ["M9", 124.0, 25.0], ["M9", 124.0, 75.0], ["M9", 124.0, 125.0], ["M9", 178.0, 25.0], ["M9", 178.0, 75.0], ["M9", 178.0, 125.0]]
sources.VSS = [["M9", 45.2, 25.0], ["M9", 45.2, 75.0], ["M9", 45.2, 125.0], ["M9", 99.2, 25.0], ["M9", 99.2, 75.0], ["M9", 99.2, 125.0], ["M9", 153.2, 25.0], ["M9", 153.2, 75.0], ["M9", 153.2, 125.0], ["M9", 196.4, 25.0], ["M9", 196.4, 75.0], ["M9", 196.4, 125.0]]
