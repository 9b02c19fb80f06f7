{
  "top": "chiloe_fmx",
  "files": [
    "rtl/chiloe_pkg.sv",
    "rtl/apb_slave.sv",
    "rtl/chiloe_fmx.sv",
    "rtl/clock_gate.sv",
    "rtl/deskew_lead.sv",
    "rtl/deskew_merge.sv",
    "rtl/deskew_ring.sv",
    "rtl/equalizer.sv",
    "rtl/gf_inverse.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_mul_const.sv",
    "rtl/line_init.sv",
    "rtl/local_in.sv",
    "rtl/mailbox_rx.sv",
    "rtl/mailbox_tx.sv",
    "rtl/merge_select.sv",
    "rtl/register_file.sv",
    "rtl/regs_access.sv",
    "rtl/regs_bank.sv",
    "rtl/regs_counters.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_tx.sv",
    "rtl/rx_decoder.sv",
    "rtl/rx_framer.sv",
    "rtl/rx_key_solver.sv",
    "rtl/rx_lane_corrector.sv",
    "rtl/rx_locator_table.sv",
    "rtl/rx_output.sv",
    "rtl/rx_root_search.sv",
    "rtl/rx_schedule.sv",
    "rtl/rx_solver.sv",
    "rtl/rx_syndrome.sv",
    "rtl/slot_table.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_bit.sv",
    "rtl/tx_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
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
    "top": "chiloe_fmx_tb",
    "files": [
      "tb/tb_rs.sv",
      "tb/tb_frame.sv",
      "tb/chiloe_fmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=skew +seed=3",
      "+test=ringloss +seed=4",
      "+test=mailbox +seed=5",
      "+test=table +seed=6",
      "+test=port_cases +seed=21",
      "+test=local +seed=7",
      "+test=resets +seed=8",
      "+test=poison +seed=9",
      "+test=rejoin +seed=10",
      "+test=alone +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chiloe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
