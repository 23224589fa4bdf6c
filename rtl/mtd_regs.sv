module mtd_regs
  import mtd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      acc_valid,
  input  logic                      acc_write,
  input  logic [9:0]                acc_addr,
  input  logic [31:0]               acc_wdata,
  output logic [31:0]               acc_rdata,
  output logic                      acc_refuse,

  output logic [10:0]               cfg_gates,
  output logic [4:0]                cfg_scale,
  output logic [31:0]               cfg_step,
  output logic [TIME_BITS*(PULSES-1)-1:0] cfg_times,
  output logic                      cmd_start,

  input  logic [STICKY_BITS-1:0]    status_set,
  input  logic                      solver_busy,
  input  logic                      pattern_pending,
  input  logic                      pattern_active,
  input  logic                      processing
);

  localparam int TIMES = PULSES - 1;

  logic                   write_access;
  logic                   gates_legal;
  logic [STICKY_BITS-1:0] status_clear;
  logic [STICKY_BITS-1:0] sticky;
  logic                   step_clk;

  assign write_access = acc_valid && acc_write;
  assign gates_legal = acc_wdata[10:0] >= 11'd64 && acc_wdata[10:0] <= 11'd1024;

  // core refusals
  assign acc_refuse = acc_write && ((acc_addr == ADDR_GATES && !gates_legal)
                                    || (acc_addr == ADDR_COMMAND && acc_wdata[0] && solver_busy));

  assign cmd_start = write_access && acc_addr == ADDR_COMMAND && acc_wdata[0] && !solver_busy;

  // gates and scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gates <= 11'd1024;
      cfg_scale <= 5'd10;
    end else begin
      if (write_access && acc_addr == ADDR_GATES && gates_legal) begin
        cfg_gates <= acc_wdata[10:0];
      end
      if (write_access && acc_addr == ADDR_SCALE) begin
        cfg_scale <= acc_wdata[4:0];
      end
    end
  end

  // sticky status
  assign status_clear = write_access && acc_addr == ADDR_STATUS ? acc_wdata[STICKY_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= status_set | (sticky & ~status_clear);
    end
  end

  // step and pulse times on gated clocks
  mtd_clock_gate step_gate (
    .clk(clk),
    .enable(write_access && acc_addr == ADDR_STEP),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step <= '0;
    end else begin
      cfg_step <= acc_wdata;
    end
  end

  for (genvar p = 1; p <= TIMES; p++) begin : pulse_time
    logic                 time_clk;
    logic [TIME_BITS-1:0] time_q;

    mtd_clock_gate time_gate (
      .clk(clk),
      .enable(write_access && acc_addr == ADDR_TIME1 + 10'(p - 1)),
      .scan_en(scan_en),
      .gclk(time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
      end else begin
        time_q <= acc_wdata[TIME_BITS-1:0];
      end
    end

    assign cfg_times[TIME_BITS*(p-1) +: TIME_BITS] = time_q;
  end

  // read multiplexer
  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      ADDR_ID: acc_rdata = ID_VALUE;
      ADDR_GATES: acc_rdata[10:0] = cfg_gates;
      ADDR_SCALE: acc_rdata[4:0] = cfg_scale;
      ADDR_STEP: acc_rdata = cfg_step;
      ADDR_STATUS: begin
        acc_rdata[STICKY_BITS-1:0] = sticky;
        acc_rdata[16] = solver_busy;
        acc_rdata[17] = pattern_pending;
        acc_rdata[18] = pattern_active;
        acc_rdata[19] = processing;
      end
      default: begin
        for (int p = 1; p <= TIMES; p++) begin
          if (acc_addr == ADDR_TIME1 + 10'(p - 1)) begin
            acc_rdata[TIME_BITS-1:0] = cfg_times[TIME_BITS*(p-1) +: TIME_BITS];
          end
        end
      end
    endcase
  end

endmodule
