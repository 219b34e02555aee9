{
  "top": "trk_partition",
  "files": [
    "build/wrap/rtl/common/trk_clock_gate.sv",
    "build/wrap/rtl/common/trk_clock_mux.sv",
    "build/wrap/rtl/common/trk_reset_gate.sv",
    "build/wrap/rtl/common/trk_reset_sync.sv",
    "build/wrap/rtl/common/trk_sync_bit.sv",
    "build/wrap/rtl/partition/trk_bist.sv",
    "build/wrap/rtl/partition/trk_carrier_nco.sv",
    "build/wrap/rtl/partition/trk_channel.sv",
    "build/wrap/rtl/partition/trk_channel_beam.sv",
    "build/wrap/rtl/partition/trk_channel_epoch.sv",
    "build/wrap/rtl/partition/trk_channel_regs.sv",
    "build/wrap/rtl/partition/trk_code_fetch.sv",
    "build/wrap/rtl/partition/trk_code_gen.sv",
    "build/wrap/rtl/partition/trk_code_nco.sv",
    "build/wrap/rtl/partition/trk_correlator.sv",
    "build/wrap/rtl/partition/trk_delay_line.sv",
    "build/wrap/rtl/partition/trk_lfsr.sv",
    "build/wrap/rtl/partition/trk_part_regs.sv",
    "build/wrap/rtl/partition/trk_partition.sv",
    "build/wrap/rtl/partition/trk_sram.sv"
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
      "build/wrap/rtl/top/tiller_trk.sv",
      "build/wrap/rtl/top/trk_arm_replica.sv",
      "build/wrap/rtl/top/trk_async_fifo.sv",
      "build/wrap/rtl/top/trk_beamformer.sv",
      "build/wrap/rtl/top/trk_frontend.sv",
      "build/wrap/rtl/top/trk_mixer.sv",
      "build/wrap/rtl/top/trk_pad_in.sv",
      "build/wrap/rtl/top/trk_pad_out.sv",
      "build/wrap/rtl/top/trk_pad_supply.sv",
      "build/wrap/rtl/top/trk_reg_master.sv",
      "build/wrap/rtl/top/trk_sample_capture.sv",
      "build/wrap/rtl/top/trk_spi_slave.sv",
      "build/wrap/rtl/top/trk_test_mux.sv",
      "build/wrap/rtl/top/trk_timebase.sv",
      "build/wrap/rtl/top/trk_top_regs.sv",
      "build/wrap/tb/trk_tb_pkg.sv",
      "build/wrap/tb/tiller_trk_tb.sv"
    ],
    "inc": [
      "build/wrap/tb"
    ],
    "data": [
      "build/wrap/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=testmode",
      "+test=errors",
      "+test=frontend",
      "+test=bist",
      "+test=secondary",
      "+test=fetch",
      "+test=spi",
      "+test=codes",
      "+test=resets +verilator+rand+reset+2",
      "+test=workload",
      "+test=armed",
      "+test=wrap"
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
