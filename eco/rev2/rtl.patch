--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -56,7 +56,7 @@
   input  logic [15:0]               coef_a_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0DDC_0104;
+  localparam logic [31:0] ID_VALUE = 32'h0DDC_0204;
   localparam logic [1:0] FIELD_LIVE = 2'd3;
 
   function automatic logic [31:0] bank_word(
@@ -174,6 +174,7 @@
   // sticky errors, a 1 written clears, a new error wins
   logic late_error;
   logic cadence_seen;
+  logic refusal_seen;
   logic clear_errors;
 
   assign clear_errors = execute && write && is_error;
@@ -182,9 +183,11 @@
     if (!rst_n) begin
       late_error <= 1'b0;
       cadence_seen <= 1'b0;
+      refusal_seen <= 1'b0;
     end else begin
       late_error <= late || (late_error && !(clear_errors && wdata[0]));
       cadence_seen <= cadence_error || (cadence_seen && !(clear_errors && wdata[1]));
+      refusal_seen <= (judge && refused) || (refusal_seen && !(clear_errors && wdata[2]));
     end
   end
 
@@ -201,7 +204,7 @@
     else if (is_status)
       read_data = status;
     else if (is_error)
-      read_data = {30'd0, cadence_seen, late_error};
+      read_data = {29'd0, refusal_seen, cadence_seen, late_error};
     else if (is_bank) begin
       case (addr[3:2])
         2'd0: read_data = shadow_freq[position];
