{
  "top": "eoib_slice",
  "files": [
    "build/eoib_slice_eco1/rtl/eoib_slice.v",
    "build/eoib_slice_eco1/rtl/stream_ingress.v",
    "build/eoib_slice_eco1/rtl/stream_egress.v",
    "build/eoib_slice_eco1/rtl/encap_parse.v",
    "build/eoib_slice_eco1/rtl/mac_table.v",
    "build/eoib_slice_eco1/rtl/mac_table_way.v",
    "build/eoib_slice_eco1/rtl/table_engine.v",
    "build/eoib_slice_eco1/rtl/age_timebase.v",
    "build/eoib_slice_eco1/rtl/encap_header.v",
    "build/eoib_slice_eco1/rtl/encap_align.v",
    "build/eoib_slice_eco1/rtl/crc32_data.v",
    "build/eoib_slice_eco1/rtl/crc32_advance.v",
    "build/eoib_slice_eco1/rtl/icrc_generate.v",
    "build/eoib_slice_eco1/rtl/icrc_check.v",
    "build/eoib_slice_eco1/rtl/decap_parse.v",
    "build/eoib_slice_eco1/rtl/decap_align.v",
    "build/eoib_slice_eco1/rtl/packet_buffer.v",
    "build/eoib_slice_eco1/rtl/mgmt.v",
    "build/eoib_slice_eco1/rtl/sram_256x128.v",
    "build/eoib_slice_eco1/rtl/sram_256x64.v",
    "build/eoib_slice_eco1/rtl/sram_256x32.v",
    "build/eoib_slice_eco1/rtl/clock_gate.v",
    "build/eoib_slice_eco1/rtl/sync_bit.v",
    "build/eoib_slice_eco1/rtl/reset_sync.v"
  ],
  "inc": [
    "build/eoib_slice_eco1/rtl"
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
      "build/eoib_slice_eco1/tb/eoib_model.sv",
      "build/eoib_slice_eco1/tb/eoib_slice_tb.sv"
    ],
    "inc": [
      "build/eoib_slice_eco1/tb"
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
  "model": "build/eoib_slice_eco1/tb/eoib_model.sv",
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
