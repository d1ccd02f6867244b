diff --git a/tb/pdm_tb.sv b/tb/pdm_tb.sv
index ea250b8..acb6224 100644
--- a/tb/pdm_tb.sv
+++ b/tb/pdm_tb.sv
@@ -16,6 +16,7 @@ module pdm_tb;
   localparam real CONVERGED_RMS = 9.0;
   localparam real REG_PERIOD = 5.0;
   localparam real WATCHDOG_NS = 60000.0;
+  localparam real SWEEP_WATCHDOG_NS = 150000.0;
 
   // dmp_ is quiet from the eleventh edge after core_rst_n falls
   localparam int RESET_QUIET = 10;
@@ -137,13 +138,24 @@ module pdm_tb;
 
   // register model
   logic [31:0] reg_value [4096];
-  int core_low_count = 0;
   int reg_low_count = 0;
   bit ack_before = 1'b0;
+  logic [31:0] rdata_before = '0;
   bit req_at_edge = 1'b0;
   bit monitor_on = 1'b0;
   int ack_edge = -1;
 
+  // core_clk reset and acknowledge timing, in reg_clk rising edges
+  int reg_edges = 0;
+  bit core_acted = 1'b0;
+  int act_edge = -1;
+  int act_reg_edges = 0;
+  int rise_reg_edges = 0;
+  int after_act_at_edge = 0;
+  int take_edge = 0;
+  int ack_rises = 0;
+  int ack_rise_edge = 0;
+
   // report a failure
   function automatic void fail(string message);
     errors++;
@@ -269,7 +281,7 @@ module pdm_tb;
         forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
       end
       begin
-        #(WATCHDOG_NS);
+        #(test == "core_reset_access" || then_test == "core_reset_access" ? SWEEP_WATCHDOG_NS : WATCHDOG_NS);
         $display("%t watchdog expired in test %s", $realtime, test);
         $display("BENCH FAIL");
         $finish;
@@ -284,6 +296,14 @@ module pdm_tb;
     if (!core_rst_n && reset_sample) begin
       fall_first = edge_count;
       reset_epoch = reset_epoch + 1;
+      core_acted = 1'b0;
+    end
+
+    // the logic is in reset from the fourth rising edge after the pin falls
+    if (!core_rst_n && edge_count == fall_first + 3) begin
+      core_acted = 1'b1;
+      act_edge = edge_count;
+      act_reg_edges = reg_edges;
     end
     if (!core_rst_n) begin
       e0 = -1;
@@ -562,22 +582,49 @@ module pdm_tb;
 
   // register port monitor
   always @(posedge reg_clk) begin
+    if (csr_req && !req_at_edge) take_edge = edge_count;
     req_at_edge = csr_req;
+    reg_edges = reg_edges + 1;
+    after_act_at_edge = core_acted && !core_rst_n ? reg_edges - act_reg_edges : 0;
+  end
+
+  always @(negedge core_rst_n) begin
+    core_acted = 1'b0;
+  end
+
+  always @(posedge core_rst_n) begin
+    rise_reg_edges = reg_edges;
   end
 
+  // judge the port half a reg_clk cycle after each rising edge
   always @(negedge reg_clk) begin
+    if (csr_ack && !ack_before) begin
+      ack_rises++;
+      ack_rise_edge = reg_edges;
+    end
     if (monitor_on) check_port();
     ack_before = csr_ack;
+    rdata_before = csr_rdata;
     reg_low_count = reg_rst_n ? 0 : reg_low_count + 1;
-    core_low_count = core_rst_n ? 0 : core_low_count + 1;
   end
 
   function automatic void check_port();
     if (!csr_ack && csr_rdata != 0) fail($sformatf("csr_rdata %08h while csr_ack is low", csr_rdata));
     if (csr_ack && !ack_before && !req_at_edge) fail("csr_ack rose without a request");
     if (csr_ack && reg_low_count >= 3) fail("csr_ack high during a reg_clk reset");
-    if (csr_ack && !ack_before && core_low_count >= 4) fail("csr_ack rose during a core_clk reset");
-    if (csr_ack && core_low_count >= 5) fail("csr_ack high during a core_clk reset");
+    if (csr_ack && ack_before && csr_rdata != rdata_before) begin
+      fail($sformatf("csr_rdata changed from %08h to %08h while csr_ack stayed high", rdata_before, csr_rdata));
+    end
+
+    // Only a reg_clk reset lowers csr_ack before it has seen csr_req low.
+    if (!csr_ack && ack_before && req_at_edge && reg_rst_n && reg_low_count == 0) begin
+      fail($sformatf("csr_ack fell while csr_req was still high%s", pick(core_rst_n, "", ", in a core_clk reset")));
+    end
+
+    // While core_rst_n is low, csr_ack rises by the fourth reg_clk edge after the reset acts, or not at all.
+    if (csr_ack && !ack_before && after_act_at_edge > 4) begin
+      fail($sformatf("csr_ack rose at reg_clk edge %0d after the core_clk reset acted, with core_rst_n low", after_act_at_edge));
+    end
   endfunction
 
   // one register access, aborted by a reg_clk reset
