# Layout stages: floorplan, place, clone, cts, route, eco, then GDS
#
# Each stage reads the database of the stage before it and saves its own under
# build/pnr. A stage's stamp holds the hash of its scripts, inputs and settings,
# so a stage runs again only when the content of one of them changes.

include tools/pnr.mk

PNR_DIR = build/pnr
PNR_THREADS = 8
PNR_CPUS ?= 0-7
PNR_NETLIST ?= $(SYNTH_NETLIST)
# The one setting that chooses the grade that every layout stage closes for: the 1.5 GHz grade's
# func_1500.sdc (666 ps), which reads func.sdc with its period set. signoff/oxlip_rdp.toml times the
# same layout with func.sdc (709 ps), signoff/oxlip_rdp_1500.toml with func_1500.sdc.
PNR_SDC ?= constraints/func_1500.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
# every file that the stages read as constraints, for their stamps
PNR_SDC_FILES = $(sort $(PNR_SDC) constraints/func.sdc) $(PNR_SHIFT_SDC)
PYTHON_EXE ?= python3

# settings by stage
# The core size was fixed at RTL freeze: the frozen netlist's cells and macros
# at 62 % utilisation, 4:1, on the row and track grid (doc/plan.rst, Outline).
FLOORPLAN_SETTINGS = \
  CORE_UTILISATION=0.62 \
  CORE_WIDTH=441.504 \
  CORE_HEIGHT=110.16 \
  END_DENSITY=0.75 \
  PIN_CHANNEL_WIDTH=8.64 \
  CHANNEL_MOUTH_HEIGHT=4.32 \
  PDN_M8_PITCH=10.8 \
  PDN_M9_PITCH=10.8 \
  PDN_BANK_PITCH=4.32 \
  PDN_SPECTRUM_PITCH=2.88 \
  PDN_SPILL_PITCH=2.16
# Every register gets a spare group within 20 um of its bin of 5 um, so within 25 um, at the first
# placement. The placement that follows moves registers further: on release 1.3's first layout three
# ended beyond the plan's bound of 30 um (30.8 um at most), and a cover of 18 um gave more groups and
# still seven (31.4 um). So once placement ends, a register beyond SPARE_PULL of every group is drawn
# to 1 um inside it, towards its nearest group. Every register then stands within SPARE_PULL, which
# leaves 3 um of the bound for the later stages (doc/plan.rst, Spare cells).
PLACE_SETTINGS = \
  PLACE_DENSITY=0.60 \
  BAND_DENSITY=60 \
  SETUP_MARGIN=0 \
  SPARE_RADIUS=20 \
  SPARE_BIN=5 \
  SPARE_WINDOW=10 \
  SPARE_PULL=27 \
  SPARE_UNIT_GROUPS=u_regs:3 \
  PLACE_FENCES=u_smp_in:24,3.24,36,11.88
# Clones are made at 20 loads, four under the limit of 24: later repairs have
# moved up to four loads back onto a cloned register.
# Clock gates whose enables had 15 ps or less at 666 ps on release 1.3's base are split into copies
# of at most 32 sinks each (flow/clone.tcl).
CLONE_SETTINGS = \
  CLONE_MAX_LOADS=20 \
  CLONE_PATTERN=^u_(corr|acc)[./]|^u_rfft[./]u_stage7[./] \
  GATE_SPLIT=u_rfft.u_stage1.u_delay.u_icg.u_cell,u_rfft.u_stage1.u_icg.u_cell,u_xfe.u_fft.u_first.u_delay.u_icg.u_cell,u_xfe.u_fft.u_core2.u_delay.u_icg.u_cell \
  GATE_SPLIT_SINKS=32
# From the tree to routing, repairs keep 30 ps of setup and 10 ps of hold in
# hand for what sign-off reads worse than the router's estimates (about 40 ps
# of setup, 8 of hold). The ECO stage times the extracted layout, which reads
# within a few ps of sign-off, so it keeps 30 ps of setup and 5 of hold.
CTS_SETTINGS = \
  CTS_MAX_SKEW=25 \
  CTS_CLUSTER_DIAMETER=40 \
  CTS_CLUSTER_SIZE=30 \
  CTS_MACRO_BUFFER=BUFx12_ASAP7_75t_L \
  PORT_LATE=15 \
  SPARE_LEAF_REACH=40 \
  SETUP_MARGIN=30 \
  HOLD_MARGIN=10
ROUTE_SETTINGS = \
  ROUTE_ADJUSTMENT=0.25 \
  SETUP_MARGIN=30 \
  HOLD_MARGIN=10
