# Oxlip-RDP sign-off configuration of release 1.2: what follows the implementation
include = ["signoff/oxlip_rdp.limits.toml", "signoff/oxlip_rdp.common.toml"]
design = "design.json"

[files]
synth = "build/synth/oxlip_rdp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The bench's sustained run gives the activity for power and drop.
[power]
workload = "test=workload"
