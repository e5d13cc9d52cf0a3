{
  "top": "fayette_core",
  "files": [
    "rtl/beacon_group_pkg.sv",
    "rtl/beacon_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/slot_register.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/memory_port.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/slot_sequencer.sv",
    "rtl/trajectory_stepper.sv",
    "rtl/chip_generator.sv",
    "rtl/pulse_interpolator.sv",
    "rtl/quarter_sine.sv",
    "rtl/carrier_rotator.sv",
    "rtl/gain_stage.sv",
    "rtl/satellite_accumulators.sv",
    "rtl/beacon_group.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/host_port.sv",
    "rtl/host_fifo_write.sv",
    "rtl/host_fifo_read.sv",
    "rtl/command_assembler.sv",
    "rtl/command_scheduler.sv",
    "rtl/host_ingress.sv",
    "rtl/apb_slave.sv",
    "rtl/register_bank.sv",
    "rtl/apb_regfile.sv",
    "rtl/epoch_timer.sv",
    "rtl/crossbar_slice.sv",
    "rtl/crossbar_output.sv",
    "rtl/sum_crossbar.sv",
    "rtl/fayette_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "clk_host",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_apb",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fayette_tb",
    "files": [
      "tb/fayette_tb_pkg.sv",
      "tb/host_stream_driver.sv",
      "tb/host_port_monitor.sv",
      "tb/apb_port_monitor.sv",
      "tb/dac_monitor.sv",
      "tb/fayette_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/swap_midburst",
      "tests/cases/epoch_phase",
      "tests/cases/interp_phases",
      "tests/cases/first_load",
      "tests/cases/small",
      "tests/cases/burst_edges",
      "tests/cases/second_order"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=swap +seed=2",
      "+test=epochs",
      "+test=interp",
      "+test=first_load",
      "+test=second_order",
      "+test=reset_host +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_apb +seed=5",
      "+test=resets_together +seed=6",
      "+test=resets_together +seed=7",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fayette_model.py",
  "macros": [
    "beacon_group",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fayette_core.func.sdc",
      "constraints/fayette_core.shift.sdc",
      "constraints/fayette_core.capture.sdc"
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
