{
  "top": "hempstead_wde",
  "files": [
    "rtl/wde_pkg.sv",
    "rtl/hempstead_wde.sv",
    "rtl/wde_burst_check.sv",
    "rtl/wde_clock_gate.sv",
    "rtl/wde_cpl_realign.sv",
    "rtl/wde_ctx_intake.sv",
    "rtl/wde_data_buffer.sv",
    "rtl/wde_frame_build.sv",
    "rtl/wde_frame_pick.sv",
    "rtl/wde_pick_lowest.sv",
    "rtl/wde_reg_if.sv",
    "rtl/wde_regs.sv",
    "rtl/wde_reset_sync.sv",
    "rtl/wde_slot_table.sv",
    "rtl/wde_sram_256x128.sv",
    "rtl/wde_sram_256x64.sv",
    "rtl/wde_sync.sv",
    "rtl/wde_tag_table.sv",
    "rtl/wde_walker.sv",
    "rtl/wde_xrdy_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hempstead_wde_tb",
    "files": [
      "tb/wde_ref_pkg.sv",
      "tb/hempstead_wde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=unaligned +seed=1",
      "+test=block_segments +seed=1",
      "+test=short_frames,long_frames,latency +seed=1",
      "+test=violations,end_row +seed=1",
      "+test=errors,stray_cpl +seed=1",
      "+test=credits +seed=1",
      "+test=abort +seed=1",
      "+test=sgl,sgl_block,late_sgl +seed=1",
      "+test=registers +seed=1",
      "+test=reset +seed=1",
      "+test=reset_random +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
