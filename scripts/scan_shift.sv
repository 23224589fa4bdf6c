`timescale 1ns / 1ps

// scan flip-flops with the output updated after every clock edge of the step, so that registers
// behind the clock tree and the clock gates still see the previous state
module sg13g2_sdfrbpq_1 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire res_valid, res_flag, ahb_hreadyout, ahb_hresp;
  wire [15:0] res_mag;
  wire [9:0] res_gate;
  wire [3:0] res_bin;
  wire [31:0] ahb_hrdata;

  mtd dut (
    .clk_core(clk), .clk_fabric(clk), .rst_core_n(1'b1), .rst_fabric_n(1'b1),
    .smp_valid(1'b0), .smp_header(1'b0), .smp_data(32'd0),
    .res_valid(res_valid), .res_mag(res_mag), .res_gate(res_gate), .res_bin(res_bin), .res_flag(res_flag),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  int cycles;
  int given;
  int misses;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] lfsr = 32'hace1_2468;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL  no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += 256;
    sent = new[cycles];
    seen = new[cycles];

    // a pseudo-random word a cycle, applied at the falling edge and observed just before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2 - 1.0);
      seen[cycle] = scan_out;
      #1.0 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // each output repeats its input exactly one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic [CHAINS-1:0] output_word, input_word;
        output_word = seen[cycle];
        input_word = sent[cycle - length[chain]];
        if (output_word[chain] !== input_word[chain]) misses++;
      end
      if (misses == 0)
        $display("PASS  chain %0d shifts %0d bits through %0d flip-flops", chain,
                 cycles - length[chain], length[chain]);
      else
        $display("FAIL  chain %0d: %0d of %0d bits wrong at a length of %0d", chain, misses,
                 cycles - length[chain], length[chain]);
      errors += misses;
    end
    if (errors != 0) $fatal(1, "scan shift failed");
    $display("scan shift: all chains passed");
    $finish;
  end
endmodule
