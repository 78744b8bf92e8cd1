{
  "top": "voxel_partition",
  "files": [
    "rtl/voxelizer_pkg.sv",
    "rtl/common/*.sv",
    "rtl/memories/*.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "voxelizer_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/voxelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_sw",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=rowstorm",
      "+test=edgereset",
      "+test=regreset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/voxelizer_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voxel_partition/config.mk",
    "sdc": [
      "constraints/voxel_partition.func.sdc"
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
