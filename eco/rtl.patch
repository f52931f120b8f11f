diff -ru a/rtl/cirebon_ibuf.sv b/rtl/cirebon_ibuf.sv
--- a/rtl/cirebon_ibuf.sv
+++ b/rtl/cirebon_ibuf.sv
@@ -831,6 +831,7 @@
     .ahb_hsize        (ahb_hsize),
     .ahb_hwdata       (ahb_hwdata),
     .ahb_hready       (ahb_hready),
+    .ahb_privileged   (ahb_hprot[1]),
     .ahb_hreadyout    (ahb_hreadyout),
     .ahb_hresp        (ahb_hresp),
     .ahb_hrdata       (ahb_hrdata),
diff -ru a/rtl/ibuf_ahb_slave.sv b/rtl/ibuf_ahb_slave.sv
--- a/rtl/ibuf_ahb_slave.sv
+++ b/rtl/ibuf_ahb_slave.sv
@@ -15,6 +15,7 @@
   input  logic [2:0]  ahb_hsize,
   input  logic [31:0] ahb_hwdata,
   input  logic        ahb_hready,
+  input  logic        ahb_privileged,         // ahb_hprot[1]
   output logic        ahb_hreadyout,
   output logic        ahb_hresp,
   output logic [31:0] ahb_hrdata,
@@ -35,6 +36,7 @@
   logic       queue_hit;
   logic       mapped;
   logic       read_only;
+  logic       refused;
   logic       legal;
 
   assign word = ahb_haddr[11:2];
@@ -43,8 +45,8 @@
   assign queue_hit = word[9] && word[8:3] < 6'(QUEUES) && word[2:0] != 3'd7;
   assign mapped = global_hit || counter_hit || queue_hit;
   assign read_only = counter_hit || global_hit && word[2:0] >= 3'd2;
-  assign legal = core_active_hclk && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0 && mapped
-                 && !(ahb_hwrite && read_only);
+  assign refused = ahb_hwrite && (read_only || !ahb_privileged);
+  assign legal = core_active_hclk && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0 && mapped && !refused;
 
   // TRANSFER
   typedef enum logic [2:0] {
