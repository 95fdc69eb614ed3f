{
  "top": "lane",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tests/lane_bench/lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+seed=1 +lane=1",
      "+seed=2 +lane=2",
      "+seed=3 +lane=3",
      "+seed=4 +lane=0",
      "+seed=5 +lane=1",
      "+seed=6 +lane=2",
      "+seed=7 +lane=3",
      "+seed=8 +lane=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/binner_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "sdc/lane/func.sdc",
      "sdc/lane/shift.sdc",
      "sdc/lane/bist.sdc"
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
