# Oxlip-RDP sign-off configuration at 1.41 GHz: what follows the implementation
include = ["signoff/oxlip_rdp.limits.toml", "signoff/oxlip_rdp.common.toml"]
design = "design.json"

[files]
synth = "build/synth/oxlip_rdp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# modes
# func.sdc sets the core period of 709 ps itself.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench's sustained run gives the activity for power and drop.
[power]
workload = "test=workload"
