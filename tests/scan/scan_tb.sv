// Scan shift and capture at the top

`timescale 1ns/10ps

module scan_tb;

  `include "chains.svh"

  // Every chain is checked at scan_out for this many bits beyond its own length.
  localparam int EXTRA = 64;
  localparam realtime PERIOD = 10.0;
  localparam int REPORT = 8;

  logic          core_clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          reg_rst_n = 1'b1;
  logic [383:0]  chn_data;
  logic          chn_valid;
  wire  [383:0]  dmp_data;
  wire  [11:0]   dmp_valid;
  logic          csr_req;
  logic          csr_write;
  logic [11:0]   csr_addr;
  logic [31:0]   csr_wdata;
  wire           csr_ack;
  wire  [31:0]   csr_rdata;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain tables from the netlists
  logic [15:0] flop_info [FLOPS];
  logic        flop_d [FLOPS];
  logic        flop_qn [FLOPS];
  logic        gate_enable [GATES];
  logic        before_qn [FLOPS];
  logic        before_si [FLOPS];
  logic        before_d [FLOPS];
  logic        captured [FLOPS];
  string       table_dir;

  `include "probes.svh"

  // patterns, one bit a cycle for each chain
  bit          first_load [CHAINS][];
  bit          second_load [CHAINS][];
  int          edges;
  int          longest;
  int          passed;
  int          failed;

  function automatic bit link_inverts(int index);
    return flop_info[index][0];
  endfunction

  function automatic bit load_parity(int index);
    return flop_info[index][1];
  endfunction

  function automatic bit unload_parity(int index);
    return flop_info[index][2];
  endfunction

  function automatic int gate_of(int index);
    return flop_info[index][15:8];
  endfunction

  // Name a flop from the chain listing, for reports only
  function automatic string flop_name(int index);
    int file;
    string line;
    file = $fopen({table_dir, "/flops.txt"}, "r");
    for (int line_number = 0; line_number <= index && !$feof(file); line_number++) begin
      void'($fgets(line, file));
    end
    $fclose(file);
    return line.substr(0, line.len() - 2);
  endfunction

  function automatic void judge(string name, int errors, string detail);
    if (errors == 0) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, %s", name, errors, detail);
    end
  endfunction

  // Raise both clocks together and lower them half a period later
  task automatic clock_edge();
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    reg_clk = 1'b0;
    edges++;
  endtask

  // Shift one pattern in while the chains' contents come out. Before
  // each edge, chain i shows the bit of position length - 1 - cycle, then
  // the pattern from its own length on.
  task automatic shift(string name, ref bit pattern [CHAINS][], input bit known_content, output int errors);
    int shown;
    logic expected;
    errors = 0;
    shown = 0;
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ CHAIN_PARITY[chain];
        end else if (known_content) begin
          int index;
          index = CHAIN_START[chain] + length - 1 - cycle;
          expected = captured[index] ^ unload_parity(index);
        end else begin
          expected = 1'bx;
        end
        if (scan_out[chain] !== expected) begin
          errors++;
          if (shown < REPORT) begin
            shown++;
            $display("  %s: chain %0d after %0d edges shows %b, expected %b", name, chain, cycle, scan_out[chain], expected);
          end
        end
        if (cycle < longest + EXTRA) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #(PERIOD / 4);
      if (cycle < longest + EXTRA) begin
        clock_edge();
      end
      if (cycle % 1000 == 0) begin
        $display("  %s: %0d of %0d cycles, %0d errors", name, cycle, longest + EXTRA, errors);
      end
    end
  endtask

  // Compare every flop with the bit that a pattern put there
  task automatic check_content(string name, ref bit pattern [CHAINS][], output int errors);
    int shown;
    errors = 0;
    shown = 0;
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int index;
        logic expected;
        index = CHAIN_START[chain] + position;
        expected = pattern[chain][longest + EXTRA - 1 - position] ^ load_parity(index);
        if (flop_qn[index] !== expected) begin
          errors++;
          if (shown < REPORT) begin
            shown++;
            $display("  %s: %s (chain %0d position %0d) holds %b, expected %b", name, flop_name(index), chain, position, flop_qn[index], expected);
          end
        end
      end
    end
  endtask

  // Drop scan_en for one edge. A flop captures the complement of D on
  // QN, or holds where its clock gate is closed. A flop that took SI
  // instead has shifted.
  task automatic capture(output int errors, output int shifted, output int telling, output int held, output int unknown);
    int shown;
    errors = 0;
    shifted = 0;
    telling = 0;
    held = 0;
    unknown = 0;
    shown = 0;
    #(PERIOD / 4);
    scan_en = 1'b0;
    #(PERIOD / 8);
    sample_flops();
    sample_gates();
    for (int index = 0; index < FLOPS; index++) begin
      int position;
      int chain;
      logic gate;
      before_qn[index] = flop_qn[index];
      before_d[index] = flop_d[index];
      chain = 0;
      while (chain + 1 < CHAINS && CHAIN_START[chain + 1] <= index) begin
        chain++;
      end
      position = index - CHAIN_START[chain];
      if (position == 0) begin
        before_si[index] = scan_in[chain] ^ link_inverts(index);
      end else begin
        before_si[index] = flop_qn[index - 1] ^ link_inverts(index);
      end
      gate = gate_of(index) == 0 ? 1'b1 : gate_enable[gate_of(index) - 1];
      if (gate === 1'b1) begin
        captured[index] = ~flop_d[index];
      end else if (gate === 1'b0) begin
        captured[index] = flop_qn[index];
        held++;
      end else begin
        captured[index] = (~flop_d[index] === flop_qn[index]) ? flop_qn[index] : 1'bx;
      end
      if (captured[index] === 1'bx) begin
        unknown++;
      end
      if (gate === 1'b1 && flop_d[index] !== before_si[index]) begin
        telling++;
      end
    end
    #(PERIOD / 8);
    clock_edge();
    sample_flops();
    for (int index = 0; index < FLOPS; index++) begin
      if (flop_qn[index] !== captured[index]) begin
        errors++;
        if (flop_qn[index] === ~before_si[index]) begin
          shifted++;
        end
        if (shown < REPORT) begin
          shown++;
          $display("  capture: %s holds %b, expected %b (D %b, SI %b, before %b)", flop_name(index), flop_qn[index],
                   captured[index], before_d[index], before_si[index], before_qn[index]);
        end
      end
    end
    scan_en = 1'b1;
  endtask

  initial begin
    int errors;
    int shifted;
    int telling;
    int held;
    int unknown;

    if (!$value$plusargs("tables=%s", table_dir)) begin
      table_dir = ".";
    end
    $readmemh({table_dir, "/flops.hex"}, flop_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    $display("scan: %0d chains of %0d flops at most, %0d flops", CHAINS, longest, FLOPS);

    // fix the functional inputs and the memory contents for the capture
    chn_data = {12{$urandom}};
    chn_valid = 1'b1;
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = $urandom;
    csr_wdata = $urandom;
    fill_memories();

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_load[chain] = new[longest + EXTRA];
      second_load[chain] = new[longest + EXTRA];
      for (int bit_index = 0; bit_index < longest + EXTRA; bit_index++) begin
        first_load[chain][bit_index] = $urandom_range(1);
        second_load[chain][bit_index] = $urandom_range(1);
      end
    end

    // load from the unknown state
    shift("load", first_load, 1'b0, errors);
    judge("shift", errors, $sformatf("every chain unknown for its length, then %0d or more pattern bits", EXTRA));
    check_content("load", first_load, errors);
    judge("load", errors, "every flop holds its bit of the first pattern");

    // Capture on one edge. Unless an eighth of the flops see another
    // value on D than on SI, the capture cannot be told from a shift.
    capture(errors, shifted, telling, held, unknown);
    if (telling < FLOPS / 8) begin
      errors++;
    end
    judge("capture", errors, $sformatf("%0d flops shifted, %0d where a shift differs from a capture, %0d held by a clock gate, %0d unknown",
                                       shifted, telling, held, unknown));

    // unload the capture while the second pattern goes in
    shift("unload", second_load, 1'b1, errors);
    judge("unload", errors, "every chain gives its captured bits, then the second pattern");
    check_content("reload", second_load, errors);
    judge("reload", errors, "every flop holds its bit of the second pattern");

    $display("scan: %0d edges", edges);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
