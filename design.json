{
  "top": "satl",
  "files": [
    "rtl/satl_pkg.sv",
    "rtl/command_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/round_robin.sv",
    "rtl/async_fifo.sv",
    "rtl/beat_queue.sv",
    "rtl/fis_receiver.sv",
    "rtl/tag_table.sv",
    "rtl/forward_list.sv",
    "rtl/iu_parser.sv",
    "rtl/cdb_decoder.sv",
    "rtl/issue_queue.sv",
    "rtl/status_builder.sv",
    "rtl/command_unit.sv",
    "rtl/trim_builder.sv",
    "rtl/segment_buffer.sv",
    "rtl/sata_port.sv",
    "rtl/drive_port.sv",
    "rtl/usb_ingress.sv",
    "rtl/usb_egress.sv",
    "rtl/split_scheduler.sv",
    "rtl/mcu_channel.sv",
    "rtl/satl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "mcu_clk",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mcu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "satl_tb",
    "files": [
      "tb/satl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=workload +seed=3",
      "+test=workload +seed=4",
      "+test=workload +seed=5",
      "+test=workload +seed=6",
      "+test=workload +seed=7",
      "+test=workload +seed=8",
      "+test=cut_through,iu_burst,tag_reuse,read_write,read_rate,status_release,tag_recent",
      "+test=unmap,trim_count,passthrough,nonqueued,table_full,skid_turns,unmap_range,unmap_anchor,pass_extend,pass_fields",
      "+test=ncq_error,recovery_write,segments,ncq_race,activate_race",
      "+test=mcu,core_reset,channel_pad,mcu_length"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/satl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/satl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sata_min_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
