# Parasitics of the hand-off views, by corner, under build/views
#
# The views' SPEF is extracted the way sign-off extracts the block: OpenROAD's
# extractor on the final DEF, the platform's rules file, and the cut
# resistances of the platform's RC settings. The kit has one set of rules, so
# both corners get the same parasitics, and each equals sign-off's SPEF of the
# same layout but for its date line.

VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_CPUS ?= 13-14
VIEW_DEF ?= $(PNR_DIR)/final.def
VIEW_CORNERS ?= ss ff
SIGNOFF_TIMING ?= build/signoff/whole
SPEF_CPUS ?= $(VIEWS_CPUS)

# spef_run PLATFORM CORNER SPEF LOG: one extraction
spef_run = env PLATFORM_DIR=$(1) CORNER=$(2) VIEW_DEF=$(abspath $(VIEW_DEF)) VIEW_SPEF=$(abspath $(3)) \
	  taskset -c $(SPEF_CPUS) openroad -no_init -no_splash -threads 1 -exit scripts/views_spef.tcl \
	  > $(4) 2>&1 || { tail -20 $(4); exit 1; }

$(VIEWS_DIR)/oxlip_rdp_%.spef: $(VIEW_DEF) scripts/views_spef.tcl
	mkdir -p $(VIEWS_WORK)
	$(call spef_run,$(PLATFORM_DIR),$*,$@.tmp,$(VIEWS_WORK)/spef_$*.log)
	mv $@.tmp $@

.PHONY: spef-check spef-check-fault

# Each corner's SPEF against sign-off's of that corner, all lines but the date.
# The sign-off run must be of the same layout.
upper_case = $(shell echo $(1) | tr a-z A-Z)
spef_lines = <(grep -v '^\*DATE' $(1))
spef_compare = if cmp -s $(call spef_lines,$(1)) $(call spef_lines,$(2)); then \
	  echo "spef-check: $(1) equals $(2) but the date"; \
	else \
	  echo "spef-check: $(1) differs from $(2), first at $$(cmp $(call spef_lines,$(1)) $(call spef_lines,$(2)) | sed 's/.*differ: //')"; false; \
	fi

spef-check: $(foreach corner,$(VIEW_CORNERS),spef-check-$(corner))

spef-check-%: $(VIEWS_DIR)/oxlip_rdp_%.spef
	test -s $(SIGNOFF_TIMING)/parasitics/$(call upper_case,$*).spef
	$(call spef_compare,$<,$(SIGNOFF_TIMING)/parasitics/$(call upper_case,$*).spef)

# The same comparison must refuse a SPEF extracted with the V1 to V3 cut
# resistance doubled, from a copy of the platform's RC settings in the build folder.
SPEF_FAULT_DIR = build/views-check/spef_fault

spef-check-fault: $(VIEW_DEF) scripts/views_spef.tcl
	rm -rf $(SPEF_FAULT_DIR)
	mkdir -p $(SPEF_FAULT_DIR)/platform
	ln -s $(PLATFORM_DIR)/* $(SPEF_FAULT_DIR)/platform/
	rm $(SPEF_FAULT_DIR)/platform/setRC.tcl
	sed -E 's/^(set_layer_rc -via V[123] -resistance) 1\.72E-02/\1 3.44E-02/' $(PLATFORM_DIR)/setRC.tcl > $(SPEF_FAULT_DIR)/platform/setRC.tcl
	$(call spef_run,$(abspath $(SPEF_FAULT_DIR)/platform),ss,$(SPEF_FAULT_DIR)/oxlip_rdp_ss.spef,$(SPEF_FAULT_DIR)/spef.log)
	grep 'views_spef: cut V1 34.40 ohm' $(SPEF_FAULT_DIR)/spef.log
	if ( $(call spef_compare,$(SPEF_FAULT_DIR)/oxlip_rdp_ss.spef,$(SIGNOFF_TIMING)/parasitics/SS.spef) ) > $(SPEF_FAULT_DIR)/check.log 2>&1; then \
	  cat $(SPEF_FAULT_DIR)/check.log; echo "spef-check-fault: the check passed a SPEF with doubled V1 to V3 resistance"; exit 1; fi
	cat $(SPEF_FAULT_DIR)/check.log
	grep -q 'differs from' $(SPEF_FAULT_DIR)/check.log
	rm $(SPEF_FAULT_DIR)/oxlip_rdp_ss.spef
