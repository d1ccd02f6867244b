diff --git a/rtl/pdm_cordic_vec.sv b/rtl/pdm_cordic_vec.sv
index 14ea3e5..6a8973a 100644
--- a/rtl/pdm_cordic_vec.sv
+++ b/rtl/pdm_cordic_vec.sv
@@ -4,6 +4,7 @@ module pdm_cordic_vec (
   input  logic               clk,
   input  logic signed [10:0] in_x,
   input  logic signed [10:0] in_y,
+  input  logic [5:0]         in_turn,
   output logic [13:0]        angle,
   output logic [13:0]        magnitude
 );
@@ -23,16 +24,17 @@ module pdm_cordic_vec (
   logic above_turn [STEPS];
 
   // Fold the vector into the right half plane. The ones' complement stands
-  // in for the negation, which keeps an adder out of the first stage.
+  // in for the negation, which keeps an adder out of the first stage. The
+  // angle starts at in_turn sixty-fourths of a turn.
   always_comb begin
     if (in_x < 0) begin
       x[0] = 13'(~in_x);
       y[0] = 13'(~in_y);
-      turn[0] = 14'h2000;
+      turn[0] = {~in_turn[5], in_turn[4:0], 8'h00};
     end else begin
       x[0] = 13'(in_x);
       y[0] = 13'(in_y);
-      turn[0] = '0;
+      turn[0] = {in_turn, 8'h00};
     end
     turn_carry[0] = 1'b0;
     above_x[0] = (y[0] >= 0);
diff --git a/rtl/pdm_cpe_align.sv b/rtl/pdm_cpe_align.sv
new file mode 100644
index 0000000..0dabd7a
--- /dev/null
+++ b/rtl/pdm_cpe_align.sv
@@ -0,0 +1,153 @@
+// Polarization phase alignment
+
+module pdm_cpe_align (
+  input  logic                    clk,
+  input  logic                    rst,
+  input  logic [4:0]              weight,
+  input  logic                    window_start,
+  input  logic                    measure_start,
+  input  logic                    measure_valid,
+  input  logic [13:0]             angle_x,
+  input  logic [13:0]             angle_y,
+  input  logic [13:0]             magnitude_x,
+  input  logic [13:0]             magnitude_y,
+  output logic                    turn_on,
+  output logic [3:0][1:0][2:0]    turn_cos,
+  output logic [3:0][1:0][2:0]    turn_sin,
+  output logic [5:0]              turn_index,
+  output logic [4:0]              window_weight,
+  output logic                    window_skip
+);
+
+  // round(7 cos(2 pi k / 64)) for k = 0 to 16
+  localparam logic signed [3:0] COSINE [17] = '{
+    4'sd7, 4'sd7, 4'sd7, 4'sd7, 4'sd6, 4'sd6, 4'sd6, 4'sd5, 4'sd5,
+    4'sd4, 4'sd4, 4'sd3, 4'sd3, 4'sd2, 4'sd1, 4'sd1, 4'sd0
+  };
+
+  logic measured;
+  logic stepped;
+  logic [13:0] error;
+  logic [13:0] step;
+  logic [13:0] delta;
+  logic locked;
+  logic [5:0] index;
+  logic [4:0] near;
+  logic [4:0] far;
+  logic signed [3:0] index_cos;
+  logic signed [3:0] index_sin;
+  logic aligned;
+  logic [5:0] align_index;
+  logic signed [3:0] align_cos;
+  logic signed [3:0] align_sin;
+  logic coupled;
+
+  // measure on a block's first window, which is never coupled
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      measured <= 1'b0;
+      stepped <= 1'b0;
+    end else begin
+      measured <= measure_start && measure_valid && magnitude_x != '0 && magnitude_y != '0;
+      stepped <= measured;
+    end
+  end
+
+  // form the error against delta
+  // Measurements are a block apart, so delta holds until the step is added.
+  always_ff @(posedge clk) begin
+    error <= angle_y - angle_x - delta;
+  end
+
+  // take the first difference, then follow it at a gain of 1/16
+  // delta is still 0 before the first measurement, so the first error is
+  // the difference itself.
+  always_ff @(posedge clk) begin
+    step <= locked ? 14'($signed(error) >>> 4) : error;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      delta <= '0;
+      locked <= 1'b0;
+    end else if (stepped) begin
+      delta <= delta + step;
+      locked <= 1'b1;
+    end
+  end
+
+  // round to 1/64 turn and look up the turn vector
+  assign index = delta[13:8] + 6'(delta[7]);
+  assign near = {1'b0, index[3:0]};
+  assign far = 5'd16 - near;
+
+  always_comb begin
+    case (index[5:4])
+      2'd0: begin
+        index_cos = COSINE[near];
+        index_sin = COSINE[far];
+      end
+      2'd1: begin
+        index_cos = -COSINE[far];
+        index_sin = COSINE[near];
+      end
+      2'd2: begin
+        index_cos = -COSINE[near];
+        index_sin = -COSINE[far];
+      end
+      default: begin
+        index_cos = COSINE[far];
+        index_sin = -COSINE[near];
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      aligned <= 1'b0;
+      align_index <= '0;
+    end else begin
+      aligned <= locked;
+      align_index <= index;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    align_cos <= index_cos;
+    align_sin <= index_sin;
+  end
+
+  // fix each window's alignment as its sums are registered
+  assign coupled = aligned && !window_start && weight != '0;
+
+  always_ff @(posedge clk) begin
+    turn_on <= coupled;
+    for (int copy = 0; copy < 4; copy++) begin
+      turn_cos[copy] <= booth(align_cos);
+      turn_sin[copy] <= booth(align_sin);
+    end
+    turn_index <= coupled ? align_index : '0;
+    window_weight <= coupled ? weight : '0;
+  end
+
+  // skip a measured window in the unwrap where the others are coupled
+  always_ff @(posedge clk) begin
+    window_skip <= aligned && window_start && weight != '0;
+  end
+
+  // radix-4 digits of a 4-bit factor, each as {negative, two, one}
+  function automatic logic [1:0][2:0] booth(input logic [3:0] value);
+    logic [1:0][2:0] digits;
+    for (int digit = 0; digit < 2; digit++) begin
+      case ({value[2*digit+1], value[2*digit], digit == 0 ? 1'b0 : value[2*digit-1]})
+        3'b001, 3'b010: digits[digit] = 3'b001;
+        3'b011: digits[digit] = 3'b010;
+        3'b100: digits[digit] = 3'b110;
+        3'b101, 3'b110: digits[digit] = 3'b101;
+        default: digits[digit] = 3'b000;
+      endcase
+    end
+    return digits;
+  endfunction
+
+endmodule
diff --git a/rtl/pdm_cpe_coupling.sv b/rtl/pdm_cpe_coupling.sv
index 183c4fe..df54dfb 100644
--- a/rtl/pdm_cpe_coupling.sv
+++ b/rtl/pdm_cpe_coupling.sv
@@ -1,61 +1,101 @@
 // Cross-polarization coupling
 
 module pdm_cpe_coupling (
-  input  logic               clk,
-  input  logic [3:0][4:0]    weight,
-  input  logic signed [15:0] x_re,
-  input  logic signed [15:0] x_im,
-  input  logic signed [15:0] y_re,
-  input  logic signed [15:0] y_im,
-  output logic signed [16:0] coupled_x_re,
-  output logic signed [16:0] coupled_x_im,
-  output logic signed [16:0] coupled_y_re,
-  output logic signed [16:0] coupled_y_im
+  input  logic                    clk,
+  input  logic [4:0]              weight,
+  input  logic                    turn_on,
+  input  logic [3:0][1:0][2:0]    turn_cos,
+  input  logic [3:0][1:0][2:0]    turn_sin,
+  input  logic signed [15:0]      x_re,
+  input  logic signed [15:0]      x_im,
+  input  logic signed [15:0]      y_re,
+  input  logic signed [15:0]      y_im,
+  output logic signed [16:0]      coupled_x_re,
+  output logic signed [16:0]      coupled_x_im,
+  output logic signed [16:0]      coupled_y_re,
+  output logic signed [16:0]      coupled_y_im
 );
 
-  logic signed [2:0] weight_low [4];
-  logic signed [3:0] weight_high [4];
-  logic signed [20:0] partial_x_re;
-  logic signed [20:0] partial_x_im;
-  logic signed [20:0] partial_y_re;
-  logic signed [20:0] partial_y_im;
-  logic signed [18:0] high_x_re;
-  logic signed [18:0] high_x_im;
-  logic signed [18:0] high_y_re;
-  logic signed [18:0] high_y_im;
-
-  // The lane clamps the weight to 16, so its upper three bits are at most 4.
-  // It comes in four copies, one for each coupled part.
-  for (genvar part = 0; part < 4; part++) begin : g_weight
-    assign weight_low[part] = {1'b0, weight[part][1:0]};
-    assign weight_high[part] = {1'b0, weight[part][4:2]};
+  logic signed [12:0] short_re;
+  logic signed [12:0] short_im;
+  logic signed [17:0] product_re;
+  logic signed [17:0] product_im;
+  logic signed [15:0] own_re;
+  logic signed [15:0] own_im;
+  logic signed [15:0] turned_re;
+  logic signed [15:0] turned_im;
+  logic [3:0][4:0] part_weight;
+
+  // turn the Y sum into the frame of the X sum
+  // Only the upper 13 bits of the sum are turned, which keeps the four
+  // products small. A window that is not coupled passes the sum unchanged.
+  assign short_re = 13'(y_re >>> 3);
+  assign short_im = 13'(y_im >>> 3);
+
+  // Each turned part reads two copies of the digits, one for the low half of
+  // every row and one for the high half, to keep their fan-out low.
+  assign product_re = 18'(row(short_re, turn_cos[0][0], turn_cos[1][0], 1'b0))
+                    + (18'(row(short_re, turn_cos[0][1], turn_cos[1][1], 1'b0)) <<< 2)
+                    + 18'(row(short_im, turn_sin[0][0], turn_sin[1][0], 1'b0))
+                    + (18'(row(short_im, turn_sin[0][1], turn_sin[1][1], 1'b0)) <<< 2)
+                    + 18'(turn_cos[0][0][2]) + (18'(turn_cos[0][1][2]) <<< 2)
+                    + 18'(turn_sin[0][0][2]) + (18'(turn_sin[0][1][2]) <<< 2);
+  assign product_im = 18'(row(short_im, turn_cos[2][0], turn_cos[3][0], 1'b0))
+                    + (18'(row(short_im, turn_cos[2][1], turn_cos[3][1], 1'b0)) <<< 2)
+                    + 18'(row(short_re, turn_sin[2][0], turn_sin[3][0], 1'b1))
+                    + (18'(row(short_re, turn_sin[2][1], turn_sin[3][1], 1'b1)) <<< 2)
+                    + 18'(turn_cos[2][0][2]) + (18'(turn_cos[2][1][2]) <<< 2)
+                    + 18'(!turn_sin[2][0][2]) + (18'(!turn_sin[2][1][2]) <<< 2);
+
+  always_ff @(posedge clk) begin
+    turned_re <= turn_on ? 16'(product_re) : y_re;
+    turned_im <= turn_on ? 16'(product_im) : y_im;
+    own_re <= x_re;
+    own_im <= x_im;
   end
 
