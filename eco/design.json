{
  "top": "titlis_lac",
  "files": [
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/partner_reset.sv",
    "build/eco/source/rtl/ring_sram.sv",
    "build/eco/source/rtl/sample_in.sv",
    "build/eco/source/rtl/trigger.sv",
    "build/eco/source/rtl/packer.sv",
    "build/eco/source/rtl/capture_ctrl.sv",
    "build/eco/source/rtl/ring_write.sv",
    "build/eco/source/rtl/ring_read.sv",
    "build/eco/source/rtl/cfg_sync.sv",
    "build/eco/source/rtl/status_sync.sv",
    "build/eco/source/rtl/crc5.sv",
    "build/eco/source/rtl/crc16.sv",
    "build/eco/source/rtl/crc32.sv",
    "build/eco/source/rtl/scrambler.sv",
    "build/eco/source/rtl/pipe_rx.sv",
    "build/eco/source/rtl/pipe_tx.sv",
    "build/eco/source/rtl/link_layer.sv",
    "build/eco/source/rtl/usb_link.sv",
    "build/eco/source/rtl/tx_arbiter.sv",
    "build/eco/source/rtl/bulk_in.sv",
    "build/eco/source/rtl/bulk_out.sv",
    "build/eco/source/rtl/ep0_bridge.sv",
    "build/eco/source/rtl/titlis_lac.sv"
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
    "FUNCTIONAL"
  ],
  "bench": {
    "top": "titlis_lac_tb",
    "files": [
      "build/eco/source/model/lac_usb_pkg.sv",
      "build/eco/source/model/lac_capture_pkg.sv",
      "build/eco/source/tb/lac_tb_pkg.sv",
      "build/eco/source/tb/lac_sample_source.sv",
      "build/eco/source/tb/lac_usb_host.sv",
      "build/eco/source/tb/lac_controller.sv",
      "build/eco/source/tb/titlis_lac_tb.sv"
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
      "+test=drops",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
