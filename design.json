{
  "top": "eoib_slice",
  "files": [
    "rtl/eoib_slice.v",
    "rtl/stream_ingress.v",
    "rtl/stream_egress.v",
    "rtl/encap_parse.v",
    "rtl/mac_table.v",
    "rtl/mac_table_way.v",
    "rtl/table_engine.v",
    "rtl/age_timebase.v",
    "rtl/encap_header.v",
    "rtl/encap_align.v",
    "rtl/crc32_data.v",
    "rtl/crc32_advance.v",
    "rtl/icrc_generate.v",
    "rtl/icrc_check.v",
    "rtl/decap_parse.v",
    "rtl/decap_align.v",
    "rtl/packet_buffer.v",
    "rtl/mgmt.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eoib_slice_tb",
    "files": [
      "tb/eoib_model.sv",
      "tb/eoib_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=flood",
      "+test=learn_age",
      "+test=mgmt",
      "+test=errors",
      "+test=backpressure",
      "+test=learn_queue",
      "+test=reset_core",
      "+test=reset_ref",
      "+test=table_order",
      "+test=table_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eoib_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eoib_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "S. M. Jalaleddine, Associative Memories and Processors: The Exact Match Paradigm"
    ]
  }
}
