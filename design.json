{
  "top": "srr",
  "files": ["rtl/srr_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/sram_256x32.sv", "rtl/sram_256x128.sv",
            "rtl/table_arbiter.sv", "rtl/bank_arbiter.sv", "rtl/reset_ctrl.sv", "rtl/capture.sv",
            "rtl/dictionary_index_queue.sv", "rtl/dictionary_store_queue.sv", "rtl/dictionary.sv",
            "rtl/block_store.sv", "rtl/bin_writer.sv", "rtl/replay_walk.sv", "rtl/replay_out.sv", "rtl/status.sv",
            "rtl/passthrough.sv", "rtl/srr.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
             {"port": "fabric_clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "srr_tb", "files": ["tb/srr_tb_pkg.sv", "tb/srr_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=basic", "+test=hand", "+test=review", "+test=config_errors", "+test=overflow",
                         "+test=samebank", "+test=random +seed=1", "+test=backpressure +seed=2", "+test=reset_core +seed=3",
                         "+test=reset_fabric +seed=4", "+test=passthrough +seed=5"]},
  "spec": "doc/interface.rst",
  "model": "model/srr_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srr_func.sdc"]},
  "goal": {"figure": "bench_replay_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
