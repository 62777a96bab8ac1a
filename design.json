{
  "top": "lvcd",
  "files": ["rtl/lvcd_pkg.sv", "rtl/lvcd_sync.sv", "rtl/lvcd_reset_sync.sv", "rtl/lvcd_clock_gate.sv",
            "rtl/lvcd_sram_queue.sv", "rtl/lvcd_sram_column.sv",
            "rtl/lvcd_ingest_search.sv", "rtl/lvcd_ingest_extract.sv", "rtl/lvcd_ingest_rows.sv", "rtl/lvcd_ingest.sv",
            "rtl/lvcd_crossbar.sv",
            "rtl/lvcd_lane_input.sv", "rtl/lvcd_lane_window.sv", "rtl/lvcd_lane_queue.sv", "rtl/lvcd_lane_decode.sv", "rtl/lvcd_lane.sv",
            "rtl/lvcd_column_buffer_arbiter.sv", "rtl/lvcd_column_buffer.sv", "rtl/lvcd_packer.sv",
            "rtl/lvcd_apb.sv", "rtl/lvcd.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "lvcd_tb",
            "files": ["tb/models/lvcd_mem_pkg.sv", "tb/lvcd_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=rate4", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
                         "+test=fields", "+test=commit", "+test=malformed", "+test=stall", "+test=reset_core", "+test=reset_apb",
                         "+test=backlog"]},
  "spec": "doc/spec.rst",
  "model": "model/lvcd_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lvcd/config.mk", "sdc": ["constraints/lvcd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
