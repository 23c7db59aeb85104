{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_cg.sv",
    "rtl/tile_cfg.sv",
    "rtl/tile_rot.sv",
    "rtl/tile_slice.sv",
    "rtl/tile_wsum.sv",
    "rtl/tile_dly.sv",
    "rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cpr_tile_tb",
    "files": ["tb/cpr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 2,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=random",
      "+test=config",
      "+test=gaps",
      "+test=qam",
      "+test=reset",
      "+test=saturation",
      "+test=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/cpr_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
