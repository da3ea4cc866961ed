--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -155,7 +155,7 @@
         cor_address <= {1'b0, address[12:0]};
       end else if (address[14:7] == 8'd0) begin
         case (address[6:0]) inside
-          7'h00: local_value <= {16'h5244, 8'h00, 8'(L)};
+          7'h00: local_value <= {16'h5244, 8'h01, 8'(L)};
           7'h01: local_value <= {31'd0, run};
           7'h02: local_value <= {8'd0, timeout};
           7'h03: local_value <= {28'd0, pending != '0, queued_seen, open_seen};
