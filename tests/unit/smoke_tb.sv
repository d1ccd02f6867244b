// Top-level smoke bench

`timescale 1ps/1ps

module smoke_tb;
  import pdm_pkg::*;

  localparam int CORE_HALF = 357;
  localparam int REG_HALF = 2500;
  localparam int USED_SLOTS = PARTS * LANES;
  localparam int HISTORY = 65536;
  localparam int ACK_TIMEOUT = 2000;

  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic [DATA_W-1:0]      chn_data = '0;
  logic                   chn_valid = 1'b0;
  logic [DATA_W-1:0]      dmp_data;
  logic [SLOTS-1:0]       dmp_valid;
  logic                   csr_req = 1'b0;
  logic                   csr_write = 1'b0;
  logic [ADDR_W-1:0]      csr_addr = '0;
  logic [REG_W-1:0]       csr_wdata = '0;
  logic                   csr_ack;
  logic [REG_W-1:0]       csr_rdata;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pdm_top dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;

  // start reg_clk out of phase with core_clk
  initial begin
    #1234;
    forever #(REG_HALF) reg_clk = !reg_clk;
  end

  int passed = 0;
  int failed = 0;
  bit check_data = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  // model the channelizer and check the outputs

  int  edge_count = 0;
  bit  sample_ok [HISTORY];
  int  block0_edge = HISTORY;
  int  last_fall = -HISTORY;
  int  first_valid_edge = -1;
  int  expected_first_valid = -1;
  int  output_errors = 0;
  int  output_checks = 0;
  int  cur_in [SLOTS];
  int  cur_out [SLOTS];
  int  new_in [SLOTS];
  int  new_out [SLOTS];
  bit  switch_pending = 1'b0;
  bit  maps_reset_pending = 1'b0;
  int  switch_edge = -1;

  // record what each edge samples
  always @(posedge core_clk) begin
    edge_count++;
    sample_ok[edge_count % HISTORY] = chn_valid && core_rst_n && edge_count >= block0_edge;
  end

  function automatic bit block_start(input int sample);
    return sample >= block0_edge && ((sample - block0_edge) % BLOCK_LEN) == 0;
  endfunction

  function automatic bit input_valid(input int sample);
    if (block_start(sample)) begin
      return 1'b1;
    end
    return ((sample * 7) % 11) != 3;
  endfunction

  function automatic logic [SYM_W-1:0] symbol_of(input int subcarrier, input int sample);
    return {4'(subcarrier), 28'(sample)};
  endfunction

  // compare the outputs of a sample with one pair of maps
  function automatic bit outputs_match(input int sample, input bit any_valid, input int in_map [SLOTS],
                                       input int out_map [SLOTS]);
    for (int out = 0; out < SLOTS; out++) begin
      bit mapped;
      bit expect_valid;
      logic [SYM_W-1:0] expect_data;
      logic [SYM_W-1:0] got_data;
      mapped = out_map[out] < USED_SLOTS;
      expect_valid = any_valid && mapped;
      expect_data = '0;
      if (expect_valid && in_map[out_map[out]] < SLOTS) begin
        expect_data = symbol_of(in_map[out_map[out]], sample);
      end
      got_data = dmp_data[SYM_W*out +: SYM_W];
      if (dmp_valid[out] !== expect_valid) begin
        return 1'b0;
      end
      if (!dmp_valid[out] && got_data !== '0) begin
        return 1'b0;
      end
      if (check_data && got_data !== expect_data) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    int next;
    int sample;
    bit any_valid;

    // drive the sample for the next edge
    next = edge_count + 1;
    chn_valid <= input_valid(next);
    for (int sub = 0; sub < SLOTS; sub++) begin
      chn_data[SYM_W*sub +: SYM_W] <= symbol_of(sub, next);
    end

    // check what the last edge put out
    sample = edge_count - TOTAL_LAT;
    any_valid = sample > 0 && sample_ok[sample % HISTORY];
    if (edge_count >= last_fall + 10 && sample < last_fall) begin
      any_valid = 1'b0;
    end
    // restore the reset maps once the reset reaches the outputs
    if (maps_reset_pending && edge_count >= last_fall + 10) begin
      reset_maps();
      maps_reset_pending = 1'b0;
    end
    if (edge_count > 4) begin
      output_checks++;
      if (|dmp_valid && first_valid_edge < 0 && edge_count >= last_fall + 10) begin
        first_valid_edge = edge_count;
      end
      if (switch_pending && block_start(sample) && sample > switch_edge
          && outputs_match(sample, any_valid, new_in, new_out)) begin
        cur_in = new_in;
        cur_out = new_out;
        switch_pending = 1'b0;
        $display("[%0t] maps switched at the output of sample %0d", $time, sample);
      end else if (!outputs_match(sample, any_valid, cur_in, cur_out)) begin
        output_errors++;
        if (output_errors <= 5) begin
          $display("[%0t] output mismatch at edge %0d (sample %0d): valid %b", $time, edge_count,
                   sample, dmp_valid);
        end
      end
    end
  end

  // access the register port

  task automatic csr_access(input bit write, input logic [ADDR_W-1:0] addr, input logic [REG_W-1:0] wdata,
                            output logic [REG_W-1:0] rdata, output int cycles);
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    cycles = 0;
    while (csr_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    rdata = csr_rdata;
    if (cycles >= ACK_TIMEOUT) begin
      $display("[%0t] no acknowledge for address %h", $time, addr);
      failed++;
    end
    csr_req = 1'b0;
    while (csr_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    if (csr_rdata !== '0) begin
      $display("[%0t] csr_rdata not zero after the acknowledge", $time);
      failed++;
    end
  endtask

  task automatic write_reg(input logic [ADDR_W-1:0] addr, input logic [REG_W-1:0] data);
    logic [REG_W-1:0] unused;
    int cycles;
    csr_access(1'b1, addr, data, unused, cycles);
  endtask

  task automatic expect_reg(input logic [ADDR_W-1:0] addr, input logic [REG_W-1:0] expected, input string name);
    logic [REG_W-1:0] data;
    int cycles;
    csr_access(1'b0, addr, '0, data, cycles);
    check(data === expected, $sformatf("read %s (0x%h) = 0x%h, expected 0x%h, %0d reg_clk cycles",
                                       name, addr, data, expected, cycles));
  endtask

  function automatic logic [REG_W-1:0] map_word(input int map [SLOTS], input int first, input int count);
    logic [REG_W-1:0] word;
    word = '0;
    for (int i = 0; i < count; i++) begin
      word[4*i +: 4] = 4'(map[first+i]);
    end
    return word;
  endfunction

  task automatic reset_maps();
    for (int i = 0; i < SLOTS; i++) begin
      cur_in[i] = i;
      cur_out[i] = i;
    end
    switch_pending = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    block0_edge = edge_count + 1 + RST_BLOCK0;
    expected_first_valid = block0_edge + TOTAL_LAT;
    first_valid_edge = -1;
    $display("[%0t] core reset released, e0 = edge %0d, block 0 at edge %0d", $time, edge_count + 1, block0_edge);
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    last_fall = edge_count + 1;
    block0_edge = HISTORY;
    maps_reset_pending = 1'b1;
    $display("[%0t] core reset asserted at edge %0d", $time, last_fall);
  endtask

  task automatic partition_registers(input int part);
    logic [ADDR_W-1:0] base;
    base = ADDR_W'((part + 1) << 8);
    expect_reg(base | 12'h000, 32'd4, $sformatf("TRK_STEP of partition %0d", part));
    expect_reg(base | 12'h001, 32'd0, $sformatf("MTX_SEL of partition %0d", part));
    expect_reg(base | 12'h002, 32'h0000_0804, $sformatf("CPE_LANE0 of partition %0d", part));
    write_reg(base | 12'h000, 32'hFFFF_FFF0 | 32'(part + 2));
    write_reg(base | 12'h001, 32'd2);
    write_reg(base | 12'h002, 32'h0000_1F03);
    write_reg(base | 12'h003, 32'h0000_0A05);
    write_reg(base | 12'h010, 32'h1234_5678);
    expect_reg(base | 12'h000, 32'(part + 2), $sformatf("TRK_STEP of partition %0d after write", part));
    expect_reg(base | 12'h001, 32'd2, $sformatf("MTX_SEL of partition %0d after write", part));
    expect_reg(base | 12'h002, 32'h0000_1F03, $sformatf("CPE_LANE0 of partition %0d after write", part));
    expect_reg(base | 12'h003, LANES > 1 ? 32'h0000_0A05 : 32'h0, $sformatf("CPE_LANE1 of partition %0d", part));
    expect_reg(base | 12'h010, 32'h0, $sformatf("unmapped register of partition %0d", part));
  endtask

  logic [REG_W-1:0] read_data;
  int               access_cycles;
  time              commit_start;
  int               extra_acks = 0;

  initial begin
    reset_maps();
    if ($test$plusargs("check_data")) begin
      check_data = 1'b1;
    end
    $display("smoke: LANES = %0d, PART_LAT = %0d, TOTAL_LAT = %0d, data checked %0d", LANES, PART_LAT,
             TOTAL_LAT, check_data);

    // reset both domains
    repeat (10) @(negedge core_clk);
    last_fall = 1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_core_reset();

    // read and write the west registers
    $display("smoke: west registers");
    expect_reg(12'h000, ID_VALUE, "ID");
    expect_reg(12'h001, 32'h7654_3210, "IN_MAP_LO");
    expect_reg(12'h002, 32'h0000_BA98, "IN_MAP_HI");
    expect_reg(12'h003, 32'h0, "COMMIT");
    expect_reg(12'h006, 32'h0, "unmapped west register");
    expect_reg(12'h800, 32'h0, "unmapped region");

    for (int i = 0; i < SLOTS; i++) begin
      new_in[i] = SLOTS - 1 - i;
      new_out[i] = (i + 5) % SLOTS;
    end
    new_in[3] = 12;
    new_out[11] = 14;
    write_reg(12'h001, map_word(new_in, 0, 8));
    write_reg(12'h002, 32'hFFFF_0000 | map_word(new_in, 8, 4));
    expect_reg(12'h001, map_word(new_in, 0, 8), "IN_MAP_LO after write");
    expect_reg(12'h002, map_word(new_in, 8, 4), "IN_MAP_HI after write");
    expect_reg(12'h004, 32'h7654_3210, "IN_ACTIVE_LO before commit");

    // read and write the east end
    $display("smoke: east registers");
    expect_reg(12'hF01, 32'h7654_3210, "OUT_MAP_LO");
    write_reg(12'hF01, map_word(new_out, 0, 8));
    write_reg(12'hF02, map_word(new_out, 8, 4));
    expect_reg(12'hF01, map_word(new_out, 0, 8), "OUT_MAP_LO after write");
    expect_reg(12'hF02, map_word(new_out, 8, 4), "OUT_MAP_HI after write");
    expect_reg(12'hF05, 32'h0000_BA98, "OUT_ACTIVE_HI before commit");
    expect_reg(12'hF07, 32'h0, "unmapped east register");

    // test the partitions at both ends
    $display("smoke: partition registers");
    partition_registers(0);
    partition_registers(PARTS - 1);
    expect_reg(12'h200, 32'd4, "TRK_STEP of partition 1 untouched");

    // check traffic under the reset maps
    wait (edge_count > expected_first_valid + 4 * BLOCK_LEN);
    check(first_valid_edge == expected_first_valid,
          $sformatf("first output valid at edge %0d, expected %0d (TOTAL_LAT after block 0)",
                    first_valid_edge, expected_first_valid));
    check(output_errors == 0, $sformatf("outputs under the reset maps, %0d edges, %0d errors",
                                        output_checks, output_errors));

    // commit in traffic
    $display("smoke: commit");
    switch_edge = edge_count;
    switch_pending = 1'b1;
    commit_start = $time;
    csr_access(1'b1, 12'h003, 32'h1, read_data, access_cycles);
    check(!switch_pending, $sformatf("COMMIT acknowledged after the output switch, %0d reg_clk cycles (%0t ps)",
                                     access_cycles, $time - commit_start));
    check(access_cycles * 2 * REG_HALF > TOTAL_LAT * 2 * CORE_HALF,
          "COMMIT acknowledge waits for the symbols in flight");
    expect_reg(12'h004, map_word(new_in, 0, 8), "IN_ACTIVE_LO after commit");
    expect_reg(12'h005, map_word(new_in, 8, 4), "IN_ACTIVE_HI after commit");
    expect_reg(12'hF04, map_word(new_out, 0, 8), "OUT_ACTIVE_LO after commit");
    expect_reg(12'hF05, map_word(new_out, 8, 4), "OUT_ACTIVE_HI after commit");
    repeat (3 * BLOCK_LEN) @(negedge core_clk);
    check(output_errors == 0, $sformatf("outputs across the commit, %0d edges, %0d errors",
                                        output_checks, output_errors));

    // reset the register port alone, then access it at once
    $display("smoke: reg_clk reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check(csr_ack === 1'b0 && csr_rdata === '0, "register port idle after its reset");
    expect_reg(12'h005, map_word(new_in, 8, 4), "IN_ACTIVE_HI after the reg_clk reset");
    expect_reg(12'h102, 32'h0000_1F03, "CPE_LANE0 of partition 0 after the reg_clk reset");

    // reset the core alone in traffic
    $display("smoke: core_clk reset");
    assert_core_reset();
    repeat (4) @(negedge core_clk);
    release_core_reset();
    expect_reg(12'h001, 32'h7654_3210, "IN_MAP_LO after the core_clk reset");
    expect_reg(12'hF02, 32'h0000_BA98, "OUT_MAP_HI after the core_clk reset");
    expect_reg(12'h601, 32'h0, "MTX_SEL of partition 5 after the core_clk reset");
    wait (edge_count > expected_first_valid + 2 * BLOCK_LEN);
    check(first_valid_edge == expected_first_valid,
          $sformatf("first output valid after the core reset at edge %0d, expected %0d",
                    first_valid_edge, expected_first_valid));
    check(output_errors == 0, $sformatf("outputs across the core reset, %0d edges, %0d errors",
                                        output_checks, output_errors));

    // reset the core while an acknowledged request is still held
    $display("smoke: core_clk reset under a held acknowledge");
    @(negedge reg_clk);
    csr_write = 1'b0;
    csr_addr = 12'h000;
    csr_req = 1'b1;
    wait (csr_ack === 1'b1);
    assert_core_reset();
    repeat (4) @(negedge core_clk);
    release_core_reset();
    wait (csr_ack === 1'b0);
    repeat (40) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        extra_acks++;
      end
    end
    csr_req = 1'b0;
    check(extra_acks == 0, "held request not taken again after the core reset");
    expect_reg(12'h000, ID_VALUE, "ID after the held request");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("smoke: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
