{
  "top": "delgany",
  "files": [
    "rtl/delgany_pkg.sv",
    "rtl/bank_scheduler.sv",
    "rtl/bist_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/core_copy.sv",
    "rtl/csr.sv",
    "rtl/delgany.sv",
    "rtl/delgany_core.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/merge_queue.sv",
    "rtl/read_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_encoder.sv",
    "rtl/rx_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/tmr_reg.sv",
    "rtl/tmr_vote.sv",
    "rtl/tx_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.511,
      "target_ns": 8.511
    },
    {
      "port": "RX_CLK",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "SPI_SCK",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "SPI_CS_N",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "delgany_tb",
    "files": [
      "tb/delgany_model.sv",
      "tb/delgany_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=2",
      "+test=ecc +seed=3",
      "+test=credits +seed=4",
      "+test=resets +seed=3",
      "+test=link_reset +seed=6",
      "+test=spi +seed=7",
      "+test=bist +seed=8",
      "+test=scrub +seed=9",
      "+test=random +seed=10",
      "+test=irq +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/delgany_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
