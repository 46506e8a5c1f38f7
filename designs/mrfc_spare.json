{
  "top": "mrfc",
  "files": [
    "build/eco1/source/rtl/mrfc_pkg.sv",
    "build/eco1/source/rtl/mrfc.sv",
    "build/eco1/source/rtl/mrfc_axi.sv",
    "build/eco1/source/rtl/mrfc_carry_save.sv",
    "build/eco1/source/rtl/mrfc_choose.sv",
    "build/eco1/source/rtl/mrfc_clock_gate.sv",
    "build/eco1/source/rtl/mrfc_fifo.sv",
    "build/eco1/source/rtl/mrfc_frame_check.sv",
    "build/eco1/source/rtl/mrfc_gather.sv",
    "build/eco1/source/rtl/mrfc_haar.sv",
    "build/eco1/source/rtl/mrfc_handshake.sv",
    "build/eco1/source/rtl/mrfc_lift.sv",
    "build/eco1/source/rtl/mrfc_map.sv",
    "build/eco1/source/rtl/mrfc_pack.sv",
    "build/eco1/source/rtl/mrfc_pass.sv",
    "build/eco1/source/rtl/mrfc_quant.sv",
    "build/eco1/source/rtl/mrfc_quant_step.sv",
    "build/eco1/source/rtl/mrfc_queue.sv",
    "build/eco1/source/rtl/mrfc_rate.sv",
    "build/eco1/source/rtl/mrfc_rate_divide.sv",
    "build/eco1/source/rtl/mrfc_rate_multiply.sv",
    "build/eco1/source/rtl/mrfc_recip_table.sv",
    "build/eco1/source/rtl/mrfc_regs.sv",
    "build/eco1/source/rtl/mrfc_regs_ahb.sv",
    "build/eco1/source/rtl/mrfc_regs_core.sv",
    "build/eco1/source/rtl/mrfc_reset_sync.sv",
    "build/eco1/source/rtl/mrfc_sram_cost.sv",
    "build/eco1/source/rtl/mrfc_sram_fifo.sv",
    "build/eco1/source/rtl/mrfc_sram_map.sv",
    "build/eco1/source/rtl/mrfc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco1/source/tb/mrfc_tb_pkg.sv",
      "build/eco1/source/tb/mrfc_model.sv",
      "build/eco1/source/tb/mrfc_tb_axi.sv",
      "build/eco1/source/tb/mrfc_tb_pass.sv",
      "build/eco1/source/tb/mrfc_tb.sv"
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
  "model": "build/eco1/source/tb/mrfc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrfc_spare/level.mk",
    "sdc": [
      "constraints/mrfc_func.sdc"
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
