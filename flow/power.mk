# Workload power of a sign-off run, by unit and by kind

SIGNOFF_POWER_RUN ?= build/signoff/whole
POWER_DIR ?= build/power
POWER_LIMITS = signoff/oxlip_rdp.limits.toml

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_POWER_RUN) $(POWER_LIMITS) $(POWER_DIR)/power_tables.rst

# The script must refuse a run whose instances.tsv has one row cut short.
# The copy links every other file of the run.
POWER_FAULT_DIR = $(POWER_DIR)/fault
power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)/power
	for entry in $(abspath $(SIGNOFF_POWER_RUN))/*; do \
	  test "$$(basename $$entry)" = power || ln -s $$entry $(POWER_FAULT_DIR)/; done
	for entry in $(abspath $(SIGNOFF_POWER_RUN))/power/*; do \
	  test "$$(basename $$entry)" = instances.tsv || ln -s $$entry $(POWER_FAULT_DIR)/power/; done
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "u_acc.u_set_0.u_bank_0.u_macro" { NF = 4 } { print }' \
	  $(SIGNOFF_POWER_RUN)/power/instances.tsv > $(POWER_FAULT_DIR)/power/instances.tsv
	if $(PYTHON) scripts/power_breakdown.py $(POWER_FAULT_DIR) $(POWER_LIMITS) $(POWER_FAULT_DIR)/power_tables.rst \
	  > $(POWER_FAULT_DIR)/breakdown.log 2>&1; then \
	  echo "power-breakdown-fault: the script passed a row cut short"; exit 1; fi
	grep 'power_breakdown: instances.tsv line [0-9]*: .u_acc.u_set_0.u_bank_0.u_macro' $(POWER_FAULT_DIR)/breakdown.log
