module mtd_operand #(
  parameter int LANES = mtd_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                load,
  input  logic                load_entry,
  input  logic [383:0]        load_data,
  input  logic [3:0]          pulse,
  input  logic [LANES-1:0]    lane_entry,
  output logic [32*LANES-1:0] lane_x
);

  localparam int ENTRIES = (16 % LANES == 0) ? 1 : 2;

  logic [31:0] entry_x [ENTRIES];

  // entries, one clock gate each
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] sample_q [12];

    mtd_clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(load & (load_entry == 1'(entry))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int slot = 0; slot < 12; slot++) begin
          sample_q[slot] <= 32'd0;
        end
      end else begin
        for (int slot = 0; slot < 12; slot++) begin
          sample_q[slot] <= load_data[32*slot +: 32];
        end
      end
    end

    assign entry_x[entry] = sample_q[pulse];
  end

  // lane select
  // With one entry the select bit is 0 for every lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_x[32*lane +: 32] = entry_x[int'(lane_entry[lane]) % ENTRIES];
    end
  end

endmodule
