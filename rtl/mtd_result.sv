module mtd_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        mag_valid,
  input  logic [15:0] mag_value,
  input  logic [9:0]  mag_gate,
  input  logic [3:0]  mag_bin,
  input  logic        flag,

  output logic        res_valid,
  output logic [15:0] res_mag,
  output logic [9:0]  res_gate,
  output logic [3:0]  res_bin,
  output logic        res_flag
);

  logic load;

  // ports read 0 between results
  assign load = mag_valid & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_mag <= '0;
      res_gate <= '0;
      res_bin <= '0;
      res_flag <= 1'b0;
    end else begin
      res_valid <= load;
      res_mag <= load ? mag_value : 16'd0;
      res_gate <= load ? mag_gate : 10'd0;
      res_bin <= load ? mag_bin : 4'd0;
      res_flag <= load & flag;
    end
  end

endmodule
