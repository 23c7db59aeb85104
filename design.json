{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_cg.sv",
    "rtl/cpr_sync2.sv",
    "rtl/cpr_rst_sync.sv",
    "rtl/cpr_sincos.sv",
    "rtl/tile_cfg.sv",
    "rtl/tile_rot.sv",
    "rtl/tile_slice.sv",
    "rtl/tile_wsum.sv",
    "rtl/tile_dly.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_in.sv",
    "rtl/cpr_derot.sv",
    "rtl/cpr_nco.sv",
    "rtl/cpr_bcast.sv",
    "rtl/cpr_reduce.sv",
    "rtl/cpr_perr.sv",
    "rtl/cpr_loop.sv",
    "rtl/cpr_slip.sv",
    "rtl/cpr_out.sv",
    "rtl/cpr_apb.sv",
    "rtl/cpr_cdc.sv",
    "rtl/cpr_cfg.sv",
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": ["tb/cpr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 17,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=qam1024",
      "+test=gaps",
      "+test=latency",
      "+test=apply",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=flat",
      "+test=freq",
      "+test=stress",
      "+test=apb",
      "+test=detect"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": ["cpr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/cpr_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