@@ -1201,6 +1248,7 @@ module pdm_tb;
   task automatic run_core_reset();
     logic [31:0] rdata;
     bit aborted;
+    int begun;
     steer_mode = 1'b1;
     power_on();
     traffic_on = 1'b1;
@@ -1219,6 +1267,16 @@ module pdm_tb;
         core_reset_end(12);
       end
     join
+
+    // A west write begun before the reset acted was performed then, and the reset cleared it.
+    begun = begun_before_reset();
+    $display("%t the write began %s", $realtime, begun_text(begun));
+    if (begun == 1) reg_value[ADDR_IN_HI] = MAP_HI_RESET;
+    if (begun == 2) begin
+      csr_access(1'b0, ADDR_IN_HI, 0, rdata, aborted);
+      if (rdata != MAP_HI_RESET && rdata != 32'h0000_1357) fail($sformatf("write cut by core_rst_n left %08h", rdata));
+      reg_value[ADDR_IN_HI] = rdata;
+    end
     reg_read(ADDR_IN_HI);
     check_active();
     wait_blocks(5);
@@ -1301,26 +1359,307 @@ module pdm_tb;
     wait_blocks(5);
   endtask
 
+  // core_clk reset against one register access
+  localparam logic [31:0] OUT_LO_SLOT15 = 32'h76FF_FFFF;
+  localparam int COMMIT_HOLD = 12;
+
+  // Raise csr_req so that the commit arms about 50 edges before a block
+  // start, which puts its acknowledge near the middle of the late sweep, or
+  // just after one, so that it waits for almost a whole block.
+  localparam int COMMIT_LATE_PHASE = 60;
+  localparam int COMMIT_EARLY_PHASE = 0;
+  localparam int ACT_ACK_EDGES = 4;
+  localparam int RELEASE_ACK_EDGES = 12;
+
+  int trial_errors = 0;
+  logic [31:0] held_rdata = '0;
+  bit held_acked = 1'b0;
+
+  // Pass text through string arguments, because a conditional of two literals
+  // pads the shorter one.
+  function automatic string pick(bit condition, string when_true, string when_false);
+    if (condition) return when_true;
+    return when_false;
+  endfunction
+
+  // pull core_rst_n low a number of core_clk cycles from now, for a number of cycles
+  task automatic core_reset_after(int delay, int hold);
+    repeat (delay) @(posedge core_clk);
+    #(core_period * 0.2);
+    core_rst_n = 1'b0;
+    reset_registers();
+    repeat (hold) @(posedge core_clk);
+    #(core_period * 0.1);
+    core_rst_n = 1'b1;
+  endtask
+
+  // raise a request, hold it until csr_ack, then finish the handshake
+  task automatic held_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
+    int count;
+    csr_write = write;
+    csr_addr = addr;
+    csr_wdata = write ? data : $urandom;
+    csr_req = 1'b1;
+    held_acked = 1'b0;
+    held_rdata = '0;
+    count = 0;
+    while (!csr_ack && count < ACCESS_LIMIT) begin
+      @(negedge reg_clk);
+      count++;
+    end
+    if (!csr_ack) begin
+      fail($sformatf("no csr_ack for %s of %03h", pick(write, "write", "read"), addr));
+      csr_req = 1'b0;
+      return;
+    end
+    held_acked = 1'b1;
+    held_rdata = csr_rdata;
+    csr_req = 1'b0;
+    count = 0;
+    while (csr_ack && count < ACCESS_LIMIT) begin
+      @(negedge reg_clk);
+      count++;
+    end
+    if (csr_ack) fail($sformatf("csr_ack stays high after %03h", addr));
+  endtask
+
+  // The core_clk side begins the access at the third or fourth core_clk edge
+  // after the reg_clk edge that takes the request. 2 means either.
+  function automatic int begun_before_reset();
+    if (take_edge + 4 < act_edge) return 1;
+    if (take_edge + 3 >= act_edge) return 0;
+    return 2;
+  endfunction
+
+  // csr_ack of an access cut by a core_clk reset, against the outcomes that the interface gives
+  function automatic string judge_cut_ack(int begun, bit answered_early, bit answered_late);
+    int after_act;
+    int after_rise;
+    bit early;
+    bit late;
+    after_act = ack_rise_edge - act_reg_edges;
+    after_rise = ack_rise_edge - rise_reg_edges;
+    if (after_act <= 0) return "acknowledged before the reset acted";
+    early = after_act <= ACT_ACK_EDGES;
+    late = after_rise > 0;
+    if (begun != 0 && answered_early && early) return $sformatf("acknowledged at reg_clk edge %0d after the reset acted", after_act);
+    if (begun != 0 && answered_late && late && after_rise <= RELEASE_ACK_EDGES) begin
+      return $sformatf("acknowledged at reg_clk edge %0d after core_rst_n rose", after_rise);
+    end
+    if (begun != 1 && late) return $sformatf("performed after the reset, acknowledged at reg_clk edge %0d after core_rst_n rose", after_rise);
+    fail($sformatf("csr_ack rose at reg_clk edge %0d after the reset acted (%0d after core_rst_n rose)%s", after_act, after_rise,
+                   pick(begun == 1, ", for an access begun before the reset", pick(begun == 0, ", for an access begun after the reset", ""))));
+    return "acknowledged outside the allowed window";
+  endfunction
+
+  // report one trial, return 1 when it failed
+  function automatic int trial_done(string label, string outcome);
+    bit bad;
+    bad = errors + data_errors != trial_errors;
+    $display("%t %s: %s%s", $realtime, label, outcome, pick(bad, ", FAILED", ""));
+    return int'(bad);
+  endfunction
+
+  function automatic string begun_text(int begun);
+    return pick(begun == 1, "before the reset", pick(begun == 0, "after the reset", "on either side of the reset"));
+  endfunction
+
+  // case A: a west read cut by the reset, IN_MAP_LO at its reset value
+  task automatic read_trials(output int trials, output int failures);
+    int rises;
+    int begun;
+    string outcome;
+    trials = 0;
+    failures = 0;
+    for (int hold = 8; hold <= 40; hold += 32) begin
+      for (int delay = 1; delay <= 28; delay++) begin
+        trial_errors = errors + data_errors;
+        @(negedge reg_clk);
+        rises = ack_rises;
+        fork
+          held_request(1'b0, ADDR_IN_LO, 0);
+          core_reset_after(delay, hold);
+        join
+        begun = begun_before_reset();
+        outcome = judge_cut_ack(begun, 1'b1, 1'b0);
+        if (held_rdata !== MAP_LO_RESET) fail($sformatf("read of IN_MAP_LO returned %08h, expected %08h", held_rdata, MAP_LO_RESET));
+        if (ack_rises - rises != 1) fail($sformatf("csr_ack rose %0d times for one read", ack_rises - rises));
+        failures += trial_done($sformatf("read, reset %0d cycles after csr_req for %0d", delay, hold),
+                               $sformatf("%s, begun %s, data %08h", outcome, begun_text(begun), held_rdata));
+        trials++;
+        repeat (2) @(negedge reg_clk);
+      end
+    end
+  endtask
+
+  // wait for a core_clk edge at a given distance from the next block start, then for reg_clk to fall
+  task automatic wait_block_phase(int before_start);
+    int phase;
+    forever begin
+      @(posedge core_clk);
+      phase = ((relative_edge() - RST_BLOCK0 + before_start) % BLOCK_LEN + BLOCK_LEN) % BLOCK_LEN;
+      if (e0 >= 0 && relative_edge() >= RST_BLOCK0 && phase == 0) break;
+    end
+    @(negedge reg_clk);
+  endtask
+
+  // case B: a COMMIT that switches outputs 0 to 5 to slot 15, cut by the reset
+  task automatic commit_trials(input int first, input int last, input int step, input int before_start,
+                               inout int trials, inout int failures, inout int switched_cut);
+    int rises;
+    int begun;
+    int switches_before;
+    bit switched;
+    string outcome;
+    for (int delay = first; delay <= last; delay += step) begin
+      trial_errors = errors + data_errors;
+      reg_write(ADDR_OUT_LO, OUT_LO_SLOT15);
+      reg_write(ADDR_OUT_HI, MAP_HI_RESET);
+      arm_commit();
+      switches_before = switches;
+
+      // The request is raised at a fixed distance from a block start, so that
+      // the delay alone moves the reset across the steps of the commit.
+      wait_block_phase(before_start);
+      rises = ack_rises;
+      fork
+        held_request(1'b1, ADDR_COMMIT, 32'(delay));
+        core_reset_after(delay, COMMIT_HOLD);
+      join
+      begun = begun_before_reset();
+      switched = switches != switches_before;
+      outcome = judge_cut_ack(begun, 1'b1, 1'b1);
+      if (ack_rise_edge <= act_reg_edges && !switched) fail("COMMIT acknowledged before the outputs switched to the committed maps");
+      if (ack_rise_edge > act_reg_edges && switched) switched_cut++;
+      if (held_rdata !== 0) fail($sformatf("COMMIT acknowledged with csr_rdata %08h", held_rdata));
+      if (ack_rises - rises != 1) fail($sformatf("csr_ack rose %0d times for one COMMIT", ack_rises - rises));
+
+      // the reset leaves the reset maps active
+      reg_read(ADDR_OUT_ACT_LO);
+      reg_read(ADDR_OUT_LO);
+      failures += trial_done($sformatf("COMMIT %0d cycles before a block start, reset %0d cycles after csr_req", before_start,
+                                       delay),
+                             $sformatf("%s, begun %s, outputs %s before the reset", outcome, begun_text(begun),
+                                       pick(switched, "switched", "not switched")));
+      trials++;
+    end
+  endtask
+
+  // case C: a request acknowledged and still held when the reset acts
+  task automatic acknowledged_trials(output int trials, output int failures);
+    logic [31:0] pattern;
+    logic [31:0] expected;
+    bit write;
+    int rises;
+    int count;
+    trials = 0;
+    failures = 0;
+    for (int hold = 8; hold <= 40; hold += 32) begin
+      for (int delay = 0; delay < 14; delay++) begin
+        trial_errors = errors + data_errors;
+        write = delay % 2 == 0;
+        pattern = 32'h1357_9BDF ^ (32'(trials) << 8);
+        if (!write) reg_write(ADDR_IN_LO, pattern);
+        expected = write ? 32'h0 : pattern;
+
+        // take the acknowledge and keep csr_req high
+        @(negedge reg_clk);
+        rises = ack_rises;
+        csr_write = write;
+        csr_addr = ADDR_IN_LO;
+        csr_wdata = pattern;
+        csr_req = 1'b1;
+        count = 0;
+        while (!csr_ack && count < ACCESS_LIMIT) begin
+          @(negedge reg_clk);
+          count++;
+        end
+        if (!csr_ack) fail("no csr_ack before the reset");
+        core_reset_after(delay, hold);
+        repeat (6) @(negedge reg_clk);
+
+        // csr_ack and its data stay until csr_req falls
+        if (!csr_ack || csr_rdata !== expected) begin
+          fail($sformatf("held %s: csr_ack %0d csr_rdata %08h six reg_clk cycles after the reset, expected 1 and %08h",
+                         pick(write, "write", "read"), csr_ack, csr_rdata, expected));
+        end
+        csr_req = 1'b0;
+        count = 0;
+        while (csr_ack && count < ACCESS_LIMIT) begin
+          @(negedge reg_clk);
+          count++;
+        end
+        if (csr_ack) fail("csr_ack stays high after csr_req fell");
+        if (ack_rises - rises != 1) fail($sformatf("csr_ack rose %0d times for one held request", ack_rises - rises));
+
+        // a write performed again after the reset would show here
+        reg_read(ADDR_IN_LO);
+        failures += trial_done($sformatf("held %s, reset %0d cycles after csr_ack was seen, for %0d", pick(write, "write", "read"),
+                                         delay, hold), $sformatf("csr_ack kept, data %08h", expected));
+        trials++;
+      end
+    end
+  endtask
+
+  task automatic run_core_reset_access();
+    int read_count;
+    int read_failures;
+    int commit_count;
+    int commit_failures;
+    int switched_cut;
+    int held_count;
+    int held_failures;
+    steer_mode = 1'b1;
+    power_on();
+    traffic_on = 1'b1;
+    wait_blocks(1);
+
+    $display("%t reads of IN_MAP_LO cut by core_rst_n", $realtime);
+    read_trials(read_count, read_failures);
+    $display("%t COMMIT cut by core_rst_n", $realtime);
+    commit_count = 0;
+    commit_failures = 0;
+    switched_cut = 0;
+    commit_trials(250, 360, 1, COMMIT_LATE_PHASE, commit_count, commit_failures, switched_cut);
+    commit_trials(12, 72, 4, COMMIT_EARLY_PHASE, commit_count, commit_failures, switched_cut);
+    $display("%t acknowledged requests held across core_rst_n", $realtime);
+    acknowledged_trials(held_count, held_failures);
+
+    // let the reset maps reach the outputs after the last reset
+    wait_blocks(2);
+    traffic_on = 1'b0;
+    wait_blocks(5);
+    $display("%t reads: %0d trials, %0d failed", $realtime, read_count, read_failures);
+    $display("%t COMMIT: %0d trials, %0d failed, %0d of them switched the outputs before the reset and were acknowledged after it",
+             $realtime, commit_count, commit_failures, switched_cut);
+    $display("%t held requests: %0d trials, %0d failed", $realtime, held_count, held_failures);
+    $display("FIGURE trials %0d", read_count + commit_count + held_count);
+    $display("FIGURE failed_trials %0d", read_failures + commit_failures + held_failures);
+  endtask
+
   // tests by name
   function automatic bit known_test(string name);
     return name inside {"workload", "gaps", "share", "windows", "converge", "restart", "estimator",
-                        "hold", "reg_reset", "regs", "swap", "core_reset", "test_mode"};
+                        "hold", "reg_reset", "regs", "swap", "core_reset", "test_mode", "rotated_16qam",
+                        "rotated_16qam_w16", "core_reset_access"};
   endfunction
 
   // Allow a second test only where a design file pairs it with a first one,
   // because only those pairs are run.
   function automatic bit can_follow(string name);
-    return name inside {"test_mode"};
+    return name inside {"test_mode", "rotated_16qam_w16", "core_reset_access", "reg_reset"};
   endfunction
 
   task automatic run_test();
     case (test)
-      "workload", "gaps", "share", "windows", "converge", "restart", "estimator": run_file(test);
+      "workload", "gaps", "share", "windows", "converge", "restart", "estimator", "rotated_16qam",
+      "rotated_16qam_w16": run_file(test);
       "hold": run_hold();
       "reg_reset": run_reg_reset();
       "regs": run_regs();
       "swap": run_swap();
       "core_reset": run_core_reset();
+      "core_reset_access": run_core_reset_access();
       "test_mode": run_test_mode();
       default: fail({"unknown test ", test});
     endcase
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 388942f..ca498a8 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -744,6 +744,147 @@ def report_estimator(config, valid, symbols):
                                            min(top_sums), max(top_sums)), flush=True)
 
 
