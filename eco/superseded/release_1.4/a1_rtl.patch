--- a/rtl/plu.sv
+++ b/rtl/plu.sv
@@ -39,6 +39,8 @@
   logic [3:0]        partner_bit;
   logic              all_served;
   logic              ready_early;
+  logic              ready_allow;
+  logic              write_forced_level;
   logic              accept;
   logic              active;
   logic [15:0]       first_lane;
@@ -100,7 +102,8 @@
     .event_vector        (event_vector),
     .event_replay        (event_replay),
     .event_partner_lanes (event_partner_lanes),
-    .event_write         (event_write)
+    .event_write         (event_write),
+    .write_forced_level  (write_forced_level)
   );
 
   plu_mode_ctrl u_mode (
@@ -126,6 +129,7 @@
 
   plu_eco_and u_eco_ready (
     .a (ready_early),
+    .b (ready_allow),
     .y (lookup_ready)
   );
 
@@ -203,6 +207,16 @@
     .write_data    (write_data)
   );
 
+  // write priority
+  plu_write_force u_force (
+    .clk          (clk),
+    .rst_sync_n   (rst_sync_n),
+    .write_valid  (write_valid),
+    .write_issue  (write_issue),
+    .ready_allow  (ready_allow),
+    .forced_level (write_forced_level)
+  );
+
   plu_bank_array u_banks (
     .clk             (clk),
     .rst_sync_n      (rst_sync_n),
--- a/rtl/plu_ahb_slave.sv
+++ b/rtl/plu_ahb_slave.sv
@@ -20,7 +20,8 @@
   input  logic [31:0] vectors,
   input  logic [31:0] replays,
   input  logic [31:0] partner,
-  input  logic [31:0] writes
+  input  logic [31:0] writes,
+  input  logic        write_forced
 );
 
   localparam logic [5:0] ADDR_MODE = 6'h00;
@@ -37,6 +38,10 @@
   logic        served;
   logic        mode_write_phase;
   logic        control_write_phase;
+  logic        status_word;
+  logic        eco_status_write;
+  logic        eco_write_forced;
+  logic        write_forced_read;
   logic        error_first;
   logic        error_second;
   logic [2:0]  mode_read;
@@ -60,6 +65,20 @@
     end
   end
 
+  // write-forced status
+  // the level sets the bit in every cycle that it is high, so it wins over a clear in the same cycle
+  assign status_word = word == ADDR_STATUS;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      eco_status_write <= 1'b0;
+      eco_write_forced <= 1'b0;
+    end else begin
+      eco_status_write <= served && hwrite && status_word;
+      eco_write_forced <= write_forced || (eco_write_forced && !(eco_status_write && hwdata[1]));
+    end
+  end
+
   // two-cycle error
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -107,9 +126,12 @@
     endcase
   end
 
-  // spare gate on bit 1 for STATUS.WRITE_FORCED in the metal-only revision
+  // STATUS.WRITE_FORCED
+  assign write_forced_read = status_word && eco_write_forced;
+
   plu_eco_or u_eco_status (
     .a (read_value[1]),
+    .b (write_forced_read),
     .y (read_bit1)
   );
 
--- a/rtl/plu_ctrl.sv
+++ b/rtl/plu_ctrl.sv
@@ -21,7 +21,8 @@
   input  logic        event_vector,
   input  logic        event_replay,
   input  logic [4:0]  event_partner_lanes,
-  input  logic        event_write
+  input  logic        event_write,
+  input  logic        write_forced_level
 );
 
   logic [2:0]  mode;
@@ -29,6 +30,7 @@
   logic        clear_write;
   logic        mode_busy;
   logic        snapshot_valid;
+  logic        write_forced_sync;
   logic [2:0]  applied_mode;
   logic [31:0] read_vectors;
   logic [31:0] read_replays;
@@ -73,14 +75,15 @@
     .vectors        (read_vectors),
     .replays        (read_replays),
     .partner        (read_partner),
-    .writes         (read_writes)
+    .writes         (read_writes),
+    .write_forced   (write_forced_sync)
   );
 
-  // spare for the metal-only revision
+  // write-forced level from the clk side
   plu_sync u_spare_sync (
     .clk (hclk),
-    .d   (1'b0),
-    .q   ()
+    .d   (write_forced_level),
+    .q   (write_forced_sync)
   );
 
   plu_round_hclk u_round_hclk (
--- a/rtl/plu_eco_and.sv
+++ b/rtl/plu_eco_and.sv
@@ -1,18 +1,12 @@
 module plu_eco_and (
   input  logic a,
+  input  logic b,
   output logic y
 );
 
-  // kept gate for the metal-only revision: the tie is rewired to new logic there
-  logic tie;
-
-  TIEHIx1_ASAP7_75t_L u_tie (
-    .H (tie)
-  );
-
   AND2x2_ASAP7_75t_L u_gate (
     .A (a),
-    .B (tie),
+    .B (b),
     .Y (y)
   );
 
--- a/rtl/plu_eco_or.sv
+++ b/rtl/plu_eco_or.sv
@@ -1,18 +1,12 @@
 module plu_eco_or (
   input  logic a,
+  input  logic b,
   output logic y
 );
 
-  // kept gate for the metal-only revision: the tie is rewired to new logic there
-  logic tie;
-
-  TIELOx1_ASAP7_75t_L u_tie (
-    .L (tie)
-  );
-
   OR2x2_ASAP7_75t_L u_gate (
     .A (a),
-    .B (tie),
+    .B (b),
     .Y (y)
   );
 
--- /dev/null
+++ b/rtl/plu_write_force.sv
@@ -0,0 +1,48 @@
+module plu_write_force (
+  input  logic clk,
+  input  logic rst_sync_n,
+  input  logic write_valid,
+  input  logic write_issue,
+  output logic ready_allow,
+  output logic forced_level
+);
+
+  // registers named eco_* are mapped onto spare flops
+  logic [1:0] eco_write_wait;
+  logic       eco_write_force;
+  logic [1:0] eco_forced_hold;
+  logic       eco_forced_level;
+  logic       waiting;
+  logic       force_set;
+
+  assign waiting = write_valid & !write_issue;
+  assign force_set = waiting & (eco_write_wait == 2'd3) & !eco_write_force;
+
+  // wait count and force flag
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      eco_write_wait <= 2'd0;
+      eco_write_force <= 1'b0;
+    end else begin
+      eco_write_wait <= waiting ? eco_write_wait + 2'd1 : 2'd0;
+      eco_write_force <= (eco_write_force | force_set) & !write_issue;
+    end
+  end
+
+  // the flag implies a buffered write, so a cycle without pending lanes is one in which it issues
+  assign ready_allow = !eco_write_force | write_issue;
+
+  // event level for hclk, four cycles per forced write
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      eco_forced_level <= 1'b0;
+      eco_forced_hold <= 2'd0;
+    end else begin
+      eco_forced_level <= force_set | (eco_forced_level & (eco_forced_hold != 2'd3));
+      eco_forced_hold <= eco_forced_level ? eco_forced_hold + 2'd1 : 2'd0;
+    end
+  end
+
+  assign forced_level = eco_forced_level;
+
+endmodule
