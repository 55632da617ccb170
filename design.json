{
  "top": "valley_tm",
  "files": [
    "rtl/vtm_pkg.sv",
    "rtl/vtm_sync.sv",
    "rtl/vtm_reset_sync.sv",
    "rtl/vtm_icg.sv",
    "rtl/vtm_sram_256x64.sv",
    "rtl/vtm_sram_256x128.sv",
    "rtl/vtm_skid_buffer.sv",
    "rtl/vtm_first_set.sv",
    "rtl/vtm_secded_encode.sv",
    "rtl/vtm_secded_decode.sv",
    "rtl/vtm_config.sv",
    "rtl/vtm_ingress.sv",
    "rtl/vtm_calendar.sv",
    "rtl/vtm_write_buffer.sv",
    "rtl/vtm_window.sv",
    "rtl/vtm_bank_timers.sv",
    "rtl/vtm_pc_scheduler.sv",
    "rtl/vtm_picker.sv",
    "rtl/vtm_read_capture.sv",
    "rtl/vtm_lane_core.sv",
    "rtl/vtm_reorder_buffer.sv",
    "rtl/vtm_egress.sv",
    "rtl/valley_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rclk0",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rclk1",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_rd0_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_rd1_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "valley_tm_tb",
    "files": [
      "tb/vtm_tb_pkg.sv",
      "tb/vtm_tb_ingress.sv",
      "tb/vtm_tb_dram.sv",
      "tb/vtm_tb_egress.sv",
      "tb/valley_tm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sustained_perbank +seed=2",
      "+test=latency +seed=3",
      "+test=core_reset +seed=4 +refresh_phase=2000",
      "+test=lane0_reset +seed=5",
      "+test=lane1_reset +seed=6",
      "+test=clock_stop +seed=7",
      "+test=config +seed=8",
      "+test=slots +seed=9",
      "+test=ecc +seed=10",
      "+test=o1 +seed=11",
      "+test=model +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/valley_tm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A survey of optimizing the energy efficiency of memory system on DRAM architectures"
    ]
  }
}
