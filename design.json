{
  "top": "amphibole_acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_256x256.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sram_128x64.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_reader.sv",
    "rtl/acq_wipe.sv",
    "rtl/acq_code_l1.sv",
    "rtl/acq_code_l5.sv",
    "rtl/acq_lane_add.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lanes.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_grid_l5.sv",
    "rtl/acq_grid_l1.sv",
    "rtl/acq_round.sv",
    "rtl/acq_square.sv",
    "rtl/acq_combine.sv",
    "rtl/acq_cfar.sv",
    "rtl/acq_peaks.sv",
    "rtl/acq_rev_bit.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_cdc.sv",
    "rtl/amphibole_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.67883,
      "target_ns": 0.67883
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amphibole_acq_tb",
    "files": [
      "models/fakeram7_256x256.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_128x64.sv",
      "models/fakeram7_256x32.sv",
      "tb/amphibole_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +snapshot=tests/cases/workload +id=41435131 +rev=00000103",
      "+test=ring +id=41435131 +rev=00000103",
      "+test=capture +id=41435131 +rev=00000103",
      "+test=core_reset +snapshot=tests/cases/edges +id=41435131 +rev=00000103",
      "+test=ring_reset +id=41435131 +rev=00000103",
      "+test=abort +snapshot=tests/cases/edges +id=41435131 +rev=00000103",
      "+test=backpressure +snapshot=tests/cases/edges +id=41435131 +rev=00000103",
      "+test=edges +snapshot=tests/cases/edges +id=41435131 +rev=00000103",
      "+test=saturate +snapshot=tests/cases/saturate +id=41435131 +rev=00000103",
      "+test=commands +snapshot=tests/cases/edges +id=41435131 +rev=00000103",
      "+test=spread +snapshot=tests/cases/spread +id=41435131 +rev=00000103",
      "+test=tuning +snapshot=tests/cases/tuning +id=41435131 +rev=00000103"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amphibole_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
