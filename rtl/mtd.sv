module mtd #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        smp_valid,
  input  logic        smp_header,
  input  logic [31:0] smp_data,

  output logic        res_valid,
  output logic [15:0] res_mag,
  output logic [9:0]  res_gate,
  output logic [3:0]  res_bin,
  output logic        res_flag,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in reaches the chains only when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import mtd_pkg::*;

  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  mtd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  mtd_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // bus interface and handshake
  logic        req;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic        core_alive;
  logic [31:0] rdata_hold;
  logic        refused;

  mtd_ahb u_ahb (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .req(req),
    .hold_addr(hold_addr),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .ack(ack),
    .core_alive(core_alive),
    .rdata_hold(rdata_hold),
    .refused(refused)
  );

  logic        acc_valid;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_refuse;

  mtd_reg_bridge u_bridge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .req(req),
    .hold_addr(hold_addr),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .ack(ack),
    .core_alive(core_alive),
    .rdata_hold(rdata_hold),
    .refused(refused),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_refuse(acc_refuse)
  );

  // registers
  logic [10:0]            cfg_gates;
  logic [4:0]             cfg_scale;
  logic [31:0]            cfg_step;
  logic [263:0]           cfg_times;
  logic                   cmd_start;
  logic [STICKY_BITS-1:0] status_set;
  logic                   solver_busy;
  logic                   pattern_pending;
  logic                   pattern_active;
  logic                   processing;

  mtd_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_refuse(acc_refuse),
    .cfg_gates(cfg_gates),
    .cfg_scale(cfg_scale),
    .cfg_step(cfg_step),
    .cfg_times(cfg_times),
    .cmd_start(cmd_start),
    .status_set(status_set),
    .solver_busy(solver_busy),
    .pattern_pending(pattern_pending),
    .pattern_active(pattern_active),
    .processing(processing)
  );

  // writer
  logic         wr_valid;
  logic [3:0]   wr_slot;
  logic [9:0]   wr_gate;
  logic [31:0]  wr_data;
  logic [263:0] slot_time;
  logic [23:0]  last_time_next;
  logic [131:0] slot_len;
  logic [10:0]  cpi_gates;
  logic         start_event;
  logic         start_full;
  logic         next_cpi;
  logic [3:0]   writer_status;

  mtd_writer u_writer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_header(smp_header),
    .smp_data(smp_data),
    .cfg_gates(cfg_gates),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_gate(wr_gate),
    .wr_data(wr_data),
    .slot_time(slot_time),
    .last_time_next(last_time_next),
    .slot_len(slot_len),
    .cpi_gates(cpi_gates),
    .start_event(start_event),
    .start_full(start_full),
    .next_cpi(next_cpi),
    .status_set(writer_status)
  );

  // gate sequencer
  logic                activate_check;
  logic                times_match;
  logic                active_after;
  logic [11:0]         bank_enable;
  logic [11:0]         bank_write;
  logic [9:0]          bank_addr;
  logic                bank_capture;
  logic [11:0]         bank_zero;
  logic                operand_load;
  logic                operand_entry;
  logic [3:0]          pulse;
  logic [LANES-1:0]    lane_entry;
  logic                pass_valid;
  logic                pass_first;
  logic                pass_last;
  logic                coef_read;
  logic [7:0]          coef_addr;
  logic [LANES-1:0]    lane_valid;
  logic [10*LANES-1:0] lane_gate;
  logic [4*LANES-1:0]  lane_bin;
  logic                flush;
  logic                status_overrun;
  logic                status_no_pattern;
  logic                status_skipped;

  mtd_gate_seq #(
    .LANES(LANES)
  ) u_gate_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_gate(wr_gate),
    .slot_time(slot_time),
    .last_time_next(last_time_next),
    .slot_len(slot_len),
    .cpi_gates(cpi_gates),
    .start_event(start_event),
    .start_full(start_full),
    .next_cpi(next_cpi),
    .cmd_start(cmd_start),
    .cfg_times(cfg_times),
    .active_after(active_after),
    .activate_check(activate_check),
    .times_match(times_match),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_capture(bank_capture),
    .bank_zero(bank_zero),
    .operand_load(operand_load),
    .operand_entry(operand_entry),
    .pulse(pulse),
    .lane_entry(lane_entry),
    .pass_valid(pass_valid),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .coef_read(coef_read),
    .coef_addr(coef_addr),
    .lane_valid(lane_valid),
    .lane_gate(lane_gate),
    .lane_bin(lane_bin),
    .flush(flush),
    .processing(processing),
    .status_overrun(status_overrun),
    .status_no_pattern(status_no_pattern),
    .status_skipped(status_skipped)
  );

  // history banks
  logic [383:0] history_data;

  for (genvar bank = 0; bank < 12; bank++) begin : u_hist
    mtd_history_bank u_bank (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .addr(bank_addr),
      .wdata(wr_data),
      .capture(bank_capture),
      .zero(bank_zero[bank]),
      .rdata(history_data[32*bank +: 32])
    );
  end

  // operand store
  logic [32*LANES-1:0] lane_x;

  mtd_operand #(
    .LANES(LANES)
  ) u_operand (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(operand_load),
    .load_entry(operand_entry),
    .load_data(history_data),
    .pulse(pulse),
    .lane_entry(lane_entry),
    .lane_x(lane_x)
  );

  // coefficient solver and store
  logic        solver_done;
  logic        solver_rejected;
  logic        sw_enable;
  logic [7:0]  sw_addr;
  logic [63:0] sw_mask;
  logic [63:0] sw_re;
  logic [63:0] sw_im;
  logic        active_pair;
  logic        status_mismatch;
  logic        status_pattern_kept;
  logic [12*LANES-1:0] coef_re;
  logic [12*LANES-1:0] coef_im;

  mtd_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(cmd_start),
    .cfg_times(cfg_times),
    .cfg_step(cfg_step),
    .busy(solver_busy),
    .done(solver_done),
    .rejected(solver_rejected),
    .sw_enable(sw_enable),
    .sw_addr(sw_addr),
    .sw_mask(sw_mask),
    .sw_re(sw_re),
    .sw_im(sw_im)
  );

  mtd_coef_store #(
    .LANES(LANES)
  ) u_coef_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_start(cmd_start),
    .solver_busy(solver_busy),
    .done(solver_done),
    .rejected(solver_rejected),
    .activate_check(activate_check),
    .times_match(times_match),
    .solver_target(),
    .pattern_pending(pattern_pending),
    .pattern_active(pattern_active),
    .active_pair(active_pair),
    .active_after(active_after),
    .active_pair_after(),
    .status_mismatch(status_mismatch),
    .status_pattern_kept(status_pattern_kept),
    .sw_enable(sw_enable),
    .sw_addr(sw_addr),
    .sw_mask(sw_mask),
    .sw_re(sw_re),
    .sw_im(sw_im),
    .coef_read(coef_read),
    .coef_addr(coef_addr),
    .coef_pair(active_pair),
    .coef_re(coef_re),
    .coef_im(coef_im)
  );

  // lanes
  logic [LANES-1:0]    lane_pass_done;
  logic [LANES-1:0]    done_taken;
  logic [LANES-1:0]    done_valid;
  logic [33*LANES-1:0] done_re;
  logic [33*LANES-1:0] done_im;
  logic [10*LANES-1:0] done_gate;
  logic [4*LANES-1:0]  done_bin;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mtd_lane u_mac (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .flush(flush),
      .pass_valid(pass_valid),
      .pass_first(pass_first),
      .pass_last(pass_last),
      .lane_valid(lane_valid[lane]),
      .lane_gate(lane_gate[10*lane +: 10]),
      .lane_bin(lane_bin[4*lane +: 4]),
      .lane_x(lane_x[32*lane +: 32]),
      .coef_re(coef_re[12*lane +: 12]),
      .coef_im(coef_im[12*lane +: 12]),
      .done_taken(done_taken[lane]),
      .pass_done(lane_pass_done[lane]),
      .done_valid(done_valid[lane]),
      .done_re(done_re[33*lane +: 33]),
      .done_im(done_im[33*lane +: 33]),
      .done_gate(done_gate[10*lane +: 10]),
      .done_bin(done_bin[4*lane +: 4])
    );
  end

  // magnitude and result
  logic        mag_valid;
  logic [15:0] mag_value;
  logic [9:0]  mag_gate;
  logic [3:0]  mag_bin;

  // every lane ends its pass in the same cycle
  mtd_magnitude #(
    .LANES(LANES)
  ) u_magnitude (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .cfg_scale(cfg_scale),
    .pass_done(|lane_pass_done),
    .done_valid(done_valid),
    .done_re(done_re),
    .done_im(done_im),
    .done_gate(done_gate),
    .done_bin(done_bin),
    .done_taken(done_taken),
    .mag_valid(mag_valid),
    .mag_value(mag_value),
    .mag_gate(mag_gate),
    .mag_bin(mag_bin)
  );

  mtd_result u_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .flush(flush),
    .mag_valid(mag_valid),
    .mag_value(mag_value),
    .mag_gate(mag_gate),
    .mag_bin(mag_bin),
    .flag(1'b0),
    .res_valid(res_valid),
    .res_mag(res_mag),
    .res_gate(res_gate),
    .res_bin(res_bin),
    .res_flag(res_flag)
  );

  // status
  assign status_set[ST_EXCESS] = writer_status[0];
  assign status_set[ST_UNFRAMED] = writer_status[1];
  assign status_set[ST_SHORT_PULSE] = writer_status[2];
  assign status_set[ST_PULSE_COUNT] = writer_status[3];
  assign status_set[ST_OVERRUN] = status_overrun;
  assign status_set[ST_NO_PATTERN] = status_no_pattern;
  assign status_set[ST_PATTERN_KEPT] = status_pattern_kept;
  assign status_set[ST_REJECTED] = solver_rejected;
  assign status_set[ST_MISMATCH] = status_mismatch;
  assign status_set[ST_SKIPPED] = status_skipped;

endmodule
