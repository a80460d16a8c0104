# The testbench in poppy, on the RTL
# The kit cells that the RTL instantiates (clock gates, tie cells) get models
# written from the kit's own, as the simulator has none.
BENCH_DIR = build/bench
BENCH_RUN ?=
BENCH_CELLS = $(BENCH_DIR)/cells.v
BENCH_MODELS ?= $(BENCH_CELLS)
export BENCH_MODELS

bench: $(BENCH_CELLS)
	$(PYTHON) tools/bench.py $(BENCH_DIR) $(BENCH_RUN)

$(BENCH_CELLS): $(RTL_FILES) scripts/cell_models.py
	mkdir -p $(BENCH_DIR)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ $(RTL_FILES)
