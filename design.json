{
  "top": "kingfisher",
  "files": [
    "rtl/ppx_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/ingress_port.sv",
    "rtl/pointer_interpreter.sv",
    "rtl/store_writer.sv",
    "rtl/ingress_side.sv",
    "rtl/egress_sequencer.sv",
    "rtl/pointer_generator.sv",
    "rtl/egress_port.sv",
    "rtl/egress_side.sv",
    "rtl/bank_arbiter.sv",
    "rtl/sram_bank.sv",
    "rtl/mbist_controller.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/event_counters.sv",
    "rtl/tsi_map.sv",
    "rtl/host_side.sv",
    "rtl/ppx_core.sv",
    "rtl/kingfisher.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.143, "target_ns": 7.143},
    {"port": "eg_clk", "period_ns": 12.86, "target_ns": 12.86},
    {"port": "w_in_clk", "period_ns": 12.8598, "target_ns": 12.8598},
    {"port": "e_in_clk", "period_ns": 12.8598, "target_ns": 12.8598},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kingfisher_tb",
    "files": ["tb/kingfisher_tb_pkg.sv", "tb/kingfisher_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=capacity", "+test=bist", "+test=bist_fault", "+test=pointer",
                 "+test=resets +verilator+rand+reset+2 +verilator+seed+11", "+test=spi", "+test=los", "+test=sysfp",
                 "+test=groups", "+test=testmode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppx_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
