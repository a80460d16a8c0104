# Hand-off views of the routed block under build/views
#
# One run per corner writes that corner's functional timing model, one more
# per corner the scan shift model, both on the corner's SPEF from
# flow/spef.mk, and one run per mode that mode's constraints. The 1.5 GHz
# grade gets its own functional models and constraints from func_1500.sdc,
# and shares the shift models, since shift.sdc serves both grades. The timing
# models are made from each mode's SDC without its set_driving_cell lines,
# because a model would otherwise count the neighbour's driving cell into
# every arc, and scripts/derate_model.py puts the mode's derates on their
# clock-to-output arcs, which the writer leaves underated.

VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS = 2
VIEWS_CPUS ?= 13-14
# The views are those of the final layout, timed against its sign-off run. Those of a
# metal-only change come with VIEW_LAYOUT=build/eco/pnr VIEW_DB=build/eco/pnr/eco_3_detail.odb
# SIGNOFF_TIMING=build/signoff/eco.
VIEW_LAYOUT ?= build/pnr
VIEW_DB ?= $(VIEW_LAYOUT)/5_eco.odb
VIEW_DEF ?= $(VIEW_LAYOUT)/final.def
VIEW_NETLIST ?= $(VIEW_LAYOUT)/final.v
VIEW_GDS ?= $(VIEW_LAYOUT)/final.gds
VIEW_CORNERS = ss ff
VIEW_MODES = func shift

VIEWS = $(VIEWS_DIR)/oxlip_rdp.gds \
  $(VIEWS_DIR)/oxlip_rdp.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner).lib $(VIEWS_DIR)/oxlip_rdp_$(corner)_shift.lib $(VIEWS_DIR)/oxlip_rdp_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner)_1500.lib) \
  $(VIEWS_DIR)/oxlip_rdp.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/oxlip_rdp_$(mode).sdc) \
  $(VIEWS_DIR)/oxlip_rdp_func_1500.sdc \
  $(foreach edge,south north west east power,$(VIEWS_DIR)/pins_$(edge).csv)

.PHONY: views pins pin-order pins-check-fault

views: $(VIEWS)

PIN_FILES = $(foreach edge,south north west east power,$(VIEWS_DIR)/pins_$(edge).csv)
pins: $(PIN_FILES)

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/final.def
build/eco/pnr/eco_3_detail.odb: build/eco/pnr/final.def

# view_run NAME SETTINGS: one run of flow/views.tcl
define view_run
	mkdir -p $(VIEWS_WORK)
	env PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_DB=$(abspath $(VIEW_DB)) $(2) \
	  $(call pnr_run,$(abspath flow/views.tcl),$(VIEWS_WORK)/$(1).log)
endef

$(VIEWS_DIR)/oxlip_rdp.lef: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/oxlip_rdp.lef: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_DIR)/oxlip_rdp.lef: $(VIEW_DB) flow/views.tcl
	$(call view_run,abstract,VIEW=abstract CORNER=ss)

# timing models by corner and mode
$(VIEWS_WORK)/model_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# The scripts below read an SDC's lines as text, so the 1.5 GHz grade's
# SDC, which sets the period and then sources func.sdc, comes in one file.
$(VIEWS_WORK)/func_1500.sdc: constraints/func_1500.sdc constraints/func.sdc scripts/flatten_sdc.py
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/flatten_sdc.py $< $@

$(VIEWS_WORK)/model_func_1500.sdc: $(VIEWS_WORK)/func_1500.sdc
	grep -v '^set_driving_cell' $< > $@

# timing_model CORNER MODEL MODEL_SDC PORT_SDC: one model, written and derated
define timing_model
	$(call view_run,timing_$(2),VIEW=timing CORNER=$(1) MODEL=$(2) VIEW_SDC=$(abspath $(3)) PORT_SDC=$(abspath $(4)))
	$(PYTHON) scripts/derate_model.py $(VIEWS_WORK)/$(2).raw.lib $(3) $(VIEWS_DIR)/$(2).lib
