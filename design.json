{
  "top": "topix_mcw",
  "files": [
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/mcw_clock_gate.sv",
    "rtl/mcw_revision.sv",
    "rtl/mcw_sync_bit.sv",
    "rtl/mcw_reset_sync.sv",
    "rtl/mcw_cell_sram.sv",
    "rtl/mcw_link_sram.sv",
    "rtl/mcw_bitmap_sram.sv",
    "rtl/mcw_ingress.sv",
    "rtl/mcw_writer.sv",
    "rtl/mcw_free_pool.sv",
    "rtl/mcw_slice.sv",
    "rtl/mcw_read_out.sv",
    "rtl/mcw_req_queue.sv",
    "rtl/mcw_discard_queue.sv",
    "rtl/mcw_read_arb.sv",
    "rtl/mcw_link.sv",
    "rtl/mcw_ownership.sv",
    "rtl/mcw_regs.sv",
    "rtl/mcw_apb_bridge.sv",
    "rtl/topix_mcw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topix_mcw_tb",
    "files": [
      "tb/mcw_ref_model.sv",
      "tb/mcw_traffic.sv",
      "tb/mcw_bench.sv",
      "tb/mcw_apb_master.sv",
      "tb/topix_mcw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=clears +seed=4",
      "+test=full +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=order +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=free_min +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcw_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}