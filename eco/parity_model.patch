Release 1.2 result parity in the reference model and its tests (diff -u against release 1.1).

--- a/model/ra_model.py
+++ b/model/ra_model.py
@@ -37,6 +37,7 @@
 
 VERDICT_TYPE = 0b01
 SPARE_TYPE = 0b10
+PARITY_BIT = 29
 
 
 # WORD PACKING
@@ -74,12 +75,17 @@
         )
 
 
+def with_parity(word):
+    """Set PARITY so that the 32-bit word holds an even number of ones."""
+    return word | (bin(word).count("1") & 1) << PARITY_BIT
+
+
 def verdict_word(block, retired, late):
-    return VERDICT_TYPE << 30 | (late & 0xF) << 16 | (retired & 0xF) << 12 | (block & 0xFFF)
+    return with_parity(VERDICT_TYPE << 30 | (late & 0xF) << 16 | (retired & 0xF) << 12 | (block & 0xFFF))
 
 
 def spare_word(index, column, block):
-    return SPARE_TYPE << 30 | (index & 0x1F) << 23 | (column & 0x7FF) << 12 | (block & 0xFFF)
+    return with_parity(SPARE_TYPE << 30 | (index & 0x1F) << 23 | (column & 0x7FF) << 12 | (block & 0xFFF))
 
 
 def decode_result(word):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,7 +2,7 @@
 
 from ra_model import (BAD_BLOCK_BASE, BIT_THRESHOLD, BLOCK_THRESHOLD, BUDGET_HI, BUDGET_LO, COUNTER_DATA,
                       COUNTER_SELECT, CTRL, FREE_HI, FREE_LO, POOL_BASE, SPARES, STATUS, Model, Record,
-                      decode_result, pack_groups, spare_word, verdict_word)
+                      decode_result, pack_groups, spare_word, verdict_word, with_parity)
 
 
 def block(model, number, failures, bit_count=5):
@@ -36,11 +36,30 @@
 
 
 def test_result_words():
-    assert verdict_word(0x123, 0b0101, 0b1010) == 0x400A5123
-    assert spare_word(17, 0x7FF, 0xABC) == 0x88FFFABC
+    assert verdict_word(0x123, 0b0101, 0b1010) == 0x600A5123
+    assert verdict_word(0x123, 0b0101, 0b1000) == 0x40085123
+    assert spare_word(17, 0x7FF, 0xABC) == 0xA8FFFABC
+    assert spare_word(16, 0x7FF, 0xABC) == 0x887FFABC
     assert decode_result(spare_word(3, 300, 9)) == {"type": "spare", "block": 9, "column": 300, "group": 1, "index": 3}
 
 
+def test_parity_is_even():
+    for block_number in (0, 1, 0x800, 0xFFF):
+        for mask in range(16):
+            for word in (verdict_word(block_number, mask, 15 - mask), spare_word(mask, 0x555 ^ mask, block_number)):
+                assert bin(word).count("1") % 2 == 0
+                assert word >> 28 & 1 == 0
+    assert with_parity(0x40000000) == 0x60000000
+    assert with_parity(0x40000001) == 0x40000001
+
+
+def test_parity_leaves_the_fields():
+    word = spare_word(31, 2047, 4095)
+    assert word >> 29 & 1 == 1
+    assert decode_result(word) == {"type": "spare", "block": 4095, "column": 2047, "group": 7, "index": 31}
+    assert decode_result(verdict_word(9, 0b0001, 0b0100)) == {"type": "verdict", "block": 9, "retired": 1, "late": 4}
+
+
 # BLOCK RESOLUTION
 def test_clean_block():
     model = Model()
