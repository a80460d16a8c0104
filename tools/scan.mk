# Scan flush and four-state reset tests in poppy

CHECK_THREADS = 2
CHECK_CPUS ?= 13-14
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MODELS = $(wildcard tb/models/*.sv)
CHECK_SIM = taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS)

OWN_CHECKS += scan-flush xprop

.PHONY: scan-flush xprop xprop-rtl xprop-synth xprop-final

# scan flush of the final netlist
# SCAN_BREAK runs the test on a copy with one chain broken by break_chain.py,
# for example "cut 5 500" or "swap 3 100 900". The test must then fail.
SCAN_DIR = build/scan
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_RECORD ?= $(PNR_DIR)/scan_chains_leaf.txt
SCAN_BREAK ?=
scan_record = $(if $(wildcard $(SCAN_RECORD)),--record $(SCAN_RECORD))

scan-flush: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	netlist=$(SCAN_NETLIST); \
	if [ -n "$(SCAN_BREAK)" ]; then \
	  $(PYTHON) tests/scan/chains.py $$netlist $(SCAN_DIR)/cells.v $(SCAN_DIR)/intact $(scan_record) > $(SCAN_DIR)/intact.log || { cat $(SCAN_DIR)/intact.log; exit 1; }; \
	  $(PYTHON) tests/scan/break_chain.py $$netlist $(SCAN_DIR)/intact/chains.txt $(SCAN_DIR)/broken.v $(SCAN_BREAK) || exit 1; \
	  netlist=$(SCAN_DIR)/broken.v; \
	fi; \
	status=0; \
	$(PYTHON) tests/scan/chains.py $$netlist $(SCAN_DIR)/cells.v $(SCAN_DIR) $(scan_record) > $(SCAN_DIR)/chains.log || status=1; \
	cat $(SCAN_DIR)/chains.log; \
	$(CHECK_SIM) -nospecify +incdir+$(SCAN_DIR) --top oxlip_scan_tb $(SCAN_DIR)/cells.v $(CHECK_MODELS) $$netlist tests/scan/scan_tb.sv > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	grep -E "^(chain|scan flush|SCAN FLUSH)|ERROR" $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	exit $$status

# four-state reset test
# XPROP_BREAK runs the RTL test on a copy with one reset removed by
# drop_reset.py, for example "rtl/oxlip_xfe_skid.sv 0". The test must then fail.
XPROP_DIR = build/xprop
XPROP_BREAK ?=
XPROP_SYNTH ?= $(SYNTH_NETLIST)
XPROP_FINAL ?= $(FINAL_NETLIST)

# xprop_run NAME OPTIONS FILES..: one run of the testbench
define xprop_run
	$(CHECK_SIM) $(2) --top oxlip_xprop_tb $(3) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E "^xprop|XPROP|ERROR" $(XPROP_DIR)/$(1)/sim.log || tail -20 $(XPROP_DIR)/$(1)/sim.log; \
	exit $$status
endef

xprop: xprop-rtl xprop-synth xprop-final

xprop-rtl:
	rm -rf $(XPROP_DIR)/rtl
	mkdir -p $(XPROP_DIR)/rtl
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $(XPROP_DIR)/rtl/cells.v $(RTL_FILES)
	$(if $(XPROP_BREAK),$(PYTHON) tests/xprop/drop_reset.py $(XPROP_DIR)/rtl $(XPROP_BREAK),printf '%s\n' $(RTL_FILES) > $(XPROP_DIR)/rtl/rtl.f)
	$(call xprop_run,rtl,-f $(XPROP_DIR)/rtl/rtl.f,$(XPROP_DIR)/rtl/cells.v $(CHECK_MODELS))

xprop-synth: $(XPROP_SYNTH)
	rm -rf $(XPROP_DIR)/synth
	mkdir -p $(XPROP_DIR)/synth
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $(XPROP_DIR)/synth/cells.v $(XPROP_SYNTH)
	$(call xprop_run,synth,-nospecify,$(XPROP_DIR)/synth/cells.v $(CHECK_MODELS) $(XPROP_SYNTH))

xprop-final: $(XPROP_FINAL)
	rm -rf $(XPROP_DIR)/final
	mkdir -p $(XPROP_DIR)/final
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $(XPROP_DIR)/final/cells.v $(XPROP_FINAL)
	$(call xprop_run,final,-nospecify,$(XPROP_DIR)/final/cells.v $(CHECK_MODELS) $(XPROP_FINAL))