ECO_SETTINGS = \
  SETUP_MARGIN=30 \
  HOLD_MARGIN=5 \
  VT_SWAP_MARGIN=40

PNR_COMMON = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(PNR_DIR)) SDC=$(abspath $(PNR_SDC)) SHIFT_SDC=$(abspath $(PNR_SHIFT_SDC)) \
  PNR_HOOKS=$(abspath $(PNR_HOOKS)) NETLIST=$(abspath $(PNR_NETLIST))
PNR_LIBRARY = flow/setup.tcl $(PNR_HOOKS) tools/pnr.mk

# settings as quoted words: for the stamp, and for the environment of a stage
settings = $(foreach setting,$(1),--set '$(setting)')
quoted = $(foreach setting,$(1),'$(setting)')

# pnr_stage NAME SCRIPT INPUT SETTINGS
define pnr_stage
	mkdir -p $(PNR_DIR)
	cd $(PNR_DIR) && env $(PNR_COMMON) STAGE_INPUT=$(if $(3),$(abspath $(3))) $(call quoted,$(4)) \
	  $(call pnr_run,$(abspath $(2)),$(1).log)
endef

.PHONY: floorplan place clone cts route eco final gds layout layout-picture

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
clone: $(PNR_DIR)/2_clone.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
eco final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
layout: gds layout-picture

# floorplan, scan flops and power grid
$(STAMPS)/1_floorplan.stamp: $(PNR_NETLIST) FORCE
	@$(STAMP) $@ --set "tool=$(PNR_VERSION)" $(call settings,$(FLOORPLAN_SETTINGS)) \
	  $(PNR_LIBRARY) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(PNR_NETLIST) $(PNR_SDC_FILES)

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.stamp
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl,,$(FLOORPLAN_SETTINGS))

# placement and scan stitching
$(STAMPS)/2_place.stamp: $(PNR_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_SETTINGS)) \
	  $(PNR_LIBRARY) flow/place.tcl flow/spares.tcl scripts/spare_sites.py flow/scan.tcl $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/floorplan_figures.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/2_place.odb: $(STAMPS)/2_place.stamp
	$(call pnr_stage,2_place,flow/place.tcl,$(PNR_DIR)/1_floorplan.odb,$(PLACE_SETTINGS))

# register clones from placed timing
$(STAMPS)/2_clone.stamp: $(PNR_DIR)/2_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(CLONE_SETTINGS)) $(PNR_LIBRARY) flow/clone.tcl $(PNR_DIR)/2_place.odb $(PNR_SDC_FILES)

$(PNR_DIR)/2_clone.odb: $(STAMPS)/2_clone.stamp
	$(call pnr_stage,2_clone,flow/clone.tcl,$(PNR_DIR)/2_place.odb,$(CLONE_SETTINGS))

# clock trees
$(STAMPS)/3_cts.stamp: $(PNR_DIR)/2_clone.odb FORCE
	@$(STAMP) $@ $(call settings,$(CTS_SETTINGS)) $(PNR_LIBRARY) flow/cts.tcl $(PNR_DIR)/2_clone.odb $(PNR_SDC_FILES)

$(PNR_DIR)/3_cts.odb: $(STAMPS)/3_cts.stamp
	$(call pnr_stage,3_cts,flow/cts.tcl,$(PNR_DIR)/2_clone.odb,$(CTS_SETTINGS))

# routing
$(STAMPS)/4_route.stamp: $(PNR_DIR)/3_cts.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS)) $(PNR_LIBRARY) flow/route.tcl $(PNR_DIR)/3_cts.odb $(PNR_SDC_FILES)

$(PNR_DIR)/4_route.odb: $(STAMPS)/4_route.stamp
	$(call pnr_stage,4_route,flow/route.tcl,$(PNR_DIR)/3_cts.odb,$(ROUTE_SETTINGS) CLOCK_TREE_BUILT=1)

# fixes on the routed database, fill, final DEF, netlist and parasitics
$(STAMPS)/5_eco.stamp: $(PNR_DIR)/4_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ECO_SETTINGS)) $(PNR_LIBRARY) flow/eco.tcl flow/vt_swap.tcl $(PNR_DIR)/4_route.odb $(PNR_SDC_FILES)

$(PNR_DIR)/final.def: $(STAMPS)/5_eco.stamp
	$(call pnr_stage,5_eco,flow/eco.tcl,$(PNR_DIR)/4_route.odb,$(ECO_SETTINGS) CLOCK_TREE_BUILT=1)