endef

FUNC_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner).lib)
$(FUNC_MODELS): PNR_THREADS = $(VIEWS_THREADS)
$(FUNC_MODELS): PNR_CPUS = $(VIEWS_CPUS)
$(FUNC_MODELS): $(VIEWS_DIR)/oxlip_rdp_%.lib: $(VIEW_DB) $(VIEWS_DIR)/oxlip_rdp_%.spef $(VIEWS_WORK)/model_func.sdc constraints/func.sdc flow/views.tcl scripts/derate_model.py
	$(call timing_model,$*,oxlip_rdp_$*,$(VIEWS_WORK)/model_func.sdc,constraints/func.sdc)

SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner)_shift.lib)
$(SHIFT_MODELS): PNR_THREADS = $(VIEWS_THREADS)
$(SHIFT_MODELS): PNR_CPUS = $(VIEWS_CPUS)
$(SHIFT_MODELS): $(VIEWS_DIR)/oxlip_rdp_%_shift.lib: $(VIEW_DB) $(VIEWS_DIR)/oxlip_rdp_%.spef $(VIEWS_WORK)/model_shift.sdc constraints/shift.sdc flow/views.tcl scripts/derate_model.py
	$(call timing_model,$*,oxlip_rdp_$*_shift,$(VIEWS_WORK)/model_shift.sdc,constraints/shift.sdc)

FUNC_1500_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner)_1500.lib)
$(FUNC_1500_MODELS): PNR_THREADS = $(VIEWS_THREADS)
$(FUNC_1500_MODELS): PNR_CPUS = $(VIEWS_CPUS)
$(FUNC_1500_MODELS): $(VIEWS_DIR)/oxlip_rdp_%_1500.lib: $(VIEW_DB) $(VIEWS_DIR)/oxlip_rdp_%.spef $(VIEWS_WORK)/model_func_1500.sdc $(VIEWS_WORK)/func_1500.sdc flow/views.tcl scripts/derate_model.py
	$(call timing_model,$*,oxlip_rdp_$*_1500,$(VIEWS_WORK)/model_func_1500.sdc,$(VIEWS_WORK)/func_1500.sdc)

# constraints by mode, as read on the routed block
$(VIEWS_DIR)/oxlip_rdp_%.sdc: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/oxlip_rdp_%.sdc: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_DIR)/oxlip_rdp_%.sdc: constraints/%.sdc $(VIEW_DB) flow/views.tcl
	$(call view_run,constraints_$*,VIEW=constraints CORNER=ss MODE=$* VIEW_SDC=$(abspath $<))
$(VIEWS_DIR)/oxlip_rdp_func_1500.sdc: constraints/func.sdc