+class CleanChannel:
+    """Clean 16QAM through a fixed Jones matrix per partition group and a carrier offset per subcarrier."""
+
+    def __init__(self, rng, jones, offsets):
+        self.rng = rng
+        self.jones = jones
+        self.offsets = offsets
+        self.phase = [rng.uniform(-math.pi, math.pi) for _ in range(model.SLOTS)]
+        self.sent = []
+
+    def cycle(self):
+        words = []
+        sent = []
+        for subcarrier in range(model.SLOTS):
+            x = complex(self.rng.choice(LEVELS), self.rng.choice(LEVELS))
+            y = complex(self.rng.choice(LEVELS), self.rng.choice(LEVELS))
+            (f11, f12), (f21, f22) = self.jones[subcarrier // model.LANES]
+            carrier = cmath.exp(1j * self.phase[subcarrier])
+            self.phase[subcarrier] += 2 * math.pi * self.offsets[subcarrier]
+            rotated_x = (f11 * x + f12 * y) * carrier
+            rotated_y = (f21 * x + f22 * y) * carrier
+            words.append(pack([rotated_x.real, rotated_x.imag, rotated_y.real, rotated_y.imag]))
+            sent.append((x, y))
+        self.sent.append(sent)
+        return words
+
+
+def birefringence(turn):
+    """Y turned against X by a fraction of a full turn."""
+    return (1, 0), (0, cmath.exp(2j * math.pi * turn))
+
+
+# At E = 4 the tracker needs about 100 blocks to undo an arbitrary rotation
+# from its reset normal, so the random rotations keep their polarization
+# angle within this of the identity or of a swap. Their phases are free, so
+# the two outputs keep any phase difference.
+ROTATION_ANGLE = 0.1
+
+
+def random_unitary(rng, swap):
+    """exp(j a) diagonal, a small rotation, exp(j b) diagonal, rows swapped if asked."""
+    first = rng.uniform(-math.pi, math.pi)
+    second = rng.uniform(-math.pi, math.pi)
+    angle = rng.uniform(-ROTATION_ANGLE, ROTATION_ANGLE)
+    cos = math.cos(angle)
+    sin = math.sin(angle)
+    rows = [[cos * cmath.exp(1j * (first + second)), -sin * cmath.exp(1j * (first - second))],
+            [sin * cmath.exp(-1j * (first - second)), cos * cmath.exp(-1j * (first + second))]]
+    if swap:
+        rows.reverse()
+    return tuple(rows[0]), tuple(rows[1])
+
+
+def nearest_level(value):
+    return min(LEVELS, key=lambda level: abs(level - value))
+
+
+def symbol_errors(cycles, config, sent, start, first):
+    """Per demapper output, the fewest symbol errors over both polarization orders and the best quarter turn of each.
+
+    Judges the valid input cycles from `first` on. sent holds the transmitted
+    (x, y) of every subcarrier for each cycle from block `start` on.
+    """
+    outputs = model.outputs(cycles, config)
+    offset = start * model.BLOCK_LEN
+    judged = [(index, sent[index - offset]) for index, (flag, _) in enumerate(cycles) if flag and index >= first]
+    result = []
+    for output in range(model.SLOTS):
+        subcarrier = config.in_map[config.out_map[output]]
+        received = []
+        for index, symbols in judged:
+            parts = pdm_lane.unpack(outputs[index][1][output])
+            decided = [complex(nearest_level(parts[0]), nearest_level(parts[1])),
+                       complex(nearest_level(parts[2]), nearest_level(parts[3]))]
+            received.append((decided, symbols[subcarrier]))
+        best = None
+        for swap in (0, 1):
+            counts = []
+            for pol in (0, 1):
+                counts.append(min(sum(decided[pol] != symbols[pol ^ swap] * 1j ** turn for decided, symbols in received)
+                                  for turn in range(4)))
+            if best is None or sum(counts) < sum(best[0]):
+                best = (counts, swap)
+        result.append((best[0], best[1], len(received)))
+    return result
+
+
+def rotated_16qam_case(name, seed, weight):
+    """Clean 16QAM, Y turned by 45 degrees in partition 0, random rotations elsewhere, no symbol error allowed."""
+    rng = random.Random(seed)
+    config = model.Config()
+    for part in range(model.PARTS):
+        config.weight[part] = [weight] * model.LANES
+
+    # partition 0 gets the 45-degree case, the others alternate plain and swapped rotations
+    jones = [birefringence(0.125)] + [random_unitary(rng, part % 2 == 0) for part in range(1, model.PARTS)]
+    offsets = []
+    for subcarrier in range(model.SLOTS):
+        if subcarrier < model.LANES:
+            offsets.append(0.001 if subcarrier == 0 else -0.001)
+        else:
+            offsets.append(rng.choice((-1, 1)) * rng.uniform(0.0003, 0.0018))
+
+    # The first block of traffic is left out, because its matrix starts from
+    # the reset normal and its first windows from an unwrap state of zero.
+    def check(parts, start):
+        cycles, settings = parts[0]
+        first = (start + 1) * model.BLOCK_LEN
+        reference = model.Config()
+        for part in range(model.PARTS):
+            reference.weight[part] = [0] * model.LANES
+        failed = []
+        for label, settings_used in (("W = 0", reference), ("W = %d" % weight, settings)):
+            counts = symbol_errors(cycles, settings_used, channel.sent, start, first)
+            for output, (errors, swap, symbols) in enumerate(counts):
+                part = config.out_map[output] // model.LANES
+                print("%s, %s: output %d (partition %d, %s, offset %+.5f turn a symbol), %d symbols, errors X %d Y %d%s" %
+                      (name, label, output, part, "Y turned 45 degrees" if part == 0 else "random rotation",
+                       offsets[config.in_map[config.out_map[output]]], symbols, errors[0], errors[1],
+                       ", polarizations swapped" if swap else ""), flush=True)
+                if sum(errors):
+                    failed.append((label, output, errors))
+        if any(label == "W = 0" for label, _, _ in failed):
+            raise SystemExit("%s: the channel itself gives symbol errors at W = 0, choose another seed" % name)
+        if failed:
+            raise SystemExit("%s: the model gives symbol errors on clean 16QAM at W = %d: %s" %
+                             (name, weight, ", ".join("output %d X %d Y %d" % (output, errors[0], errors[1])
+                                                      for _, output, errors in failed)))
+
+    channel = CleanChannel(rng, jones, offsets)
+    write_case(name, config, blocks(20), channel, check=check)
+
+
+def rotated_16qam():
+    rotated_16qam_case("rotated_16qam", 1301, model.PKG["CPE_WEIGHT_RESET"])
+
+
+def rotated_16qam_w16():
+    rotated_16qam_case("rotated_16qam_w16", 1316, 16)
+
+
 CASES = {
     "workload": workload,
     "gaps": gaps,
@@ -754,6 +895,8 @@ CASES = {
     "restart": restart,
     "estimator": estimator,
     "hold": hold,
+    "rotated_16qam": rotated_16qam,
+    "rotated_16qam_w16": rotated_16qam_w16,
 }
 
 if __name__ == "__main__":
diff --git a/tests/cases/lane/gen_lane.py b/tests/cases/lane/gen_lane.py
index d335e1d..4c9b717 100755
--- a/tests/cases/lane/gen_lane.py
+++ b/tests/cases/lane/gen_lane.py
@@ -18,12 +18,14 @@ HEADER = "// generated by tests/cases/lane/gen_lane.py, command: python3 tests/c
 LEVELS = (-60, -20, 20, 60)
 BLOCK_LEN = 64
 
-# name, window half N, weight W, blocks, seed, blocks after a reset in mid-traffic
+# name, window half N, weight W, blocks, seed, blocks after a reset in
+# mid-traffic, phase of Y against X at the lane's output in degrees
 CASES = [
-    ("reset_settings", 4, 8, 40, 11, 0),
-    ("wide_window", 7, 31, 40, 12, 0),
-    ("no_window", 0, 0, 24, 13, 0),
-    ("mid_reset", 3, 12, 14, 14, 10),
+    ("reset_settings", 4, 8, 40, 11, 0, 0.0),
+    ("wide_window", 7, 31, 40, 12, 0, 0.0),
+    ("no_window", 0, 0, 24, 13, 0, 0.0),
+    ("mid_reset", 3, 12, 14, 14, 10, 0.0),
+    ("row_difference", 4, 16, 40, 15, 0, 45.0),
 ]
 RESET_CYCLES = 4
 IDLE_CYCLES = 10
@@ -72,8 +74,9 @@ def inverse_rotation(matrix):
     return ((f[0].conjugate(), f[2].conjugate()), (f[1].conjugate(), f[3].conjugate()))
 
 
-def samples_for(rng, mats, blocks):
+def samples_for(rng, mats, blocks, difference=0.0):
     edges = ring_edges()
+    turn_y = cmath.exp(1j * math.radians(difference))
     samples = []
     phase = rng.uniform(-math.pi, math.pi)
     frequency = rng.uniform(-2e-3, 2e-3) * 2 * math.pi
@@ -100,6 +103,7 @@ def samples_for(rng, mats, blocks):
             word = rng.getrandbits(32)
         else:
             sent = [complex(rng.choice(LEVELS), rng.choice(LEVELS)) * cmath.exp(1j * phase) for _ in range(2)]
+            sent[1] *= turn_y
             received = [channel[row][0] * sent[0] + channel[row][1] * sent[1] for row in range(2)]
             parts = []
             for value in received:
@@ -116,11 +120,11 @@ def write(path, lines):
             handle.write(line + "\n")
 
 
-def stream(rng, half, weight, blocks):
+def stream(rng, half, weight, blocks, difference):
     """Samples, their matrices and the model's outputs for one run from block 0."""
     mats = [random_matrix(rng) for _ in range(blocks)]
     mats[1] = pdm_lane.IDENTITY
-    samples = samples_for(rng, mats, blocks)
+    samples = samples_for(rng, mats, blocks, difference)
     return samples, mats, pdm_lane.lane(samples, mats, half, weight)
 
 
@@ -129,9 +133,9 @@ def main():
     latch = constants["MTX_LATCH"]
     latency = constants["LANE_LAT"]
 
-    for name, half, weight, blocks, seed, second_blocks in CASES:
+    for name, half, weight, blocks, seed, second_blocks, difference in CASES:
         rng = random.Random(seed)
-        samples, mats, outputs = stream(rng, half, weight, blocks)
+        samples, mats, outputs = stream(rng, half, weight, blocks, difference)
         runs = [(0, samples, mats)]
         resets = set()
 
@@ -144,7 +148,7 @@ def main():
             outputs = [output if index < lost else None for index, output in enumerate(outputs[:reset_at])]
             resets = set(range(reset_at, reset_at + RESET_CYCLES))
             restart = reset_at + RESET_CYCLES + IDLE_CYCLES
-            more, more_mats, more_outputs = stream(rng, half, weight, second_blocks)
+            more, more_mats, more_outputs = stream(rng, half, weight, second_blocks, difference)
             outputs += [None] * (restart - reset_at) + more_outputs
             samples += [(0, 0, 0)] * (restart - reset_at) + more
             runs = [(0, samples[:reset_at], mats), (restart, more, more_mats)]
@@ -175,9 +179,10 @@ def main():
         write(os.path.join(HERE, name + "_stim.hex"), stim)
         write(os.path.join(HERE, name + "_exp.hex"), expect)
         write(os.path.join(HERE, name + "_cfg.hex"), ["%x" % half, "%x" % weight, "%x" % cycles, "%x" % len(samples)])
-        print("gen_lane: %s N=%d W=%d, %d cycles, %d valid outputs%s" % (
+        print("gen_lane: %s N=%d W=%d, %d cycles, %d valid outputs%s%s" % (
             name, half, weight, cycles, sum(1 for output in outputs if output is not None),
-            ", reset in mid-traffic" if resets else ""))
+            ", reset in mid-traffic" if resets else "",
+            ", Y turned by %g degrees" % difference if difference else ""), flush=True)
 
 
 if __name__ == "__main__":
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 074749a..16ffe09 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -6,8 +6,9 @@ cd "$(dirname "$0")/.."
 
 build=${BENCH_BUILD:-build/tb}
 period=0.714
-tests="workload gaps share windows converge restart estimator hold regs swap core_reset reg_reset test_mode"
-pairs="regs+test_mode"
+tests="workload gaps share windows converge restart estimator hold regs swap core_reset reg_reset test_mode rotated_16qam
+  rotated_16qam_w16 core_reset_access"
+pairs="regs+test_mode swap+reg_reset core_reset+core_reset_access rotated_16qam+rotated_16qam_w16"
 passed=0
 failed=0
 
diff --git a/tests/test_model.py b/tests/test_model.py
index dfad4e2..b11f60e 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,16 +1,19 @@
 #!/usr/bin/env python3
-"""Model checks: matrix row continuity and package constants."""
+"""Model checks: matrix row continuity, coupling on rotated channels and package constants."""
 
 import cmath
 import math
 import pathlib
+import random
 import re
 import sys
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
+import pdm_lane  # noqa: E402
 import pdm_matrix  # noqa: E402
+import study_coupling  # noqa: E402
 
 NORM_ONE = 1 << 14
 COEF_ONE = 1 << 10
@@ -18,6 +21,8 @@ COEF_ONE = 1 << 10
 # A row may turn by at most this much between two refreshes of a steady channel.
 ROW_TURN_LIMIT_DEG = 5.0
 
+COUPLING_BLOCKS = 20
+
 
 def normal(n1, n2, n3):
     length = math.sqrt(n1 * n1 + n2 * n2 + n3 * n3)
@@ -83,6 +88,36 @@ def main():
     passed += ok
     failed += not ok
 
+    # check clean 16QAM through channels whose outputs keep a phase difference
+    rng = random.Random(3)
+    channels = [
+        ("diag(1, exp(j pi/4))", study_coupling.birefringence(45.0), 0.001),
+        ("diag(1, exp(-j 3 pi/16))", study_coupling.birefringence(-33.75), 0.0018),
+    ]
+    for index in range(3):
+        channels.append((f"random unitary {index}", study_coupling.random_unitary(rng), rng.uniform(0.0003, 0.0018)))
+    for name, jones, offset in channels:
+        for weight in (0, 8, 16):
+            rates = study_coupling.run(jones, offset, weight, COUPLING_BLOCKS, 1)
+            ok = max(rates) == 0
+            print(f"{'PASS' if ok else 'FAIL'} coupling, {name}, offset {offset:.4f}, W = {weight}: "
+                  f"error rates {rates[0]:.4f} {rates[1]:.4f}", flush=True)
+            passed += ok
+            failed += not ok
+
+    # show that the check sees the fault of a coupling without alignment
+    keep = pdm_lane.align_index
+    pdm_lane.align_index = lambda delta: 0
+    try:
+        rates = study_coupling.run(channels[0][1], 0.001, 16, COUPLING_BLOCKS, 1)
+    finally:
+        pdm_lane.align_index = keep
+    ok = max(rates) > 0
+    print(f"{'PASS' if ok else 'FAIL'} a coupling without alignment gives error rates {rates[0]:.4f} {rates[1]:.4f} "
+          f"on {channels[0][0]}, which the check must reject", flush=True)
+    passed += ok
+    failed += not ok
+
     # check the package's derived constants
     package = (ROOT / "rtl" / "pdm_pkg.sv").read_text()
     values = {}
diff --git a/tests/unit/run_lane.sh b/tests/unit/run_lane.sh
index 0f149e1..9c10793 100755
--- a/tests/unit/run_lane.sh
+++ b/tests/unit/run_lane.sh
@@ -20,6 +20,7 @@ sources=(
   rtl/pdm_rotator.sv
   rtl/pdm_cpe_power.sv
   rtl/pdm_cpe_window.sv
+  rtl/pdm_cpe_align.sv
   rtl/pdm_cpe_coupling.sv
   rtl/pdm_cpe_normalize.sv
   rtl/pdm_cordic_vec.sv
diff --git a/tests/unit/smoke_tb.sv b/tests/unit/smoke_tb.sv
index 67cea41..2c7d852 100644
--- a/tests/unit/smoke_tb.sv
+++ b/tests/unit/smoke_tb.sv
@@ -265,6 +265,7 @@ module smoke_tb;
   int               access_cycles;
   time              commit_start;
   int               extra_acks = 0;
+  int               dropped_acks = 0;
 
   initial begin
     reset_maps();
@@ -379,6 +380,15 @@ module smoke_tb;
     assert_core_reset();
     repeat (4) @(negedge core_clk);
     release_core_reset();
+
+    // the acknowledge stays until the request falls, and is not given again
+    repeat (40) begin
+      @(negedge reg_clk);
+      if (csr_ack !== 1'b1 || csr_rdata !== ID_VALUE) begin
+        dropped_acks++;
+      end
+    end
+    csr_req = 1'b0;
     wait (csr_ack === 1'b0);
     repeat (40) begin
       @(negedge reg_clk);
@@ -386,7 +396,7 @@ module smoke_tb;
         extra_acks++;
       end
     end
-    csr_req = 1'b0;
+    check(dropped_acks == 0, "held acknowledge kept through the core reset until the request falls");
     check(extra_acks == 0, "held request not taken again after the core reset");
     expect_reg(12'h000, ID_VALUE, "ID after the held request");
 
