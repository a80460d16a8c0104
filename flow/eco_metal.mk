# Metal-only change on a released base, under build/eco/pnr
#
# A change names its description (ECO_DESCRIPTION) and the SHA-256 of the base's final DEF
# (ECO_BASE_HASH). The start is the base's final database, which a clean checkout of the base's
# commit rebuilds byte for byte. scripts/eco_plan.py reads the description and chooses the
# spares; flow/eco_metal.tcl makes the edits and routes the touched nets. eco/README.rst says
# what a change brings beside these (its patched sources, proof and sign-off configuration).

ECO_DIR = build/eco/pnr
ECO_DESCRIPTION ?=
ECO_BASE_HASH ?=
ECO_BASE_DEF = $(PNR_DIR)/final.def
ECO_BASE_DB = $(PNR_DIR)/5_eco.odb

.PHONY: eco-inputs eco-base-check eco-plan eco-layout

eco-inputs:
	@test -n "$(ECO_DESCRIPTION)" -a -f "$(ECO_DESCRIPTION)" || { echo "ECO_DESCRIPTION names no change description"; exit 1; }
	@test -n "$(ECO_BASE_HASH)" -a -f "$(ECO_BASE_HASH)" || { echo "ECO_BASE_HASH names no hash file of the base"; exit 1; }

# the base's final layout, byte for byte
eco-base-check: $(ECO_BASE_DEF) eco-inputs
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

# Scan flush on the changed layout's netlist: the spare flops that a change uses stay on their
# chains (scan_chains_leaf.txt of the base).
.PHONY: eco-scan-flush
eco-scan-flush: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/eco/scan

# The base's layout figures, measured on the changed layout: SLVT share, fanout of the
# correlation registers, and the clock report (port registers against the mean arrival), each
# corner in a run of its own. The figures go to build/eco/runs; a change copies them to runs/.
ECO_RUNS_DIR = build/eco/runs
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
