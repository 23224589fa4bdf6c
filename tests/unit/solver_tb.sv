module solver_tb;

  parameter int LANES = 4;

  localparam int PULSES = 12;
  localparam int BINS = 16;
  localparam int RUN = 16384;
  localparam int WORDS = 256;

  localparam int COPIES = LANES / mtd_pkg::gcd(BINS, LANES);

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         start = 1'b0;
  logic [263:0] cfg_times = '0;
  logic [31:0]  cfg_step = '0;
  logic         busy;
  logic         done;
  logic         rejected;
  logic         sw_enable;
  logic [7:0]   sw_addr;
  logic [63:0]  sw_mask;
  logic [63:0]  sw_re;
  logic [63:0]  sw_im;

  mtd_solver #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .cfg_times(cfg_times),
    .cfg_step(cfg_step),
    .busy(busy),
    .done(done),
    .rejected(rejected),
    .sw_enable(sw_enable),
    .sw_addr(sw_addr),
    .sw_mask(sw_mask),
    .sw_re(sw_re),
    .sw_im(sw_im)
  );

  always #5 clk = ~clk;

  // expected pattern
  int          case_times [PULSES-1];
  longint      case_step;
  int          case_accept;
  int          weight_re [BINS][PULSES];
  int          weight_im [BINS][PULSES];

  // bank image as written
  logic [63:0] image_low [WORDS];
  logic [63:0] image_high [WORDS];
  logic [63:0] image_written [WORDS];

  int errors = 0;
  int cycle_now = 0;
  int run_start = 0;
  bit run_active = 1'b0;
  int last_write = -1;
  int longest_write = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
    end
  endtask

  // monitor: the values seen at an edge belong to the cycle that it ends
  always @(posedge clk) begin
    if (rst_n) begin
      if (run_active) begin
        if (busy !== (cycle_now >= run_start && cycle_now <= run_start + RUN - 1)) begin
          fail($sformatf("busy %b, run started in cycle %0d", busy, run_start));
        end
        if (done !== (case_accept == 1 && cycle_now == run_start + RUN - 1)) begin
          fail($sformatf("done %b", done));
        end
        if (rejected !== (case_accept == 0 && cycle_now == run_start + RUN - 1)) begin
          fail($sformatf("rejected %b", rejected));
        end
        if (cycle_now == run_start + RUN - 1) begin
          run_active = 1'b0;
        end
      end else if (busy !== 1'b0 || done !== 1'b0 || rejected !== 1'b0) begin
        fail("busy, done or rejected without a run");
      end

      if (sw_enable) begin
        if (!busy) begin
          fail("bank write while not busy");
        end
        if ((sw_mask >> (12 * LANES)) != 64'd0) begin
          fail("mask outside the lanes");
        end
        for (int l = 0; l < LANES; l++) begin
          if (sw_mask[12 * l +: 12] != 12'd0 && sw_mask[12 * l +: 12] != 12'hFFF) begin
            fail("mask splits a lane");
          end
        end
        image_low[sw_addr] = (image_low[sw_addr] & ~sw_mask) | (sw_re & sw_mask);
        image_high[sw_addr] = (image_high[sw_addr] & ~sw_mask) | (sw_im & sw_mask);
        image_written[sw_addr] = image_written[sw_addr] | sw_mask;
        last_write = cycle_now - run_start;
      end

      if (start && !busy) begin
        run_active = 1'b1;
        run_start = cycle_now + 1;
        last_write = -1;
      end
    end else if (busy !== 1'b0 || done !== 1'b0 || rejected !== 1'b0 || sw_enable !== 1'b0) begin
      fail("outputs active in reset");
    end
    cycle_now++;
  end

  task automatic load_case(input string path);
    int    fd;
    int    field;
    int    weight;
    int    code;
    int    value_re;
    int    value_im;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    field = 0;
    weight = 0;
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (field == 0) begin
        code = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d", case_times[0], case_times[1], case_times[2], case_times[3], case_times[4], case_times[5], case_times[6], case_times[7], case_times[8], case_times[9], case_times[10]);
        if (code != PULSES - 1) begin
          $fatal(1, "%s: bad times line", path);
        end
      end else if (field == 1) begin
        code = $sscanf(line, "%d", case_step);
      end else if (field == 2) begin
        code = $sscanf(line, "%d", case_accept);
      end else if (weight < BINS * PULSES) begin
        code = $sscanf(line, "%d %d", value_re, value_im);
        if (code != 2) begin
          $fatal(1, "%s: bad weight line", path);
        end
        weight_re[weight / PULSES][weight % PULSES] = value_re;
        weight_im[weight / PULSES][weight % PULSES] = value_im;
        weight++;
      end
      field++;
    end
    $fclose(fd);
    if (field < 3 || (case_accept == 1 && weight != BINS * PULSES)) begin
      $fatal(1, "%s: incomplete case", path);
    end
  endtask

  task automatic clear_image();
    for (int a = 0; a < WORDS; a++) begin
      image_low[a] = '0;
      image_high[a] = '0;
      image_written[a] = '0;
    end
  endtask

  task automatic pulse_start(input logic [263:0] times, input logic [31:0] step_value);
    @(negedge clk);
    start = 1'b1;
    cfg_times = times;
    cfg_step = step_value;
    @(negedge clk);
    start = 1'b0;
  endtask

  function automatic logic [263:0] packed_times();
    logic [263:0] value;
    for (int p = 1; p < PULSES; p++) begin
      value[24 * (p - 1) +: 24] = case_times[p - 1][23:0];
    end
    return value;
  endfunction

  // every write stays inside the pattern's layout; an accepted pattern
  // fills every copy of every weight with the expected value
  task automatic compare_image(input string name);
    logic [63:0] layout [WORDS];
    int          mismatches;
    int          word;
    int          lane;
    int          address;
    mismatches = 0;
    for (int a = 0; a < WORDS; a++) begin
      layout[a] = '0;
    end
    for (int k = 0; k < BINS; k++) begin
      for (int p = 0; p < PULSES; p++) begin
        for (int r = 0; r < COPIES; r++) begin
          word = (16 * r + k) / LANES;
          lane = (16 * r + k) % LANES;
          address = 12 * word + p;
          layout[address][12 * lane +: 12] = 12'hFFF;
          if (case_accept == 1
              && (image_written[address][12 * lane +: 12] != 12'hFFF
                  || int'($signed(image_low[address][12 * lane +: 12])) != weight_re[k][p]
                  || int'($signed(image_high[address][12 * lane +: 12])) != weight_im[k][p])) begin
            mismatches++;
            if (mismatches <= 5) begin
              fail($sformatf("%s: weight k %0d p %0d copy %0d is %0d %0d, expected %0d %0d", name, k, p, r,
                             $signed(image_low[address][12 * lane +: 12]), $signed(image_high[address][12 * lane +: 12]),
                             weight_re[k][p], weight_im[k][p]));
            end
          end
        end
      end
    end
    for (int a = 0; a < WORDS; a++) begin
      if ((image_written[a] & ~layout[a]) != 64'd0) begin
        fail($sformatf("%s: write outside the pattern at word %0d", name, a));
      end
    end
  endtask

  task automatic run_case(input string directory, input string name);
    load_case({directory, "/solver_", name, ".txt"});
    clear_image();
    pulse_start(packed_times(), case_step[31:0]);

    // a second start while busy and changed registers must change nothing
    repeat (100) @(negedge clk);
    pulse_start(~packed_times(), ~case_step[31:0]);

    // the next run may start in the first cycle in which busy is 0
    wait (!run_active);
    compare_image(name);
    if (last_write > longest_write) begin
      longest_write = last_write;
    end
    if (last_write < 0) begin
      $display("%-16s %-8s no bank write", name, (case_accept == 1) ? "accepted" : "rejected");
    end else begin
      $display("%-16s %-8s last bank write in cycle A+%0d", name, (case_accept == 1) ? "accepted" : "rejected", last_write);
    end
  endtask

  // a core reset in mid-run drops the pattern and ends the run; the next
  // start is taken at the first edge after the reset
  task automatic reset_during_run(input string directory, input string name, input int delay);
    load_case({directory, "/solver_", name, ".txt"});
    pulse_start(packed_times(), case_step[31:0]);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    run_active = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    string directory;
    string names [13];
    names = '{"uniform", "stagger4", "step_zero", "unordered", "full_span", "saturation", "saturation_low", "small_times", "pivot_pass",
              "pivot_fail", "two_times", "zero_times", "near_degenerate"};
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end

    // the reset must fall, or a four-state simulator leaves every flip-flop unknown
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    foreach (names[i]) begin
      run_case(directory, names[i]);
    end

    reset_during_run(directory, "stagger4", 4000);
    run_case(directory, "stagger4");

    if (errors != 0) begin
      $fatal(1, "FAIL solver, %0d lanes, %0d errors", LANES, errors);
    end
    $display("PASS solver, %0d lanes, longest datapath %0d cycles", LANES, longest_write + 1);
    $finish;
  end

endmodule