# netlist and layout
$(VIEWS_DIR)/oxlip_rdp.v: $(VIEW_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/oxlip_rdp.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# pin order of each edge, for the neighbours
$(PIN_FILES) &: $(VIEW_DEF) scripts/pins.py
	$(PYTHON) scripts/pins.py $< $(VIEWS_DIR)

# The committed copies in views/ go to chip integration with the release, and
# sign-off holds them equal to the ones just built.
pin-order: $(PIN_FILES)
	mkdir -p views
	cp $(PIN_FILES) views/

# The pin script must refuse a layout whose ring_out_data[3] stands one pin
# pitch off the height of ring_in_data[3].
PINS_FAULT_DIR = build/views-check/pins_fault
pins-check-fault: $(VIEW_DEF)
	mkdir -p $(PINS_FAULT_DIR)
	$(PYTHON) tests/views/move_pin.py $< $(PINS_FAULT_DIR)/final.def 'ring_out_data[3]' 0 0.144
	if $(PYTHON) scripts/pins.py $(PINS_FAULT_DIR)/final.def $(PINS_FAULT_DIR) > $(PINS_FAULT_DIR)/pins.log 2>&1; then \
	  echo "pins-check-fault: the pin script passed a moved pin"; exit 1; fi
	grep 'FAULT ring_out_data\[3\] stands at 16.380 um' $(PINS_FAULT_DIR)/pins.log
	rm $(PINS_FAULT_DIR)/final.def

# The views against the layout: the abstract against the final DEF, the GDS
# and netlist against the layout's own and the abstract's outline and pins, each
# timing model against the block's own port slacks at its corner, and each
# mode's constraints read back on the final netlist. The block's slacks are
# timed on the parasitics of the last sign-off run (SIGNOFF_TIMING) and held
# to its report. The figures go to runs/views.txt.
#
# views-check-1500 does the same for the 1.5 GHz grade's functional models
# and constraints, against make signoff's run of signoff/oxlip_rdp_1500.toml
# (SIGNOFF_TIMING_1500),
# with its figures in runs/views_1500.txt. Its shift models are those of the
# 1.41 GHz grade, with the same SDC and parasitics, so views-check covers them.
VIEWS_CHECK_DIR = build/views-check
SIGNOFF_TIMING ?= build/signoff/whole
SIGNOFF_TIMING_1500 ?= build/signoff/whole_1500
VIEWS_TOLERANCE_PS = 5
VIEW_SDC_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEWS_CHECK_DIR)/sdc_$(mode).log)
model_tables = $(foreach name,model_own own model block,$(VIEWS_CHECK_DIR)/$(name)_$(1)_$(2).tsv)
reference_tables = $(VIEWS_CHECK_DIR)/reference_own_$(1)_$(2).tsv,$(VIEWS_CHECK_DIR)/reference_block_$(1)_$(2).tsv
VIEW_MODEL_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_tables,$(mode),$(corner))))
VIEW_MODEL_CHECKS_1500 = $(foreach corner,$(VIEW_CORNERS),$(call model_tables,func_1500,$(corner)))
upper = $(shell echo $(1) | tr a-z A-Z)
comma = ,
space = $(eval) $(eval)

.PHONY: views-check views-check-1500 views-check-fault strip strip-1500
OWN_CHECKS += views-check views-check-1500 spef-check strip strip-1500

views-check: $(VIEWS_DIR)/oxlip_rdp.lef $(VIEWS_DIR)/oxlip_rdp.gds $(VIEWS_DIR)/oxlip_rdp.v $(VIEW_DEF) $(VIEW_MODEL_CHECKS) $(VIEW_SDC_CHECKS) scripts/check_views.py
	$(PYTHON) scripts/check_views.py check --lef $(VIEWS_DIR)/oxlip_rdp.lef --def $(VIEW_DEF) \
	  --copies $(VIEWS_DIR)/oxlip_rdp.gds $(VIEW_GDS) $(VIEWS_DIR)/oxlip_rdp.v $(VIEW_NETLIST) \
	  --signoff $(SIGNOFF_TIMING) --tolerance $(VIEWS_TOLERANCE_PS) \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=constraints/$(mode).sdc) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--model $(mode)-$(corner)=$(subst $(space),$(comma),$(strip $(call model_tables,$(mode),$(corner)))))) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--reference $(mode)-$(corner)=$(call reference_tables,$(mode),$(corner)))) \
	  $(foreach mode,$(VIEW_MODES),--sdc-log $(mode)=$(VIEWS_CHECK_DIR)/sdc_$(mode).log) \
	  --pending signoff/pending --out $(RUNS_DIR)/views.txt

