package mrfc_pkg;

  // trial steps, set from the first synthesis count
  parameter int N_STEPS = 4;

  // frame geometry
  parameter int MAX_COLS = 480;
  parameter int COL_W = 9;
  parameter int ROW_W = 11;

  // coefficients and codes
  parameter int COEF_W = 12;
  parameter int ZIG_W = 12;
  parameter int WIDTH_W = 4;
  parameter int COST_W = 8;
  parameter int RECIP_W = 17;
  parameter int GROUP_BITS = 16 * ZIG_W + WIDTH_W;

  // code values and byte costs
  parameter logic [3:0] FLOOR_CODE = 4'hf;
  parameter int FLOOR_BYTES = 2;
  parameter int MAX_TILE_BYTES = 99;
  parameter int ROW_RESERVE_BYTES = 31;

  // cycles without a block after a row's last one, the rate-loop turnaround less one tile
  parameter int ROW_GAP_CYCLES = 4;

  // system-cache interface
  parameter int ADDR_W = 40;
  parameter int DATA_W = 256;
  parameter logic [3:0] ID_PLANE0 = 4'd0;
  parameter logic [3:0] ID_PLANE1 = 4'd1;
  parameter logic [3:0] ID_MAP = 4'd2;

  // pass-through bus
  parameter int PASS_W = 276;

endpackage
