{
  "top": "ptc_slice",
  "files": [
    "rtl/common/ptc_clkgate.sv",
    "rtl/slice/ptc_sram_64x256.sv",
    "rtl/slice/ptc_sram_256x32.sv",
    "rtl/slice/ptc_stage.sv",
    "rtl/slice/ptc_search.sv",
    "rtl/slice/ptc_mode.sv",
    "rtl/slice/ptc_runcode.sv",
    "rtl/slice/ptc_pack.sv",
    "rtl/slice/ptc_hdrcache.sv",
    "rtl/slice/ptc_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ptc_slice_tb",
    "files": ["tb/ptc_slice_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/slice_noise.count.hex", "tests/cases/slice_noise.slice_in.hex", "tests/cases/slice_noise.slice_out.hex",
      "tests/cases/slice_raw.count.hex", "tests/cases/slice_raw.slice_in.hex", "tests/cases/slice_raw.slice_out.hex",
      "tests/cases/slice_pal7.count.hex", "tests/cases/slice_pal7.slice_in.hex", "tests/cases/slice_pal7.slice_out.hex",
      "tests/cases/slice_pal6.count.hex", "tests/cases/slice_pal6.slice_in.hex", "tests/cases/slice_pal6.slice_out.hex",
      "tests/cases/slice_mix.count.hex", "tests/cases/slice_mix.slice_in.hex", "tests/cases/slice_mix.slice_out.hex",
      "tests/cases/slice_evict.count.hex", "tests/cases/slice_evict.slice_in.hex", "tests/cases/slice_evict.slice_out.hex",
      "tests/cases/slice_lines.count.hex", "tests/cases/slice_lines.slice_in.hex", "tests/cases/slice_lines.slice_out.hex"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=pal7",
      "+test=pal6",
      "+test=mix",
      "+test=frames",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=headers +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptc_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/settings.tcl", "sdc": ["constraints/ptc_slice.func.sdc"]},
  "goal": {"figure": "tile_interval_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
