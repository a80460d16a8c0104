{
  "top": "oxlip_rdp",
  "files": [
    "rtl/oxlip_pkg.sv",
    "rtl/oxlip_acc.sv",
    "rtl/oxlip_acc_drain.sv",
    "rtl/oxlip_acc_group.sv",
    "rtl/oxlip_acc_set.sv",
    "rtl/oxlip_corr.sv",
    "rtl/oxlip_delay_line.sv",
    "rtl/oxlip_fft_butterfly.sv",
    "rtl/oxlip_fft_split_stage.sv",
    "rtl/oxlip_fft_stage.sv",
    "rtl/oxlip_icg.sv",
    "rtl/oxlip_lane.sv",
    "rtl/oxlip_rdp.sv",
    "rtl/oxlip_regs.sv",
    "rtl/oxlip_rf_128x64.sv",
    "rtl/oxlip_rfft.sv",
    "rtl/oxlip_ring.sv",
    "rtl/oxlip_ring_core.sv",
    "rtl/oxlip_ring_node.sv",
    "rtl/oxlip_rst_sync.sv",
    "rtl/oxlip_smp_in.sv",
    "rtl/oxlip_spill.sv",
    "rtl/oxlip_sram_128x64.sv",
    "rtl/oxlip_sram_256x128.sv",
    "rtl/oxlip_sync.sv",
    "rtl/oxlip_tie.sv",
    "rtl/oxlip_twiddle_mult.sv",
    "rtl/oxlip_twiddle_rom.sv",
    "rtl/oxlip_twiddle_stage.sv",
    "rtl/oxlip_xfe.sv",
    "rtl/oxlip_xfe_col.sv",
    "rtl/oxlip_xfe_drain.sv",
    "rtl/oxlip_xfe_fft.sv",
    "rtl/oxlip_xfe_fifo.sv",
    "rtl/oxlip_xfe_pack.sv",
    "rtl/oxlip_xfe_scale.sv",
    "rtl/oxlip_xfe_sched.sv",
    "rtl/oxlip_xfe_skid.sv",
    "rtl/oxlip_xfe_swap.sv"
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
      "tb/oxlip_tb_pkg.sv",
      "tb/oxlip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=framing",
      "+test=settings",
      "+test=fullscale",
      "+test=spill",
      "+test=drop_late",
      "+test=ring",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=resets_min +seed=5",
      "+test=resets_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oxlip/block.py",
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
