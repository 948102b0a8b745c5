{
  "top": "oilbird_ctm",
  "files": [
    "rtl/oilbird_ctm.v",
    "rtl/ctm_reset_ctrl.v",
    "rtl/ctm_reset_sync.v",
    "rtl/ctm_sync.v",
    "rtl/ctm_ingest_fifo.v",
    "rtl/ctm_regfile_128x64.v",
    "rtl/ctm_parser.v",
    "rtl/ctm_config.v",
    "rtl/ctm_link_switch.v",
    "rtl/ctm_link_slice.v",
    "rtl/ctm_link_hop.v",
    "rtl/ctm_crossbar.v",
    "rtl/ctm_out_stage.v",
    "rtl/ctm_skid_buffer.v",
    "rtl/ctm_status.v",
    "rtl/ctm_partition.v",
    "rtl/ctm_tile_control.v",
    "rtl/ctm_bank_scheduler.v",
    "rtl/ctm_baq_unpack.v",
    "rtl/ctm_baq_decode.v",
    "rtl/ctm_write_packer.v",
    "rtl/ctm_read_rotator.v",
    "rtl/ctm_transposer.v",
    "rtl/ctm_part_out.v",
    "rtl/ctm_sram_256x64.v",
    "rtl/ctm_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ingest",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ingest_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_oilbird_ctm",
    "files": [
      "tb/tb_oilbird_ctm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=bypass",
      "+test=reset_core",
      "+test=reset_ingest",
      "+test=reset_min",
      "+test=config_change",
      "+test=port_stall",
      "+test=link_pause",
      "+test=malformed",
      "+test=status",
      "+test=gated_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ctm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oilbird_ctm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}