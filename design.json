{
  "top": "rebuild_engine",
  "files": [
    "rtl/rebuild_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/bitmap_bank.sv",
    "rtl/run_bank.sv",
    "rtl/pointer_ram.sv",
    "rtl/link_ram.sv",
    "rtl/control_port.sv",
    "rtl/register_file.sv",
    "rtl/buddy_allocator.sv",
    "rtl/command_intake.sv",
    "rtl/chunk_reader.sv",
    "rtl/slot_expander.sv",
    "rtl/run_encoder.sv",
    "rtl/table_writer.sv",
    "rtl/rebuild_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rebuild_engine_tb",
    "files": ["model/rebuild_model.sv", "tb/rebuild_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=latency",
      "+test=random +seed=1 +seeds=2",
      "+test=hazard",
      "+test=pool",
      "+test=acks",
      "+test=core_reset",
      "+test=registers",
      "+test=resets",
      "+test=replay",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rebuild_model.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_interval_cycles", "claimed": 10},
  "lineage": {"kind": "own", "documents": []}
}
