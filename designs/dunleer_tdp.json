{
  "top": "dunleer_tdp",
  "files": [
    "rtl/tdp_pkg.sv",
    "rtl/tdp_ecc_encode.sv",
    "rtl/tdp_ecc_syndrome.sv",
    "rtl/tdp_ecc_correct.sv",
    "rtl/tdp_clock_gate.sv",
    "rtl/tdp_sram_64x256.sv",
    "rtl/tdp_tsv_field.sv",
    "rtl/tdp_wr_stage.sv",
    "rtl/tdp_wr_encode.sv",
    "rtl/tdp_wr_lanes.sv",
    "rtl/tdp_rd_capture.sv",
    "rtl/tdp_rd_repair.sv",
    "rtl/tdp_rd_align.sv",
    "rtl/tdp_pc.sv",
    "rtl/tdp_channel_regs.sv",
    "rtl/tdp_channel.sv",
    "rtl/tdp_sync.sv",
    "rtl/tdp_reset_sync.sv",
    "rtl/tdp_event_count.sv",
    "rtl/tdp_ring_slave.sv",
    "rtl/tdp_ring_cdc.sv",
    "rtl/tdp_reg_bus.sv",
    "rtl/tdp_top_regs.sv",
    "rtl/tdp_slot_pc.sv",
    "rtl/tdp_slot_seq.sv",
    "rtl/tdp_lane_test.sv",
    "rtl/tdp_ecs_log.sv",
    "rtl/tdp_phy_stage.sv",
    "rtl/dunleer_tdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ck_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tdp_tb",
    "files": [
      "sim/tdp_tsv_pkg.sv",
      "tb/tdp_tb_pkg.sv",
      "tb/tdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lanetest +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=ordering +seed=5",
      "+test=poison +seed=6",
      "+test=errlog +seed=7",
      "+test=backpressure +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=ring_log +seed=11",
      "+test=ring_core_reset +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tdp_model/__init__.py",
  "macros": [
    "fakeram7_64x256",
    "tdp_tsv_field",
    "tdp_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dunleer_tdp/config.mk",
    "sdc": [
      "constraints/dunleer_tdp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_tbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Self-Repair Architectures for Defective Through-silicon Vias"
    ]
  }
}
