module mtd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        pass_valid,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic        lane_valid,
  input  logic [9:0]  lane_gate,
  input  logic [3:0]  lane_bin,
  input  logic [31:0] lane_x,
  input  logic [11:0] coef_re,
  input  logic [11:0] coef_im,

  input  logic        done_taken,
  output logic        pass_done,
  output logic        done_valid,
  output logic [32:0] done_re,
  output logic [32:0] done_im,
  output logic [9:0]  done_gate,
  output logic [3:0]  done_bin
);

  logic [4:1]         step_q;
  logic [4:1]         first_q;
  logic [4:1]         last_q;
  logic               tag_valid_q;
  logic               done_valid_q;
  logic               pass_done_q;

  // pulse flags, one stage per register level of the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      step_q <= {step_q[3:1], pass_valid};
      first_q <= {first_q[3:1], pass_first};
      if (flush) begin
        last_q <= '0;
      end else begin
        last_q <= {last_q[3:1], pass_valid & pass_last};
      end
    end
  end

  // pass tags
  logic               tag_load;
  logic               tag_clk;
  logic [9:0]         tag_gate_q;
  logic [3:0]         tag_bin_q;

  assign tag_load = pass_valid & pass_last;

  mtd_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_load),
    .scan_en(scan_en),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_gate_q <= lane_gate;
    tag_bin_q <= lane_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
    end else if (tag_load) begin
      tag_valid_q <= lane_valid;
    end
  end

  // multiply and accumulate
  // The sample is registered a cycle ahead of its weight, so that the operand
  // select and the coefficient SRAM each get a full period. The sample uses
  // that cycle to be recoded into eight radix-4 Booth digits (negate, one,
  // two), and the multiply stage then only selects and adds eight rows.
  function automatic logic [23:0] booth_recode(input logic [15:0] value);
    logic [2:0] group;
    for (int k = 0; k < 8; k++) begin
      group = {value[2*k+1], value[2*k], (k == 0) ? 1'b0 : value[2*k-1]};
      booth_recode[3*k] = group[2] & ~(group[1] & group[0]);
      booth_recode[3*k+1] = group[1] ^ group[0];
      booth_recode[3*k+2] = (group == 3'b100) || (group == 3'b011);
    end
  endfunction

  function automatic logic signed [27:0] booth_product(input logic [23:0] digits, input logic signed [11:0] weight);
    logic signed [13:0] row;
    booth_product = '0;
    for (int k = 0; k < 8; k++) begin
      row = digits[3*k+1] ? 14'(weight) : (digits[3*k+2] ? 14'(weight) <<< 1 : 14'sd0);
      row = row ^ {14{digits[3*k]}};
      booth_product = booth_product + (28'(row) <<< (2*k)) + (28'(digits[3*k]) << (2*k));
    end
  endfunction

  logic               pipe_clk;
  logic [31:0]        x_in_q;
  logic [23:0]        digits_i_q;
  logic [23:0]        digits_q_q;
  logic signed [11:0] weight_re_q;
  logic signed [11:0] weight_im_q;
  logic signed [27:0] product_ia_q;
  logic signed [27:0] product_qb_q;
  logic signed [27:0] product_ib_q;
  logic signed [27:0] product_qa_q;
  logic signed [28:0] term_re_q;
  logic signed [28:0] term_im_q;
  logic signed [32:0] acc_re_q;
  logic signed [32:0] acc_im_q;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  mtd_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pass_valid | (|step_q)),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    x_in_q <= lane_x;
    digits_i_q <= booth_recode(x_in_q[31:16]);
    digits_q_q <= booth_recode(x_in_q[15:0]);
    weight_re_q <= coef_re;
    weight_im_q <= coef_im;
  end

  always_ff @(posedge pipe_clk) begin
    product_ia_q <= booth_product(digits_i_q, weight_re_q);
    product_qb_q <= booth_product(digits_q_q, weight_im_q);
    product_ib_q <= booth_product(digits_i_q, weight_im_q);
    product_qa_q <= booth_product(digits_q_q, weight_re_q);
  end

  always_ff @(posedge pipe_clk) begin
    term_re_q <= product_ia_q - product_qb_q;
    term_im_q <= product_ib_q + product_qa_q;
  end

  // The first pulse selects after the adder, so that the wide fanout of the
  // flag runs beside the carry chain instead of in front of it.
  assign sum_re = first_q[4] ? 33'(term_re_q) : acc_re_q + 33'(term_re_q);
  assign sum_im = first_q[4] ? 33'(term_im_q) : acc_im_q + 33'(term_im_q);

  always_ff @(posedge pipe_clk) begin
    acc_re_q <= sum_re;
    acc_im_q <= sum_im;
  end

  // finished bin, held until the magnitude unit takes it
  logic               hold_clk;
  logic [32:0]        hold_re_q;
  logic [32:0]        hold_im_q;
  logic [9:0]         hold_gate_q;
  logic [3:0]         hold_bin_q;

  mtd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(last_q[4]),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_re_q <= sum_re;
    hold_im_q <= sum_im;
    hold_gate_q <= tag_gate_q;
    hold_bin_q <= tag_bin_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= last_q[4];
      if (flush) begin
        done_valid_q <= 1'b0;
      end else if (last_q[4]) begin
        done_valid_q <= tag_valid_q;
      end else if (done_taken) begin
        done_valid_q <= 1'b0;
      end
    end
  end

  assign pass_done = pass_done_q;
  assign done_valid = done_valid_q;
  assign done_re = hold_re_q;
  assign done_im = hold_im_q;
  assign done_gate = hold_gate_q;
  assign done_bin = hold_bin_q;

  // invariants
  hold_never_overwritten: assert property (@(posedge clk)
    !(last_q[4] && done_valid_q && !done_taken));
  tags_stable_until_used: assert property (@(posedge clk)
    !(tag_load && (|last_q[3:1])));

endmodule
