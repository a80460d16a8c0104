# Unit testbenches in the simulator
UNIT_DIR = build/unit
UNIT_VECTORS = $(UNIT_DIR)/vectors
UNIT_CPUS = 8-10

# runs, as LIST,TOP[,ARGUMENT]... for tools/unit.py
UNIT_RUNS = acc.f,acc_tb acc.f,acc_tb,+saturate_mask=18 acc.f,acc_tb,+saturate_mask=e0
UNIT_RUNS += corr.f,corr_tb,+vectors=$(UNIT_VECTORS)/corr
UNIT_RUNS += corr_smp_in.f,corr_smp_in_tb,+vectors=$(UNIT_VECTORS)/corr_smp_in
UNIT_RUNS += fft.f,fft_rfft_tb,tb/unit/fft_rfft_tb.sv,+vectors=$(UNIT_VECTORS)/fft
UNIT_RUNS += fft.f,fft_xfe_tb,tb/unit/fft_xfe_tb.sv,+vectors=$(UNIT_VECTORS)/fft
UNIT_RUNS += regs_tb.f,regs_tb,+test=registers regs_tb.f,regs_tb,+test=idle regs_tb.f,regs_tb,+test=spectrum
UNIT_RUNS += ring_tb.f,ring_tb,+test=basic ring_tb.f,ring_tb,+test=ring_reset ring_tb.f,ring_tb,+test=core_reset
UNIT_RUNS += ring_tb.f,ring_tb,+test=both_resets ring_tb.f,ring_tb,+test=abandon
UNIT_RUNS += xfe.f,xfe_tb,+test=mixed xfe.f,xfe_tb,+test=spill xfe.f,xfe_tb,+test=clear xfe.f,xfe_tb,+test=columns
UNIT_RUNS += xfe.f,xfe_tb,+test=reset xfe_standin.f,xfe_tb,+test=spill
# the engine against the block model's vectors
UNIT_RUNS += xfe.f,xfe_tb,+test=model,+vectors=$(UNIT_VECTORS)/xfe

# run with a flipped expected value, which must fail
UNIT_FAULT_RUN = acc.f,acc_tb,+corrupt

.PHONY: unit unit-vectors unit-fault

# A writer that stops leaves no folder, so its run fails on the missing files.
unit-vectors:
	rm -rf $(UNIT_VECTORS)
	$(PYTHON) tb/unit/corr_vectors.py --out $(UNIT_VECTORS)/corr || rm -rf $(UNIT_VECTORS)/corr
	$(PYTHON) tb/unit/corr_smp_in_vectors.py --out $(UNIT_VECTORS)/corr_smp_in || rm -rf $(UNIT_VECTORS)/corr_smp_in
	$(PYTHON) tb/unit/fft_vectors.py --out $(UNIT_VECTORS)/fft || rm -rf $(UNIT_VECTORS)/fft
	$(PYTHON) tb/unit/xfe_vectors.py $(UNIT_VECTORS)/xfe || rm -rf $(UNIT_VECTORS)/xfe

unit: unit-vectors
	taskset -c $(UNIT_CPUS) $(PYTHON) tools/unit.py $(UNIT_DIR) $(UNIT_RUNS)

unit-fault:
	! taskset -c $(UNIT_CPUS) $(PYTHON) tools/unit.py $(UNIT_DIR)/fault $(UNIT_FAULT_RUN)
	grep -q 'BENCH FAIL' $(UNIT_DIR)/fault/acc,acc_tb,corrupt.log
