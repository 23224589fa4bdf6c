module mtd_magnitude #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic [4:0]            cfg_scale,

  input  logic                  pass_done,
  input  logic [LANES-1:0]      done_valid,
  input  logic [33*LANES-1:0]   done_re,
  input  logic [33*LANES-1:0]   done_im,
  input  logic [10*LANES-1:0]   done_gate,
  input  logic [4*LANES-1:0]    done_bin,
  output logic [LANES-1:0]      done_taken,

  output logic                  mag_valid,
  output logic [15:0]           mag_value,
  output logic [9:0]            mag_gate,
  output logic [3:0]            mag_bin
);

  // lane order
  // Lane l is taken exactly l cycles after its pass ends, whether or not the
  // lanes before it hold a bin, so that every lane keeps its fixed latency.
  logic [LANES-1:0]    slot;
  logic [LANES-1:1]    slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot[LANES-2:0];
    end
  end

  assign slot = {slot_q, pass_done};
  assign done_taken = slot;

  // select and absolute value
  logic                pick_valid;
  logic signed [32:0]  pick_re;
  logic signed [32:0]  pick_im;
  logic [9:0]          pick_gate;
  logic [3:0]          pick_bin;

  always_comb begin
    pick_valid = 1'b0;
    pick_re = '0;
    pick_im = '0;
    pick_gate = '0;
    pick_bin = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_valid = pick_valid | (slot[lane] & done_valid[lane]);
      pick_re = pick_re | (done_re[33*lane +: 33] & {33{slot[lane]}});
      pick_im = pick_im | (done_im[33*lane +: 33] & {33{slot[lane]}});
      pick_gate = pick_gate | (done_gate[10*lane +: 10] & {10{slot[lane]}});
      pick_bin = pick_bin | (done_bin[4*lane +: 4] & {4{slot[lane]}});
    end
  end

  logic                abs_clk;
  logic                abs_valid_q;
  logic [32:0]         abs_re_q;
  logic [32:0]         abs_im_q;
  logic [9:0]          abs_gate_q;
  logic [3:0]          abs_bin_q;

  mtd_clock_gate u_abs_gate (
    .clk(clk),
    .enable(pick_valid),
    .scan_en(scan_en),
    .gclk(abs_clk)
  );

  always_ff @(posedge abs_clk) begin
    abs_re_q <= pick_re[32] ? 33'(-pick_re) : 33'(pick_re);
    abs_im_q <= pick_im[32] ? 33'(-pick_im) : 33'(pick_im);
    abs_gate_q <= pick_gate;
    abs_bin_q <= pick_bin;
  end

  // larger and smaller part
  logic                order_clk;
  logic                order_valid_q;
  logic [32:0]         larger_q;
  logic [32:0]         smaller_q;
  logic [9:0]          order_gate_q;
  logic [3:0]          order_bin_q;

  mtd_clock_gate u_order_gate (
    .clk(clk),
    .enable(abs_valid_q),
    .scan_en(scan_en),
    .gclk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (abs_re_q >= abs_im_q) begin
      larger_q <= abs_re_q;
      smaller_q <= abs_im_q;
    end else begin
      larger_q <= abs_im_q;
      smaller_q <= abs_re_q;
    end
    order_gate_q <= abs_gate_q;
    order_bin_q <= abs_bin_q;
  end

  // max plus three eighths of min
  logic                sum_clk;
  logic                sum_valid_q;
  logic [32:0]         sum_q;
  logic [9:0]          sum_gate_q;
  logic [3:0]          sum_bin_q;

  mtd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(order_valid_q),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  // The sum is at most 1.375 times 2^32, so 33 bits hold it.
  always_ff @(posedge sum_clk) begin
    sum_q <= larger_q + (smaller_q >> 2) + (smaller_q >> 3);
    sum_gate_q <= order_gate_q;
    sum_bin_q <= order_bin_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid_q <= 1'b0;
      order_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else if (flush) begin
      abs_valid_q <= 1'b0;
      order_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      abs_valid_q <= pick_valid;
      order_valid_q <= abs_valid_q;
      sum_valid_q <= order_valid_q;
    end
  end

  // scale and saturate, registered in the result stage
  logic [32:0]         scaled;

  assign scaled = sum_q >> cfg_scale;

  assign mag_valid = sum_valid_q;
  assign mag_value = (|scaled[32:16]) ? 16'hFFFF : scaled[15:0];
  assign mag_gate = sum_gate_q;
  assign mag_bin = sum_bin_q;

  // invariants
  one_lane_a_cycle: assert property (@(posedge clk)
    (slot & (slot - 1'b1)) == '0);

endmodule
