{
  "top": "etu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etu_tb",
    "files": [
      "tb/etu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/records_basic.hex",
      "tests/cases/records_carry.hex",
      "tests/cases/records_commit.hex",
      "tests/cases/records_ties.hex",
      "tests/cases/records_wrap.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=order +seed=4",
      "+test=schedule +seed=5",
      "+test=enables +seed=6",
      "+test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=bist +seed=8",
      "+test=axi +seed=9",
      "+test=traffic +seed=10",
      "+test=arm_release +seed=11",
      "+test=reset_pins +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etu_reference.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
