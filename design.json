{
  "top": "vdec_top",
  "files": [
    "rtl/vdec_acs.sv",
    "rtl/vdec_ahb_slave.sv",
    "rtl/vdec_branch_metric.sv",
    "rtl/vdec_cfg_bridge.sv",
    "rtl/vdec_channel_regs.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_depuncturer.sv",
    "rtl/vdec_engine.sv",
    "rtl/vdec_event_sync.sv",
    "rtl/vdec_frame_marks.sv",
    "rtl/vdec_input_stage.sv",
    "rtl/vdec_output_merger.sv",
    "rtl/vdec_puncture_program.sv",
    "rtl/vdec_register_block.sv",
    "rtl/vdec_reset_sync.sv",
    "rtl/vdec_reversal_buffer.sv",
    "rtl/vdec_revision_ties.sv",
    "rtl/vdec_spine_config.sv",
    "rtl/vdec_spine_step.sv",
    "rtl/vdec_spine_word.sv",
    "rtl/vdec_sram_128x64.sv",
    "rtl/vdec_sram_256x32.sv",
    "rtl/vdec_survivor_memory.sv",
    "rtl/vdec_symbol_fifo.sv",
    "rtl/vdec_sync_bit.sv",
    "rtl/vdec_top.sv",
    "rtl/vdec_traceback.sv",
    "rtl/vdec_trellis_array.sv",
    "rtl/vdec_trellis_cell.sv",
    "sim/fakeram7_128x64.sv",
    "sim/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb_pkg.sv",
      "tb/vdec_tb_ahb.sv",
      "tb/vdec_tb_source.sv",
      "tb/vdec_tb_sink.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +then=workload_mixed_order",
      "+test=standards_a",
      "+test=standards_b",
      "+test=dab +then=core_ready",
      "+test=r1_worst",
      "+test=unterminated",
      "+test=frames",
      "+test=fifo_full",
      "+test=backpressure +case=standards_a +then=byte_order",
      "+test=resets +case=post_reset +then=byte_order_reset",
      "+test=ahb +then=bridge_resets",
      "+test=noise"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "vdec_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/vdec_top.tcl",
    "sdc": [
      "constraints/vdec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
