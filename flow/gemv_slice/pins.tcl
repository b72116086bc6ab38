# selection, edge, first and last position in um, layer
set top [expr {$die_height - 2.4}]
set pin_table [list \
  {clk         east  1.50  1.50} \
  {rst_n       east  2.40  2.40} \
  {scan_*      east  3.00  5.40} \
  {p_valid     east  6.00  6.00} \
  {p_data      east  6.60 16.50} \
  {build_grant east 24.00 24.60} \
  {tb_ready    east 25.20 25.20} \
  {tb_valid    east 25.80 25.80} \
  {tb_address  east 26.40 30.60} \
  [list tb_data   east 31.20 [expr {$top - 16.0}]] \
  [list tb_factor east [expr {$top - 15.3}] $top] \
  {w_valid     west  2.40  2.40} \
  {w_last      west  3.00  3.00} \
  {w_scale     west  3.60  7.80} \
  [list w_data    west  8.40 $top]]
