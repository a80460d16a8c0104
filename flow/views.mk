# Hand-off views of the routed block under build/views
#
# One run per corner writes that corner's timing model and SPEF, and one per
# mode writes that mode's constraints. The timing models are made from the
# functional SDC without its set_driving_cell lines, because a model would
# otherwise count the neighbour's driving cell into every arc.

VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS = 2
VIEWS_CPUS ?= 13-14
VIEW_DB ?= $(PNR_DIR)/5_eco.odb
VIEW_DEF ?= $(PNR_DIR)/final.def
VIEW_NETLIST ?= $(PNR_DIR)/final.v
VIEW_GDS ?= $(PNR_DIR)/final.gds
VIEW_CORNERS = ss ff
VIEW_MODES = func shift

VIEWS = $(VIEWS_DIR)/oxlip_rdp.gds \
  $(VIEWS_DIR)/oxlip_rdp.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oxlip_rdp_$(corner).lib $(VIEWS_DIR)/oxlip_rdp_$(corner).spef) \
  $(VIEWS_DIR)/oxlip_rdp.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/oxlip_rdp_$(mode).sdc) \
  $(foreach edge,south north west east power,$(VIEWS_DIR)/pins_$(edge).csv)

.PHONY: views pins pin-order pins-check-fault

views: $(VIEWS)

PIN_FILES = $(foreach edge,south north west east power,$(VIEWS_DIR)/pins_$(edge).csv)
pins: $(PIN_FILES)

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/final.def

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

# timing model and parasitics by corner
$(VIEWS_WORK)/model.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/oxlip_rdp_%.lib $(VIEWS_DIR)/oxlip_rdp_%.spef: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/oxlip_rdp_%.lib $(VIEWS_DIR)/oxlip_rdp_%.spef: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_DIR)/oxlip_rdp_%.lib $(VIEWS_DIR)/oxlip_rdp_%.spef: $(VIEW_DB) $(VIEWS_WORK)/model.sdc flow/views.tcl
	$(call view_run,timing_$*,VIEW=timing CORNER=$* VIEW_SDC=$(abspath $(VIEWS_WORK)/model.sdc))

# constraints by mode, as read on the routed block
$(VIEWS_DIR)/oxlip_rdp_%.sdc: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/oxlip_rdp_%.sdc: PNR_CPUS = $(VIEWS_CPUS)
$(VIEWS_DIR)/oxlip_rdp_%.sdc: constraints/%.sdc $(VIEW_DB) flow/views.tcl
	$(call view_run,constraints_$*,VIEW=constraints CORNER=ss MODE=$* VIEW_SDC=$(abspath $<))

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