# The 1.5 GHz run may be of an older layout (make slack-1500 between layouts),
# so its SPEF must equal the views'.
views-check-1500: $(SIGNOFF_TIMING_1500)/report.json $(VIEWS_DIR)/oxlip_rdp_ss.spef $(VIEWS_DIR)/oxlip_rdp_ff.spef \
    $(VIEW_MODEL_CHECKS_1500) $(VIEWS_CHECK_DIR)/sdc_func_1500.log scripts/check_views.py
	$(call spef_compare,$(VIEWS_DIR)/oxlip_rdp_ss.spef,$(SIGNOFF_TIMING_1500)/parasitics/SS.spef)
	$(call spef_compare,$(VIEWS_DIR)/oxlip_rdp_ff.spef,$(SIGNOFF_TIMING_1500)/parasitics/FF.spef)
	$(PYTHON) scripts/check_views.py check --signoff $(SIGNOFF_TIMING_1500) --tolerance $(VIEWS_TOLERANCE_PS) \
	  --sdc func=$(VIEWS_WORK)/func_1500.sdc \
	  $(foreach corner,$(VIEW_CORNERS),--model func-$(corner)=$(subst $(space),$(comma),$(strip $(call model_tables,func_1500,$(corner))))) \
	  $(foreach corner,$(VIEW_CORNERS),--reference func-$(corner)=$(call reference_tables,func_1500,$(corner))) \
	  --sdc-log func=$(VIEWS_CHECK_DIR)/sdc_func_1500.log \
	  --pending signoff/pending --pending-key views-check-1500 --out $(RUNS_DIR)/views_1500.txt

$(SIGNOFF_TIMING_1500)/report.json:
	@echo "$@ is missing: run make signoff (or make slack-1500 with SIGNOFF_TIMING_1500=build/signoff/grade_1500) first"; exit 1

$(VIEWS_CHECK_DIR)/model_top.v: $(VIEWS_DIR)/oxlip_rdp_ss.lib scripts/check_views.py
	mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON) scripts/check_views.py wrapper $< $@

# block_timing CORNER NAME CHECK SDC SPEF, model_timing CORNER NAME CHECK MODEL
block_timing = env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call upper,$(1)) BLOCK_DB=$(VIEW_DB) BLOCK_SDC=$(4) \
	  BLOCK_SPEF=$(5) REFERENCE=$(VIEWS_CHECK_DIR)/reference_$(2)_$(3)_$(1).tsv SLACKS=$(VIEWS_CHECK_DIR)/$(2)_$(3)_$(1).tsv \
	  $(call pnr_run,scripts/views_block.tcl,$(VIEWS_CHECK_DIR)/$(2)_$(3)_$(1).log)
model_timing = env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(call upper,$(1)) MODEL_LIB=$(4) \
	  WRAPPER=$(VIEWS_CHECK_DIR)/model_top.v MODEL_SDC=$(VIEWS_CHECK_DIR)/$(2)_$(3)_$(1).sdc SLACKS=$(VIEWS_CHECK_DIR)/$(2)_$(3)_$(1).tsv \
	  $(call pnr_run,scripts/views_model.tcl,$(VIEWS_CHECK_DIR)/$(2)_$(3)_$(1).log)

# Rules of one check (a mode at one grade), by corner: CHECK MODE SDC
# SIGNOFF MODEL, with MODEL's corner as %. The block's port slacks and reference
# arrivals are timed once as the models were written (the views' extraction,
# no drivers), once as sign-off times the block (its parasitics, the
# neighbours' drivers). The models are timed under the same budgets, moved
# to their clock pins with each run's reference arrivals. Both block runs
# count the budgets from sign-off's reference register of each clock, where
# its report names one. Arrivals here differ from sign-off's by about
# 0.1 ps, enough for the search to end on another register at the mean, whose
# early and late arrivals can lie a picosecond or two further apart.
signoff_report = $(1)/timing/$(2)/$(call upper,$(3))/sta.tsv

