{
  "top": "tdc_top",
  "files": [
    "rtl/tdc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bin_memory.sv",
    "rtl/hit_capture.sv",
    "rtl/phase_decoder.sv",
    "rtl/coarse_resolver.sv",
    "rtl/bin_update.sv",
    "rtl/timestamp_composer.sv",
    "rtl/channel_fifo.sv",
    "rtl/window_counter.sv",
    "rtl/tdc_channel.sv",
    "rtl/bin_calibrator.sv",
    "rtl/stream_merge.sv",
    "rtl/tdc_partition.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/shot_epoch.sv",
    "rtl/apb_interface.sv",
    "rtl/register_file.sv",
    "rtl/wrap_error_counters.sv",
    "rtl/spine_station.sv",
    "rtl/output_bank.sv",
    "rtl/tdc_top.sv"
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
      "model/tdc_model.sv",
      "tb/tdc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/tdc_model.sv",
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
