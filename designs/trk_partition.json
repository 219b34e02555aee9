{
  "top": "trk_partition",
  "files": [
    "rtl/common/trk_clock_gate.sv",
    "rtl/common/trk_clock_mux.sv",
    "rtl/common/trk_reset_gate.sv",
    "rtl/common/trk_reset_sync.sv",
    "rtl/common/trk_sync_bit.sv",
    "rtl/partition/trk_bist.sv",
    "rtl/partition/trk_carrier_nco.sv",
    "rtl/partition/trk_channel.sv",
    "rtl/partition/trk_channel_beam.sv",
    "rtl/partition/trk_channel_epoch.sv",
    "rtl/partition/trk_channel_regs.sv",
    "rtl/partition/trk_code_fetch.sv",
    "rtl/partition/trk_code_gen.sv",
    "rtl/partition/trk_code_nco.sv",
    "rtl/partition/trk_correlator.sv",
    "rtl/partition/trk_delay_line.sv",
    "rtl/partition/trk_lfsr.sv",
    "rtl/partition/trk_part_regs.sv",
    "rtl/partition/trk_partition.sv",
    "rtl/partition/trk_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.578,
      "target_ns": 6.578
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tiller_trk_tb",
    "files": [
      "rtl/top/tiller_trk.sv",
      "rtl/top/trk_arm_replica.sv",
      "rtl/top/trk_async_fifo.sv",
      "rtl/top/trk_beamformer.sv",
      "rtl/top/trk_frontend.sv",
      "rtl/top/trk_mixer.sv",
      "rtl/top/trk_pad_in.sv",
      "rtl/top/trk_pad_out.sv",
      "rtl/top/trk_pad_supply.sv",
      "rtl/top/trk_reg_master.sv",
      "rtl/top/trk_sample_capture.sv",
      "rtl/top/trk_spi_slave.sv",
      "rtl/top/trk_test_mux.sv",
      "rtl/top/trk_timebase.sv",
      "rtl/top/trk_top_regs.sv",
      "tb/trk_tb_pkg.sv",
      "tb/tiller_trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=secondary",
      "+test=fetch",
      "+test=spi",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2",
      "+test=frontend",
      "+test=bist",
      "+test=testmode"
    ],
    "instance": "dut.u_part_nw"
  },
  "spec": "doc/spec.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trk_partition_func.sdc"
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
