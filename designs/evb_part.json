{
  "top": "evb_part",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_sram_2p.sv",
    "rtl/evb_merge_node.sv",
    "rtl/evb_head_buf.sv",
    "rtl/evb_refill.sv",
    "rtl/evb_queue_wr.sv",
    "rtl/evb_queue_mem.sv",
    "rtl/evb_link_rx.sv",
    "rtl/evb_part_regs.sv",
    "rtl/evb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evb_tb",
    "files": [
      "rtl/evb_strm_in.sv",
      "rtl/evb_epoch.sv",
      "rtl/evb_framer.sv",
      "rtl/evb_out_fifo.sv",
      "rtl/evb_out_stage.sv",
      "rtl/evb_cfg.sv",
      "rtl/evb_status.sv",
      "rtl/evb_top.sv",
      "tb/evb_tb_pkg.sv",
      "tb/evb_ref_model.sv",
      "tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=idle +seed=1",
      "+test=stall +seed=1",
      "+test=silent +seed=1",
      "+test=framing +seed=1",
      "+test=crc +seed=1",
      "+test=config +seed=1",
      "+test=wrap +seed=1",
      "+test=overflow +seed=1",
      "+test=burst +seed=1",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/evb_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/evb_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
