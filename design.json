{
  "top": "emory_ide",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_lane.sv",
    "rtl/aes_fifo.sv",
    "rtl/key_expand.sv",
    "rtl/aes_sched.sv",
    "rtl/ghash_digit_step.sv",
    "rtl/ghash_unit.sv",
    "rtl/ingress_skid.sv",
    "rtl/ingress_ctr.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ide_ingress.sv",
    "rtl/hold_buffer.sv",
    "rtl/gate_status.sv",
    "rtl/gate_report.sv",
    "rtl/core_regs.sv",
    "rtl/ahb_regs.sv",
    "rtl/emory_ide.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emory_ide_tb",
    "files": [
      "tb/ide_ref_pkg.sv",
      "tb/emory_ide_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ide_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bulk",
      "+test=short",
      "+test=altkey",
      "+test=latency",
      "+test=resets",
      "+test=errors",
      "+test=regs",
      "+test=random",
      "+test=backpressure",
      "+test=records",
      "+test=transfer_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ide.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/emory_ide_func.sdc",
      "constraints/emory_ide_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Integrated Design of AES Crypto Engine Based on Unified Data-Path Architecture (Jeong and Moon)"
    ]
  }
}
