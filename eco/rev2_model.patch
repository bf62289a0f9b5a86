--- a/model/stixel_model.py
+++ b/model/stixel_model.py
@@ -276,6 +276,6 @@
     return [int(top) for top in frame_stages(pixels, feet, config, band).tops]
 
 
-def result_words(tops):
-    """Result words in the order they leave the block, column 479 first."""
-    return [(u << 8) | int(tops[u]) for u in range(len(tops) - 1, -1, -1)]
+def result_words(tops, number=0):
+    """Result words of frame number `number` in the order they leave the block, column 479 first."""
+    return [(number % 128) << 17 | (u << 8) | int(tops[u]) for u in range(len(tops) - 1, -1, -1)]