define model_check_rules
$(VIEWS_CHECK_DIR)/own_$(1)_%.tsv $(VIEWS_CHECK_DIR)/block_$(1)_%.tsv: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_CHECK_DIR)/own_$(1)_%.tsv $(VIEWS_CHECK_DIR)/block_$(1)_%.tsv: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_CHECK_DIR)/model_own_$(1)_%.tsv $(VIEWS_CHECK_DIR)/model_$(1)_%.tsv: PNR_THREADS = 1
$(VIEWS_CHECK_DIR)/model_own_$(1)_%.tsv $(VIEWS_CHECK_DIR)/model_$(1)_%.tsv: PNR_CPUS = $(VIEWS_CPUS)
.PRECIOUS: $(VIEWS_CHECK_DIR)/model_$(1)_%.sdc $(VIEWS_CHECK_DIR)/model_own_$(1)_%.sdc $(VIEWS_CHECK_DIR)/own_$(1)_%.sdc $(VIEWS_CHECK_DIR)/block_$(1)_%.sdc

$(VIEWS_CHECK_DIR)/own_$(1)_%.sdc: $(VIEWS_WORK)/model_$(1).sdc $(wildcard $(4)/report.json) scripts/check_views.py
	mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON) scripts/check_views.py reference $$< $$(call signoff_report,$(4),$(2),$$*) $$@

$(VIEWS_CHECK_DIR)/block_$(1)_%.sdc: $(3) $(4)/report.json scripts/check_views.py
	mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON) scripts/check_views.py reference $$< $$(call signoff_report,$(4),$(2),$$*) $$@

$(VIEWS_CHECK_DIR)/own_$(1)_%.tsv: $(VIEW_DB) $(VIEWS_DIR)/oxlip_rdp_%.spef $(VIEWS_CHECK_DIR)/own_$(1)_%.sdc scripts/views_block.tcl scripts/port_slacks.tcl
	$$(call block_timing,$$*,own,$(1),$(VIEWS_CHECK_DIR)/own_$(1)_$$*.sdc,$(VIEWS_DIR)/oxlip_rdp_$$*.spef)

$(VIEWS_CHECK_DIR)/block_$(1)_%.tsv: $(VIEW_DB) $(VIEWS_CHECK_DIR)/block_$(1)_%.sdc scripts/views_block.tcl scripts/port_slacks.tcl
	$$(call block_timing,$$*,block,$(1),$(VIEWS_CHECK_DIR)/block_$(1)_$$*.sdc,$(4)/parasitics/$$(call upper,$$*).spef)

$(VIEWS_CHECK_DIR)/model_own_$(1)_%.sdc: $(VIEWS_WORK)/model_$(1).sdc $(VIEWS_CHECK_DIR)/own_$(1)_%.tsv scripts/check_views.py
	$(PYTHON) scripts/check_views.py budgets $$< $(VIEWS_CHECK_DIR)/reference_own_$(1)_$$*.tsv $$@

$(VIEWS_CHECK_DIR)/model_$(1)_%.sdc: $(3) $(VIEWS_CHECK_DIR)/block_$(1)_%.tsv scripts/check_views.py
	$(PYTHON) scripts/check_views.py budgets $$< $(VIEWS_CHECK_DIR)/reference_block_$(1)_$$*.tsv $$@

$(VIEWS_CHECK_DIR)/model_own_$(1)_%.tsv: $(5) $(VIEWS_CHECK_DIR)/model_top.v $(VIEWS_CHECK_DIR)/model_own_$(1)_%.sdc scripts/views_model.tcl scripts/port_slacks.tcl
	$$(call model_timing,$$*,model_own,$(1),$$<)

$(VIEWS_CHECK_DIR)/model_$(1)_%.tsv: $(5) $(VIEWS_CHECK_DIR)/model_top.v $(VIEWS_CHECK_DIR)/model_$(1)_%.sdc scripts/views_model.tcl scripts/port_slacks.tcl
	$$(call model_timing,$$*,model,$(1),$$<)
