{
  "top": "mrfc",
  "files": [
    "rtl/mrfc_pkg.sv",
    "rtl/mrfc.sv",
    "rtl/mrfc_axi.sv",
    "rtl/mrfc_carry_save.sv",
    "rtl/mrfc_choose.sv",
    "rtl/mrfc_clock_gate.sv",
    "rtl/mrfc_fifo.sv",
    "rtl/mrfc_frame_check.sv",
    "rtl/mrfc_gather.sv",
    "rtl/mrfc_haar.sv",
    "rtl/mrfc_handshake.sv",
    "rtl/mrfc_lift.sv",
    "rtl/mrfc_map.sv",
    "rtl/mrfc_pack.sv",
    "rtl/mrfc_pass.sv",
    "rtl/mrfc_quant.sv",
    "rtl/mrfc_quant_step.sv",
    "rtl/mrfc_queue.sv",
    "rtl/mrfc_rate.sv",
    "rtl/mrfc_rate_divide.sv",
    "rtl/mrfc_rate_multiply.sv",
    "rtl/mrfc_recip_table.sv",
    "rtl/mrfc_regs.sv",
    "rtl/mrfc_regs_ahb.sv",
    "rtl/mrfc_regs_core.sv",
    "rtl/mrfc_reset_sync.sv",
    "rtl/mrfc_sram_cost.sv",
    "rtl/mrfc_sram_fifo.sv",
    "rtl/mrfc_sram_map.sv",
    "rtl/mrfc_sync.sv"
  ],
  "inc": [],
  "defines": [
    "MRFC_1G2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrfc_tb",
    "files": [
      "tb/mrfc_tb_pkg.sv",
      "tb/mrfc_model.sv",
      "tb/mrfc_tb_axi.sv",
      "tb/mrfc_tb_pass.sv",
      "tb/mrfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packer",
      "+test=stalls",
      "+test=budget",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets +seed=3",
      "+test=errors",
      "+test=random +seed=7",
      "+test=wide",
      "+test=tall",
      "+test=tall_plane1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mrfc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrfc_1g2/level.mk",
    "sdc": [
      "constraints/mrfc_1g2_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
