model/scawtite_trg_model_pkg.sv
tb/scawtite_trg_tb.sv
