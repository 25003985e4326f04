diff -ruN a/rtl/pwb.sv b/rtl/pwb.sv
--- a/rtl/pwb.sv
+++ b/rtl/pwb.sv
@@ -102,6 +102,7 @@
   logic [31:0] reg_wdata;
   logic        reg_done;
   logic [31:0] reg_rdata;
+  logic        write_acknowledge;
 
   pwb_apb u_apb (
     .apb_clk     (apb_clk),
@@ -123,6 +124,7 @@
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_done    (reg_done),
+    .write_acknowledge (write_acknowledge),
     .reg_rdata   (reg_rdata)
   );
 
@@ -617,6 +619,7 @@
     .bundle_flushing  (bundle_flushing),
     .prot_enable      (prot_enable),
     .standby          (pick_standby),
+    .write_wake       (write_acknowledge),
     .offer_valid      (offer_valid),
     .offer_slot       (offer_slot),
     .offer_fragment   (offer_fragment),
diff -ruN a/rtl/pwb_apb.sv b/rtl/pwb_apb.sv
--- a/rtl/pwb_apb.sv
+++ b/rtl/pwb_apb.sv
@@ -24,7 +24,8 @@
   output logic [9:0]  reg_addr,
   output logic [31:0] reg_wdata,
   input  logic        reg_done,
-  input  logic [31:0] reg_rdata
+  input  logic [31:0] reg_rdata,
+  output logic        write_acknowledge
 );
 
   logic        request;
@@ -180,6 +181,9 @@
     end
   end
 
+  // High from the core's acknowledge of a write until the request falls
+  assign write_acknowledge = acknowledge && reg_write;
+
   // CORE DATA
   always_ff @(posedge clk) begin
     if (request_rise) begin
diff -ruN a/rtl/pwb_metal_revision.sv b/rtl/pwb_metal_revision.sv
--- a/rtl/pwb_metal_revision.sv
+++ b/rtl/pwb_metal_revision.sv
@@ -4,7 +4,7 @@
   output logic [3:0] revision
 );
 
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // Each bit's gate joins one output of its own tie cell to the CAPS word select, so that the
   // bit survives synthesis as a gate and a change of the met1 or via connection from LO to HI
diff -ruN a/rtl/pwb_pick.sv b/rtl/pwb_pick.sv
--- a/rtl/pwb_pick.sv
+++ b/rtl/pwb_pick.sv
@@ -20,6 +20,7 @@
   input  logic [BUNDLES-1:0]       bundle_flushing,
   input  logic [BUNDLES-1:0]       prot_enable,
   input  logic [MEMBERS-1:0]       standby,
+  input  logic                     write_wake,     // ends every stall
 
   // TRACKER OFFERS AND RETURNS
   input  logic [MEMBERS-1:0]       offer_valid,
@@ -698,9 +699,10 @@
           wait_count[bundle] <= wait_count_plus_one[bundle];
           wait_expired[bundle] <= wait_due[bundle];
         end
-        // A clear in the same cycle as a set wins
+        // A clear in the same cycle as a set wins. A register write ends every stall, so that a
+        // bundle whose awaited member was flushed is picked again by the rules.
         stalled[bundle] <= (stalled[bundle] || (picked && stall_set)) && !bundle_wake[bundle] && !bundle_standby[bundle]
-                           && !(wait_due[bundle] && !bundle_settling[bundle]);
+                           && !(wait_due[bundle] && !bundle_settling[bundle]) && !write_wake;
       end
     end
 
