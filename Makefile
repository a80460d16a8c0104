# Oxlip-RDP: model, bench, synthesis, layout and sign-off
#
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp file under build/stamps. The stamp's own rule
# runs on every call of make and hands the stage's input files and settings to
# scripts/stamp.py, which rewrites the stamp only when their hash has changed.
# A touched but unchanged file therefore redoes nothing, and an edited one
# redoes its stage and every stage behind it. Delete a stage's output, or
# build/stamps, to force it.
#
# The tools' own commands are in tools/tools.mk and tools/sim.mk; the layout
# stages are in flow/flow.mk.

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

STAMPS = build/stamps
STAMP = $(PYTHON) scripts/stamp.py

# sources, as design.json lists them
design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES := $(call design_list,['files'])
FUNC_SDC = constraints/func.sdc
SIGNOFF_CONFIG = signoff/oxlip_rdp.toml

# Checks of the project's own that make signoff runs beside the sign-off
# command. The makefiles below add their targets.
OWN_CHECKS = equiv-synth equiv-final

.PHONY: FORCE all vectors vectors-check model-test bench synth signoff release-signoff slack-1500 early ci

all: synth

FORCE:

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk

# Names that flow/flow.mk gives, with the synthesised netlist standing in
# until the layout exists. CI proves the routed netlist; sign-off reads the
# files that signoff/oxlip_rdp.toml names.
PLACED_DESIGN ?= $(SYNTH_NETLIST)
ROUTE_TARGET ?= synth
FINAL_NETLIST ?= $(SYNTH_NETLIST)
ROUTED_NETLIST ?= $(FINAL_NETLIST)
FLOORPLAN_CHECK ?= floorplan-check-missing
SIGNOFF_FILES = $(SYNTH_NETLIST) build/pnr/final.def build/pnr/final.gds $(PIN_FILES)

include tools/scan.mk
include flow/power.mk
include flow/eco_metal.mk
include flow/paths1500.mk
include tb/unit/unit.mk

# model
vectors:
	PYTHONPATH=model $(PYTHON) -m oxlip.vectors --out tests/cases

vectors-check:
	PYTHONPATH=model $(PYTHON) -m oxlip.vectors --out tests/cases --check

model-test:
	$(PYTHON) -m unittest discover -s model/tests

# sign-off
# One layout signs off at both grades: signoff/oxlip_rdp.toml (1.41 GHz, func.sdc, 709 ps) and
# signoff/oxlip_rdp_1500.toml (1.5 GHz, func_1500.sdc, 666 ps). The two whole runs go one after
# the other (each needs about 36 GB), then each own check; every one runs even if one before it
# fails, and the target fails if any did. SIGNOFF_ARGS takes --record after a change that moves
# the figures.
GRADE_CONFIG = signoff/oxlip_rdp_1500.toml
SIGNOFF_ARGS ?=
signoff: $(SIGNOFF_FILES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/whole || status=1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/whole_1500 || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

# the release bars of both grades, on the released layout
release-signoff: $(SIGNOFF_FILES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release || status=1; \
	signoff run $(GRADE_CONFIG) --release --out build/signoff/release_1500 || status=1; \
	exit $$status

# The 1.5 GHz grade's slack and electrical checks alone, between layouts.
slack-1500: $(SIGNOFF_FILES)
	signoff run $(GRADE_CONFIG) --only slack,electrical --out build/signoff/grade_1500

early: $(PLACED_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DESIGN) --out build/early

floorplan-check-missing:
	@echo "the floorplan check is not written yet"
	@false

# continuous integration: each step is one counted test
# Two lanes run side by side. The flow and the steps that read its results
# keep to cores 0-7 (SYNTH_CPUS, PNR_CPUS); the function checks and the model
# take the cores above them, or share all cores on a machine of 9 or fewer.
CI_LANES = ci-flow,ci-flow-results,ci-early,ci-floorplan,ci-equiv ci-signoff,ci-model,ci-unit
CI_STEPS = $(subst $(comma), ,$(CI_LANES))
CI_CPUS := $(shell n=$$(nproc); if [ $$n -gt 9 ]; then echo 8-$$((n - 1)); else echo 0-$$((n - 1)); fi)

ci:
	$(PYTHON) .ci/steps.py $(CI_LANES)

.PHONY: $(CI_STEPS)

ci-signoff:
	taskset -c $(CI_CPUS) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/so

ci-model: model-test vectors-check

ci-unit: unit

ci-flow:
	$(MAKE) --no-print-directory $(ROUTE_TARGET)

# The steps after ci-flow read its results and never start the flow again.
ci-flow-results:
	@test -e $(FINAL_NETLIST) || { echo "$(FINAL_NETLIST) is missing: the flow did not reach it"; exit 1; }
	$(MAKE) --no-print-directory flow-results

ci-early:
	@test -e $(PLACED_DESIGN) || { echo "$(PLACED_DESIGN) is missing: the flow did not reach it"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DESIGN) --out build/ci/early

# The equivalence checker proves the last netlist of the flow, as a copy with
# the register clones merged into their registers once the clone check has
# passed. The clone check must also fail on a copy with one clone's D pin moved.
ci-equiv:
	@test -e $(FINAL_NETLIST) || { echo "$(FINAL_NETLIST) is missing: the flow did not reach it"; exit 1; }
	$(MAKE) --no-print-directory clone-check-test
	$(MAKE) --no-print-directory equiv-final

ci-floorplan:
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK)

equiv-routed: $(ROUTED_NETLIST)

equiv-final: $(FINAL_NETLIST)
