# Failing and near endpoints of the routed layout at the 1.5 GHz grade's core period (666 ps), by class
#
# Each mode and corner is timed in an openroad run of its own. Every endpoint whose setup
# or hold slack lies below PATHS_1500_NEAR_PS is listed, as failing below 0 ps and as near
# from 0 ps up to the bound, so that a layout that passes still shows the paths that come
# closest. The full tables stay under PATHS_1500_BUILD; the class tables and the ten worst
# setup paths go to PATHS_1500_RUNS. Shift mode is timed too, for completeness, since
# its constraints don't depend on the core period.

# The parasitics are those that sign-off extracted for make slack-1500, which read up to 4 ps
# better than the flow's own final.spef on the worst paths of release 1.3's base.
PATHS_1500_DEF ?= build/pnr/final.def
PATHS_1500_SPEF ?= build/signoff/grade_1500/parasitics/SS.spef
PATHS_1500_BUILD ?= build/paths_1500
PATHS_1500_RUNS ?= runs/paths_1500
PATHS_1500_CPUS ?= 11-14
PATHS_1500_NEAR_PS ?= 40
PATHS_1500_SDC_func = constraints/func_1500.sdc
PATHS_1500_SDC_shift = constraints/shift.sdc
PATHS_1500_CORNERS = SS FF
PATHS_1500_NAMES = $(foreach mode,func shift,$(foreach corner,$(PATHS_1500_CORNERS),$(mode)_$(corner)))
PATHS_1500_SDC_FILES = constraints/func_1500.sdc constraints/func.sdc constraints/shift.sdc

paths_1500_mode = $(word 1,$(subst _, ,$(1)))
paths_1500_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: paths-1500 paths-1500-fault
.NOTINTERMEDIATE: $(PATHS_1500_BUILD)/%_setup.tsv $(PATHS_1500_BUILD)/%_hold.tsv $(PATHS_1500_RUNS)/worst_setup_%.txt

# a new bound times every mode and corner again
$(PATHS_1500_BUILD)/near.stamp: FORCE
	@$(STAMP) $@ --set "PATHS_1500_NEAR_PS=$(PATHS_1500_NEAR_PS)"

paths-1500: $(foreach name,$(PATHS_1500_NAMES),$(PATHS_1500_RUNS)/classes_$(name).txt)

$(PATHS_1500_SPEF):
	@echo "$@ is missing: run make slack-1500 first"; exit 1

$(PATHS_1500_BUILD)/%_setup.tsv $(PATHS_1500_BUILD)/%_hold.tsv $(PATHS_1500_RUNS)/worst_setup_%.txt: \
    $(PATHS_1500_DEF) $(PATHS_1500_SPEF) scripts/endpoint_slack.tcl $(PATHS_1500_SDC_FILES) $(PATHS_1500_BUILD)/near.stamp
	mkdir -p $(PATHS_1500_BUILD) $(PATHS_1500_RUNS)
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$(PATHS_1500_DEF) REPORT_SPEF=$(PATHS_1500_SPEF) \
	  REPORT_SDC=$(PATHS_1500_SDC_$(call paths_1500_mode,$*)) CORNER=$(call paths_1500_corner,$*) NEAR_PS=$(PATHS_1500_NEAR_PS) \
	  SETUP_TSV=$(PATHS_1500_BUILD)/$*_setup.tsv HOLD_TSV=$(PATHS_1500_BUILD)/$*_hold.tsv \
	  REPORT=$(PATHS_1500_RUNS)/worst_setup_$*.txt \
	  taskset -c $(PATHS_1500_CPUS) openroad -no_init -no_splash -exit scripts/endpoint_slack.tcl \
	  > $(PATHS_1500_BUILD)/$*.log 2>&1 || { tail -20 $(PATHS_1500_BUILD)/$*.log; exit 1; }

$(PATHS_1500_RUNS)/classes_%.txt: $(PATHS_1500_BUILD)/%_setup.tsv $(PATHS_1500_BUILD)/%_hold.tsv scripts/path_classes.py
	$(PYTHON) scripts/path_classes.py $(PATHS_1500_BUILD)/$*_setup.tsv $(PATHS_1500_BUILD)/$*_hold.tsv $@

# The script must refuse an empty table, a table with one row cut short, and a near row
# whose slack is put at the bound or below 0 ps.
PATHS_1500_FAULT_DIR = $(PATHS_1500_BUILD)/fault
paths_1500_near_slack = awk -F'\t' -v slack=$(1) 'BEGIN { OFS = "\t" } \
  !/^\#/ && $$2 == "near" && !done { $$7 = slack; done = 1 } { print } END { exit !done }'
paths-1500-fault: $(PATHS_1500_BUILD)/func_SS_setup.tsv $(PATHS_1500_BUILD)/func_SS_hold.tsv
	rm -rf $(PATHS_1500_FAULT_DIR)
	mkdir -p $(PATHS_1500_FAULT_DIR)
	touch $(PATHS_1500_FAULT_DIR)/empty.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } !/^#/ && $$1 != "check" && !cut { NF = 7; cut = 1 } { print }' \
	  $(PATHS_1500_BUILD)/func_SS_setup.tsv > $(PATHS_1500_FAULT_DIR)/cut.tsv
	$(call paths_1500_near_slack,$$(printf %.3f $(PATHS_1500_NEAR_PS))) \
	  $(PATHS_1500_BUILD)/func_SS_setup.tsv > $(PATHS_1500_FAULT_DIR)/near_bound.tsv
	$(call paths_1500_near_slack,-0.500) $(PATHS_1500_BUILD)/func_SS_setup.tsv > $(PATHS_1500_FAULT_DIR)/near_negative.tsv
	for table in empty cut near_bound near_negative; do \
	  if $(PYTHON) scripts/path_classes.py $(PATHS_1500_FAULT_DIR)/$$table.tsv $(PATHS_1500_BUILD)/func_SS_hold.tsv \
	    $(PATHS_1500_FAULT_DIR)/classes_$$table.txt > $(PATHS_1500_FAULT_DIR)/$$table.log 2>&1; then \
	    echo "paths-1500-fault: the script passed the $$table table"; exit 1; fi; \
	  cat $(PATHS_1500_FAULT_DIR)/$$table.log; \
	done
	grep -q 'empty.tsv: no header line' $(PATHS_1500_FAULT_DIR)/empty.log
	grep -q 'cut.tsv line [0-9]*: 7 fields, 18 expected' $(PATHS_1500_FAULT_DIR)/cut.log
	grep -q 'near_bound.tsv line [0-9]*: near endpoint with slack [0-9.]* ps, not at least 0 and below' $(PATHS_1500_FAULT_DIR)/near_bound.log
	grep -q 'near_negative.tsv line [0-9]*: near endpoint with slack -0.500 ps, not at least 0 and below' $(PATHS_1500_FAULT_DIR)/near_negative.log
