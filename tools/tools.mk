# Synthesis with gatesyn and equivalence with eqcheck

# synthesis
SYNTH_THREADS = 8
SYNTH_CPUS ?= 0-7
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/oxlip_rdp.v
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SETTINGS = --set "tool=$(SYNTH_VERSION)" --set "threads=$(SYNTH_THREADS)" --set "platform=$(PLATFORM_DIR)"

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_SETTINGS) tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)

# The run is pinned to its eight threads' cores.
$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/reports
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl $(PLATFORM_DIR) $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# equivalence
# eqcheck refuses a path through a link and inputs in its working folder, so
# each proof runs in the real folder behind build/ with its inputs in in/.
EQ_ROOT = $(shell mkdir -p build/eq && realpath build/eq)
EQ_THREADS = 8
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach flavour,LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
EQ_LIBS += $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_128x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib
comma = ,
space = $(subst x, ,x)
EQ_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),"$(lib)")))]

# equiv_run NAME NETLIST: the netlist against the RTL, with the synthesis
# stages as hints. The scan outputs leave both designs, since only the netlist
# drives them; scan_en is held at 0 by the job.
define equiv_run
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/in
	taskset -c $(SYNTH_CPUS) gatesyn ref --top oxlip_rdp $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --findings $(EQ_ROOT)/$(1)/in/ref.findings -o $(EQ_ROOT)/$(1)/in/ref.v $(RTL_FILES) > $(EQ_ROOT)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/$(1)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/cut_port.py scan_out $(2) $(EQ_ROOT)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_ROOT)/$(1)/in/stages
	sed -e 's#@LIBERTY@#$(EQ_LIB_LIST)#' -e 's#@THREADS@#$(EQ_THREADS)#' tools/eqcheck/job.yaml > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
endef

# equiv_layout NAME NETLIST: a routed netlist, proved as a copy without its
# register clones. A clone and its register may power up apart, so in mode
# replace the clone has no partner in the RTL. scripts/merge_clones.py first
# checks that each clone takes its register's inputs, and fails otherwise.
define equiv_layout
	taskset -c $(SYNTH_CPUS) $(PYTHON) scripts/merge_clones.py $(2) $(CLONE_LIST) $(EQ_ROOT)/$(1)_merged.v
	$(call equiv_run,$(1),$(EQ_ROOT)/$(1)_merged.v)
endef

.PHONY: equiv-synth equiv-routed equiv-final

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_run,synth,$(SYNTH_NETLIST))

equiv-routed:
	$(call equiv_layout,routed,$(ROUTED_NETLIST))

equiv-final:
	$(call equiv_layout,final,$(FINAL_NETLIST))
