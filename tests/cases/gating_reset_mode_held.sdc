# Small case: test mode held off, as the design's functional constraints hold scan_mode
set_case_analysis 0 [get_ports scan_mode]