endef
$(eval $(call model_check_rules,func,func,constraints/func.sdc,$(SIGNOFF_TIMING),$(VIEWS_DIR)/oxlip_rdp_%.lib))
$(eval $(call model_check_rules,shift,shift,constraints/shift.sdc,$(SIGNOFF_TIMING),$(VIEWS_DIR)/oxlip_rdp_%_shift.lib))
$(eval $(call model_check_rules,func_1500,func,$(VIEWS_WORK)/func_1500.sdc,$(SIGNOFF_TIMING_1500),$(VIEWS_DIR)/oxlip_rdp_%_1500.lib))

# constraints by mode on the final netlist
$(VIEWS_CHECK_DIR)/sdc_%.log: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_CHECK_DIR)/sdc_%.log: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_CHECK_DIR)/sdc_%.log: $(VIEWS_DIR)/oxlip_rdp_%.sdc $(VIEWS_DIR)/oxlip_rdp.v scripts/views_sdc.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(VIEWS_DIR)/oxlip_rdp.v VIEW_SDC=$< \
	  $(call pnr_run,scripts/views_sdc.tcl,$@.tmp)
	mv $@.tmp $@

# The check must refuse an abstract whose ring_in_data[3] stands one track off
# the layout's.
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault
views-check-fault: $(VIEWS_DIR)/oxlip_rdp.lef $(VIEW_DEF)
	mkdir -p $(VIEWS_FAULT_DIR)
	$(PYTHON) tests/views/move_pin.py $< $(VIEWS_FAULT_DIR)/oxlip_rdp.lef 'ring_in_data[3]' 0 0.144
	if $(PYTHON) scripts/check_views.py check --lef $(VIEWS_FAULT_DIR)/oxlip_rdp.lef --def $(VIEW_DEF) \
	  --signoff $(SIGNOFF_TIMING) --out $(VIEWS_FAULT_DIR)/views.txt > $(VIEWS_FAULT_DIR)/check.log 2>&1; then \
	  echo "views-check-fault: the check passed a moved pin"; exit 1; fi
	grep 'FAULT pin ring_in_data\[3\]: shapes differ' $(VIEWS_FAULT_DIR)/views.txt

# The model script must refuse an SDC whose wires take another derate than
# the cells, and the check must refuse the writer's own SS model, whose
# clock-to-output arcs carry no derate.
.PHONY: views-model-fault
views-model-fault: $(VIEWS_FAULT_DIR)/model_func_ss.tsv $(VIEWS_CHECK_DIR)/own_func_ss.tsv $(VIEWS_DIR)/oxlip_rdp.lef $(VIEW_DEF)
	mkdir -p $(VIEWS_FAULT_DIR)
	sed 's/^set_timing_derate -late 1.05 -net_delay$$/set_timing_derate -late 1.10 -net_delay/' $(VIEWS_WORK)/model_func.sdc > $(VIEWS_FAULT_DIR)/model_func.sdc
	if $(PYTHON) scripts/derate_model.py $(VIEWS_WORK)/oxlip_rdp_ss.raw.lib $(VIEWS_FAULT_DIR)/model_func.sdc \
	  $(VIEWS_FAULT_DIR)/oxlip_rdp_ss.lib > $(VIEWS_FAULT_DIR)/derate.log 2>&1; then \
	  echo "views-model-fault: the model script took unequal derates"; exit 1; fi
	grep 'FAULT .*late derate 1.05 on cells, 1.1 on wires' $(VIEWS_FAULT_DIR)/derate.log
	if $(PYTHON) scripts/check_views.py check --lef $(VIEWS_DIR)/oxlip_rdp.lef --def $(VIEW_DEF) --signoff $(SIGNOFF_TIMING) \
	  --tolerance $(VIEWS_TOLERANCE_PS) --sdc func=constraints/func.sdc \
	  --model func-ss=$(VIEWS_FAULT_DIR)/model_func_ss.tsv,$(VIEWS_CHECK_DIR)/own_func_ss.tsv,$(VIEWS_CHECK_DIR)/model_func_ss.tsv,$(VIEWS_CHECK_DIR)/block_func_ss.tsv \
	  --out $(VIEWS_FAULT_DIR)/model_views.txt > $(VIEWS_FAULT_DIR)/model_check.log 2>&1; then \
	  echo "views-model-fault: the check passed a model without derates"; exit 1; fi
	grep 'FAULT func SS model against the timing run that wrote it: .* differ by more than 5 ps' $(VIEWS_FAULT_DIR)/model_views.txt
	grep 'FAULT func SS model against the timing run that wrote it: .* read more than 5 ps more slack' $(VIEWS_FAULT_DIR)/model_views.txt

