// Four-state outputs of the top after reset

`timescale 1ns/1ps

module xprop_top_tb;

  import pdm_pkg::*;

  localparam realtime CORE_PERIOD = 0.714;
  localparam realtime REG_PERIOD = 5.0;
  localparam int CORE_CYCLES = 6000;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPORT = 8;

  logic                  core_clk = 1'b0;
  logic                  reg_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  reg_rst_n = 1'b0;
  logic [DATA_W-1:0]     chn_data = '0;
  logic                  chn_valid = 1'b0;
  logic [DATA_W-1:0]     dmp_data;
  logic [SLOTS-1:0]      dmp_valid;
  logic                  csr_req = 1'b0;
  logic                  csr_write = 1'bx;
  logic [ADDR_W-1:0]     csr_addr = 'x;
  logic [REG_W-1:0]      csr_wdata = 'x;
  logic                  csr_ack;
  logic [REG_W-1:0]      csr_rdata;

  pdm_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .chn_data(chn_data),
    .chn_valid(chn_valid),
    .dmp_data(dmp_data),
    .dmp_valid(dmp_valid),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clocks, asynchronous to each other
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // The checks start once both resets have been applied and released.
  bit checking = 1'b0;
  bit unknown_at_start = 1'b0;
  int ack_unknown;
  int rdata_unknown;
  int valid_unknown;
  int data_unknown;
  int data_not_zero;
  int valid_cycles;
  int shown;

  function automatic void show(string text);
    if (shown < REPORT) begin
      shown++;
      $display("  %t: %s", $realtime, text);
    end
  endfunction

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(csr_ack)) begin
        ack_unknown++;
        show($sformatf("csr_ack is %b", csr_ack));
      end
      if ($isunknown(csr_rdata)) begin
        rdata_unknown++;
        show($sformatf("csr_rdata is %h", csr_rdata));
      end
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(dmp_valid)) begin
        valid_unknown++;
        show($sformatf("dmp_valid is %b", dmp_valid));
      end
      if ($isunknown(dmp_data)) begin
        data_unknown++;
        show($sformatf("dmp_data has unknown bits under dmp_valid %b", dmp_valid));
      end
      for (int output_index = 0; output_index < SLOTS; output_index++) begin
        if (dmp_valid[output_index] === 1'b0 && dmp_data[SYM_W*output_index +: SYM_W] !== '0) begin
          data_not_zero++;
          show($sformatf("dmp_data[%0d] is %h while not valid", output_index, dmp_data[SYM_W*output_index +: SYM_W]));
        end
      end
      if (dmp_valid !== '0) begin
        valid_cycles++;
      end
    end
  end

  // Send mostly valid traffic. The data of a cycle without symbols is
  // unknown, so none of it may reach an output.
  always @(negedge core_clk) begin
    bit valid;
    valid = $urandom_range(9) != 0;
    chn_valid <= valid;
    for (int word = 0; word < DATA_W / 32; word++) begin
      chn_data[32*word +: 32] <= valid ? $urandom : 32'bx;
    end
  end

  // Make register accesses one at a time, dropped by a reg_clk reset. The
  // address, data and direction are unknown while no request is raised.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } access_t;

  access_t accesses [$];
  int      next_access = 0;
  int      completed = 0;
  int      unanswered = 0;

  task automatic idle_port();
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
  endtask

  task automatic access(input access_t item);
    int waited;
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    csr_write = item.write;
    csr_addr = item.addr;
    csr_wdata = item.write ? item.data : 'x;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        idle_port();
        return;
      end
      if (waited > ACCESS_LIMIT) begin
        unanswered++;
        show($sformatf("no csr_ack for %s of %03h", item.write ? "write" : "read", item.addr));
        idle_port();
        return;
      end
    end
    idle_port();
    while (csr_ack === 1'b1 && reg_rst_n) begin
      @(negedge reg_clk);
    end
    completed++;
  endtask

  initial begin
    // write every register, swap and commit the maps, then read back
    accesses.push_back('{1'b0, 12'h000, 32'h0});
    accesses.push_back('{1'b1, 12'h001, 32'h0123_4567});
    accesses.push_back('{1'b1, 12'h002, 32'h0000_89AB});
    accesses.push_back('{1'b1, 12'hF01, 32'h6745_2301});
    accesses.push_back('{1'b1, 12'hF02, 32'h0000_AB89});
    accesses.push_back('{1'b1, 12'h003, 32'h1});
    for (int part = 1; part <= PARTS; part++) begin
      accesses.push_back('{1'b1, 12'(part << 8), 32'(part % 5)});
      accesses.push_back('{1'b1, 12'(part << 8) + 12'h1, 32'(part % 3)});
      accesses.push_back('{1'b1, 12'(part << 8) + 12'h2, 32'h0000_0C03});
      accesses.push_back('{1'b1, 12'(part << 8) + 12'h3, 32'h0000_1002});
    end
    for (int register = 0; register < 6; register++) begin
      accesses.push_back('{1'b0, 12'(register), 32'h0});
      accesses.push_back('{1'b0, 12'hF00 + 12'(register), 32'h0});
    end
    for (int part = 1; part <= PARTS; part++) begin
      for (int register = 0; register < 5; register++) begin
        accesses.push_back('{1'b0, 12'(part << 8) + 12'(register), 32'h0});
      end
    end
    accesses.push_back('{1'b0, 12'h7A5, 32'h0});
    accesses.push_back('{1'b1, 12'h7A5, 32'hFFFF_FFFF});
  end

  task automatic run_accesses(int count);
    repeat (count) begin
      access(accesses[next_access % accesses.size()]);
      next_access++;
    end
  endtask

  // Hold a reset for four cycles of its clock, the shortest that the
  // specification allows.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  int passed = 0;
  int failed = 0;

  function automatic void judge(string name, bit good, string detail);
    if (good) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power on from the unknown state with both resets low
    @(negedge core_clk);
    unknown_at_start = $isunknown({csr_ack, csr_rdata, dmp_valid, dmp_data});
    fork
      begin
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("xprop: both resets released at %t, checking from here", $realtime);

    run_accesses(20);
    $display("xprop: %0d accesses done at %t", completed, $realtime);

    // reset core_clk alone in mid-access, then access right after it
    fork
      run_accesses(2);
      begin
        repeat (3) @(negedge reg_clk);
        pulse_core_reset();
      end
    join
    $display("xprop: core_clk reset done at %t", $realtime);
    run_accesses(10);

    // reset reg_clk alone in mid-access
    fork
      run_accesses(1);
      begin
        repeat (2) @(negedge reg_clk);
        pulse_reg_reset();
      end
    join
    $display("xprop: reg_clk reset done at %t", $realtime);
    run_accesses(40);

    // let the traffic run out the latency
    while ($realtime < CORE_CYCLES * CORE_PERIOD) begin
      @(negedge core_clk);
    end

    judge("start", unknown_at_start, "outputs are unknown before the resets");
    judge("csr_ack", ack_unknown == 0, $sformatf("%0d reg_clk cycles with an unknown value", ack_unknown));
    judge("csr_rdata", rdata_unknown == 0, $sformatf("%0d reg_clk cycles with unknown bits", rdata_unknown));
    judge("dmp_valid", valid_unknown == 0, $sformatf("%0d core_clk cycles with unknown bits", valid_unknown));
    judge("dmp_data", data_unknown == 0 && data_not_zero == 0,
          $sformatf("%0d core_clk cycles with unknown bits, %0d outputs not zero while not valid", data_unknown, data_not_zero));
    judge("register port", unanswered == 0 && completed >= 60,
          $sformatf("%0d accesses completed, %0d not acknowledged", completed, unanswered));
    judge("traffic", valid_cycles > 1000, $sformatf("%0d core_clk cycles with a valid output", valid_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
