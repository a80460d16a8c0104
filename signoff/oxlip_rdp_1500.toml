# Oxlip-RDP sign-off configuration of the 1.5 GHz grade: the same layout as oxlip_rdp.toml,
# timed with the 666 ps core clock. make signoff runs both configurations.
include = ["signoff/oxlip_rdp_1500.limits.toml", "signoff/oxlip_rdp.common.toml"]
design = "design.json"

[files]
synth = "build/synth/oxlip_rdp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# modes
# func_1500.sdc sets the core period of 666 ps and then reads func.sdc.
[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench's sustained run gives the activity for power and drop, with clk at
# this grade's period: the bench takes the first +period_ns it is given, and
# sign-off adds design.json's 0.709 ns after these plusargs.
[power]
workload = "test=workload +period_ns=0.666"
