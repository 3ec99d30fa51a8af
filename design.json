{
  "top": "egress_shaper",
  "files": [
    "rtl/es_pkg.sv",
    "rtl/egress_shaper.sv",
    "rtl/es_admission.sv",
    "rtl/es_apb_regs.sv",
    "rtl/es_buffer.sv",
    "rtl/es_cell_writer.sv",
    "rtl/es_clock_gate.sv",
    "rtl/es_clock_mux.sv",
    "rtl/es_config_sync.sv",
    "rtl/es_counters.sv",
    "rtl/es_desc_fifo.sv",
    "rtl/es_egress.sv",
    "rtl/es_egress_fifo.sv",
    "rtl/es_free_list.sv",
    "rtl/es_front.sv",
    "rtl/es_handshake_reset.sv",
    "rtl/es_ingress.sv",
    "rtl/es_link_queue.sv",
    "rtl/es_occupancy.sv",
    "rtl/es_out_skid.sv",
    "rtl/es_packet_memory.sv",
    "rtl/es_pulse_sync.sv",
    "rtl/es_read_engine.sv",
    "rtl/es_reset_sync.sv",
    "rtl/es_shaper.sv",
    "rtl/es_slice.sv",
    "rtl/es_snapshot_sync.sv",
    "rtl/es_sram_data.sv",
    "rtl/es_sram_desc.sv",
    "rtl/es_sram_link.sv",
    "rtl/es_sync.sv",
    "rtl/es_trailer_merge.sv",
    "rtl/es_verdict.sv",
    "rtl/es_lost_count.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_mac",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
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
    "top": "egress_shaper_tb",
    "files": [
      "tb/egress_shaper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=latency,link_parity +link_flip_cycle=5600",
      "+test=trailer",
      "+test=admission",
      "+test=apb,link_snapshot_clear,config_timing +link_flip_cycle=22792",
      "+test=reset_core,reset_core_chain,reset_core_ingress",
      "+test=reset_mac,link_parity +link_flip_cycle=23000",
      "+test=reset_apb,link_snapshot,lost_resets,reset_apb_access +link_flip_cycle=12792",
      "+test=fill,reset_core_init,fast_reset_access",
      "+test=overload +seed=1",
      "+test=overload +seed=2",
      "+test=shaper,egress_gap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/egress_shaper_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sram/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sram/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x34",
      "model": "sram/fakeram7_256x34.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
