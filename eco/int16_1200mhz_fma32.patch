--- a/rtl/fma32.v
+++ b/rtl/fma32.v
@@ -74,8 +74,13 @@
     end
 
     // product and addend alignment
-    wire [47:0]  product = s1_mantissa_a * {1'b1, s1_fraction_b};
-    wire [151:0] aligned = {s1_mantissa_c, 128'd0} >> s1_shift;
+    // Only the addend's top 74 bits are shifted. A bit that goes further than 50
+    // places down falls below them and only sets the sticky bit, so the sticky bit
+    // is taken from the significand's bits under a mask of that width.
+    wire [47:0] product = s1_mantissa_a * {1'b1, s1_fraction_b};
+    wire [73:0] aligned = {s1_mantissa_c, 50'd0} >> s1_shift;
+    wire [6:0]  shifted_out = s1_shift - 7'd50;
+    wire [23:0] sticky_mask = (s1_shift > 7'd50) ? ~(24'hffffff << shifted_out) : 24'd0;
 
     // stage 2 registers
     reg  [47:0] s2_product;
@@ -91,8 +96,8 @@
 
     always @(posedge clk) begin
         s2_product <= product;
-        s2_addend <= aligned[151:78];
-        s2_sticky <= aligned[77:0] != 78'd0;
+        s2_addend <= aligned ^ {74{s1_sign_product ^ s1_sign_c}};
+        s2_sticky <= (s1_mantissa_c & sticky_mask) != 24'd0;
         s2_exponent <= s1_exponent;
         s2_sign_product <= s1_sign_product;
         s2_subtract <= s1_sign_product ^ s1_sign_c;
@@ -103,16 +108,16 @@
     end
 
     // wide add
-    // A nonzero sticky means the addend lies wholly below the product, so the
-    // difference is positive and the borrow of the sticky bits is taken here.
-    wire [74:0] product_wide = {27'd0, s2_product};
-    wire [74:0] addend_wide = {1'b0, s2_addend};
-    wire [74:0] sum = product_wide + addend_wide;
-    wire [75:0] difference = {1'b0, product_wide} - {1'b0, addend_wide} - {75'd0, s2_sticky};
-    wire [74:0] reverse_difference = addend_wide - product_wide;
-    wire        negative = difference[75];
-    wire [74:0] magnitude = s2_subtract ? (negative ? reverse_difference : difference[74:0]) : sum;
-    wire        sign_sum = s2_sign_product ^ (s2_subtract & negative);
+    // For a subtraction the addend is held inverted, so one adder gives the sum or the
+    // difference, and a second gives the addend less the product as the inverse of
+    // the product plus the inverted addend. A nonzero sticky means the addend lies
+    // wholly below the product, so the difference is positive and the borrow of the
+    // sticky bits is taken here.
+    wire [75:0] total = {28'd0, s2_product} + {{2{s2_subtract}}, s2_addend} + {75'd0, s2_subtract & ~s2_sticky};
+    wire [74:0] reverse_difference = ~({1'b1, s2_addend} + {27'd0, s2_product});
+    wire        negative = s2_subtract & total[75];
+    wire [74:0] magnitude = negative ? reverse_difference : total[74:0];
+    wire        sign_sum = s2_sign_product ^ negative;
 
     // leading zero count
     reg  [6:0] leading_zeros;
@@ -157,10 +162,20 @@
     wire        sticky = s3_sticky | (normalized[49:0] != 50'd0);
     wire        round_up = guard & (sticky | fraction[0]);
     wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
-    wire [9:0]  exponent = s3_exponent + 10'd1 - {3'd0, s3_leading_zeros} + {9'd0, rounded[23]};
-    wire        cancelled = ~normalized[74];
-    wire        underflow = exponent[9] | (exponent == 10'd0);
-    wire        overflow = ~exponent[9] & (exponent[8:0] > 9'd254);
+
+    // both exponents and their range, formed beside the shift, and chosen by the carry of the rounding
+    wire [9:0]  exponent_even = s3_exponent + 10'd1 - {3'd0, s3_leading_zeros};
+    wire [9:0]  exponent_carry = s3_exponent + 10'd2 - {3'd0, s3_leading_zeros};
+    wire        underflow_even = exponent_even[9] | (exponent_even == 10'd0);
+    wire        underflow_carry = exponent_carry[9] | (exponent_carry == 10'd0);
+    wire        overflow_even = ~exponent_even[9] & (exponent_even[8:0] > 9'd254);
+    wire        overflow_carry = ~exponent_carry[9] & (exponent_carry[8:0] > 9'd254);
+    wire [9:0]  exponent = rounded[23] ? exponent_carry : exponent_even;
+    wire        underflow = rounded[23] ? underflow_carry : underflow_even;
+    wire        overflow = rounded[23] ? overflow_carry : overflow_even;
+
+    // the count is 75 only for a zero magnitude, which is the only case with no leading one
+    wire        cancelled = s3_leading_zeros == 7'd75;
 
     // result select
     reg  [31:0] result;
