module mtd_coef_store #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cmd_start,
  input  logic                  solver_busy,
  input  logic                  done,
  input  logic                  rejected,
  input  logic                  activate_check,
  input  logic                  times_match,

  output logic                  solver_target,
  output logic                  pattern_pending,
  output logic                  pattern_active,
  output logic                  active_pair,
  output logic                  active_after,
  output logic                  active_pair_after,
  output logic                  status_mismatch,
  output logic                  status_pattern_kept,

  input  logic                  sw_enable,
  input  logic [7:0]            sw_addr,
  input  logic [63:0]           sw_mask,
  input  logic [63:0]           sw_re,
  input  logic [63:0]           sw_im,

  input  logic                  coef_read,
  input  logic [7:0]            coef_addr,
  input  logic                  coef_pair,
  output logic [12*LANES-1:0]   coef_re,
  output logic [12*LANES-1:0]   coef_im
);

  logic        active_q;
  logic        pair_q;
  logic        pending_q;
  logic        target_q;
  logic        read_pair_q;
  logic        activate;
  logic        solve_start;
  logic        next_target;

  // pattern state
  assign activate = activate_check & pending_q & times_match;
  assign active_after = active_q | activate;
  assign active_pair_after = activate ? target_q : pair_q;
  assign next_target = active_after & ~active_pair_after;
  assign solve_start = cmd_start & ~solver_busy;

  assign status_mismatch = activate_check & pending_q & ~times_match;
  assign status_pattern_kept = activate_check & active_q & ~activate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pair_q <= 1'b0;
      pending_q <= 1'b0;
      target_q <= 1'b0;
    end else begin
      active_q <= active_after;
      pair_q <= active_pair_after;
      if (solve_start) begin
        pending_q <= 1'b0;
        target_q <= next_target;
      end else if (activate) begin
        pending_q <= 1'b0;
      end else if (done) begin
        pending_q <= 1'b1;
      end
    end
  end

  assign solver_target = target_q;
  assign pattern_pending = pending_q;
  assign pattern_active = active_q;
  assign active_pair = pair_q;

  // bank access
  logic [1:0]  pair_write;
  logic [1:0]  pair_read;
  logic [1:0]  pair_enable;
  logic [7:0]  addr0;
  logic [7:0]  addr1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [63:0] rdata2;
  logic [63:0] rdata3;

  assign pair_write = {sw_enable & target_q, sw_enable & ~target_q};
  assign pair_read = {coef_read & coef_pair, coef_read & ~coef_pair};
  assign pair_enable = pair_write | pair_read;
  assign addr0 = pair_write[0] ? sw_addr : coef_addr;
  assign addr1 = pair_write[1] ? sw_addr : coef_addr;

  mtd_coef_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pair_enable[0]),
    .write(pair_write[0]),
    .addr(addr0),
    .wdata(sw_re),
    .mask(sw_mask),
    .rdata(rdata0)
  );

  mtd_coef_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pair_enable[0]),
    .write(pair_write[0]),
    .addr(addr0),
    .wdata(sw_im),
    .mask(sw_mask),
    .rdata(rdata1)
  );

  mtd_coef_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pair_enable[1]),
    .write(pair_write[1]),
    .addr(addr1),
    .wdata(sw_re),
    .mask(sw_mask),
    .rdata(rdata2)
  );

  mtd_coef_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pair_enable[1]),
    .write(pair_write[1]),
    .addr(addr1),
    .wdata(sw_im),
    .mask(sw_mask),
    .rdata(rdata3)
  );

  // read data select
  // The select is the pair of the previous cycle's read, because the SRAM
  // output changes only after the edge that samples the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair_q <= 1'b0;
    end else begin
      read_pair_q <= coef_pair;
    end
  end

  assign coef_re = read_pair_q ? rdata2[12*LANES-1:0] : rdata0[12*LANES-1:0];
  assign coef_im = read_pair_q ? rdata3[12*LANES-1:0] : rdata1[12*LANES-1:0];

  // invariants
  solver_writes_free_pair: assert property (@(posedge clk)
    !sw_enable || (solver_busy && !(active_q && pair_q == target_q)));
  reads_active_pair: assert property (@(posedge clk)
    !coef_read || (active_q && coef_pair == pair_q));
  pending_not_active: assert property (@(posedge clk)
    !(pending_q && active_q && pair_q == target_q));
  pattern_settled_while_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(pending_q && $past(cmd_start)));
  pending_while_idle: assert property (@(posedge clk)
    !(pending_q && solver_busy));
  single_end: assert property (@(posedge clk)
    !(done && rejected) && !((done || rejected) && !solver_busy));

endmodule
