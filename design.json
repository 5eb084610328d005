{
  "top": "arran_ttr",
  "files": [
    "rtl/synchroniser.sv",
    "rtl/reset_synchroniser.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/clock_filter.sv",
    "rtl/core_regs.sv",
    "rtl/corr_lane.sv",
    "rtl/epoch_strobe.sv",
    "rtl/front_epoch_length.sv",
    "rtl/front_gray_receiver.sv",
    "rtl/front_toggle_receiver.sv",
    "rtl/ks_buffer.sv",
    "rtl/ks_link.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_adder.sv",
    "rtl/lane_channel.sv",
    "rtl/lane_wipeoff.sv",
    "rtl/meas_store.sv",
    "rtl/reg_axi.sv",
    "rtl/rx_front.sv",
    "rtl/sample_reader.sv",
    "rtl/smp_packer.sv",
    "rtl/time_scale.sv",
    "rtl/arran_ttr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "bus_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "smp_clk",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "sec_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arran_ttr_tb",
    "files": [
      "model/arran_model_pkg.sv",
      "tb/arran_ttr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets_alone",
      "+test=resets_min +seed=1",
      "+test=resets_min +seed=2",
      "+test=keystream",
      "+test=restart",
      "+test=overflow",
      "+test=holdover",
      "+test=steering",
      "+test=epoch_len",
      "+test=epoch_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/arran_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_steer_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}