$(VIEWS_FAULT_DIR)/model_func_ss.tsv: PNR_THREADS = 1
$(VIEWS_FAULT_DIR)/model_func_ss.tsv: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_FAULT_DIR)/model_func_ss.tsv: $(VIEWS_DIR)/oxlip_rdp_ss.lib $(VIEWS_CHECK_DIR)/model_top.v $(VIEWS_CHECK_DIR)/model_own_func_ss.sdc scripts/views_model.tcl
	mkdir -p $(VIEWS_FAULT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS MODEL_LIB=$(VIEWS_WORK)/oxlip_rdp_ss.raw.lib WRAPPER=$(VIEWS_CHECK_DIR)/model_top.v \
	  MODEL_SDC=$(VIEWS_CHECK_DIR)/model_own_func_ss.sdc SLACKS=$@ $(call pnr_run,scripts/views_model.tcl,$(VIEWS_FAULT_DIR)/model_func_ss.log)

# The same two faults at the 1.5 GHz grade: its model SDC with unequal
# derates, and the writer's own SS model of that grade.
.PHONY: views-model-fault-1500
views-model-fault-1500: $(VIEWS_FAULT_DIR)/model_func_1500_ss.tsv $(VIEWS_CHECK_DIR)/own_func_1500_ss.tsv $(VIEWS_CHECK_DIR)/model_func_1500_ss.tsv $(VIEWS_CHECK_DIR)/block_func_1500_ss.tsv
	mkdir -p $(VIEWS_FAULT_DIR)
	sed 's/^set_timing_derate -late 1.05 -net_delay$$/set_timing_derate -late 1.10 -net_delay/' $(VIEWS_WORK)/model_func_1500.sdc > $(VIEWS_FAULT_DIR)/model_func_1500.sdc
	if $(PYTHON) scripts/derate_model.py $(VIEWS_WORK)/oxlip_rdp_ss_1500.raw.lib $(VIEWS_FAULT_DIR)/model_func_1500.sdc \
	  $(VIEWS_FAULT_DIR)/oxlip_rdp_ss_1500.lib > $(VIEWS_FAULT_DIR)/derate_1500.log 2>&1; then \
	  echo "views-model-fault-1500: the model script took unequal derates"; exit 1; fi
	grep 'FAULT .*late derate 1.05 on cells, 1.1 on wires' $(VIEWS_FAULT_DIR)/derate_1500.log
	if $(PYTHON) scripts/check_views.py check --signoff $(SIGNOFF_TIMING_1500) \
	  --tolerance $(VIEWS_TOLERANCE_PS) --sdc func=$(VIEWS_WORK)/func_1500.sdc \
	  --model func-ss=$(VIEWS_FAULT_DIR)/model_func_1500_ss.tsv,$(VIEWS_CHECK_DIR)/own_func_1500_ss.tsv,$(VIEWS_CHECK_DIR)/model_func_1500_ss.tsv,$(VIEWS_CHECK_DIR)/block_func_1500_ss.tsv \
	  --out $(VIEWS_FAULT_DIR)/model_views_1500.txt > $(VIEWS_FAULT_DIR)/model_check_1500.log 2>&1; then \
	  echo "views-model-fault-1500: the check passed a model without derates"; exit 1; fi
	grep 'FAULT func SS model against the timing run that wrote it: .* differ by more than 5 ps' $(VIEWS_FAULT_DIR)/model_views_1500.txt
	grep 'FAULT func SS model against the timing run that wrote it: .* read more than 5 ps more slack' $(VIEWS_FAULT_DIR)/model_views_1500.txt

$(VIEWS_FAULT_DIR)/model_func_1500_ss.tsv: PNR_THREADS = 1
$(VIEWS_FAULT_DIR)/model_func_1500_ss.tsv: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_FAULT_DIR)/model_func_1500_ss.tsv: $(VIEWS_DIR)/oxlip_rdp_ss_1500.lib $(VIEWS_CHECK_DIR)/model_top.v $(VIEWS_CHECK_DIR)/model_own_func_1500_ss.sdc scripts/views_model.tcl
	mkdir -p $(VIEWS_FAULT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS MODEL_LIB=$(VIEWS_WORK)/oxlip_rdp_ss_1500.raw.lib WRAPPER=$(VIEWS_CHECK_DIR)/model_top.v \
	  MODEL_SDC=$(VIEWS_CHECK_DIR)/model_own_func_1500_ss.sdc SLACKS=$@ $(call pnr_run,scripts/views_model.tcl,$(VIEWS_FAULT_DIR)/model_func_1500_ss.log)

# two abutted slices, joined ring_out to ring_in and scan_out to scan_in,
# timed with the models at each corner in each mode; the figures go to
# runs/strip.txt, and those of the 1.5 GHz grade to runs/strip_1500.txt,
# with the shift runs that both grades share

# core period of mode func at each grade, as func.sdc and func_1500.sdc set it (ps)
STRIP_PERIOD = 709
STRIP_PERIOD_1500 = 666
STRIP_LOGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/strip_$(mode)_$(corner).log))
STRIP_LOGS_1500 = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/strip_func_1500_$(corner).log) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/strip_shift_$(corner).log)
strip_model = $(VIEWS_DIR)/oxlip_rdp_$(1)$(if $(filter shift,$(2)),_shift).lib

