{
  "top": "scawtite_trg",
  "files": [
    "build/scawtite_trg_deep/src/rtl/scawtite_pkg.sv",
    "build/scawtite_trg_deep/src/rtl/clock_gate.sv",
    "build/scawtite_trg_deep/src/rtl/sync_2ff.sv",
    "build/scawtite_trg_deep/src/rtl/reset_sync.sv",
    "build/scawtite_trg_deep/src/rtl/sample_input.sv",
    "build/scawtite_trg_deep/src/rtl/event_gen.sv",
    "build/scawtite_trg_deep/src/rtl/event_line.sv",
    "build/scawtite_trg_deep/src/rtl/thread_issue.sv",
    "build/scawtite_trg_deep/src/rtl/state_table.sv",
    "build/scawtite_trg_deep/src/rtl/cond_select.sv",
    "build/scawtite_trg_deep/src/rtl/match_reduce.sv",
    "build/scawtite_trg_deep/src/rtl/thread_bank.sv",
    "build/scawtite_trg_deep/src/rtl/thread_step.sv",
    "build/scawtite_trg_deep/src/rtl/status.sv",
    "build/scawtite_trg_deep/src/rtl/window_queue.sv",
    "build/scawtite_trg_deep/src/rtl/window_fifo.sv",
    "build/scawtite_trg_deep/src/rtl/history_bank.sv",
    "build/scawtite_trg_deep/src/rtl/window_manager.sv",
    "build/scawtite_trg_deep/src/rtl/axil_regs.sv",
    "build/scawtite_trg_deep/src/rtl/scawtite_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_lite",
      "period_ns": 13.332,
      "target_ns": 13.332
    },
    {
      "port": "clk_readout",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_readout_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scawtite_trg_tb",
    "files": [
      "build/scawtite_trg_deep/src/model/scawtite_trg_model_pkg.sv",
      "build/scawtite_trg_deep/src/tb/scawtite_trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +readout_period_ns=10.0",
      "+test=queue_full +readout_period_ns=10.0",
      "+test=stream +readout_period_ns=10.0",
      "+test=stream +start_cycle=525000 +readout_period_ns=10.0",
      "+test=conditions +readout_period_ns=10.0",
      "+test=arming +readout_period_ns=10.0",
      "+test=table_reset +readout_period_ns=10.0",
      "+test=reset_sample +readout_period_ns=10.0",
      "+test=reset_lite +readout_period_ns=10.0",
      "+test=reset_readout +readout_period_ns=10.0",
      "+test=axil +readout_period_ns=10.0",
      "+test=saturate +readout_period_ns=10.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/scawtite_trg_deep/src/model/scawtite_trg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deep/config.mk",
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
    "documents": [
      "Proposta de um processador multithreading com caracter\u00edsticas de previsibilidade, section 3.2"
    ]
  }
}
