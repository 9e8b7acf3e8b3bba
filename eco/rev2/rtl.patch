--- a/rtl/admission.sv
+++ b/rtl/admission.sv
@@ -77,14 +77,20 @@
   assign armed_after = armed & ~switch_now;
   assign start_check = state == IDLE && arm_start;
 
+  // The own enable and plan are read from the shadow bank of the position
+  // under check from the clock after the ARM, so a strobe in the ARM's clock
+  // has already swapped its banks. The bank holds still while they are used,
+  // because writes to it are refused during the check and only an armed
+  // position switches, which gives ARMED before they are read.
+  assign own_enable = shadow_enable[check_position];
+  assign own_plan = shadow_plan[check_position];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       set_enable <= '0;
       set_plan <= '0;
       set_dphase <= '0;
       set_rphase <= '0;
-      own_enable <= 1'b0;
-      own_plan <= '0;
       check_position <= '0;
       already_armed <= 1'b0;
     end else if (start_check) begin
@@ -101,8 +107,6 @@
           set_rphase[position] <= live_rphase[position];
         end
       end
-      own_enable <= shadow_enable[command_position];
-      own_plan <= shadow_plan[command_position];
       check_position <= command_position;
       already_armed <= armed_after[command_position];
     end
--- a/rtl/context_banks.sv
+++ b/rtl/context_banks.sv
@@ -180,9 +180,12 @@
         else if (arm_here)
           armed[position] <= 1'b1;
 
+        // prime_done is registered a clock after the last priming write, so
+        // it marks the position primed only while it is still armed: a
+        // disarm in the clock of that write is not undone.
         if (switch_now[position] || disarm)
           primed[position] <= 1'b0;
-        else if (prime_done[position])
+        else if (prime_done[position] && armed[position])
           primed[position] <= 1'b1;
       end
     end
--- a/rtl/hist_wr.sv
+++ b/rtl/hist_wr.sv
@@ -14,7 +14,10 @@
 );
 
   // The sources are or-ed, because at most one is valid in a clock. A
-  // priming write carries zeros.
+  // priming write carries zeros. Their address registers are cleared by the
+  // dsp_clk reset, so a reset can move a write in its clock onto another
+  // word. This is left, because every region is primed before a carrier
+  // reads it.
   always_comb begin
     hist_we = prime_valid;
     hist_waddr = {8{prime_valid}} & prime_addr;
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
@@ -212,8 +215,9 @@
     end
   end
 
-  // Port A read data of unit 0 is taken two clocks after the read edge, a
-  // multicycle path, since the macro holds it until its next port A read.
+  // Port A read data of unit 0 is registered in the MAC unit and sampled
+  // here two clocks after the read edge, each stage timed in one clock; the
+  // macro holds its output until its next port A read.
   logic coef_wait;
   logic coef_ready;
 
@@ -221,8 +225,6 @@
     if (!rst_n) begin
       coef_a_we <= 1'b0;
       coef_a_re <= 1'b0;
-      coef_a_addr <= '0;
-      coef_a_wdata <= '0;
       coef_wait <= 1'b0;
       coef_ready <= 1'b0;
     end else begin
@@ -230,10 +232,17 @@
       coef_a_re <= execute && is_coef && !write;
       coef_wait <= coef_a_re;
       coef_ready <= coef_wait;
-      if (execute && is_coef) begin
-        coef_a_addr <= addr[9:2];
-        coef_a_wdata <= wdata[15:0];
-      end
+    end
+  end
+
+  // Address and data of port A have no reset: a dsp_clk reset that falls
+  // in the clock of a write can cut the write enable, but cannot move the
+  // address or change the data, so a cut write reaches only the word it
+  // addressed. They are loaded with every coefficient transfer.
+  always_ff @(posedge clk) begin
+    if (execute && is_coef) begin
+      coef_a_addr <= addr[9:2];
+      coef_a_wdata <= wdata[15:0];
     end
   end
 
