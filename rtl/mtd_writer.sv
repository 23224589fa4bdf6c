module mtd_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         smp_valid,
  input  logic         smp_header,
  input  logic [31:0]  smp_data,
  input  logic [10:0]  cfg_gates,

  output logic         wr_valid,
  output logic [3:0]   wr_slot,
  output logic [9:0]   wr_gate,
  output logic [31:0]  wr_data,

  output logic [263:0] slot_time,
  output logic [23:0]  last_time_next,
  output logic [131:0] slot_len,
  output logic [10:0]  cpi_gates,

  output logic         start_event,
  output logic         start_full,
  output logic         next_cpi,
  output logic [3:0]   status_set
);

  // input registers
  // These have no reset, so that the word sampled at the edge that releases
  // the core reset is handled at the next edge.
  logic        smp_valid_q;
  logic        smp_header_q;
  logic [31:0] smp_data_q;

  always_ff @(posedge clk) begin
    smp_valid_q <= smp_valid;
    smp_header_q <= smp_header;
    smp_data_q <= smp_data;
  end

  // word decode
  logic        framed_q;
  logic [3:0]  slot_q;
  logic [10:0] length_q;
  logic [10:0] gates_q;
  logic        header_zero;
  logic        header_next;
  logic        data_word;
  logic        last_slot;
  logic        slot_short;
  logic        accept;
  logic        next_slot;

  assign header_zero = smp_valid_q & smp_header_q & (smp_data_q[23:0] == 24'd0);
  assign header_next = smp_valid_q & smp_header_q & (smp_data_q[23:0] != 24'd0);
  assign data_word = smp_valid_q & ~smp_header_q;
  assign last_slot = (slot_q == 4'd11);
  assign slot_short = (length_q < gates_q);
  assign accept = data_word & framed_q & slot_short;
  assign next_slot = header_next & framed_q & ~last_slot;

  // events and status
  assign next_cpi = header_zero;
  assign start_full = accept & last_slot & (length_q + 11'd1 == gates_q);
  assign start_event = start_full | ((header_zero | header_next) & framed_q & last_slot & slot_short);

  assign status_set[0] = data_word & framed_q & ~slot_short;
  assign status_set[1] = (header_next | data_word) & ~framed_q;
  assign status_set[2] = (header_zero | header_next) & framed_q & slot_short;
  assign status_set[3] = framed_q & ((header_zero & ~last_slot) | (header_next & last_slot));

  // word leaf
  logic word_clk;

  mtd_clock_gate u_word_clock_gate (
    .clk(clk),
    .enable(smp_valid_q),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  logic [10:0] slot_length_q [12];

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= 1'b0;
      slot_q <= 4'd0;
      length_q <= 11'd0;
      gates_q <= 11'd1024;
    end else if (header_zero) begin
      framed_q <= 1'b1;
      slot_q <= 4'd0;
      length_q <= 11'd0;
      gates_q <= cfg_gates;
    end else if (next_slot) begin
      slot_q <= slot_q + 4'd1;
      length_q <= 11'd0;
    end else if (header_next) begin
      framed_q <= 1'b0;
    end else if (accept) begin
      length_q <= length_q + 11'd1;
    end
  end

  // slot lengths
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 12; slot++) begin
        slot_length_q[slot] <= 11'd0;
      end
    end else begin
      for (int slot = 0; slot < 12; slot++) begin
        if (header_zero && slot == 0) begin
          slot_length_q[slot] <= 11'd0;
        end else if (next_slot && slot_q + 4'd1 == 4'(slot)) begin
          slot_length_q[slot] <= 11'd0;
        end else if (accept && slot_q == 4'(slot)) begin
          slot_length_q[slot] <= length_q + 11'd1;
        end
      end
    end
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_slot <= 4'd0;
      wr_gate <= 10'd0;
      wr_data <= 32'd0;
    end else if (accept) begin
      wr_slot <= slot_q;
      wr_gate <= length_q[9:0];
      wr_data <= smp_data_q;
    end
  end

  // header leaf
  logic        header_clk;
  logic [23:0] slot_time_q [1:11];

  mtd_clock_gate u_header_clock_gate (
    .clk(clk),
    .enable(smp_valid_q & smp_header_q),
    .scan_en(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 1; slot < 12; slot++) begin
        slot_time_q[slot] <= 24'd0;
      end
    end else begin
      for (int slot = 1; slot < 12; slot++) begin
        if (next_slot && slot_q + 4'd1 == 4'(slot)) begin
          slot_time_q[slot] <= smp_data_q[23:0];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      slot_len[11*slot +: 11] = slot_length_q[slot];
    end
    for (int slot = 1; slot < 12; slot++) begin
      slot_time[24*(slot-1) +: 24] = slot_time_q[slot];
    end
  end

  assign last_time_next = (next_slot && slot_q == 4'd10) ? smp_data_q[23:0] : slot_time_q[11];

  assign cpi_gates = gates_q;

  // invariants
  length_in_range: assert property (@(posedge clk)
    !framed_q || length_q <= gates_q);
  slot_in_range: assert property (@(posedge clk)
    slot_q <= 4'd11);
  write_below_count: assert property (@(posedge clk)
    !accept || length_q < 11'd1024);

endmodule
