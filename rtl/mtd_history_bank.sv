module mtd_history_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  input  logic        capture,
  input  logic        zero,
  output logic [31:0] rdata
);

  logic [31:0] sram_rdata;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable & ~scan_en),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(sram_rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // read register
  // The SRAM output goes straight into the register, since its slow-corner
  // clock-to-output leaves no room for logic. The zero fill is applied after
  // the register from a flag captured beside it.
  logic        read_clk;
  logic [31:0] data_q;
  logic        zero_q;

  mtd_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 32'd0;
      zero_q <= 1'b1;
    end else begin
      data_q <= sram_rdata;
      zero_q <= zero;
    end
  end

  assign rdata = zero_q ? 32'd0 : data_q;

endmodule
