--- a/model/lookup_model.py
+++ b/model/lookup_model.py
@@ -62,7 +62,8 @@
 # Hash and bucket address
 
 def fingerprint(key):
-    return crc64_xz(key) >> 50
+    # Fingerprint 0 marks a slot that the table writer has claimed but not finished.
+    return crc64_xz(key) >> 50 or 1
 
 
 def bucket_index(key, table_mask):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -62,9 +62,10 @@
     # Slots
 
     def other_fingerprint(self, fingerprint):
+        # A finished slot never holds fingerprint 0.
         while True:
             value = self.random.getrandbits(14)
-            if value != fingerprint:
+            if value not in (0, fingerprint):
                 return value
 
     def pointer(self):
@@ -79,6 +80,12 @@
     def others(self, fingerprint, count):
         return [self.other(fingerprint) for _ in range(count)]
 
+    def claimed_slot(self, pointer=None):
+        # Claimed by the table writer: occupied, fingerprint 0, the new item still being written.
+        if pointer is None:
+            pointer = self.pointer()
+        return model.Slot(True, False, 0, pointer).encode()
+
     def removed(self, fingerprint=None, pointer=None, occupied=True):
         if fingerprint is None:
             fingerprint = self.random.getrandbits(14)
@@ -658,11 +665,19 @@
     kinds = ["hit"] * 2400 + ["miss"] * 450 + ["chain"] * 150
     case.random.shuffle(kinds)
 
+    def ahead_slot(fp):
+        draw = case.random.random()
+        if draw < 0.7:
+            return case.other(fp)
+        if draw < 0.8:
+            return case.claimed_slot()
+        return case.removed()
+
     for kind in kinds:
         key, first = case.new_key(base)
         fp = model.fingerprint(key)
         count = case.random.randrange(4)
-        ahead = [case.other(fp) if case.random.random() < 0.8 else case.removed() for _ in range(count)]
+        ahead = [ahead_slot(fp) for _ in range(count)]
         if kind == "miss":
             if case.random.random() < 0.2:
                 case.store_bucket(first, case.others(fp, 7))
@@ -693,6 +708,8 @@
         key, first = case.new_key(base)
         fp = model.fingerprint(key)
         slots = case.others(fp, case.random.randrange(4))
+        if case.random.random() < 0.25:
+            slots.insert(case.random.randrange(len(slots) + 1), case.claimed_slot())
         if kind == "hit":
             slots.append(case.used(fp, case.item(key, 4)))
         case.store_bucket(first, slots)
@@ -726,8 +743,10 @@
         # Buckets, the last holding the key unless it is missing
         def noise():
             draw = case.random.random()
-            if draw < 0.6:
+            if draw < 0.5:
                 return case.other(fp)
+            if draw < 0.6:
+                return case.claimed_slot()
             if draw < 0.85:
                 return case.removed(fp if draw < 0.7 else None)
             return case.used(fp, case.item(key, case.random.randrange(1, 5), reads=("other",)))
