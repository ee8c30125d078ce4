{
  "top": "titlis_lac",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/partner_reset.sv",
    "rtl/ring_sram_pair.sv",
    "rtl/sample_in.sv",
    "rtl/trigger.sv",
    "rtl/packer.sv",
    "rtl/capture_ctrl.sv",
    "rtl/ring_write.sv",
    "rtl/ring_read.sv",
    "rtl/cfg_sync.sv",
    "rtl/status_sync.sv",
    "rtl/crc5.sv",
    "rtl/crc16.sv",
    "rtl/crc32.sv",
    "rtl/scrambler.sv",
    "rtl/pipe_rx.sv",
    "rtl/pipe_tx.sv",
    "rtl/link_layer.sv",
    "rtl/usb_link.sv",
    "rtl/tx_arbiter.sv",
    "rtl/bulk_in.sv",
    "rtl/bulk_out.sv",
    "rtl/ep0_bridge.sv",
    "rtl/titlis_lac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pipe_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pipe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "FUNCTIONAL",
    "RING_FOUR_MACROS"
  ],
  "bench": {
    "top": "titlis_lac_tb",
    "files": [
      "model/lac_usb_pkg.sv",
      "model/lac_capture_pkg.sv",
      "tb/lac_tb_pkg.sv",
      "tb/lac_sample_source.sv",
      "tb/lac_usb_host.sv",
      "tb/lac_controller.sv",
      "tb/titlis_lac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=channels",
      "+test=decimation",
      "+test=trigger",
      "+test=pretrigger",
      "+test=overrun",
      "+test=resets",
      "+test=errors",
      "+test=ep0",
      "+test=link",
      "+test=stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "compact/config.mk",
    "sdc": [
      "constraints/titlis_lac.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
