module mtd_gate_seq #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                wr_valid,
  input  logic [3:0]          wr_slot,
  input  logic [9:0]          wr_gate,
  input  logic [263:0]        slot_time,
  input  logic [23:0]         last_time_next,
  input  logic [131:0]        slot_len,
  input  logic [10:0]         cpi_gates,
  input  logic                start_event,
  input  logic                start_full,
  input  logic                next_cpi,

  input  logic                cmd_start,
  input  logic [263:0]        cfg_times,
  input  logic                active_after,
  output logic                activate_check,
  output logic                times_match,

  output logic [11:0]         bank_enable,
  output logic [11:0]         bank_write,
  output logic [9:0]          bank_addr,
  output logic                bank_capture,
  output logic [11:0]         bank_zero,

  output logic                operand_load,
  output logic                operand_entry,
  output logic [3:0]          pulse,
  output logic [LANES-1:0]    lane_entry,

  output logic                pass_valid,
  output logic                pass_first,
  output logic                pass_last,
  output logic                coef_read,
  output logic [7:0]          coef_addr,
  output logic [LANES-1:0]    lane_valid,
  output logic [10*LANES-1:0] lane_gate,
  output logic [4*LANES-1:0]  lane_bin,
  output logic                flush,

  output logic                processing,
  output logic                status_overrun,
  output logic                status_no_pattern,
  output logic                status_skipped
);

  localparam int ENTRIES = (16 % LANES == 0) ? 1 : 2;
  localparam int PASS_WORDS = 12 * 16 / mtd_pkg::gcd(16, LANES);

  logic        processing_q;
  logic        next_cpi_q;
  logic [10:0] read_gate_q;
  logic        reads_left_q;
  logic        read_pending_q;
  logic        held_q;
  logic [10:0] loaded_q;
  logic [1:0]  occupied_q;
  logic        pass_q;
  logic [3:0]  pulse_q;
  logic        pass_final_q;
  logic        pass_release_q;
  logic [14:0] next_index_q;
  logic [10:0] next_need_q;
  logic [7:0]  coef_addr_q;
  logic [11:0] zero_q;

  // pattern times, copied at START for the activation check
  logic         pattern_clk;
  logic [263:0] pattern_times_q;

  mtd_clock_gate u_pattern_clock_gate (
    .clk(clk),
    .enable(cmd_start),
    .scan_en(scan_en),
    .gclk(pattern_clk)
  );

  always_ff @(posedge pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_times_q <= '0;
    end else begin
      pattern_times_q <= cfg_times;
    end
  end

  // The compare of the 264 time bits is registered. Unregistered, it set the start decision
  // and missed setup by 0.921 ns after the clock tree (run place-3, pattern_times_q[129] to
  // loaded_q[10]). A start event always finds the writer in slot 11, so slots 1 to 10 never
  // change at the edge before it, but slot 11's time can: its header may be followed at once
  // by the header that cuts the slot. Slot 11 is therefore compared with the value that its
  // register takes at this edge. START drops the pending pattern at the edge at which it
  // copies the times, so the copy never changes under a pending pattern.
  logic times_equal_q;
  logic last_equal_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      times_equal_q <= 1'b1;
      last_equal_q <= 1'b1;
    end else begin
      times_equal_q <= (pattern_times_q[239:0] == slot_time[239:0]);
      last_equal_q <= (pattern_times_q[263:240] == last_time_next);
    end
  end

  assign times_match = times_equal_q & last_equal_q;

  // start decision
  logic start_go;

  assign activate_check = start_event & ~processing_q;
  assign start_go = activate_check & active_after;
  assign status_no_pattern = activate_check & ~active_after;
  assign status_skipped = start_event & processing_q;

  // start leaf
  logic        start_clk;
  logic [10:0] gates_q;
  logic [10:0] length_q [12];

  mtd_clock_gate u_start_clock_gate (
    .clk(clk),
    .enable(start_go),
    .scan_en(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_q <= 11'd0;
      for (int slot = 0; slot < 12; slot++) begin
        length_q[slot] <= 11'd0;
      end
    end else begin
      gates_q <= cpi_gates;
      for (int slot = 0; slot < 11; slot++) begin
        length_q[slot] <= slot_len[11*slot +: 11];
      end
      length_q[11] <= start_full ? cpi_gates : slot_len[121 +: 11];
    end
  end

  // overrun and read decision
  // The read leaves out the overrun term to keep the bank enables shallow.
  // A read issued in an overrun cycle is never captured, because the same
  // edge clears the read state.
  logic overrun;
  logic read_issue;

  assign overrun = processing_q & next_cpi_q & reads_left_q & (slot_len[10:0] > read_gate_q);
  assign read_issue = processing_q & reads_left_q & ~read_pending_q & ~held_q & ~wr_valid;
  assign flush = overrun;
  assign status_overrun = overrun;

  // transfer and pass decision
  logic        pass_end;
  logic        release_now;
  logic        transfer;
  logic        ready;
  logic        pass_start;
  logic        finish;
  logic [14:0] following_index;
  logic [10:0] following_high;
  logic [10:0] following_need;
  logic [14:0] stream_end;

  assign pass_end = pass_q & (pulse_q == 4'd11);
  assign release_now = pass_end & pass_release_q;
  assign transfer = held_q & ((occupied_q < 2'(ENTRIES)) | release_now);
  assign ready = (next_need_q < loaded_q) | (transfer & (next_need_q == loaded_q));
  assign pass_start = processing_q & ~overrun & ready & (~pass_q | (pass_end & ~pass_final_q));
  assign finish = pass_end & pass_final_q;

  assign stream_end = {gates_q, 4'd0};
  assign following_index = next_index_q + 15'(LANES);
  assign following_high = 11'((following_index + 15'(LANES - 1)) >> 4);
  assign following_need = (following_high < gates_q) ? following_high : gates_q - 11'd1;

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing_q <= 1'b0;
      next_cpi_q <= 1'b0;
      read_gate_q <= 11'd0;
      reads_left_q <= 1'b0;
      read_pending_q <= 1'b0;
      held_q <= 1'b0;
      loaded_q <= 11'd0;
      occupied_q <= 2'd0;
      pass_q <= 1'b0;
      pulse_q <= 4'd0;
      pass_final_q <= 1'b0;
      pass_release_q <= 1'b0;
      next_index_q <= 15'd0;
      next_need_q <= 11'd0;
      coef_addr_q <= 8'd0;
    end else if (start_go || overrun || finish) begin
      processing_q <= start_go;
      next_cpi_q <= start_go & next_cpi;
      read_gate_q <= 11'd0;
      reads_left_q <= start_go;
      read_pending_q <= 1'b0;
      held_q <= 1'b0;
      loaded_q <= 11'd0;
      occupied_q <= 2'd0;
      pass_q <= 1'b0;
      pulse_q <= 4'd0;
      pass_final_q <= 1'b0;
      pass_release_q <= 1'b0;
      next_index_q <= 15'd0;
      next_need_q <= 11'd0;
      coef_addr_q <= 8'd0;
    end else if (processing_q) begin
      next_cpi_q <= next_cpi_q | next_cpi;

      // reads
      read_pending_q <= read_issue;
      if (read_issue) begin
        read_gate_q <= read_gate_q + 11'd1;
        reads_left_q <= (read_gate_q + 11'd1 != gates_q);
      end

      // read registers and operand store
      if (read_pending_q) begin
        held_q <= 1'b1;
      end else if (transfer) begin
        held_q <= 1'b0;
      end
      if (transfer) begin
        loaded_q <= loaded_q + 11'd1;
      end
      occupied_q <= occupied_q + 2'(transfer) - 2'(release_now);

      // passes
      if (pass_start) begin
        pass_q <= 1'b1;
        pulse_q <= 4'd0;
        pass_final_q <= (following_index >= stream_end);
        pass_release_q <= (5'(next_index_q[3:0]) + 5'(LANES) > 5'd15);
        next_index_q <= following_index;
        next_need_q <= following_need;
      end else if (pass_end) begin
        pass_q <= 1'b0;
      end else if (pass_q) begin
        pulse_q <= pulse_q + 4'd1;
      end
      if (pass_q) begin
        coef_addr_q <= (coef_addr_q == 8'(PASS_WORDS - 1)) ? 8'd0 : coef_addr_q + 8'd1;
      end
    end
  end

  // lane tags
  logic [LANES-1:0] lane_valid_q;
  logic [9:0]       lane_gate_q [LANES];
  logic [3:0]       lane_bin_q [LANES];
  logic [14:0]      lane_index [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = next_index_q + 15'(lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_gate_q[lane] <= 10'd0;
        lane_bin_q[lane] <= 4'd0;
      end
    end else if (pass_start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid_q[lane] <= (lane_index[lane] < stream_end);
        lane_gate_q[lane] <= lane_index[lane][13:4];
        lane_bin_q[lane] <= lane_index[lane][3:0];
      end
    end
  end

  // zero fill flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_q <= '0;
    end else if (read_issue) begin
      for (int slot = 0; slot < 12; slot++) begin
        zero_q[slot] <= (read_gate_q >= length_q[slot]);
      end
    end
  end

  // bank controls
  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      bank_write[bank] = wr_valid & (wr_slot == 4'(bank));
      bank_enable[bank] = bank_write[bank] | read_issue;
    end
  end

  assign bank_addr = wr_valid ? wr_gate : read_gate_q[9:0];
  assign bank_capture = read_pending_q;
  assign bank_zero = zero_q;

  // operand store and lanes
  assign operand_load = transfer;
  assign operand_entry = (ENTRIES == 2) ? loaded_q[0] : 1'b0;
  assign pulse = pulse_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = (ENTRIES == 2) & lane_gate_q[lane][0];
    end
  end

  assign pass_valid = pass_q;
  assign pass_first = pass_q & (pulse_q == 4'd0);
  assign pass_last = pass_end;
  assign coef_read = pass_q;
  assign coef_addr = coef_addr_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_gate[10*lane +: 10] = lane_gate_q[lane];
      lane_bin[4*lane +: 4] = lane_bin_q[lane];
    end
  end

  assign lane_valid = lane_valid_q;
  assign processing = processing_q;

  // invariants
  logic [10:0] oldest_needed;

  assign oldest_needed = (pass_q && !pass_end) ? 11'(lane_gate_q[0]) : next_index_q[14:4];

  slot_times_settled: assert property (@(posedge clk) disable iff (!rst_n)
    !activate_check || $stable(slot_time[239:0]));
  last_time_followed: assert property (@(posedge clk) disable iff (!rst_n)
    slot_time[263:240] == $past(last_time_next));
  read_never_meets_write: assert property (@(posedge clk)
    !(read_issue && (|bank_write)));
  capture_into_empty: assert property (@(posedge clk)
    !(read_pending_q && held_q));
  store_occupancy: assert property (@(posedge clk)
    occupied_q <= 2'(ENTRIES));
  store_load_over_free_entry: assert property (@(posedge clk)
    !operand_load || loaded_q < 11'(ENTRIES) || loaded_q - 11'(ENTRIES) < oldest_needed);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    lane_gate_in_store: assert property (@(posedge clk)
      !(pass_q && lane_valid_q[lane])
      || (11'(lane_gate_q[lane]) < loaded_q && 11'(lane_gate_q[lane]) + 11'(occupied_q) >= loaded_q));
  end

endmodule
