diff --git a/rtl/oshun_lane.sv b/rtl/oshun_lane.sv
--- a/rtl/oshun_lane.sv
+++ b/rtl/oshun_lane.sv
@@ -180,22 +180,25 @@
   end
 
   // Slot select, operands and phase
-  // The amplitudes have one read port, shared with the amplitude step, which never runs during a synthesis pass.
+  // The amplitude step reads the slots through a port of its own, so that
+  // its select comes straight from step_group and not through step_valid.
   logic [7:0]         fit_count;
   logic [7:0]         fit_k;
   logic [GROUP_W-1:0] group;
-  logic [GROUP_W-1:0] read_group;
   tag_t               tag;
   logic signed [AMP_W-1:0] read_re;
   logic signed [AMP_W-1:0] read_im;
+  logic signed [AMP_W-1:0] step_read_re;
+  logic signed [AMP_W-1:0] step_read_im;
   logic [AMP_W-1:0]   operand_re;
   logic [AMP_W-1:0]   operand_im;
 
   assign fit_k = in_fit_first ? 8'd0 : fit_count;
   assign group = in_fit_valid ? in_fit_group : in_syn_group;
-  assign read_group = step_valid ? step_group : group;
-  assign read_re = amp_re[read_group];
-  assign read_im = amp_im[read_group];
+  assign read_re = amp_re[group];
+  assign read_im = amp_im[group];
+  assign step_read_re = amp_re[step_group];
+  assign step_read_im = amp_im[step_group];
 
   always_comb begin
     tag.fit = in_fit_valid;
@@ -249,6 +252,8 @@
   end
 
   // Phasor lookup
+  // The fit takes the conjugate phasor, so its sine is negated here and the
+  // complex combine below needs no pass select. The table never gives -2048.
   logic signed [PHASOR_W-1:0] table_cos;
   logic signed [PHASOR_W-1:0] table_sin;
 
@@ -274,7 +279,7 @@
     end else begin
       phasor_tag <= phase_tag;
       phasor_cos <= table_cos;
-      phasor_sin <= table_sin;
+      phasor_sin <= phase_tag.fit ? -table_sin : table_sin;
       phasor_re <= phase_re;
       phasor_im <= phase_im;
     end
@@ -304,21 +309,13 @@
   end
 
   // Complex combine
-  // The fit rotates by the conjugate phasor (re = x_re cos + x_im sin, im = x_im cos - x_re sin) and the synthesis
-  // by the phasor itself. Each pass subtracts in one of the two adders.
-  logic             subtract_re;
-  logic             subtract_im;
-  logic [SUM_W-1:0] addend_re;
-  logic [SUM_W-1:0] addend_im;
+  // Both passes rotate by the phasor in the sine register (re = x_re cos - x_im sin, im = x_im cos + x_re sin),
+  // which holds the conjugate's sine in the fit.
   logic [SUM_W-1:0] combined_re;
   logic [SUM_W-1:0] combined_im;
 
-  assign subtract_re = ~mul_tag.fit;
-  assign subtract_im = mul_tag.fit;
-  assign addend_re = SUM_W'(mul_im_sin) ^ {SUM_W{subtract_re}};
-  assign addend_im = SUM_W'(mul_re_sin) ^ {SUM_W{subtract_im}};
-  assign combined_re = SUM_W'(mul_re_cos) + addend_re + SUM_W'(subtract_re);
-  assign combined_im = SUM_W'(mul_im_cos) + addend_im + SUM_W'(subtract_im);
+  assign combined_re = SUM_W'(mul_re_cos) - SUM_W'(mul_im_sin);
+  assign combined_im = SUM_W'(mul_im_cos) + SUM_W'(mul_re_sin);
 
   tag_t                    sum_tag;
   logic signed [SUM_W-1:0] sum_re;
@@ -452,8 +449,8 @@
   logic [AMP_W-1:0]        next_re;
   logic [AMP_W-1:0]        next_im;
 
-  assign stepped_re = (STEP_W + 1)'(read_re) + (STEP_W + 1)'(step_re) + (STEP_W + 1)'(step_round_re);
-  assign stepped_im = (STEP_W + 1)'(read_im) + (STEP_W + 1)'(step_im) + (STEP_W + 1)'(step_round_im);
+  assign stepped_re = (STEP_W + 1)'(step_read_re) + (STEP_W + 1)'(step_re) + (STEP_W + 1)'(step_round_re);
+  assign stepped_im = (STEP_W + 1)'(step_read_im) + (STEP_W + 1)'(step_im) + (STEP_W + 1)'(step_round_im);
 
   always_comb begin
     if (stepped_re > (STEP_W + 1)'(2 ** (AMP_W - 1) - 1)) begin
