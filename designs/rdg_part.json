{
  "generated_by": "designs/gen_designs.py",
  "top": "rdg_part",
  "files": [
    "rtl/rdg_pkg.sv",
    "rtl/common/rdg_clock_gate.sv",
    "rtl/common/rdg_reset_pipe.sv",
    "rtl/common/rdg_reset_sync.sv",
    "rtl/common/rdg_sram_2p.sv",
    "rtl/common/rdg_sync.sv",
    "rtl/part/rdg_address_gen.sv",
    "rtl/part/rdg_align_buffer.sv",
    "rtl/part/rdg_bank_scheduler.sv",
    "rtl/part/rdg_core_receiver.sv",
    "rtl/part/rdg_line_control.sv",
    "rtl/part/rdg_part.sv",
    "rtl/part/rdg_read_return.sv",
    "rtl/part/rdg_row_output.sv",
    "rtl/part/rdg_word_capture.sv",
    "rtl/part/rdg_word_pointer.sv",
    "rtl/part/rdg_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "word_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "word_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdg_tb",
    "files": [
      "rtl/common/rdg_sram_1p.sv",
      "rtl/top/rdg_desc_store.sv",
      "rtl/top/rdg_gather.sv",
      "rtl/top/rdg_line_seq.sv",
      "rtl/top/rdg_packetizer.sv",
      "rtl/top/rdg_registers.sv",
      "rtl/top/rdg_ring_slave.sv",
      "rtl/top/rdg_top.sv",
      "rtl/top/rdg_xbar.sv",
      "tb/rdg_tb_pkg.sv",
      "tb/rdg_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=core_reset",
      "+test=word_reset",
      "+test=ring_reset",
      "+test=scan_reset",
      "+test=backpressure",
      "+test=conflict",
      "+test=errors",
      "+test=shot_binding",
      "+test=abort_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rdg_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdg_part/config.mk",
    "sdc": [
      "constraints/rdg_part_func.sdc",
      "constraints/rdg_part_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
