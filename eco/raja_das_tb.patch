--- a/tb/raja_das_tb.sv
+++ b/tb/raja_das_tb.sv
@@ -34,7 +34,14 @@
   localparam logic [15:0] ADDR_READINGS = 16'h8005;
   localparam logic [15:0] ADDR_XT_K0 = 16'h8020;
   localparam logic [15:0] ADDR_XT_K1 = 16'h8021;
-  localparam logic [31:0] ID_VALUE = {16'h5244, 8'h00, 8'(L)};
+
+  // The stepping field of the ID word is 0 for rev A and 1 for rev B. The
+  // bench of a stepping is built with STEPPING set to its number.
+`ifndef STEPPING
+`define STEPPING 0
+`endif
+  localparam logic [7:0] STEPPING = 8'(`STEPPING);
+  localparam logic [31:0] ID_VALUE = {16'h5244, STEPPING, 8'(L)};
 
   // RUN OPTIONS
   string test_name = "workload";
@@ -879,7 +886,14 @@
       case (op)
         4'd1: cfg_write(address, data);
         4'd2: begin
+          // The model's ID word is rev A's, so the stepping field comes from the bench
+          if (address == ADDR_ID) begin
+            data[15:8] = STEPPING;
+          end
           cfg_read(address, read_data);
+          if (address == ADDR_ID) begin
+            $display("ID word read %h, expected %h (stepping %0d)", read_data, data, STEPPING);
+          end
           if (read_data != data) begin
             fail($sformatf("%s transfer %0d: register %h read %h, expected %h", list_name, i, address, read_data, data));
           end
