{
  "top": "pcl_slice",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_crc_lane.sv",
    "rtl/pcl_cut_index.sv",
    "rtl/pcl_sram_256x128.sv",
    "rtl/pcl_sram_256x34.sv",
    "rtl/pcl_sram_256x64.sv",
    "rtl/pcl_tuple_bank.sv",
    "rtl/pcl_root_cut.sv",
    "rtl/pcl_node_stage.sv",
    "rtl/pcl_leaf_stage.sv",
    "rtl/pcl_slice_select.sv",
    "rtl/pcl_slice_ctrl.sv",
    "rtl/pcl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sortie_pcl_tb",
    "files": [
      "rtl/pcl_action_table.sv",
      "rtl/pcl_ahb_regs.sv",
      "rtl/pcl_cdc_handshake.sv",
      "rtl/pcl_hit_bitmap.sv",
      "rtl/pcl_intake.sv",
      "rtl/pcl_merge.sv",
      "rtl/pcl_rf_64x64.sv",
      "rtl/pcl_sram_256x256.sv",
      "rtl/pcl_update_engine.sv",
      "rtl/sortie_pcl.sv",
      "tb/sortie_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=tree_cuts",
      "+test=port_range",
      "+test=match_logic",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcl_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mlookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A CRC-Based Classifier Micro-Engine for Efficient Flow Processing in SDN-Based Internet of Things, section 3"
    ]
  }
}