-  // weight the other polarization in two parts, add the own sum to one
+  // keep the weight once for each coupled part
   always_ff @(posedge clk) begin
-    partial_x_re <= (21'(x_re) <<< 4) + y_re * weight_low[0];
-    partial_x_im <= (21'(x_im) <<< 4) + y_im * weight_low[1];
-    partial_y_re <= (21'(y_re) <<< 4) + x_re * weight_low[2];
-    partial_y_im <= (21'(y_im) <<< 4) + x_im * weight_low[3];
-    high_x_re <= y_re * weight_high[0];
-    high_x_im <= y_im * weight_high[1];
-    high_y_re <= x_re * weight_high[2];
-    high_y_im <= x_im * weight_high[3];
+    for (int part = 0; part < 4; part++) begin
+      part_weight[part] <= weight;
+    end
   end
 
-  // add the high bits and divide by 16
-  // The own sum entered shifted up by 4, so one shift of the whole sum
+  // add the weighted other sum and divide by 16
+  // The own sum enters shifted up by 4, so one shift of the whole sum
   // equals the shift of the weighted part alone.
   always_ff @(posedge clk) begin
-    coupled_x_re <= couple(partial_x_re, high_x_re);
-    coupled_x_im <= couple(partial_x_im, high_x_im);
-    coupled_y_re <= couple(partial_y_re, high_y_re);
-    coupled_y_im <= couple(partial_y_im, high_y_im);
+    coupled_x_re <= couple(own_re, turned_re, part_weight[0]);
+    coupled_x_im <= couple(own_im, turned_im, part_weight[1]);
+    coupled_y_re <= couple(turned_re, own_re, part_weight[2]);
+    coupled_y_im <= couple(turned_im, own_im, part_weight[3]);
   end
 
-  function automatic logic signed [16:0] couple(input logic signed [20:0] partial, input logic signed [18:0] high);
-    logic signed [20:0] sum;
-    sum = partial + (21'(high) <<< 2);
+  // one Booth row, a negative digit taken as the ones' complement
+  // The missing ones enter the sum beside the rows.
+  function automatic logic signed [14:0] row(input logic signed [12:0] value, input logic [2:0] low, input logic [2:0] high, input logic flip);
+    logic signed [14:0] once;
+    logic signed [14:0] twice;
+    logic signed [14:0] chosen;
+    once = 15'(value);
+    twice = 15'(value) <<< 1;
+    chosen[6:0] = ({7{low[0]}} & once[6:0]) | ({7{low[1]}} & twice[6:0]);
+    chosen[14:7] = ({8{high[0]}} & once[14:7]) | ({8{high[1]}} & twice[14:7]);
+    chosen[6:0] = chosen[6:0] ^ {7{low[2] ^ flip}};
+    chosen[14:7] = chosen[14:7] ^ {8{high[2] ^ flip}};
+    return chosen;
+  endfunction
+
+  // A weight of 16 has no other bit set, so its row shares the place of bit 3.
+  function automatic logic signed [16:0] couple(input logic signed [15:0] own, input logic signed [15:0] other, input logic [4:0] weight);
+    logic signed [21:0] wide;
+    logic signed [21:0] sum;
+    wide = 22'(other);
+    sum = (22'(own) <<< 4)
+        + ({22{weight[0]}} & wide)
+        + ({22{weight[1]}} & (wide <<< 1))
+        + ({22{weight[2]}} & (wide <<< 2))
+        + (({22{weight[3]}} & (wide <<< 3)) | ({22{weight[4]}} & (wide <<< 4)));
     return 17'(sum >>> 4);
   endfunction
 
diff --git a/rtl/pdm_csr_frontend.sv b/rtl/pdm_csr_frontend.sv
index 836cfce..ac4e25f 100644
--- a/rtl/pdm_csr_frontend.sv
+++ b/rtl/pdm_csr_frontend.sv
@@ -28,7 +28,6 @@ module pdm_csr_frontend
 
   logic ack_seen;
   logic core_reset_seen;
-  logic acknowledged;
   logic start;
 
   // synchronize the core side
@@ -50,18 +49,8 @@ module pdm_csr_frontend
     reg_reset_state <= rst;
   end
 
-  // A core reset lowers csr_ack before csr_req falls. Remember the acknowledge until then,
-  // so that a request still held is not taken as a new one.
-  always_ff @(posedge clk) begin
-    if (rst || !csr_req) begin
-      acknowledged <= 1'b0;
-    end else if (csr_ack) begin
-      acknowledged <= 1'b1;
-    end
-  end
-
   // start a request once the last one has fully returned to zero
-  assign start = !rst && !core_reset_seen && csr_req && !acknowledged && !req_level && !ack_seen;
+  assign start = !rst && !core_reset_seen && csr_req && !req_level && !ack_seen;
 
   always_ff @(posedge clk) begin
     if (start) begin
@@ -72,8 +61,10 @@ module pdm_csr_frontend
   end
 
   // run the handshake
+  // A core reset leaves the request level, csr_ack and csr_rdata alone. The core side keeps
+  // an acknowledge and its data through its reset, so one that is seen here is always taken.
   always_ff @(posedge clk) begin
-    if (rst || core_reset_seen) begin
+    if (rst) begin
       req_level <= 1'b0;
       csr_ack <= 1'b0;
       csr_rdata <= '0;
diff --git a/rtl/pdm_lane.sv b/rtl/pdm_lane.sv
index bb26e46..773bb01 100644
--- a/rtl/pdm_lane.sv
+++ b/rtl/pdm_lane.sv
@@ -21,11 +21,12 @@ module pdm_lane
   localparam int ESTIMATOR_LAT = 43;
 
   logic [1:0][7:0] half_select;
-  logic [3:0][4:0] weight;
+  logic [4:0] weight;
   logic delayed_valid;
   logic [7:0] delayed_latch;
   logic [SYM_W-1:0] delayed_sym;
   logic rotated_valid;
+  logic [ROTATOR_LAT-1:0] start_line;
   logic [SYM_W-1:0] rotated_sym;
 
   if (LANE_LAT != DELAY_LAT + ROTATOR_LAT + ESTIMATOR_LAT) begin : g_latency_check
@@ -34,15 +35,12 @@ module pdm_lane
 
   // register the settings, weights above 16 act as 16
   // The window half-width is kept one-hot, once for each polarization,
-  // because it selects among sixteen running totals in four places. The
-  // weight is kept once for each coupled part.
+  // because it selects among sixteen running totals in four places.
   always_ff @(posedge clk) begin
     for (int pol = 0; pol < 2; pol++) begin
       half_select[pol] <= 8'b1 << cpe_half;
     end
-    for (int part = 0; part < 4; part++) begin
-      weight[part] <= (cpe_weight > 5'd16) ? 5'd16 : cpe_weight;
-    end
+    weight <= (cpe_weight > 5'd16) ? 5'd16 : cpe_weight;
   end
 
   pdm_delay_line u_delay (
@@ -67,12 +65,21 @@ module pdm_lane
     .out_sym(rotated_sym)
   );
 
+  // block start beside the rotator
+  always_ff @(posedge clk) begin
+    if (rst)
+      start_line <= '0;
+    else
+      start_line <= {start_line[ROTATOR_LAT-2:0], delayed_latch[0]};
+  end
+
   pdm_phase_estimator u_estimator (
     .clk(clk),
     .rst(rst),
     .half_select(half_select),
     .weight(weight),
     .in_valid(rotated_valid),
+    .in_start(start_line[ROTATOR_LAT-1]),
     .in_sym(rotated_sym),
     .out_valid(out_valid),
     .out_sym(out_sym)
diff --git a/rtl/pdm_phase_estimator.sv b/rtl/pdm_phase_estimator.sv
index c36b2c5..7254ed8 100644
--- a/rtl/pdm_phase_estimator.sv
+++ b/rtl/pdm_phase_estimator.sv
@@ -6,14 +6,18 @@ module pdm_phase_estimator
   input  logic              clk,
   input  logic              rst,
   input  logic [1:0][7:0]   half_select,
-  input  logic [3:0][4:0]   weight,
+  input  logic [4:0]        weight,
   input  logic              in_valid,
+  input  logic              in_start,
   input  logic [SYM_W-1:0]  in_sym,
   output logic              out_valid,
   output logic [SYM_W-1:0]  out_sym
 );
 
-  // stages from in_sym to the unwrap input and to out_sym
+  // stages from in_sym to the window sum, the vectoring input, the unwrap
+  // input and to out_sym
+  localparam int SUM_STAGE = 14;
+  localparam int VECTOR_STAGE = 18;
   localparam int UNWRAP_STAGE = 28;
   localparam int DEROTATE_STAGE = 30;
   localparam int LATENCY = 43;
@@ -29,6 +33,15 @@ module pdm_phase_estimator
   logic [13:0] angle [2];
   logic [13:0] magnitude [2];
   logic [15:0] phase [2];
+  logic turn_on;
+  logic [3:0][1:0][2:0] turn_cos;
+  logic [3:0][1:0][2:0] turn_sin;
+  logic [4:0] window_weight;
+  logic [5:0] turn_index;
+  logic window_skip;
+  logic [5:0] turn_line [SUM_STAGE+1:VECTOR_STAGE];
+  logic [UNWRAP_STAGE:SUM_STAGE+1] skip_line;
+  logic [UNWRAP_STAGE:1] start_line;
   logic [LATENCY:1] valid_line;
   logic [SYM_W-1:0] sym_line [DEROTATE_STAGE+1];
 
@@ -52,9 +65,31 @@ module pdm_phase_estimator
     );
   end
 
-  pdm_cpe_coupling u_coupling (
+  pdm_cpe_align u_align (
     .clk(clk),
+    .rst(rst),
     .weight(weight),
+    .window_start(start_line[SUM_STAGE-1]),
+    .measure_start(start_line[UNWRAP_STAGE]),
+    .measure_valid(valid_line[UNWRAP_STAGE]),
+    .angle_x(angle[0]),
+    .angle_y(angle[1]),
+    .magnitude_x(magnitude[0]),
+    .magnitude_y(magnitude[1]),
+    .turn_on(turn_on),
+    .turn_cos(turn_cos),
+    .turn_sin(turn_sin),
+    .turn_index(turn_index),
+    .window_weight(window_weight),
+    .window_skip(window_skip)
+  );
+
+  pdm_cpe_coupling u_coupling (
+    .clk(clk),
+    .weight(window_weight),
+    .turn_on(turn_on),
+    .turn_cos(turn_cos),
+    .turn_sin(turn_sin),
     .x_re(sum_re[0]),
     .x_im(sum_im[0]),
     .y_re(sum_re[1]),
@@ -78,6 +113,7 @@ module pdm_phase_estimator
       .clk(clk),
       .in_x(normal_re[pol]),
       .in_y(normal_im[pol]),
+      .in_turn(pol == 0 ? 6'd0 : turn_line[VECTOR_STAGE]),
       .angle(angle[pol]),
       .magnitude(magnitude[pol])
     );
@@ -85,7 +121,7 @@ module pdm_phase_estimator
     pdm_cpe_unwrap u_unwrap (
       .clk(clk),
       .rst(rst),
-      .valid(valid_line[UNWRAP_STAGE]),
+      .valid(valid_line[UNWRAP_STAGE] && !skip_line[UNWRAP_STAGE]),
       .angle(angle[pol]),
       .magnitude(magnitude[pol]),
       .phase(phase[pol])
@@ -110,6 +146,23 @@ module pdm_phase_estimator
     end
   end
 
+  // Y's turn back travels with its window
+  always_ff @(posedge clk) begin
+    turn_line[SUM_STAGE+1] <= turn_index;
+    for (int stage = SUM_STAGE + 2; stage <= VECTOR_STAGE; stage++) begin
+      turn_line[stage] <= turn_line[stage-1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    skip_line <= {skip_line[UNWRAP_STAGE-1:SUM_STAGE+1], window_skip};
+  end
+
+  // block start beside the data
+  always_ff @(posedge clk) begin
+    start_line <= {start_line[UNWRAP_STAGE-1:1], in_start};
+  end
+
   // valid beside the data
   always_ff @(posedge clk) begin
     if (rst)
diff --git a/rtl/pdm_reg_block.sv b/rtl/pdm_reg_block.sv
index d6ec204..bb40102 100644
--- a/rtl/pdm_reg_block.sv
+++ b/rtl/pdm_reg_block.sv
@@ -34,7 +34,8 @@ module pdm_reg_block
   typedef enum logic [1:0] {
     IDLE,
     WAIT_RESPONSE,
-    ACKNOWLEDGE
+    ACKNOWLEDGE,
+    PERFORMED
   } state_t;
 
   state_t            state;
@@ -81,7 +82,7 @@ module pdm_reg_block
     end
   end
 
-  assign ready = !core_reset_state && !echo_seen && !reg_reset_seen;
+  assign ready = !rst && !core_reset_state && !echo_seen && !reg_reset_seen;
   assign start_access = (state == IDLE) && req_seen && ready;
 
   // decode the held request
@@ -117,62 +118,86 @@ module pdm_reg_block
 
   assign shadow_map = {map_hi, map_lo};
 
-  // run the access
+  // send the access down the chain or arm the commit
   always_ff @(posedge clk) begin
     if (rst) begin
-      state <= IDLE;
-      discard <= 1'b0;
-      access_write <= 1'b0;
-      ack_level <= 1'b0;
-      ack_rdata <= '0;
       commit_arm <= 1'b0;
       cfg_valid <= 1'b0;
     end else begin
       commit_arm <= 1'b0;
       cfg_valid <= 1'b0;
-      case (state)
-        IDLE: begin
-          if (start_access) begin
-            access_write <= held_write;
-            discard <= 1'b0;
-            if (commit_write) begin
-              commit_arm <= 1'b1;
-              state <= WAIT_RESPONSE;
-            end else if (west_access) begin
-              ack_rdata <= held_write ? '0 : read_value;
-              ack_level <= 1'b1;
-              state <= ACKNOWLEDGE;
-            end else begin
-              cfg_valid <= 1'b1;
-              state <= WAIT_RESPONSE;
-            end
+      if (start_access && !west_access) begin
+        cfg_valid <= 1'b1;
+      end
+      if (start_access && commit_write) begin
+        commit_arm <= 1'b1;
+      end
+    end
+  end
+
+  // run the access
+  // The access state, the acknowledge level and its data have no core reset, so that an access
+  // performed before the reset is acknowledged once and never performed again. The acknowledge
+  // data changes only in the edge at which the acknowledge level rises.
+  always_ff @(posedge clk) begin
+    case (state)
+      IDLE: begin
+        ack_level <= 1'b0;
+        if (start_access) begin
+          access_write <= held_write;
+          discard <= 1'b0;
+          if (west_access && !commit_write) begin
+            ack_rdata <= held_write ? '0 : read_value;
+            ack_level <= 1'b1;
+            state <= ACKNOWLEDGE;
+          end else begin
+            state <= WAIT_RESPONSE;
           end
         end
-        WAIT_RESPONSE: begin
-          if (reg_reset_seen) begin
-            discard <= 1'b1;
+      end
+      WAIT_RESPONSE: begin
+        if (reg_reset_seen) begin
+          discard <= 1'b1;
+        end
+
+        // A core reset empties the chains, so a write already sent counts as performed,
+        // and a read whose value has not returned is asked for again after the reset.
+        if (rst) begin
+          if (access_write && !discard && !reg_reset_seen) begin
+            state <= PERFORMED;
+          end else begin
+            state <= IDLE;
           end
-          if (rsp_valid) begin
+        end else if (rsp_valid) begin
+          if (discard || reg_reset_seen) begin
+            state <= IDLE;
+          end else begin
             ack_rdata <= access_write ? '0 : rsp_data;
-            if (discard || reg_reset_seen) begin
-              state <= IDLE;
-            end else begin
-              ack_level <= 1'b1;
-              state <= ACKNOWLEDGE;
-            end
+            ack_level <= 1'b1;
+            state <= ACKNOWLEDGE;
           end
         end
-        ACKNOWLEDGE: begin
-          if (!req_seen || reg_reset_seen) begin
-            ack_level <= 1'b0;
-            state <= IDLE;
-          end
+      end
+      PERFORMED: begin
+        if (reg_reset_seen) begin
+          state <= IDLE;
+        end else if (ready) begin
+          ack_rdata <= '0;
+          ack_level <= 1'b1;
+          state <= ACKNOWLEDGE;
         end
-        default: begin
+      end
+      ACKNOWLEDGE: begin
+        if (!req_seen || reg_reset_seen) begin
+          ack_level <= 1'b0;
           state <= IDLE;
         end
-      endcase
-    end
+      end
+      default: begin
+        ack_level <= 1'b0;
+        state <= IDLE;
+      end
+    endcase
   end
 
   // capture the chain request
