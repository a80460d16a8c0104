# Release 1.2.1: the metal-only change on release 1.2's final layout, under build/eco/pnr
#
# The start is release 1.2's final database, which a clean checkout rebuilds; its DEF must
# match the hash in eco/base_1.2.sha256. scripts/eco_plan.py reads the change's description
# and chooses the spares; flow/eco_metal.tcl makes the edits and routes the touched nets.

ECO_DIR = build/eco/pnr
ECO_DESCRIPTION = eco/sat_121.toml
ECO_BASE_HASH = eco/base_1.2.sha256
ECO_BASE_DEF = $(PNR_DIR)/final.def
ECO_BASE_DB = $(PNR_DIR)/5_eco.odb

.PHONY: eco-base-check eco-plan eco-layout

# release 1.2's final layout, byte for byte
eco-base-check: $(ECO_BASE_DEF)
	cd $(PNR_DIR) && sha256sum -c $(abspath $(ECO_BASE_HASH))

$(STAMPS)/eco_plan.stamp: $(ECO_BASE_DEF) FORCE
	@$(STAMP) $@ $(ECO_BASE_DEF) $(ECO_DESCRIPTION) scripts/eco_plan.py scripts/defread.py

$(ECO_DIR)/eco_edits.tcl: $(STAMPS)/eco_plan.stamp
	$(MAKE) --no-print-directory eco-base-check
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_plan.py $(PLATFORM_DIR) $(ECO_BASE_DEF) $(ECO_DESCRIPTION) $@ $(ECO_DIR)/eco_plan.txt

eco-plan: $(ECO_DIR)/eco_edits.tcl
$(ECO_DIR)/eco_plan.txt $(ECO_DIR)/eco_plan_registers.tsv: $(ECO_DIR)/eco_edits.tcl

$(STAMPS)/eco_layout.stamp: $(ECO_DIR)/eco_edits.tcl FORCE
	@$(STAMP) $@ $(PNR_LIBRARY) flow/eco_metal.tcl $(ECO_DIR)/eco_edits.tcl $(ECO_BASE_DEF) $(PNR_SDC) $(PNR_SHIFT_SDC)

$(ECO_DIR)/final.def: $(STAMPS)/eco_layout.stamp
	mkdir -p $(ECO_DIR)
	cd $(ECO_DIR) && env $(PNR_COMMON) RESULTS_DIR=$(abspath $(ECO_DIR)) STAGE_INPUT=$(abspath $(ECO_BASE_DB)) \
	  ECO_EDITS=$(abspath $(ECO_DIR)/eco_edits.tcl) CLOCK_TREE_BUILT=1 \
	  $(call pnr_run,$(abspath flow/eco_metal.tcl),eco.log)

$(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(PLATFORM_DIR) $< $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco-layout: $(ECO_DIR)/final.gds

# The project's own proof of the changed layout's netlist against the patched RTL, with the
# patched synthesis as hints and release 1.2's register clones merged as in equiv-final. The
# proof reads a copy in which the spare flops that the change uses carry their RTL registers'
# names (scripts/eco_rename.py), so that they pair by name; the layout keeps the spare names.
.PHONY: eco-equiv-final
eco-equiv-final: $(ECO_DIR)/final.v eco-synth
	mkdir -p build/eco/eq
	$(PYTHON) scripts/eco_rename.py $(ECO_DIR)/final.v $(ECO_DIR)/eco_plan_registers.tsv build/eco/eq/final_named.v
	$(ECO_MAKE) EQ_ROOT=$(shell mkdir -p build/eco/eq && realpath build/eco/eq) CLONE_LIST=$(abspath $(CLONE_LIST)) \
	  FINAL_NETLIST=$(abspath build/eco/eq/final_named.v) equiv-final

# files that the sign-off of release 1.2.1 reads
ECO_SIGNOFF_FILES = eco-src eco-synth $(ECO_DIR)/final.gds $(PIN_FILES)

# Scan flush and X propagation on the changed layout's netlist, as on release 1.2's: the spare
# flops that the change uses stay on their chains (scan_chains_leaf.txt of release 1.2).
.PHONY: eco-scan-flush eco-xprop
eco-scan-flush: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/eco/scan

# The RTL and synthesis runs take the patched sources; the run on the changed netlist stays in
# this make, whose stamps hold release 1.2's layout (a sub-make with the patched sources would
# see release 1.2's layout stages as out of date and redo them from the patched netlist).
eco-xprop: $(ECO_DIR)/final.v eco-synth
	$(ECO_MAKE) xprop-rtl xprop-synth XPROP_DIR=build/eco/xprop XPROP_SYNTH=$(ECO_SYNTH_DIR)/oxlip_rdp.v
	$(MAKE) --no-print-directory xprop-final XPROP_DIR=build/eco/xprop XPROP_FINAL=$(ECO_DIR)/final.v

OWN_CHECKS += eco-base-check eco-equiv-final eco-scan-flush eco-xprop

# The layout figures of release 1.2, measured on the changed layout: SLVT share, fanout of the
# correlation registers, and the clock report (port registers against the mean arrival), each
# corner in a run of its own. The figures go to runs/eco/.
ECO_RUNS_DIR = runs/eco
.PHONY: eco-layout-checks
eco-layout-checks: $(ECO_DIR)/final.def
	mkdir -p $(ECO_RUNS_DIR)
	$(PYTHON) scripts/vt_share.py $< $(ECO_RUNS_DIR)/vt_share.txt
	$(PYTHON) scripts/register_fanout.py $< '$(CORRELATION_REGISTERS)' $(ECO_RUNS_DIR)/register_fanout.txt
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$< REPORT_SPEF=$(ECO_DIR)/final.spef REPORT_SDC=$(PNR_SDC) CORNER=$$corner \
	    REPORT=$(ECO_RUNS_DIR)/clock_$$corner.txt PORT_SKEW_PS=30 openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(ECO_DIR)/clock_$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/clock_$$corner.log; cat $(ECO_RUNS_DIR)/clock_$$corner.txt; exit 1; }; \
	done

# Worst setup and hold through each spare in use, by mode and corner, each in a run of its own.
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/final.def $(ECO_DIR)/eco_plan.txt
	mkdir -p $(ECO_RUNS_DIR)
	for mode in func shift; do for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$< REPORT_SPEF=$(ECO_DIR)/final.spef REPORT_SDC=constraints/$$mode.sdc CORNER=$$corner \
	    ECO_PLAN=$(ECO_DIR)/eco_plan.txt REPORT=$(ECO_RUNS_DIR)/paths_$${mode}_$$corner.txt \
	    openroad -no_init -no_splash -exit scripts/eco_paths.tcl > $(ECO_DIR)/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
