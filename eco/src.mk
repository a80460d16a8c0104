# Release 1.2.1 function, built from a patched copy of the sources
# The patches in eco/patches apply in name order to a copy under build/eco/src.
# The synthesis, equivalence and bench recipes of tools/ run again on that
# copy, with the source and output folders handed down as variables.

ECO_SRC = build/eco/src
ECO_SRC_DONE = build/eco/src.done
ECO_COPY = rtl tb tests model doc design.json
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_DESIGN = eco/design.json
ECO_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SYNTH_DIR = build/eco/synth
ECO_BENCH_DIR = build/eco/bench
ECO_UNIT_DIR = build/eco/unit

# the recipes of tools/tools.mk and tools/sim.mk on the patched RTL
ECO_MAKE = $(MAKE) --no-print-directory STAMPS=build/eco/stamps SYNTH_DIR=$(ECO_SYNTH_DIR) BENCH_DIR=$(ECO_BENCH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-model-test eco-vectors-check eco-unit eco-bench eco-synth eco-equiv-synth

$(ECO_DESIGN): design.json scripts/eco_design_json.py
	$(PYTHON) scripts/eco_design_json.py design.json $(ECO_SRC) $@

eco-src: $(ECO_SRC_DONE)

$(STAMPS)/eco-src.stamp: FORCE
	@$(STAMP) $@ $(ECO_COPY) $(ECO_PATCHES)

# A patch that does not apply exactly stops the copy.
$(ECO_SRC_DONE): $(STAMPS)/eco-src.stamp $(ECO_DESIGN)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "apply $$patch"; patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply to the sources"; exit 1; }; done
	touch $@

# model and vectors
eco-model-test: $(ECO_SRC_DONE)
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s model/tests

eco-vectors-check: $(ECO_SRC_DONE)
	cd $(ECO_SRC) && PYTHONPATH=model $(PYTHON) -m oxlip.vectors --out tests/cases --check

# unit benches of the changed units
# acc_tb runs once for each bank group, with the clipped sums in its codes.
ECO_UNIT_RUNS = acc.f,acc_tb acc.f,acc_tb,+saturate_mask=18 acc.f,acc_tb,+saturate_mask=e0
ECO_UNIT_RUNS += regs_tb.f,regs_tb,+test=registers regs_tb.f,regs_tb,+test=idle regs_tb.f,regs_tb,+test=spectrum
ECO_UNIT_RUNS += xfe.f,xfe_tb,+test=mixed xfe.f,xfe_tb,+test=spill xfe.f,xfe_tb,+test=clear xfe.f,xfe_tb,+test=columns
ECO_UNIT_RUNS += xfe.f,xfe_tb,+test=reset xfe_standin.f,xfe_tb,+test=spill

eco-unit: $(ECO_SRC_DONE)
	cd $(ECO_SRC) && $(PYTHON) $(CURDIR)/tools/unit.py $(CURDIR)/$(ECO_UNIT_DIR) $(ECO_UNIT_RUNS)

# top bench
# The bench reads design.json and tests/cases from its working folder, so it
# runs in the patched copy.
eco-bench: $(ECO_SRC_DONE)
	$(ECO_MAKE) $(ECO_BENCH_DIR)/cells.v
	cd $(ECO_SRC) && BENCH_MODELS=$(CURDIR)/$(ECO_BENCH_DIR)/cells.v $(PYTHON) $(CURDIR)/tools/bench.py $(CURDIR)/$(ECO_BENCH_DIR) $(BENCH_RUN)

# synthesis and equivalence
eco-synth: $(ECO_SRC_DONE)
	$(ECO_MAKE) synth

eco-equiv-synth: eco-synth
	$(ECO_MAKE) EQ_ROOT=$(shell mkdir -p build/eco/eq && realpath build/eco/eq) equiv-synth
