# Oxlip-RDP sign-off configuration of release 1.2.1: the metal-only change of eco/sat_121.toml
# on release 1.2's final layout (flow/eco_metal.mk). The RTL, bench, model and vectors are the
# patched copy under build/eco/src (eco/patches, eco/design.json).
include = ["signoff/oxlip_rdp.limits.toml", "signoff/oxlip_rdp.common.toml"]
name = "oxlip_rdp-eco"
design = "eco/design.json"

# The bench's sustained run gives the activity for power and drop; its runs carry the patched
# copy's vectors folder (eco/design.json), so the workload is named by its plusargs.
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"

[files]
synth = "build/eco/synth/oxlip_rdp.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# Release 1.2's base layers stay: the same cells in the same places, fill too, with the same
# pins, pin order, outline, ports and clock tree. Sign-off's layers are the layers held unchanged:
# the metal-only rule (doc/integration.rst) lets wires and vias of M1 to M7 change, so V7, M8, V8
# and M9 (the power grid's straps) are held. There is no except list: the spares and the revision
# cell keep their cells and places, so no kept item changes on them, and sign-off refuses an
# except name that matches no change.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# The change's own targets on the frozen figures: no cell added, removed, resized or moved, and
# at most 120 nets rerouted: the 98 nets whose pins the edits change (new nets included, counted
# by scripts/eco_plan.py; 97 on the first cut's base) and up to a fifth as many neighbours that the
# router moves to make way (2 to 6 in the trials of runs/eco_121.rst).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
