{
  "top": "egress_shaper",
  "files": [
    "build/eco/lost_count/rtl/es_pkg.sv",
    "build/eco/lost_count/rtl/egress_shaper.sv",
    "build/eco/lost_count/rtl/es_admission.sv",
    "build/eco/lost_count/rtl/es_apb_regs.sv",
    "build/eco/lost_count/rtl/es_buffer.sv",
    "build/eco/lost_count/rtl/es_cell_writer.sv",
    "build/eco/lost_count/rtl/es_clock_gate.sv",
    "build/eco/lost_count/rtl/es_clock_mux.sv",
    "build/eco/lost_count/rtl/es_config_sync.sv",
    "build/eco/lost_count/rtl/es_counters.sv",
    "build/eco/lost_count/rtl/es_desc_fifo.sv",
    "build/eco/lost_count/rtl/es_egress.sv",
    "build/eco/lost_count/rtl/es_egress_fifo.sv",
    "build/eco/lost_count/rtl/es_free_list.sv",
    "build/eco/lost_count/rtl/es_front.sv",
    "build/eco/lost_count/rtl/es_handshake_reset.sv",
    "build/eco/lost_count/rtl/es_ingress.sv",
    "build/eco/lost_count/rtl/es_link_queue.sv",
    "build/eco/lost_count/rtl/es_occupancy.sv",
    "build/eco/lost_count/rtl/es_out_skid.sv",
    "build/eco/lost_count/rtl/es_packet_memory.sv",
    "build/eco/lost_count/rtl/es_pulse_sync.sv",
    "build/eco/lost_count/rtl/es_read_engine.sv",
    "build/eco/lost_count/rtl/es_reset_sync.sv",
    "build/eco/lost_count/rtl/es_shaper.sv",
    "build/eco/lost_count/rtl/es_slice.sv",
    "build/eco/lost_count/rtl/es_snapshot_sync.sv",
    "build/eco/lost_count/rtl/es_sram_data.sv",
    "build/eco/lost_count/rtl/es_sram_desc.sv",
    "build/eco/lost_count/rtl/es_sram_link.sv",
    "build/eco/lost_count/rtl/es_sync.sv",
    "build/eco/lost_count/rtl/es_trailer_merge.sv",
    "build/eco/lost_count/rtl/es_verdict.sv",
    "build/eco/lost_count/rtl/es_lost_count.sv"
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
      "build/eco/lost_count/tb/egress_shaper_tb.sv"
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
      "+test=apb,link_snapshot_clear +link_flip_cycle=22792",
      "+test=reset_core,reset_core_chain",
      "+test=reset_mac,link_parity +link_flip_cycle=23000",
      "+test=reset_apb,link_snapshot,lost_resets +link_flip_cycle=12792",
      "+test=fill",
      "+test=overload +seed=1",
      "+test=overload +seed=2",
      "+test=shaper"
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