$(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.def

# GDS: the DEF merged with the kit's cell layouts
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(PLATFORM_DIR) $< $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

# the project's own layout measurements, each with its figures in runs/
RUNS_DIR ?= runs
CORRELATION_REGISTERS = ^u_(corr|acc)[./]|^u_rfft[./]u_stage7[./]
LAYOUT_CHECKS = flow-results floorplan-check layout-final-check vt-share register-fanout clock-report spare-check spare-reach
.PHONY: layout-checks $(LAYOUT_CHECKS) clone-check-test spare-check-fault spare-reach-fault
layout-checks: $(LAYOUT_CHECKS)
OWN_CHECKS += layout-checks

# wiring, supplies, router violations and slack of the finished layout (CI)
flow-results: $(PNR_DIR)/final.def
	$(PYTHON) scripts/flow_results.py $(PNR_DIR)/final_results.txt $(PNR_DIR)/final_drc.rpt signoff/pending

# the placed design and the flow's settings against the floorplan and scan targets (CI)
floorplan-check: $(PNR_DIR)/2_clone.odb
	$(PYTHON) scripts/check_floorplan.py $(PLATFORM_DIR) $(PNR_DIR)/2_clone.def $(PNR_DIR)/scan_chains.txt $(RUNS_DIR)/floorplan_check.txt

# The same check on a copy with one link broken as on trial layout run 20 (tests/scan/break_def_chain.py)
# must fail with that chain broken at the flop behind the clones.
floorplan-check-fault: $(PNR_DIR)/2_clone.odb
	mkdir -p build/clones
	$(PYTHON) tests/scan/break_def_chain.py $(PNR_DIR)/2_clone.def $(PNR_DIR)/scan_chains.txt build/clones/broken_chain.def
	! $(PYTHON) scripts/check_floorplan.py $(PLATFORM_DIR) build/clones/broken_chain.def $(PNR_DIR)/scan_chains.txt build/clones/broken_chain.txt > build/clones/broken_chain.log
	grep 'FAIL scan/chain./stitched .*broken at' build/clones/broken_chain.txt

layout-final-check: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py $(PLATFORM_DIR) $< $(PNR_DIR)/scan_chains_leaf.txt $(RUNS_DIR)/floorplan_final.txt

vt-share: $(PNR_DIR)/final.def
	$(PYTHON) scripts/vt_share.py $< $(RUNS_DIR)/vt_share.txt

register-fanout: $(PNR_DIR)/final.def
	$(PYTHON) scripts/register_fanout.py $< '$(CORRELATION_REGISTERS)' $(RUNS_DIR)/register_fanout.txt
	cp $(PNR_DIR)/clones.tsv $(RUNS_DIR)/clones.tsv

# spare groups and revision tie cells against the plan (doc/plan.rst, Spare cells)
spare-check: $(PNR_DIR)/final.def
	$(PYTHON) scripts/spare_check.py $(PLATFORM_DIR) $< $(RUNS_DIR)/spares.txt

# The spare check on a copy of the final DEF whose first group has lost the driver of its tie net, where
# it must fail.
spare-check-fault: $(PNR_DIR)/final.def
	mkdir -p build/spare-fault
	sed -e 's/( spare_0_tielo_0 L )//' $< > build/spare-fault/final.def
	! $(PYTHON) scripts/spare_check.py $(PLATFORM_DIR) build/spare-fault/final.def build/spare-fault/spares.txt
	grep -q "^FAIL spare_0_tie_low is driven by nothing" build/spare-fault/spares.txt

# Spares within 40 um of each tap point of release 1.2.1's change, against twice its need (runs/spare_sizing.rst)
SPARE_NEEDS = tests/cases/spare_need_121.tsv
spare-reach: $(PNR_DIR)/final.def
	$(PYTHON) scripts/spare_reach.py $< $(SPARE_NEEDS) 40 $(RUNS_DIR)/spare_reach.txt

# The same with the register unit's need raised to 20 flops, which the pool near it cannot give twice.
spare-reach-fault: $(PNR_DIR)/final.def
	mkdir -p build/spare-fault
	sed -e 's/^\(register unit\t[^\t]*\t\)2\t/\120\t/' $(SPARE_NEEDS) > build/spare-fault/needs.tsv
	! $(PYTHON) scripts/spare_reach.py $< build/spare-fault/needs.tsv 40 build/spare-fault/reach.txt
	grep -q "^FAIL register unit: .* flops" build/spare-fault/reach.txt

# The clone check on a copy of the final netlist with one clone's D pin moved
# (tests/cases/clone_d_moved.tsv), where it must fail on that pin.
CLONE_TEST_DIR = build/clones
clone-check-test: $(PNR_DIR)/final.v
	mkdir -p $(CLONE_TEST_DIR)
	$(PYTHON) tests/clones/move_pin.py $< $(CLONE_LIST) tests/cases/clone_d_moved.tsv $(CLONE_TEST_DIR)/d_moved.v
	status=0; $(PYTHON) scripts/merge_clones.py $(CLONE_TEST_DIR)/d_moved.v $(CLONE_LIST) > $(CLONE_TEST_DIR)/d_moved.log || status=$$?; \
	cat $(CLONE_TEST_DIR)/d_moved.log; \
	test $$status -eq 1 && grep -q "^FAIL .*: D reaches" $(CLONE_TEST_DIR)/d_moved.log

# Each corner is timed in a run of its own, at each grade. The tree does not
# depend on the period, but the port registers on the output side are those
# of the worst paths to each output, and the bounds between the two clocks
# follow the core period, so the 1.5 GHz grade (clock_SS_1500.txt,
# clock_FF_1500.txt) is timed with its own constraints.
clock-report: $(PNR_DIR)/final.def
	for grade in 1410 1500; do for corner in SS FF; do \
	  if [ $$grade = 1500 ]; then sdc=constraints/func_1500.sdc; name=clock_$${corner}_1500; else sdc=constraints/func.sdc; name=clock_$$corner; fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$< REPORT_SPEF=$(PNR_DIR)/final.spef REPORT_SDC=$$sdc CORNER=$$corner \
	    REPORT=$(RUNS_DIR)/$$name.txt PORT_SKEW_PS=30 taskset -c $(PNR_CPUS) openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/$$name.log 2>&1 || { tail -5 $(PNR_DIR)/$$name.log; cat $(RUNS_DIR)/$$name.txt; exit 1; }; \
	done; done

# The ten worst setup and five worst hold paths of each mode and corner, each corner in a run of its own.
.PHONY: worst-paths
worst-paths: $(PNR_DIR)/final.def
	for mode in func shift; do for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DEF=$< REPORT_SPEF=$(PNR_DIR)/final.spef REPORT_SDC=constraints/$$mode.sdc CORNER=$$corner \
	    REPORT=$(RUNS_DIR)/paths_$${mode}_$$corner.txt openroad -no_init -no_splash -exit scripts/worst_paths.tcl \
	    > $(PNR_DIR)/paths_$${mode}_$$corner.log 2>&1 || { tail -5 $(PNR_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done

# floorplan picture of the routed layout: macros, cells shaded by unit, pin groups (KLayout's Python module)
PICTURE_SCRIPTS = scripts/layout_picture.py scripts/defread.py scripts/pins.py

layout-picture: $(RUNS_DIR)/layout.png

$(RUNS_DIR)/layout.png: $(PNR_DIR)/final.def $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/layout_picture.py $(PLATFORM_DIR) $< $@

# names that the top Makefile uses
PLACED_DESIGN = $(PNR_DIR)/2_clone.def
ROUTE_TARGET = final
FINAL_NETLIST = $(PNR_DIR)/final.v
CLONE_LIST = $(PNR_DIR)/clones.tsv
FLOORPLAN_CHECK = floorplan-check floorplan-check-fault

include flow/views.mk
include flow/spef.mk

# DRC on further windows: sign-off's deck with other draws of its windows, one run a seed, and the
# windows and marker classes of those runs and the last whole run.
DRC_SEEDS = 1 2 3 4 5 6
DRC_JOBS = 5
DRC_RUNS = $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed_$(seed))
.PHONY: drc-seeds drc-windows drc-windows-fault
drc-seeds: $(SIGNOFF_FILES)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/signoff/drc_seed_$$seed \
	    > build/signoff/drc_seed_$$seed.log 2>&1 || { tail -5 build/signoff/drc_seed_$$seed.log; exit 1; }; \
	done

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --out $(RUNS_DIR)/drc_windows.txt --earlier $(RUNS_DIR)/drc_windows_13.txt build/signoff/whole $(DRC_RUNS)

# A run whose report counts one judged marker must be refused.
DRC_FAULT_RUN ?= build/signoff/whole
drc-windows-fault:
	rm -rf build/drc-fault && mkdir -p build/drc-fault
	ln -s $(abspath $(DRC_FAULT_RUN)/drc) build/drc-fault/drc
	$(PYTHON) -c "import json; r = json.load(open('$(DRC_FAULT_RUN)/report.json')); \
	  r['checks']['drc']['figures']['drc_violations']['value'] = 1; json.dump(r, open('build/drc-fault/report.json', 'w'))"
	! $(PYTHON_EXE) scripts/drc_windows.py --out build/drc-fault/windows.txt build/drc-fault
