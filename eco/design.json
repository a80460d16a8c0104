{
  "top": "oxlip_rdp",
  "files": [
    "build/eco/src/rtl/oxlip_pkg.sv",
    "build/eco/src/rtl/oxlip_acc.sv",
    "build/eco/src/rtl/oxlip_acc_drain.sv",
    "build/eco/src/rtl/oxlip_acc_group.sv",
    "build/eco/src/rtl/oxlip_acc_set.sv",
    "build/eco/src/rtl/oxlip_corr.sv",
    "build/eco/src/rtl/oxlip_delay_line.sv",
    "build/eco/src/rtl/oxlip_fft_butterfly.sv",
    "build/eco/src/rtl/oxlip_fft_split_stage.sv",
    "build/eco/src/rtl/oxlip_fft_stage.sv",
    "build/eco/src/rtl/oxlip_icg.sv",
    "build/eco/src/rtl/oxlip_lane.sv",
    "build/eco/src/rtl/oxlip_rdp.sv",
    "build/eco/src/rtl/oxlip_regs.sv",
    "build/eco/src/rtl/oxlip_rf_128x64.sv",
    "build/eco/src/rtl/oxlip_rfft.sv",
    "build/eco/src/rtl/oxlip_ring.sv",
    "build/eco/src/rtl/oxlip_ring_core.sv",
    "build/eco/src/rtl/oxlip_ring_node.sv",
    "build/eco/src/rtl/oxlip_rst_sync.sv",
    "build/eco/src/rtl/oxlip_smp_in.sv",
    "build/eco/src/rtl/oxlip_spill.sv",
    "build/eco/src/rtl/oxlip_sram_128x64.sv",
    "build/eco/src/rtl/oxlip_sram_256x128.sv",
    "build/eco/src/rtl/oxlip_sync.sv",
    "build/eco/src/rtl/oxlip_tie.sv",
    "build/eco/src/rtl/oxlip_twiddle_mult.sv",
    "build/eco/src/rtl/oxlip_twiddle_rom.sv",
    "build/eco/src/rtl/oxlip_twiddle_stage.sv",
    "build/eco/src/rtl/oxlip_xfe.sv",
    "build/eco/src/rtl/oxlip_xfe_col.sv",
    "build/eco/src/rtl/oxlip_xfe_drain.sv",
    "build/eco/src/rtl/oxlip_xfe_fft.sv",
    "build/eco/src/rtl/oxlip_xfe_fifo.sv",
    "build/eco/src/rtl/oxlip_xfe_pack.sv",
    "build/eco/src/rtl/oxlip_xfe_scale.sv",
    "build/eco/src/rtl/oxlip_xfe_sched.sv",
    "build/eco/src/rtl/oxlip_xfe_skid.sv",
    "build/eco/src/rtl/oxlip_xfe_swap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oxlip_tb",
    "files": [
      "build/eco/src/tb/oxlip_tb_pkg.sv",
      "build/eco/src/tb/oxlip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=framing +cases=build/eco/src/tests/cases",
      "+test=settings +cases=build/eco/src/tests/cases",
      "+test=fullscale +cases=build/eco/src/tests/cases",
      "+test=spill +cases=build/eco/src/tests/cases",
      "+test=drop_late +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=core_reset +seed=3 +cases=build/eco/src/tests/cases",
      "+test=ring_reset +seed=4 +cases=build/eco/src/tests/cases",
      "+test=resets_min +seed=5 +cases=build/eco/src/tests/cases",
      "+test=resets_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/oxlip/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
