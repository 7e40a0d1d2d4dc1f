diff --git a/model/rqp_model.py b/model/rqp_model.py
index c168ad4..f9e72d4 100644
--- a/model/rqp_model.py
+++ b/model/rqp_model.py
@@ -22,7 +22,7 @@ Q_LIMIT = 7
 
 TokenResult = namedtuple(
     "TokenResult",
-    ["rotated", "absmax", "scale", "quant", "special"],
+    ["rotated", "absmax", "scale", "quant", "special", "zero"],
 )
 
 
@@ -185,6 +185,16 @@ def scale_of(absmax):
     return bf16_pack(0, biased, significand - 128)
 
 
+def scale_is_zero(scale):
+    # Taken from the whole scale, so an all-zero token and a flushed one agree
+    return scale == 0x0000
+
+
+def error_zero(scales, flag=False):
+    # ERROR.zero after these scales have left, from a flag of the given value
+    return flag or any(scale_is_zero(scale) for scale in scales)
+
+
 # ------------------------------------------------------------------------------
 # Reciprocal table
 # ------------------------------------------------------------------------------
@@ -252,7 +262,7 @@ def process_token(channels, coefficient_set):
     absmax = token_absmax(rotated)
     scale = scale_of(absmax)
     quant = [quantize(value, scale) for value in rotated]
-    return TokenResult(rotated, absmax, scale, quant, special)
+    return TokenResult(rotated, absmax, scale, quant, special, scale_is_zero(scale))
 
 
 # ------------------------------------------------------------------------------
