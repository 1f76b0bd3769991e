{
  "top": "blt_slice",
  "files": [
    "rtl/blt_reg_slice.sv",
    "rtl/blt_sync.sv",
    "rtl/blt_reset_sync.sv",
    "rtl/blt_clock_gate.sv",
    "rtl/blt_ram_window.sv",
    "rtl/blt_ram_state.sv",
    "rtl/blt_quantile.sv",
    "rtl/blt_quantile_sequencer.sv",
    "rtl/blt_dither.sv",
    "rtl/blt_input_stage.sv",
    "rtl/blt_working_set.sv",
    "rtl/blt_minmax_filter.sv",
    "rtl/blt_noise_tracker.sv",
    "rtl/blt_block_decimator.sv",
    "rtl/blt_half_memory.sv",
    "rtl/blt_swapper.sv",
    "rtl/blt_result_stage.sv",
    "rtl/blt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zouk_tb",
    "files": [
      "rtl/zouk_xfer_tx.sv",
      "rtl/zouk_xfer_rx.sv",
      "rtl/zouk_ahb_regs.sv",
      "rtl/zouk_sample_regs.sv",
      "rtl/zouk_status.sv",
      "rtl/zouk_blt.sv",
      "tb/zouk_ref_pkg.sv",
      "tb/zouk_tb_pkg.sv",
      "tb/zouk_ahb_master.sv",
      "tb/zouk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=config",
      "+test=framing",
      "+test=flush",
      "+test=quiet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/blt_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/macros/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
