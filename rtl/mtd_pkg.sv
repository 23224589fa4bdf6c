package mtd_pkg;

  // lane count, set from the synthesis counts in runs/
  localparam int LANES = 4;

  localparam int GATE_BITS = 10;
  localparam int PULSES = 12;
  localparam int BINS = 16;
  localparam int TIME_BITS = 24;
  localparam int SOLVE_CYCLES = 16384;

  // register map, word addresses (byte address >> 2)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_GATES = 10'h001;
  localparam logic [9:0] ADDR_SCALE = 10'h002;
  localparam logic [9:0] ADDR_STEP = 10'h003;
  localparam logic [9:0] ADDR_COMMAND = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_TIME1 = 10'h011;
  localparam logic [9:0] ADDR_TIME11 = 10'h01B;

  localparam logic [31:0] ID_VALUE = 32'h4D54_4401;

  // sticky status bits
  localparam int ST_EXCESS = 0;
  localparam int ST_UNFRAMED = 1;
  localparam int ST_SHORT_PULSE = 2;
  localparam int ST_PULSE_COUNT = 3;
  localparam int ST_OVERRUN = 4;
  localparam int ST_NO_PATTERN = 5;
  localparam int ST_PATTERN_KEPT = 6;
  localparam int ST_REJECTED = 7;
  localparam int ST_MISMATCH = 8;
  localparam int ST_SKIPPED = 9;
  localparam int STICKY_BITS = 10;

  // an address the fabric accepts, and whether it may be written
  function automatic logic reg_defined(input logic [9:0] word_addr);
    reg_defined = (word_addr <= ADDR_STATUS) || (word_addr >= ADDR_TIME1 && word_addr <= ADDR_TIME11);
  endfunction

  function automatic logic reg_writable(input logic [9:0] word_addr);
    reg_writable = reg_defined(word_addr) && (word_addr != ADDR_ID);
  endfunction

  // greatest common divisor, for the pass and word counts of a lane count
  function automatic int gcd(input int a, input int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

endpackage
