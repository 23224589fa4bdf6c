module mtd_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [9:0]  hold_addr,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic        core_alive,
  output logic [31:0] rdata_hold,
  output logic        refused,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_refuse
);

  logic req_seen;

  mtd_sync req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_seen)
  );

  // the held fabric values are read only while acc_valid is 1
  assign acc_valid = req_seen && !ack;
  assign acc_write = hold_write;
  assign acc_addr = hold_addr;
  assign acc_wdata = hold_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (acc_valid) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // no reset, so that a core reset after the acknowledge leaves the read data intact
  always_ff @(posedge clk) begin
    if (acc_valid && !acc_write) begin
      rdata_hold <= acc_rdata;
    end
  end

  // no reset either, so that a refused access hit by a core reset still ends with ERROR
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      refused <= acc_refuse;
    end
  end

  // handshake rules
  ack_after_req : assert property (@(posedge clk) disable iff (!rst_n)
    !(ack && !$past(ack)) || $past(req_seen));
  single_access : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(acc_valid) || !acc_valid);

endmodule
