{
  "top": "lohr_dof",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "ctrl_clk", "period_ns": 1.777778, "target_ns": 1.777778}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lohr_dof_tb",
    "files": ["tb/lohr_dof_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+case=workload", "+case=resets", "+case=idle_reset", "+case=config_midframe", "+case=errors", "+case=depth_extremes", "+case=coverage_extremes", "+case=small_frames"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dof_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "uhd_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
