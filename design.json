{
  "top": "mlsd_top",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/mlsd_acs_radix4.sv",
    "rtl/mlsd_apb_slave.sv",
    "rtl/mlsd_branch_metric.sv",
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_config_receiver.sv",
    "rtl/mlsd_config_sender.sv",
    "rtl/mlsd_core_control.sv",
    "rtl/mlsd_distributor.sv",
    "rtl/mlsd_engine.sv",
    "rtl/mlsd_engine_control.sv",
    "rtl/mlsd_engine_partition.sv",
    "rtl/mlsd_feed.sv",
    "rtl/mlsd_framer.sv",
    "rtl/mlsd_lms.sv",
    "rtl/mlsd_max_log.sv",
    "rtl/mlsd_ram_128x64_2p.sv",
    "rtl/mlsd_ram_256x64.sv",
    "rtl/mlsd_ram_64x28.sv",
    "rtl/mlsd_recursion.sv",
    "rtl/mlsd_reorder.sv",
    "rtl/mlsd_reset_sync.sv",
    "rtl/mlsd_revision.sv",
    "rtl/mlsd_ring.sv",
    "rtl/mlsd_scheduler.sv",
    "rtl/mlsd_sensor_interface.sv",
    "rtl/mlsd_status_receiver.sv",
    "rtl/mlsd_status_sender.sv",
    "rtl/mlsd_store_word.sv",
    "rtl/mlsd_sync.sv",
    "rtl/mlsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "tb/mlsd_tb.sv",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram7_64x28.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/tv_sensor_pkg.sv",
      "tb/models/tv_sensor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=spread",
      "+test=lms",
      "+test=preset",
      "+test=enable",
      "+test=alarm",
      "+test=resets",
      "+test=reset_phases +power_on=core_then_apb",
      "+test=registers +power_on=apb_then_core +metal_revision=0",
      "+test=reset_target",
      "+test=lms_lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "tv_sensor",
    "mlsd_distributor",
    "mlsd_engine_partition"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
