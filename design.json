{
  "top": "afyon_rbc",
  "files": [
    "rtl/rbc_sync.v",
    "rtl/rbc_reset_sync.v",
    "rtl/rbc_clock_gate.v",
    "rtl/rbc_clock_mux.v",
    "rtl/rbc_sram_1p256x48.v",
    "rtl/rbc_sram_1p512x64.v",
    "rtl/rbc_sram_2p512x32.v",
    "rtl/rbc_secded72_enc.v",
    "rtl/rbc_secded72_dec.v",
    "rtl/rbc_secded64_enc.v",
    "rtl/rbc_secded64_dec.v",
    "rtl/rbc_async_fifo.v",
    "rtl/rbc_ingress.v",
    "rtl/rbc_write_path.v",
    "rtl/rbc_desc_table.v",
    "rtl/rbc_read_sched.v",
    "rtl/rbc_read_return.v",
    "rtl/rbc_nand_channel.v",
    "rtl/rbc_journal.v",
    "rtl/rbc_recovery.v",
    "rtl/rbc_regs.v",
    "rtl/afyon_rbc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_nand", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "clk_in", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_in_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "afyon_rbc_tb",
    "files": ["tb/rbc_model.sv", "tb/afyon_rbc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=read_capacity",
      "+test=write_capacity",
      "+test=ecc",
      "+test=flash_fault",
      "+test=dram_fault",
      "+test=reset_core",
      "+test=reset_in",
      "+test=reset_reg",
      "+test=regs",
      "+test=backpressure",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rbc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/afyon_rbc_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
