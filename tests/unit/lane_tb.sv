// Lane unit testbench

module lane_tb;
  import pdm_pkg::*;

  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [SYM_W-1:0] in_sym = '0;
  logic [MTX_W-1:0] mtx = '0;
  logic [2:0] cpe_half = '0;
  logic [4:0] cpe_weight = '0;
  logic out_valid;
  logic [SYM_W-1:0] out_sym;

  logic [131:0] stimulus [MAX_CYCLES];
  logic [35:0] expected [MAX_CYCLES];
  logic [31:0] settings [4];
  string name;
  string folder;
  int cycles;
  int samples;
  int passed = 0;
  int failed = 0;
  int settled = 0;

  pdm_lane dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_sym(in_sym),
    .mtx(mtx),
    .cpe_half(cpe_half),
    .cpe_weight(cpe_weight),
    .out_valid(out_valid),
    .out_sym(out_sym)
  );

  always #1 clk = !clk;

  // compare one output cycle with the model
  task automatic check(input int index);
    logic want_valid;
    logic [31:0] want_sym;
    want_valid = 1'b0;
    want_sym = '0;
    if (index >= 0 && index < samples) begin
      want_valid = expected[index][32];
      want_sym = expected[index][31:0];
    end
    if (out_valid !== want_valid) begin
      failed++;
      if (failed <= 10)
        $display("lane: %s sample %0d out_valid %b, expected %b", name, index, out_valid, want_valid);
    end else if (want_valid) begin
      if (out_sym === want_sym) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("lane: %s sample %0d out_sym %08h, expected %08h", name, index, out_sym, want_sym);
      end
    end else if (settled >= LANE_LAT && out_sym !== '0) begin
      failed++;
      if (failed <= 10)
        $display("lane: %s sample %0d out_sym %08h on an invalid cycle", name, index, out_sym);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name) || !$value$plusargs("folder=%s", folder)) begin
      $display("lane: +case and +folder are required");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/", name, "_cfg.hex"}, settings);
    $readmemh({folder, "/", name, "_stim.hex"}, stimulus);
    $readmemh({folder, "/", name, "_exp.hex"}, expected);
    cycles = int'(settings[2]);
    samples = int'(settings[3]);
    if (cycles <= 0 || cycles > MAX_CYCLES || samples <= 0 || samples > cycles) begin
      $display("lane: %s has no usable vectors in %s", name, folder);
      $display("0 passed, 1 failed");
      $finish;
    end
    cpe_half = settings[0][2:0];
    cpe_weight = settings[1][4:0];
    $display("lane: %s, N=%0d W=%0d, %0d cycles, latency %0d", name, cpe_half, cpe_weight, cycles, LANE_LAT);

    // reset, then a few idle cycles
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Inputs change at the falling edge, as if a register had taken them at
    // the rising edge before, and the output of that edge is checked there.
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      settled = rst ? 0 : settled + 1;
      check(index - LANE_LAT);
      rst = stimulus[index][130];
      in_valid = stimulus[index][129];
      in_start = stimulus[index][128];
      mtx = stimulus[index][127:32];
      in_sym = stimulus[index][31:0];
      if (index % 512 == 511)
        $display("lane: %s cycle %0d, %0d passed, %0d failed", name, index + 1, passed, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
