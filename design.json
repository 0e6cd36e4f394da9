{
  "top": "puffin_top",
  "files": [
    "rtl/puffin_pkg.sv",
    "rtl/puffin_cpu_pkg.sv",
    "rtl/puffin_bist.sv",
    "rtl/puffin_bus.sv",
    "rtl/puffin_clock_gate.sv",
    "rtl/puffin_clock_mux.sv",
    "rtl/puffin_clocks.sv",
    "rtl/puffin_core.sv",
    "rtl/puffin_cpu.sv",
    "rtl/puffin_cpu_alu.sv",
    "rtl/puffin_cpu_commit.sv",
    "rtl/puffin_cpu_csr.sv",
    "rtl/puffin_cpu_decode.sv",
    "rtl/puffin_cpu_decoder.sv",
    "rtl/puffin_cpu_execute.sv",
    "rtl/puffin_cpu_fetch.sv",
    "rtl/puffin_cpu_memory.sv",
    "rtl/puffin_cpu_parity.sv",
    "rtl/puffin_cpu_recovery.sv",
    "rtl/puffin_cpu_regfile.sv",
    "rtl/puffin_dcache.sv",
    "rtl/puffin_icache.sv",
    "rtl/puffin_mem_events.sv",
    "rtl/puffin_mem_lookup.sv",
    "rtl/puffin_memsys.sv",
    "rtl/puffin_muldiv.sv",
    "rtl/puffin_preg.sv",
    "rtl/puffin_regs.sv",
    "rtl/puffin_reset_mux.sv",
    "rtl/puffin_reset_sync.sv",
    "rtl/puffin_resets.sv",
    "rtl/puffin_secded_dec.sv",
    "rtl/puffin_secded_enc.sv",
    "rtl/puffin_spi.sv",
    "rtl/puffin_sram.sv",
    "rtl/puffin_store_buffer.sv",
    "rtl/puffin_sync.sv",
    "rtl/puffin_tmr_reg.sv",
    "rtl/puffin_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "puffin_tb",
    "files": [
      "model/puffin_ref.sv",
      "tb/puffin_tb_sram.sv",
      "tb/puffin_tb_spi.sv",
      "tb/puffin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=isa",
      "+test=traps",
      "+test=ordering",
      "+test=bus_ecc",
      "+test=cache_parity",
      "+test=recovery",
      "+test=workload",
      "+test=wfi",
      "+test=resets",
      "+test=bist",
      "+test=spi",
      "+test=recovery_timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/puffin_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/puffin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}