# functional mode
# scan_en and scan_mode are 0 outside test. The flow leaves them free, so that
# it also repairs the paths that only shift uses.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
