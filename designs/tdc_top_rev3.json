{
  "top": "tdc_top",
  "files": [
    "build/revision3_handshake/source/rtl/tdc_pkg.sv",
    "build/revision3_handshake/source/rtl/clock_gate.sv",
    "build/revision3_handshake/source/rtl/bin_memory.sv",
    "build/revision3_handshake/source/rtl/hit_capture.sv",
    "build/revision3_handshake/source/rtl/phase_decoder.sv",
    "build/revision3_handshake/source/rtl/coarse_resolver.sv",
    "build/revision3_handshake/source/rtl/bin_update.sv",
    "build/revision3_handshake/source/rtl/timestamp_composer.sv",
    "build/revision3_handshake/source/rtl/channel_fifo.sv",
    "build/revision3_handshake/source/rtl/window_counter.sv",
    "build/revision3_handshake/source/rtl/tdc_channel.sv",
    "build/revision3_handshake/source/rtl/bin_calibrator.sv",
    "build/revision3_handshake/source/rtl/stream_merge.sv",
    "build/revision3_handshake/source/rtl/tdc_partition.sv",
    "build/revision3_handshake/source/rtl/bit_synchronizer.sv",
    "build/revision3_handshake/source/rtl/reset_synchronizer.sv",
    "build/revision3_handshake/source/rtl/shot_epoch.sv",
    "build/revision3_handshake/source/rtl/apb_interface.sv",
    "build/revision3_handshake/source/rtl/register_file.sv",
    "build/revision3_handshake/source/rtl/wrap_error_counters.sv",
    "build/revision3_handshake/source/rtl/spine_station.sv",
    "build/revision3_handshake/source/rtl/output_bank.sv",
    "build/revision3_handshake/source/rtl/tdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdc_tb",
    "files": [
      "build/revision3_handshake/source/model/tdc_model.sv",
      "build/revision3_handshake/source/tb/tdc_tb.sv"
    ],
    "inc": [
      "build/revision3_handshake/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=counts +seed=4",
      "+test=calibration +seed=5",
      "+test=calibration_all +seed=11",
      "+test=fifo +seed=6",
      "+test=strobe +seed=7",
      "+test=registers +seed=8",
      "+test=random +seed=9",
      "+test=long +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision3_handshake/source/model/tdc_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "tdc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stamps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
