{
  "top": "lane",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/booth_product_tree.sv",
    "rtl/broadcast.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/completion.sv",
    "rtl/control_regs.sv",
    "rtl/dispatch.sv",
    "rtl/event_counters.sv",
    "rtl/fill_insert.sv",
    "rtl/fill_mux.sv",
    "rtl/forward.sv",
    "rtl/fp_multiply.sv",
    "rtl/intake.sv",
    "rtl/lane.sv",
    "rtl/lane_context.sv",
    "rtl/leading_zero_count.sv",
    "rtl/load.sv",
    "rtl/merge.sv",
    "rtl/multiply_subtract.sv",
    "rtl/packer_lane.sv",
    "rtl/pivot.sv",
    "rtl/pivot_control.sv",
    "rtl/read_request.sv",
    "rtl/read_router.sv",
    "rtl/reciprocal.sv",
    "rtl/reciprocal_step.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/row_store.sv",
    "rtl/row_update_engine.sv",
    "rtl/scoreboard.sv",
    "rtl/sram_256x64.sv",
    "rtl/staging.sv",
    "rtl/sync_2ff.sv",
    "rtl/trace.sv",
    "rtl/write_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "row_update_engine_tb",
    "files": [
      "tb/fp32_reference_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/row_reference_pkg.sv",
      "tb/stimulus_pkg.sv",
      "tb/memory_controller_model.sv",
      "tb/descriptor_sequencer.sv",
      "tb/trace_sink.sv",
      "tb/axi_lite_master.sv",
      "tb/row_update_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dependent +seed=2",
      "+test=forward +seed=3",
      "+test=forward +seed=8",
      "+test=errors +seed=4",
      "+test=throttle +seed=5",
      "+test=axi +seed=6",
      "+test=resets +seed=10",
      "+test=protocol +seed=11",
      "+test=corners +seed=14",
      "+test=hold_timer +seed=15",
      "+test=planned_hold +seed=16"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
