{
  "top": "quince_dlenc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_root.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/cb_writer.sv",
    "rtl/cb_banks.sv",
    "rtl/row_setup.sv",
    "rtl/prefetch_row.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bit_selector.sv",
    "rtl/gold_scrambler.sv",
    "rtl/re_packer.sv",
    "rtl/mapper_lane.sv",
    "rtl/mapper.sv",
    "rtl/dlenc_channel.sv",
    "rtl/async_fifo.sv",
    "rtl/ingress_fifo.sv",
    "rtl/egress_fifo.sv",
    "rtl/distributor.sv",
    "rtl/grid_ring.sv",
    "rtl/egress_reader.sv",
    "rtl/ahb_regs.sv",
    "rtl/clock_control.sv",
    "rtl/reset_control.sv",
    "rtl/quince_dlenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quince_dlenc_tb",
    "files": [
      "tb/models/asap7_cells.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/dlenc_tb_pkg.sv",
      "tb/dlenc_lane_source.sv",
      "tb/dlenc_egress_sink.sv",
      "tb/quince_dlenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed,short_blocks",
      "+test=slowrate,aligned",
      "+test=egress_stall,egress_duty",
      "+test=reset_core,reset_fh",
      "+test=reset_min",
      "+test=egress_offset",
      "+test=idle_wake",
      "+test=ring_full",
      "+test=status_in_reset,reset_mid_beat",
      "+test=owed_reads",
      "+test=shift_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dlenc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "dlenc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quince_dlenc_func.sdc"
    ]
  },
  "goal": {
    "figure": "re_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
