// Tracker and matrix unit testbench

module tracker_tb;
  import pdm_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_FORCES = 16;
  localparam int TAIL_CYCLES = MTX_LAT + 80;
  localparam logic [95:0] IDENTITY = {12'd0, 12'(COEF_ONE), 48'd0, 12'd0, 12'(COEF_ONE)};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid;
  logic in_start;
  logic [31:0] in_sym;
  logic [3:0] step_exp;
  logic snap_valid;
  logic signed [17:0] snap_n1;
  logic signed [17:0] snap_n2;
  logic signed [17:0] snap_n3;
  logic [95:0] mtx;

  logic direct_valid;
  logic signed [17:0] direct_n1;
  logic signed [17:0] direct_n2;
  logic signed [17:0] direct_n3;
  logic [95:0] direct_mtx;

  // case files
  logic [39:0] stimulus [MAX_CYCLES];
  logic [53:0] snap_expected [MAX_BLOCKS];
  logic [95:0] mtx_expected [MAX_BLOCKS];
  logic [53:0] direct_normals [MAX_BLOCKS];
  logic [95:0] direct_expected [MAX_BLOCKS];
  logic [79:0] forces [MAX_FORCES];
  logic [31:0] info [8];

  string case_name;
  int cycles;
  int blocks;
  int direct_count;
  int force_count;
  int passed = 0;
  int failed = 0;

  // edge bookkeeping, counted from the edge that drives the first stimulus
  int edge_count = -1;
  int snap_edge [MAX_BLOCKS];
  int direct_edge [MAX_BLOCKS];

  always #5 clk = ~clk;

  pdm_stokes_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_sym(in_sym),
    .step_exp(step_exp),
    .snap_valid(snap_valid),
    .snap_n1(snap_n1),
    .snap_n2(snap_n2),
    .snap_n3(snap_n3)
  );

  pdm_matrix_unit u_matrix (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .snap_valid(snap_valid),
    .snap_n1(snap_n1),
    .snap_n2(snap_n2),
    .snap_n3(snap_n3),
    .mtx(mtx)
  );

  pdm_matrix_unit u_direct (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .snap_valid(direct_valid),
    .snap_n1(direct_n1),
    .snap_n2(direct_n2),
    .snap_n3(direct_n3),
    .mtx(direct_mtx)
  );

  task automatic report(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s %s", case_name, what);
    end else begin
      failed++;
      $display("FAIL %s %s", case_name, what);
    end
  endtask

  // read the case
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case given");
      $finish;
    end
    $readmemh({case_name, "_info.hex"}, info);
    cycles = int'(info[0]);
    blocks = int'(info[1]);
    direct_count = int'(info[2]);
    force_count = int'(info[3]);
    if (cycles > 0) begin
      $readmemh({case_name, "_stim.hex"}, stimulus, 0, cycles - 1);
    end
    if (blocks > 0) begin
      $readmemh({case_name, "_snap.hex"}, snap_expected, 0, blocks - 1);
      $readmemh({case_name, "_mtx.hex"}, mtx_expected, 0, blocks - 1);
    end
    if (direct_count > 0) begin
      $readmemh({case_name, "_normals.hex"}, direct_normals, 0, direct_count - 1);
      $readmemh({case_name, "_direct.hex"}, direct_expected, 0, direct_count - 1);
    end
    if (force_count > 0) begin
      $readmemh({case_name, "_force.hex"}, forces, 0, force_count - 1);
    end
    $display("case %s: %0d cycles, %0d blocks, %0d direct normals, %0d forces", case_name, cycles, blocks, direct_count, force_count);
  end

  // drive reset with traffic running, then the stimulus
  initial begin
    int start_index;
    int snap_count;
    in_valid = 1'b1;
    in_start = 1'b0;
    in_sym = 32'h3C14_EC3C;
    step_exp = 4'd0;
    direct_valid = 1'b0;
    direct_n1 = '0;
    direct_n2 = '0;
    direct_n3 = '0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      #1;
      in_start = (i % 8 == 5);
      in_sym = $urandom();
    end

    // find the snapshot edges, one at every start but the first
    start_index = 0;
    snap_count = 0;
    for (int j = 0; j < cycles; j++) begin
      if (stimulus[j][36]) begin
        if (start_index > 0 && snap_count < MAX_BLOCKS) begin
          snap_edge[snap_count] = j + TRK_SNAP_LAT;
          snap_count++;
        end
        start_index++;
      end
    end
    if (snap_count != blocks) begin
      report(1'b0, $sformatf("stimulus has %0d snapshots, expected file %0d", snap_count, blocks));
    end
    for (int b = 0; b < direct_count; b++) begin
      direct_edge[b] = 64 * b + 3;
    end

    for (int j = 0; j < cycles + TAIL_CYCLES; j++) begin
      // change the inputs just after the edge, as a register on clk does
      @(posedge clk);
      #1;
      edge_count = j;
      rst = 1'b0;
      if (j < cycles) begin
        in_valid = stimulus[j][37];
        in_start = stimulus[j][36];
        step_exp = stimulus[j][35:32];
        in_sym = stimulus[j][31:0];
      end else begin
        in_valid = 1'b0;
        in_start = 1'b0;
        in_sym = '0;
      end
      direct_valid = 1'b0;
      for (int b = 0; b < direct_count; b++) begin
        if (direct_edge[b] == j) begin
          direct_valid = 1'b1;
          direct_n1 = direct_normals[b][53:36];
          direct_n2 = direct_normals[b][35:18];
          direct_n3 = direct_normals[b][17:0];
        end
      end
    end
    @(negedge clk);
    finish_checks();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // force the normal register right after the edges that the case names
  initial begin
    int forced;
    forced = 0;
    wait (edge_count >= 0);
    while (forced < force_count) begin
      @(posedge clk);
      #2;
      if (edge_count == int'(forces[forced][79:54])) begin
        force u_tracker.normal[0] = forces[forced][53:36];
        force u_tracker.normal[1] = forces[forced][35:18];
        force u_tracker.normal[2] = forces[forced][17:0];
        @(negedge clk);
        release u_tracker.normal[0];
        release u_tracker.normal[1];
        release u_tracker.normal[2];
        forced++;
      end
    end
  end

  // check each snapshot at its edge and each matrix on every cycle that it is held
  int snap_index = 0;
  int mtx_index = -1;
  bit mtx_ok = 1'b1;
  int direct_index = -1;
  bit direct_ok = 1'b1;

  function automatic string matrix_text(input logic [95:0] value);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" %0d", $signed(value[12*k +: 12]))};
    end
    return text;
  endfunction

  task automatic close_matrix(input int index, input bit ok, input string unit);
    if (index < 0) begin
      report(ok, $sformatf("%s identity after reset", unit));
    end else begin
      report(ok, $sformatf("%s matrix %0d", unit, index));
    end
  endtask

  task automatic finish_checks();
    close_matrix(mtx_index, mtx_ok, "tracked");
    if (direct_count > 0) begin
      close_matrix(direct_index, direct_ok, "direct");
    end
    if (snap_index != blocks) begin
      report(1'b0, $sformatf("only %0d of %0d snapshots seen", snap_index, blocks));
    end
    if (blocks > 0 && mtx_index != blocks - 1) begin
      report(1'b0, $sformatf("only %0d of %0d matrices seen", mtx_index + 1, blocks));
    end
    if (direct_count > 0 && direct_index != direct_count - 1) begin
      report(1'b0, $sformatf("only %0d of %0d direct matrices seen", direct_index + 1, direct_count));
    end
  endtask

  always @(negedge clk) begin
    logic [95:0] expected;
    if (edge_count >= 0) begin
      // snapshots
      if (snap_index < blocks && edge_count == snap_edge[snap_index]) begin
        report(snap_valid && {snap_n1, snap_n2, snap_n3} == snap_expected[snap_index],
               $sformatf("snapshot %0d at edge %0d: got %0d %0d %0d", snap_index, edge_count, snap_n1, snap_n2, snap_n3));
        snap_index++;
      end else if (snap_valid) begin
        report(1'b0, $sformatf("snapshot pulse at edge %0d", edge_count));
      end

      // tracked matrices
      if (mtx_index + 1 < blocks && edge_count == snap_edge[mtx_index + 1] + MTX_LAT) begin
        close_matrix(mtx_index, mtx_ok, "tracked");
        mtx_index++;
        mtx_ok = 1'b1;
      end
      expected = (mtx_index < 0) ? IDENTITY : mtx_expected[mtx_index];
      if (mtx !== expected && mtx_ok) begin
        mtx_ok = 1'b0;
        $display("  tracked matrix %0d at edge %0d:%s, expected%s", mtx_index, edge_count, matrix_text(mtx), matrix_text(expected));
      end

      // directed matrices
      if (direct_index + 1 < direct_count && edge_count == direct_edge[direct_index + 1] + MTX_LAT) begin
        close_matrix(direct_index, direct_ok, "direct");
        direct_index++;
        direct_ok = 1'b1;
      end
      expected = (direct_index < 0) ? IDENTITY : direct_expected[direct_index];
      if (direct_mtx !== expected && direct_ok) begin
        direct_ok = 1'b0;
        $display("  direct matrix %0d at edge %0d:%s, expected%s", direct_index, edge_count, matrix_text(direct_mtx), matrix_text(expected));
      end
    end
  end

endmodule
