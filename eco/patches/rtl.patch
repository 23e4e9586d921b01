--- a/rtl/fe_decim.sv
+++ b/rtl/fe_decim.sv
@@ -104,7 +104,9 @@
       valid_q    <= 1'b0;
       temp_value <= '0;
     end else begin
-      data_q     <= fe_data;
+      // Revision 2 front end delivers the conjugate spectrum: Q's sign
+      // bit is inverted here, so the mixer sees revision 1's samples.
+      data_q     <= {fe_data[3:2], ~fe_data[1], fe_data[0]};
       valid_q    <= fe_valid;
       temp_value <= temp_code;
     end
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -134,7 +134,7 @@
   localparam logic [5:0] REG_POLY_COMMIT     = 6'd43;
   localparam logic [5:0] REG_PRED_RATE0      = 6'd48;
 
-  localparam logic [7:0]  REVISION      = 8'h01;
+  localparam logic [7:0]  REVISION      = 8'h02;
   localparam logic [31:0] ID_VALUE      = {16'h4741, 8'(NUM_LANES), REVISION};
   localparam logic [10:0] OFFSET_LIMIT  = 11'd2045;
   localparam logic [3:0]  SHIFT_LIMIT   = 4'd10;
