{
  "top": "bologna",
  "files": [
    "rtl/bologna_pkg.sv",
    "rtl/cells/synchronizer.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/keep_buffer.sv",
    "rtl/clock_control.sv",
    "rtl/reset_control.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_checker.sv",
    "rtl/lane_buffer.sv",
    "rtl/slot_tracker.sv",
    "rtl/merge_engine.sv",
    "rtl/output_buffer.sv",
    "rtl/host_port.sv",
    "rtl/spi_target.sv",
    "rtl/control_regs.sv",
    "rtl/memory_bist.sv",
    "rtl/bologna_core.sv",
    "rtl/bologna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "board_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bologna_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/reference_model.sv",
      "tb/lane_driver.sv",
      "tb/spi_driver.sv",
      "tb/host_monitor.sv",
      "tb/bologna_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +slots=8",
      "+test=resets +slots=8",
      "+test=errors +slots=8",
      "+test=slots +slots=8",
      "+test=registers +slots=8",
      "+test=bist +sram_fault=glane2ulanebuffer@70000,goutput1uoutputbuffer@70000,glane0ulanebuffer@180000,glane1ulanebuffer@180000,glane3ulanebuffer@180000,goutput0uoutputbuffer@180000 +bist_mask1=24 +bist_mask2=3F +slots=8",
      "+test=shift +slots=8",
      "+test=random +slots=8",
      "+test=protocol +slots=8",
      "+test=capture +slots=8",
      "+test=lane_status +slots=8 +watchdog_ns=4000000",
      "+test=scan_enable_func +slots=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}