package gemv_config;

  // rows per slice, an even number from 12 to 20
  localparam int ROWS = 12;

endpackage