# strip_figures LOGS FIGURES: gather the figures, and fail on a negative slack
define strip_figures
	grep -h '^strip: ' $(1) > $(2)
	cat $(2)
	! grep -E '^strip: \S+ \S+ \S+ \S+ -' $(2)
endef

strip: $(STRIP_LOGS)
	$(call strip_figures,$^,$(RUNS_DIR)/strip.txt)

strip-1500: $(STRIP_LOGS_1500)
	$(call strip_figures,$^,$(RUNS_DIR)/strip_1500.txt)

# strip_run MODE CORNER MODEL PERIOD
define strip_run
	mkdir -p $(VIEWS_CHECK_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(1) CORNER=$(2) MODEL_LIB=$(3) CORE_PERIOD=$(4) \
	  PINS_EAST=views/pins_east.csv PINS_WEST=views/pins_west.csv \
	  $(call pnr_run,tests/integration/strip.tcl,$@.tmp)
	mv $@.tmp $@
endef

$(VIEWS_CHECK_DIR)/strip_%.log: PNR_THREADS = 1
$(VIEWS_CHECK_DIR)/strip_%.log: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_CHECK_DIR)/strip_%.log: $(VIEWS) tests/integration/strip.v tests/integration/strip.tcl views/pins_east.csv views/pins_west.csv
	$(call strip_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(call strip_model,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))),$(STRIP_PERIOD))

$(VIEWS_CHECK_DIR)/strip_func_1500_%.log: $(VIEWS) tests/integration/strip.v tests/integration/strip.tcl views/pins_east.csv views/pins_west.csv
	$(call strip_run,func,$*,$(VIEWS_DIR)/oxlip_rdp_$*_1500.lib,$(STRIP_PERIOD_1500))
