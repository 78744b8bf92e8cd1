{
  "top": "voxelizer",
  "files": [
    "rtl/voxelizer_pkg.sv",
    "rtl/common/*.sv",
    "rtl/memories/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voxelizer_tb",
    "files": [
      "tb/voxelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=rowstorm",
      "+test=edgereset",
      "+test=regreset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reserved",
      "+test=flagsweep",
      "+test=flagreset",
      "+test=rejectreset",
      "+test=rejectread"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/voxelizer_model.py",
  "macros": [
    "voxel_partition",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voxelizer/config.mk",
    "sdc": [
      "constraints/voxelizer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
