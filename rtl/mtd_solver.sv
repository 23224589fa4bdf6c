module mtd_solver #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [263:0] cfg_times,
  input  logic [31:0]  cfg_step,
  output logic         busy,
  output logic         done,
  output logic         rejected,
  output logic         sw_enable,
  output logic [7:0]   sw_addr,
  output logic [63:0]  sw_mask,
  output logic [63:0]  sw_re,
  output logic [63:0]  sw_im
);

  localparam int PULSES = mtd_pkg::PULSES;
  localparam int BINS = mtd_pkg::BINS;
  localparam int SOLVE_CYCLES = mtd_pkg::SOLVE_CYCLES;

  // a weight goes to COPIES words, and the weight loop spends ten cycles on
  // each pulse, enough for the five copies at five lanes
  localparam int COPIES = LANES / mtd_pkg::gcd(BINS, LANES);
  localparam int STRIDE_WORD = BINS / LANES;
  localparam int STRIDE_LANE = BINS % LANES;

  // widths from the solver's bounds: every product and sum below 2^35 in
  // magnitude, N1 and N2 below 2^34, |C| < 2^19, |A1| < 2^20, |A2| < 2^24
  // and |U2| < 2^17, so the saturations of C, U2, A1 and A2 never act
  localparam int ACC_BITS = 36;
  localparam int DEN_BITS = 34;

  typedef enum logic [4:0] {
    IDLE,
    SPAN,
    LEADING,
    NORMALIZE,
    SQUARE,
    SUM_T,
    SUM_S,
    CENTRE_T,
    CENTRE_S,
    NORM_1,
    CROSS,
    BASIS,
    NORM_2,
    BIN_STEP,
    INDEX,
    SUM_X,
    SUM_U1X,
    SUM_U2X,
    WEIGHT
  } state_t;

  typedef enum logic [2:0] {
    A_LINEAR,
    A_QUADRATIC,
    A_X,
    A_COEF_CONSTANT,
    A_COEF_LINEAR,
    A_COEF_QUADRATIC
  } select_a_t;

  typedef enum logic [1:0] {
    B_ONE,
    B_LINEAR,
    B_QUADRATIC
  } select_b_t;

  typedef struct packed {
    select_a_t a;
    select_b_t b;
    logic      shift;
    logic      negate;
    logic      part;
    logic      offset;
    logic      first;
    logic      last;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic       pass;
    logic       complete;
    logic [3:0] pulse;
    op_t        op;
  } tag_t;

  // sequencer
  state_t     state;
  logic       start_accepted;
  logic       quiet;
  logic       handed_over;
  logic       overlap;
  logic       pipe_loop;
  logic       sum_loop;
  logic [3:0] pulse;
  logic [2:0] op;
  logic       pass;
  logic [2:0] last_op;
  logic       part;
  logic [3:0] bin;
  logic [3:0] bin_word;
  logic [2:0] bin_lane;
  logic       draining;
  logic       accepted;
  op_t        issue_op;

  // run timer
  logic [13:0] cycle;

  // copies of the times and the step
  logic        copy_clock;
  logic [23:0] word [1:PULSES-1];
  logic [31:0] step;
  logic [23:0] word_value;

  // shift-add unit for normalization and phases
  logic        phase_run;
  logic        phase_last;
  logic [31:0] phase_acc;
  logic [31:0] phase_multiplicand;
  logic [23:0] phase_multiplier;
  logic [4:0]  phase_count;
  logic        bin_step_clock;
  logic [31:0] bin_step;
  logic [23:0] leading;
  logic [4:0]  zeros;

  // per-pulse vectors: T then U1, S then V then U2, and the phase index
  logic signed [16:0] linear [PULSES];
  logic signed [17:0] quadratic [PULSES];
  logic [8:0]         phase_index [PULSES];
  logic               linear_write;
  logic [3:0]         linear_pulse;
  logic signed [16:0] linear_data;
  logic               quadratic_write;
  logic               index_write;

  // quotients by part; the setup keeps M1, M2 and C in the real part's
  logic signed [17:0] coef_constant [2];
  logic signed [20:0] coef_linear [2];
  logic signed [24:0] coef_quadratic [2];
  logic signed [24:0] quotient_value;
  logic [33:0]        norm_1;
  logic [33:0]        norm_2;
  logic               norm_1_clock;
  logic               norm_2_clock;

  // pipeline: issue, operand select, multiply, combine the passes,
  // accumulate the low half, then the high half
  tag_t issue;
  tag_t operand_tag;
  tag_t raw_tag;
  tag_t product_tag;
  tag_t high_tag;
  tag_t acc_tag;

  // operand select
  logic               x_part;
  logic [8:0]         x_rotated;
  logic [7:0]         table_index;
  logic [16:0]        table_value;
  logic               x_negative;
  logic signed [16:0] linear_read;
  logic signed [17:0] quadratic_read;
  logic signed [24:0] select_a;
  logic signed [17:0] select_b;

  // multiplier
  logic signed [24:0]         operand_a;
  logic signed [9:0]          operand_b;
  logic signed [21:0]         raw_high;
  logic signed [23:0]         raw_low;
  logic signed [ACC_BITS-1:0] product;
  logic signed [ACC_BITS-1:0] product_base;

  // accumulator
  logic signed [ACC_BITS-1:0] term;
  logic signed [ACC_BITS-1:0] acc_init;
  logic [ACC_BITS-1:0]        term_operand;
  logic [17:0]                low_base;
  logic                       low_subtract;
  logic                       low_first;
  logic                       low_load;
  logic [18:0]                low_sum;
  logic                       high_load;
  logic                       high_first;
  logic                       high_carry;
  logic [17:0]                high_term;
  logic [17:0]                high_init;
  logic signed [ACC_BITS-1:0] acc;
  logic                       divide_loop;
  logic                       magnitude_step;
  logic                       magnitude_high;
  logic                       divide_waiting;

  // results
  logic                       result;
  logic [17:0]                result_low;
  logic signed [ACC_BITS-1:0] result_value;
  logic signed [ACC_BITS-7:0] rounded;
  logic signed [11:0]         quantized;
  logic signed [11:0]         hold_re;

  // divider
  logic                 divide_start;
  logic                 divide_shift;
  logic                 divide_busy;
  logic                 divider_free;
  logic [1:0]           divide_term;
  logic [1:0]           target;
  logic                 target_part;
  logic                 target_offset;
  logic [1:0]           divide_select;
  logic [DEN_BITS-1:0]  denominator;
  logic [ACC_BITS+15:0] numerator;
  logic signed [17:0]   offset_value;
  logic [DEN_BITS:0]    remainder;
  logic [23:0]          quotient;
  logic                 negative;
  logic [4:0]           divide_count;
  logic [17:0]          trial;
  logic [DEN_BITS:0]    divide_operand;
  logic [18:0]          divide_low;
  logic [DEN_BITS-18:0] divide_high;
  logic                 divide_phase;
  logic                 divide_carry;
  logic                 divide_bit;
  logic                 divide_end;

  // bank writes
  logic               write_start;
  logic               write_busy;
  logic [2:0]         write_count;
  logic [3:0]         write_word;
  logic [2:0]         write_lane;
  logic [3:0]         write_pulse;
  logic signed [11:0] write_re;
  logic signed [11:0] write_im;
  logic [3:0]         next_word;
  logic [3:0]         next_lane;
  logic [LANES-1:0]   lane_select;

  // operations of each loop, one pulse at a time
  function automatic op_t decode(input state_t loop, input logic [2:0] index, input logic sum_part);
    op_t value;
    value.a = A_LINEAR;
    value.b = B_ONE;
    value.shift = 1'b0;
    value.negate = 1'b0;
    value.part = sum_part;
    value.offset = 1'b0;
    value.first = 1'b1;
    value.last = 1'b1;
    case (loop)
      SQUARE: begin
        value.b = B_LINEAR;
        value.shift = 1'b1;
      end
      SUM_S: begin
        value.a = A_QUADRATIC;
      end
      CENTRE_T: begin
        if (index != 3'd0) begin
          value.a = A_COEF_CONSTANT;
        end
        value.negate = (index != 3'd0);
        value.first = (index == 3'd0);
        value.last = (index != 3'd0);
      end
      CENTRE_S: begin
        value.a = A_QUADRATIC;
        if (index != 3'd0) begin
          value.a = A_COEF_LINEAR;
        end
        value.negate = (index != 3'd0);
        value.first = (index == 3'd0);
        value.last = (index != 3'd0);
      end
      NORM_1: begin
        value.b = B_LINEAR;
      end
      CROSS: begin
        value.a = A_QUADRATIC;
        value.b = B_LINEAR;
      end
      BASIS: begin
        value.a = A_QUADRATIC;
        if (index != 3'd0) begin
          value.a = A_COEF_QUADRATIC;
          value.b = B_LINEAR;
        end
        value.shift = (index != 3'd0);
        value.negate = (index != 3'd0);
        value.first = (index == 3'd0);
        value.last = (index != 3'd0);
      end
      NORM_2: begin
        value.a = A_QUADRATIC;
        value.b = B_QUADRATIC;
      end
      SUM_X: begin
        value.a = A_X;
      end
      SUM_U1X: begin
        value.a = A_X;
        value.b = B_LINEAR;
      end
      SUM_U2X: begin
        value.a = A_X;
        value.b = B_QUADRATIC;
      end
      WEIGHT: begin
        // the accumulator starts from 32 - A0, kept in place of A0
        value.part = (index >= 3'd3);
        value.first = (index == 3'd0) || (index == 3'd3);
        value.last = (index == 3'd2) || (index == 3'd5);
        value.offset = value.first;
        value.shift = !value.first;
        value.negate = !value.first;
        case (index)
          3'd0, 3'd3: begin
            value.a = A_X;
          end
          3'd1, 3'd4: begin
            value.a = A_COEF_LINEAR;
            value.b = B_LINEAR;
          end
          default: begin
            value.a = A_COEF_QUADRATIC;
            value.b = B_QUADRATIC;
          end
        endcase
      end
      default: begin
      end
    endcase
    return value;
  endfunction

  // run timer
  assign start_accepted = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
      done <= 1'b0;
      rejected <= 1'b0;
    end else if (start_accepted) begin
      busy <= 1'b1;
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 14'd1;
      done <= (cycle == 14'(SOLVE_CYCLES - 2)) && accepted;
      rejected <= (cycle == 14'(SOLVE_CYCLES - 2)) && !accepted;
      if (cycle == 14'(SOLVE_CYCLES - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // copies
  mtd_clock_gate copy_gate (
    .clk(clk),
    .enable(start_accepted),
    .scan_en(scan_en),
    .gclk(copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 1; p < PULSES; p++) begin
        word[p] <= '0;
      end
      step <= '0;
    end else begin
      for (int p = 1; p < PULSES; p++) begin
        word[p] <= cfg_times[24 * (p - 1) +: 24];
      end
      step <= cfg_step;
    end
  end

  assign word_value = (pulse == 4'd0) ? 24'd0 : word[pulse];

  // sequencer
  assign phase_last = (phase_count == 5'd0);
  assign pipe_loop = (state >= SQUARE && state <= NORM_2) || (state >= SUM_X && state <= WEIGHT);
  assign sum_loop = (state == SUM_T) || (state == SUM_S) || (state == NORM_1) || (state == CROSS) || (state == NORM_2) || (state == SUM_X) || (state == SUM_U1X) || (state == SUM_U2X);
  assign issue_op = decode(state, op, part);

  always_comb begin
    last_op = 3'd0;
    case (state)
      CENTRE_T, CENTRE_S, BASIS: begin
        last_op = 3'd1;
      end
      WEIGHT: begin
        last_op = 3'd5;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pulse <= '0;
      op <= '0;
      pass <= 1'b0;
      part <= 1'b0;
      bin <= '0;
      bin_word <= '0;
      bin_lane <= '0;
      draining <= 1'b0;
      accepted <= 1'b0;
      phase_run <= 1'b0;
      leading <= '0;
      zeros <= '0;
    end else if (start_accepted) begin
      state <= SPAN;
      pulse <= 4'd1;
      op <= '0;
      pass <= 1'b0;
      part <= 1'b0;
      bin <= '0;
      bin_word <= '0;
      bin_lane <= '0;
      draining <= 1'b0;
      accepted <= 1'b0;
      phase_run <= 1'b0;
      leading <= '0;
      zeros <= '0;
    end else begin
      case (state)
        // patterns with fewer than three distinct times need no check of
        // their own: two times give N2 of at most 33, far below the pivot
        // threshold, and all-zero times stay in LEADING until the next
        // start, so either run ends rejected
        SPAN: begin
          leading <= leading | word_value;
          pulse <= pulse + 4'd1;
          if (pulse == 4'(PULSES - 1)) begin
            state <= LEADING;
          end
        end

        LEADING: begin
          if (leading[23]) begin
            state <= NORMALIZE;
            pulse <= '0;
          end else begin
            leading <= leading << 1;
            zeros <= zeros + 5'd1;
          end
        end

        NORMALIZE, INDEX: begin
          if (!phase_run) begin
            phase_run <= 1'b1;
          end else if (phase_last) begin
            phase_run <= 1'b0;
            pulse <= pulse + 4'd1;
            if (pulse == 4'(PULSES - 1)) begin
              pulse <= '0;
              part <= 1'b0;
              state <= SUM_X;
              if (state == NORMALIZE) begin
                state <= SQUARE;
              end
            end
          end
        end

        BIN_STEP: begin
          if (!phase_run) begin
            phase_run <= 1'b1;
          end else if (phase_last) begin
            phase_run <= 1'b0;
            pulse <= 4'd1;
            state <= INDEX;
          end
        end

        SQUARE, SUM_T, SUM_S, CENTRE_T, CENTRE_S, NORM_1, CROSS, BASIS, NORM_2, SUM_X, SUM_U1X, SUM_U2X, WEIGHT: begin
          if (!draining) begin
            if (issue_op.b != B_ONE && !pass) begin
              pass <= 1'b1;
            end else begin
              pass <= 1'b0;
              op <= op + 3'd1;
              if (op == last_op) begin
                op <= '0;
                pulse <= pulse + 4'd1;
                if (pulse == 4'(PULSES - 1)) begin
                  draining <= 1'b1;
                end
              end
            end
          end else if (quiet || (handed_over && overlap)) begin
            draining <= 1'b0;
            pulse <= '0;
            case (state)
              NORM_2: begin
                state <= BIN_STEP;
                if (norm_2 < 34'(1 << 20)) begin
                  state <= IDLE;
                end
              end
              SUM_U2X: begin
                part <= !part;
                state <= SUM_X;
                if (part) begin
                  state <= WEIGHT;
                end
              end
              WEIGHT: begin
                bin <= bin + 4'd1;
                bin_lane <= bin_lane + 3'd1;
                if (bin_lane == 3'(LANES - 1)) begin
                  bin_lane <= '0;
                  bin_word <= bin_word + 4'd1;
                end
                if (bin == 4'(BINS - 1)) begin
                  state <= IDLE;
                  accepted <= 1'b1;
                end else begin
                  state <= BIN_STEP;
                end
              end
              default: begin
                state <= state_t'(state + 5'd1);
              end
            endcase
          end
        end

        default: begin
        end
      endcase
    end
  end

  // shift-add unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
      phase_multiplicand <= '0;
      phase_multiplier <= '0;
      phase_count <= '0;
    end else if (state == NORMALIZE || state == BIN_STEP || state == INDEX) begin
      if (!phase_run) begin
        phase_acc <= '0;
        case (state)
          NORMALIZE: begin
            phase_multiplicand <= {8'd0, word_value};
            phase_multiplier <= '0;
            phase_count <= zeros;
          end
          BIN_STEP: begin
            phase_multiplicand <= step;
            phase_multiplier <= {20'd0, bin};
            phase_count <= 5'd4;
          end
          default: begin
            phase_multiplicand <= bin_step;
            phase_multiplier <= word_value;
            phase_count <= 5'd24;
          end
        endcase
      end else if (!phase_last) begin
        if (phase_multiplier[0]) begin
          phase_acc <= phase_acc + phase_multiplicand;
        end
        phase_multiplicand <= phase_multiplicand << 1;
        phase_multiplier <= phase_multiplier >> 1;
        phase_count <= phase_count - 5'd1;
      end
    end
  end

  // k F mod 2^32 for the current bin
  mtd_clock_gate bin_step_gate (
    .clk(clk),
    .enable(state == BIN_STEP && phase_run && phase_last),
    .scan_en(scan_en),
    .gclk(bin_step_clock)
  );

  always_ff @(posedge bin_step_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin_step <= '0;
    end else begin
      bin_step <= phase_acc;
    end
  end

  // per-pulse vectors
  assign result = acc_tag.valid && acc_tag.op.last;
  assign linear_write = (state == NORMALIZE && phase_run && phase_last) || (result && state == CENTRE_T);
  assign linear_pulse = (state == NORMALIZE) ? pulse : acc_tag.pulse;
  assign linear_data = (state == NORMALIZE) ? $signed({1'b0, phase_multiplicand[23:8]}) : result_value[16:0];
  assign quadratic_write = result && (state == SQUARE || state == CENTRE_S || state == BASIS);
  assign index_write = (state == INDEX) && phase_run && phase_last;

  for (genvar p = 0; p < PULSES; p++) begin : vector
    logic               linear_clock;
    logic               quadratic_clock;
    logic signed [16:0] linear_word;
    logic signed [17:0] quadratic_word;

    mtd_clock_gate linear_gate (
      .clk(clk),
      .enable(linear_write && linear_pulse == 4'(p)),
      .scan_en(scan_en),
      .gclk(linear_clock)
    );

    mtd_clock_gate quadratic_gate (
      .clk(clk),
      .enable(quadratic_write && acc_tag.pulse == 4'(p)),
      .scan_en(scan_en),
      .gclk(quadratic_clock)
    );

    always_ff @(posedge linear_clock or negedge rst_n) begin
      if (!rst_n) begin
        linear_word <= '0;
      end else begin
        linear_word <= linear_data;
      end
    end

    always_ff @(posedge quadratic_clock or negedge rst_n) begin
      if (!rst_n) begin
        quadratic_word <= '0;
      end else begin
        quadratic_word <= result_value[17:0];
      end
    end

    assign linear[p] = linear_word;
    assign quadratic[p] = quadratic_word;
  end

  // t(0) = 0, so pulse 0 has phase index 0 in every bin
  assign phase_index[0] = '0;

  for (genvar p = 1; p < PULSES; p++) begin : phase
    logic       index_clock;
    logic [8:0] index_word;

    mtd_clock_gate index_gate (
      .clk(clk),
      .enable(index_write && pulse == 4'(p)),
      .scan_en(scan_en),
      .gclk(index_clock)
    );

    always_ff @(posedge index_clock or negedge rst_n) begin
      if (!rst_n) begin
        index_word <= '0;
      end else begin
        index_word <= phase_acc[31:23];
      end
    end

    assign phase_index[p] = index_word;
  end

  // issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= '0;
      if (pipe_loop && !draining) begin
        issue.valid <= 1'b1;
        issue.pass <= pass;
        issue.complete <= (issue_op.b == B_ONE) || pass;
        issue.pulse <= pulse;
        issue.op <= issue_op;
        if (sum_loop) begin
          issue.op.first <= (pulse == 4'd0);
          issue.op.last <= (pulse == 4'(PULSES - 1));
        end
      end
    end
  end

  // a sum for the divider is handed over once the divider has taken it, and
  // the next such sum may start while the division runs
  assign handed_over = !issue.valid && !operand_tag.valid && !raw_tag.valid && !product_tag.valid && !high_tag.valid && !acc_tag.valid
                       && !divide_waiting && !magnitude_step && !magnitude_high && !divide_start;
  assign quiet = handed_over && !divide_busy;
  assign overlap = (state == SUM_T) || (state == SUM_X) || (state == SUM_U1X) || (state == SUM_U2X && !part);

  // operand select
  assign linear_read = linear[issue.pulse];
  assign quadratic_read = quadratic[issue.pulse];
  assign x_part = issue.op.part;

  // cosine for the real part, minus sine for the imaginary part; the sign
  // of X goes to the accumulator, which is exact because no product with X
  // is shifted
  assign x_rotated = x_part ? phase_index[issue.pulse] : phase_index[issue.pulse] + 9'd128;
  assign table_index = x_rotated[7] ? 8'd128 - {1'b0, x_rotated[6:0]} : {1'b0, x_rotated[6:0]};
  assign x_negative = x_rotated[8] ^ x_part;

  mtd_sine_table sine_table (
    .index(table_index),
    .value(table_value)
  );

  always_comb begin
    case (issue.op.a)
      A_LINEAR: begin
        select_a = 25'(linear_read);
      end
      A_QUADRATIC: begin
        select_a = 25'(quadratic_read);
      end
      A_X: begin
        select_a = 25'(table_value);
      end
      A_COEF_CONSTANT: begin
        select_a = 25'(coef_constant[x_part]);
      end
      A_COEF_LINEAR: begin
        select_a = 25'(coef_linear[x_part]);
      end
      default: begin
        select_a = coef_quadratic[x_part];
      end
    endcase
    case (issue.op.b)
      B_LINEAR: begin
        select_b = 18'(linear_read);
      end
      B_QUADRATIC: begin
        select_b = quadratic_read;
      end
      default: begin
        select_b = 18'sd1;
      end
    endcase
  end

  // multiplier: the upper half of b in the first pass, the lower in the
  // second, each as two partial products split on a, which keeps the carry
  // chains short; the product register wraps in between, but not at the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      operand_a <= '0;
      operand_b <= '0;
      raw_tag <= '0;
      raw_high <= '0;
      raw_low <= '0;
      product_tag <= '0;
      product <= '0;
    end else begin
      operand_tag <= issue;
      operand_tag.op.negate <= issue.op.negate ^ (issue.op.a == A_X && x_negative);
      operand_a <= select_a;
      operand_b <= issue.complete ? $signed({1'b0, select_b[8:0]}) : 10'($signed(select_b[17:9]));

      raw_tag <= operand_tag;
      raw_high <= $signed(operand_a[24:13]) * operand_b;
      raw_low <= $signed({1'b0, operand_a[12:0]}) * operand_b;

      product_tag <= raw_tag;
      product <= product_base + (ACC_BITS'(raw_high) <<< 13) + ACC_BITS'(raw_low);
    end
  end

  assign product_base = raw_tag.pass ? (product <<< 9) : '0;

  // accumulator, 18 bits a cycle with the carry registered in between, so
  // the high half lags the low half by one cycle and the low half of a
  // result is held one cycle longer to meet it; after a sum for the divider
  // it also turns the sum into its magnitude, so the divider needs no
  // negation of its own
  assign divide_loop = (state == SUM_T) || (state == SUM_S) || (state == CROSS) || (state == SUM_X) || (state == SUM_U1X) || (state == SUM_U2X);
  assign acc_init = product_tag.op.offset ? ACC_BITS'(coef_constant[product_tag.op.part]) : '0;

  always_comb begin
    term = product_tag.op.shift ? (product >>> 16) : product;
    low_subtract = product_tag.op.negate;
    low_first = product_tag.op.first;
    low_load = product_tag.valid && product_tag.complete;
    if (magnitude_step) begin
      term = result_value;
      low_subtract = result_value[ACC_BITS-1];
      low_first = 1'b1;
      low_load = 1'b1;
    end
  end

  assign term_operand = low_subtract ? ~term : term;
  assign low_base = (low_first && !magnitude_step) ? acc_init[17:0] : (low_first ? 18'd0 : acc[17:0]);
  assign low_sum = {1'b0, low_base} + {1'b0, term_operand[17:0]} + 19'(low_subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_tag <= '0;
      high_load <= 1'b0;
      high_first <= 1'b0;
      high_carry <= 1'b0;
      high_term <= '0;
      high_init <= '0;
      magnitude_high <= 1'b0;
      acc_tag <= '0;
      acc <= '0;
      result_low <= '0;
      magnitude_step <= 1'b0;
      divide_waiting <= 1'b0;
    end else begin
      high_tag <= '0;
      if (product_tag.valid && product_tag.complete) begin
        high_tag <= product_tag;
      end
      high_load <= low_load;
      high_first <= low_first;
      high_carry <= low_sum[18];
      high_term <= term_operand[ACC_BITS-1:18];
      high_init <= magnitude_step ? 18'd0 : acc_init[ACC_BITS-1:18];
      magnitude_high <= magnitude_step;
      if (low_load) begin
        acc[17:0] <= low_sum[17:0];
      end

      acc_tag <= high_tag;
      result_low <= acc[17:0];
      magnitude_step <= ((high_tag.valid && high_tag.op.last && divide_loop) || divide_waiting) && divider_free;
      divide_waiting <= ((high_tag.valid && high_tag.op.last && divide_loop) || divide_waiting) && !divider_free;
      if (high_load) begin
        acc[ACC_BITS-1:18] <= (high_first ? high_init : acc[ACC_BITS-1:18]) + high_term + 18'(high_carry);
      end
    end
  end

  // results
  assign result_value = {acc[ACC_BITS-1:18], result_low};
  assign rounded = result_value[ACC_BITS-1:6];
  assign quantized = (rounded > 2047) ? 12'sd2047 : (rounded < -2048) ? -12'sd2048 : rounded[11:0];

  mtd_clock_gate norm_1_gate (
    .clk(clk),
    .enable(result && state == NORM_1),
    .scan_en(scan_en),
    .gclk(norm_1_clock)
  );

  mtd_clock_gate norm_2_gate (
    .clk(clk),
    .enable(result && state == NORM_2),
    .scan_en(scan_en),
    .gclk(norm_2_clock)
  );

  always_ff @(posedge norm_1_clock or negedge rst_n) begin
    if (!rst_n) begin
      norm_1 <= '0;
    end else begin
      norm_1 <= result_value[33:0];
    end
  end

  always_ff @(posedge norm_2_clock or negedge rst_n) begin
    if (!rst_n) begin
      norm_2 <= '0;
    end else begin
      norm_2 <= result_value[33:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_re <= '0;
    end else if (result && state == WEIGHT && !acc_tag.op.part) begin
      hold_re <= quantized;
    end
  end

  // non-restoring divider: the remainder may go negative, and the next step
  // then adds the denominator back; a step takes two cycles, the low 18 bits
  // and then the high ones, because a 36-bit carry does not fit the period
  assign divide_shift = (state == CROSS) || (state == SUM_U1X) || (state == SUM_U2X);
  assign divide_end = divide_busy && (divide_count == 5'd0);
  assign divider_free = !divide_busy || divide_end;
  assign numerator = divide_shift ? {result_value, 16'd0} : {16'd0, result_value};
  assign trial = {remainder[16:0], quotient[23]};
  assign divide_operand = remainder[DEN_BITS] ? {1'b0, denominator} : ~{1'b0, denominator};
  assign divide_low = {1'b0, trial} + {1'b0, divide_operand[17:0]} + 19'(!remainder[DEN_BITS]);
  assign divide_high = {remainder[DEN_BITS-1:18], divide_bit} + divide_operand[DEN_BITS:18] + 17'(divide_carry);
  assign quotient_value = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign offset_value = negative ? 18'sd32 + $signed({1'b0, quotient[16:0]}) : 18'sd32 - $signed({1'b0, quotient[16:0]});

  always_comb begin
    divide_term = 2'd0;
    case (state)
      SUM_S, SUM_U1X: begin
        divide_term = 2'd1;
      end
      CROSS, SUM_U2X: begin
        divide_term = 2'd2;
      end
      default: begin
      end
    endcase
    case (divide_select)
      2'd1: begin
        denominator = norm_1;
      end
      2'd2: begin
        denominator = norm_2;
      end
      default: begin
        denominator = DEN_BITS'(12);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_busy <= 1'b0;
      divide_count <= '0;
      divide_phase <= 1'b0;
      divide_carry <= 1'b0;
      divide_bit <= 1'b0;
      divide_select <= '0;
      target <= '0;
      target_part <= 1'b0;
      target_offset <= 1'b0;
      remainder <= '0;
      quotient <= '0;
      negative <= 1'b0;
    end else begin
      divide_start <= magnitude_high;
      if (magnitude_step) begin
        negative <= result_value[ACC_BITS-1];
        divide_select <= 2'd0;
        if (state == CROSS || state == SUM_U1X) begin
          divide_select <= 2'd1;
        end
        if (state == SUM_U2X) begin
          divide_select <= 2'd2;
        end
        target <= divide_term;
        target_part <= part;
        target_offset <= (state == SUM_X);
      end
      if (divide_start) begin
        divide_busy <= 1'b1;
        divide_count <= 5'd24;
        divide_phase <= 1'b0;
        remainder <= (DEN_BITS + 1)'(numerator[ACC_BITS+15:24]);
        quotient <= numerator[23:0];
      end else if (divide_busy) begin
        if (divide_end) begin
          divide_busy <= 1'b0;
        end else if (!divide_phase) begin
          remainder[17:0] <= divide_low[17:0];
          divide_carry <= divide_low[18];
          divide_bit <= remainder[17];
          divide_phase <= 1'b1;
        end else begin
          remainder[DEN_BITS:18] <= divide_high;
          quotient <= {quotient[22:0], !divide_high[DEN_BITS-18]};
          divide_count <= divide_count - 5'd1;
          divide_phase <= 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : coefficient
    logic               constant_clock;
    logic               linear_clock;
    logic               quadratic_clock;
    logic signed [17:0] constant_word;
    logic signed [20:0] linear_word;
    logic signed [24:0] quadratic_word;

    mtd_clock_gate constant_gate (
      .clk(clk),
      .enable(divide_end && target == 2'd0 && target_part == 1'(r)),
      .scan_en(scan_en),
      .gclk(constant_clock)
    );

    mtd_clock_gate linear_gate (
      .clk(clk),
      .enable(divide_end && target == 2'd1 && target_part == 1'(r)),
      .scan_en(scan_en),
      .gclk(linear_clock)
    );

    mtd_clock_gate quadratic_gate (
      .clk(clk),
      .enable(divide_end && target == 2'd2 && target_part == 1'(r)),
      .scan_en(scan_en),
      .gclk(quadratic_clock)
    );

    always_ff @(posedge constant_clock or negedge rst_n) begin
      if (!rst_n) begin
        constant_word <= '0;
      end else begin
        constant_word <= target_offset ? offset_value : quotient_value[17:0];
      end
    end

    always_ff @(posedge linear_clock or negedge rst_n) begin
      if (!rst_n) begin
        linear_word <= '0;
      end else begin
        linear_word <= quotient_value[20:0];
      end
    end

    always_ff @(posedge quadratic_clock or negedge rst_n) begin
      if (!rst_n) begin
        quadratic_word <= '0;
      end else begin
        quadratic_word <= quotient_value;
      end
    end

    assign coef_constant[r] = constant_word;
    assign coef_linear[r] = linear_word;
    assign coef_quadratic[r] = quadratic_word;
  end

  // bank writes
  assign write_start = result && (state == WEIGHT) && acc_tag.op.part;
  assign next_lane = {1'b0, write_lane} + 4'(STRIDE_LANE);
  assign next_word = write_word + 4'(STRIDE_WORD) + ((next_lane >= 4'(LANES)) ? 4'd1 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_count <= '0;
      write_word <= '0;
      write_lane <= '0;
      write_pulse <= '0;
      write_re <= '0;
      write_im <= '0;
    end else if (write_start) begin
      write_busy <= 1'b1;
      write_count <= 3'(COPIES);
      write_word <= bin_word;
      write_lane <= bin_lane;
      write_pulse <= acc_tag.pulse;
      write_re <= hold_re;
      write_im <= quantized;
    end else if (write_busy) begin
      write_count <= write_count - 3'd1;
      write_busy <= (write_count != 3'd1);
      write_word <= next_word;
      write_lane <= (next_lane >= 4'(LANES)) ? 3'(next_lane - 4'(LANES)) : next_lane[2:0];
    end
  end

  // the data stay in write_re and write_im until the next weight, ten
  // cycles later, so only address and lane are registered per copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_enable <= 1'b0;
      sw_addr <= '0;
      lane_select <= '0;
    end else begin
      sw_enable <= write_busy;
      if (write_busy) begin
        sw_addr <= 8'(write_word * 12) + 8'(write_pulse);
        lane_select <= LANES'(1) << write_lane;
      end
    end
  end

  always_comb begin
    sw_mask = '0;
    sw_re = '0;
    sw_im = '0;
    for (int l = 0; l < LANES; l++) begin
      sw_mask[12 * l +: 12] = {12{lane_select[l]}};
      sw_re[12 * l +: 12] = write_re;
      sw_im[12 * l +: 12] = write_im;
    end
  end

endmodule
