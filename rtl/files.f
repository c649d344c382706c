rtl/scawtite_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sample_input.sv
rtl/event_gen.sv
rtl/event_line.sv
rtl/thread_issue.sv
rtl/state_table.sv
rtl/cond_select.sv
rtl/match_reduce.sv
rtl/thread_bank.sv
rtl/thread_step.sv
rtl/status.sv
rtl/window_queue.sv
rtl/window_fifo.sv
rtl/history_bank.sv
rtl/window_manager.sv
rtl/axil_regs.sv
rtl/scawtite_trg.sv
