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
