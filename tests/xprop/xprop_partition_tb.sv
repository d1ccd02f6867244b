// Four-state control outputs of the partition after reset

`timescale 1ns/1ps

module xprop_partition_tb;

  import pdm_pkg::*;

  localparam realtime PERIOD = 0.714;
  localparam int CYCLES = 4000;
  localparam logic [2:0] INDEX = 3'd2;
  localparam int REPORT = 8;

  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic [DATA_W-1:0]     bus_west_in_data = '0;
  logic                  bus_west_in_valid = 1'b0;
  logic                  bus_west_in_start = 1'b0;
  logic                  bus_west_in_commit = 1'b0;
  logic [DATA_W-1:0]     bus_east_out_data;
  logic                  bus_east_out_valid;
  logic                  bus_east_out_start;
  logic                  bus_east_out_commit;
  logic                  bus_east_out_ovalid;
  logic                  bus_east_out_ocommit;
  logic [MTX_W-1:0]      mtx_west_in = '0;
  logic [MTX_W-1:0]      mtx_west_out;
  logic [MTX_W-1:0]      mtx_east_in = '0;
  logic [MTX_W-1:0]      mtx_east_out;
  logic                  cfg_west_in_valid = 1'b0;
  logic                  cfg_west_in_write = 1'bx;
  logic [ADDR_W-1:0]     cfg_west_in_addr = 'x;
  logic [REG_W-1:0]      cfg_west_in_data = 'x;
  logic                  cfg_east_out_valid;
  logic                  cfg_east_out_write;
  logic [ADDR_W-1:0]     cfg_east_out_addr;
  logic [REG_W-1:0]      cfg_east_out_data;
  logic                  rsp_east_in_valid = 1'b0;
  logic [REG_W-1:0]      rsp_east_in_data = 'x;
  logic                  rsp_west_out_valid;
  logic [REG_W-1:0]      rsp_west_out_data;

  pdm_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .part_index(INDEX),
    .bus_west_in_data(bus_west_in_data),
    .bus_west_in_valid(bus_west_in_valid),
    .bus_west_in_start(bus_west_in_start),
    .bus_west_in_commit(bus_west_in_commit),
    .bus_east_out_data(bus_east_out_data),
    .bus_east_out_valid(bus_east_out_valid),
    .bus_east_out_start(bus_east_out_start),
    .bus_east_out_commit(bus_east_out_commit),
    .bus_east_out_ovalid(bus_east_out_ovalid),
    .bus_east_out_ocommit(bus_east_out_ocommit),
    .mtx_west_in(mtx_west_in),
    .mtx_west_out(mtx_west_out),
    .mtx_east_in(mtx_east_in),
    .mtx_east_out(mtx_east_out),
    .cfg_west_in_valid(cfg_west_in_valid),
    .cfg_west_in_write(cfg_west_in_write),
    .cfg_west_in_addr(cfg_west_in_addr),
    .cfg_west_in_data(cfg_west_in_data),
    .cfg_east_out_valid(cfg_east_out_valid),
    .cfg_east_out_write(cfg_east_out_write),
    .cfg_east_out_addr(cfg_east_out_addr),
    .cfg_east_out_data(cfg_east_out_data),
    .rsp_east_in_valid(rsp_east_in_valid),
    .rsp_east_in_data(rsp_east_in_data),
    .rsp_west_out_valid(rsp_west_out_valid),
    .rsp_west_out_data(rsp_west_out_data),
    .scan_in('0),
    .scan_out()
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // control outputs under check
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"bus_east_out_valid", "bus_east_out_start", "bus_east_out_commit",
                                        "bus_east_out_ovalid", "bus_east_out_ocommit", "cfg_east_out_valid",
                                        "rsp_west_out_valid"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {rsp_west_out_valid, cfg_east_out_valid, bus_east_out_ocommit, bus_east_out_ovalid,
                     bus_east_out_commit, bus_east_out_start, bus_east_out_valid};

  bit checking = 1'b0;
  bit unknown_at_start = 1'b0;
  int unknown [OUTPUTS];
  int chain_unknown;
  int ovalid_cycles;
  int ocommit_cycles;
  int responses;
  int shown;

  function automatic void show(string text);
    if (shown < REPORT) begin
      shown++;
      $display("  %t: %s", $realtime, text);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          show($sformatf("%s is %b", NAMES[index], controls[index]));
        end
      end
      if (cfg_east_out_valid === 1'b1 && $isunknown({cfg_east_out_write, cfg_east_out_addr, cfg_east_out_data})) begin
        chain_unknown++;
        show("an access on the configuration chain has unknown bits");
      end
      if (rsp_west_out_valid === 1'b1 && $isunknown(rsp_west_out_data)) begin
        chain_unknown++;
        show("a response has unknown bits");
      end
      ovalid_cycles += bus_east_out_ovalid === 1'b1;
      ocommit_cycles += bus_east_out_ocommit === 1'b1;
      responses += rsp_west_out_valid === 1'b1;
    end
  end

  // Drive the bus as the input crossbar does: a start every 64 cycles
  // from the reset, unknown data in cycles without symbols, and a commit
  // beside a start once the last one has left, as the register block
  // allows only one in flight.
  localparam int COMMIT_BLOCKS = PART_LAT / BLOCK_LEN + 1;
  int phase = 0;
  int blocks = 0;

  always @(negedge core_clk) begin
    bit valid;
    valid = core_rst_n && $urandom_range(9) != 0;
    if (!core_rst_n) begin
      phase <= 0;
      blocks <= 0;
      bus_west_in_start <= 1'b0;
      bus_west_in_commit <= 1'b0;
    end else begin
      phase <= (phase + 1) % BLOCK_LEN;
      if (phase == BLOCK_LEN - 1) begin
        blocks <= blocks + 1;
      end
      bus_west_in_start <= phase == 0;
      bus_west_in_commit <= phase == 0 && blocks % COMMIT_BLOCKS == COMMIT_BLOCKS - 1;
    end
    bus_west_in_valid <= valid;
    for (int word = 0; word < DATA_W / 32; word++) begin
      bus_west_in_data[32*word +: 32] <= valid ? $urandom : 32'bx;
    end
  end

  // neighbors' matrices, a new one every block
  always @(negedge core_clk) begin
    if (phase == 0) begin
      for (int word = 0; word < MTX_W / 32; word++) begin
        mtx_west_in[32*word +: 32] <= $urandom;
        mtx_east_in[32*word +: 32] <= $urandom;
      end
    end
  end

  // Send one access down the chain every 40 cycles, mostly to the
  // partition's own region, and a response from the east now and then.
  // Their fields are unknown while they are not valid.
  always @(negedge core_clk) begin
    cfg_west_in_valid <= 1'b0;
    cfg_west_in_write <= 1'bx;
    cfg_west_in_addr <= 'x;
    cfg_west_in_data <= 'x;
    rsp_east_in_valid <= 1'b0;
    rsp_east_in_data <= 'x;
    if (core_rst_n && $urandom_range(39) == 0) begin
      cfg_west_in_valid <= 1'b1;
      cfg_west_in_write <= $urandom_range(1);
      cfg_west_in_addr <= {$urandom_range(3) == 0 ? 4'($urandom_range(15)) : 4'(INDEX) + 4'd1, 8'($urandom_range(4))};
      cfg_west_in_data <= $urandom & 32'h0000_1F0F;
    end
    if (core_rst_n && $urandom_range(29) == 0) begin
      rsp_east_in_valid <= 1'b1;
      rsp_east_in_data <= $urandom;
    end
  end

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

    // power on from the unknown state, four cycles of reset
    @(negedge core_clk);
    unknown_at_start = $isunknown(controls);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: reset released at %t, checking from here", $realtime);

    // reset again in mid-traffic
    repeat (CYCLES / 2) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xprop: second reset done at %t", $realtime);
    repeat (CYCLES / 2) @(negedge core_clk);

    judge("start", unknown_at_start, "control outputs are unknown before the reset");
    for (int index = 0; index < OUTPUTS; index++) begin
      judge(NAMES[index], unknown[index] == 0, $sformatf("%0d cycles with an unknown value", unknown[index]));
    end
    judge("chain data", chain_unknown == 0, $sformatf("%0d valid accesses or responses with unknown bits", chain_unknown));
    judge("traffic", ovalid_cycles > 1000 && ocommit_cycles > 0 && responses > 0,
          $sformatf("%0d cycles of output symbols, %0d output commits, %0d responses", ovalid_cycles, ocommit_cycles, responses));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
