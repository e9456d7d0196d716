--- a/tb/lookup_engine_tb.sv
+++ b/tb/lookup_engine_tb.sv
@@ -1,6 +1,11 @@
 // Self-checking top-level testbench of lookup_engine
 `timescale 1ns/1ps
 
+// Folder of the case vectors, relative to where the bench runs
+`ifndef CASES
+`define CASES "tests/cases"
+`endif
+
 module lookup_engine_tb;
 
   localparam int MAX_REQUESTS = 4096;
@@ -280,7 +285,7 @@
   task automatic choose_settings();
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
-      "basic": begin
+      "basic", "fingerprint_zero": begin
         case_name = "basic";
         round_trip = 70;
         jitter = 50;
@@ -290,7 +295,7 @@
         credit_burst = 12;
         unexpected_injections = 2;
       end
-      "retries": begin
+      "retries", "claimed_resume": begin
         case_name = "retries";
         round_trip = 80;
         jitter = 60;
@@ -308,7 +313,7 @@
         ready_percent = 70;
         bubble_percent = 10;
       end
-      "errors": begin
+      "errors", "claimed_skip": begin
         case_name = "errors";
         round_trip = 110;
         jitter = 90;
@@ -319,7 +324,7 @@
         error_variants = 1'b1;
         unexpected_injections = 3;
       end
-      "mixed": begin
+      "mixed", "claimed_miss": begin
         case_name = "mixed";
         round_trip = 100;
         jitter = 80;
@@ -418,7 +423,7 @@
 
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", case_name};
+    folder = {`CASES, "/", case_name};
     $readmemh({folder, "/sizes.hex"}, sizes);
     $readmemh({folder, "/config.hex"}, settings);
     $readmemh({folder, "/requests.hex"}, requests);
@@ -683,6 +688,285 @@
     end
   endtask
 
+  // Keys whose CRC-64 has bits 63:50 all zero, so their fingerprint is 1
+  logic [255:0] zero_keys [4];
+  longint       unread_lines [$];
+  longint       bucket_reads [longint];
+
+  function automatic logic [13:0] fingerprint_of(input logic [255:0] key);
+    logic [63:0] hash;
+    hash = issue.crc64(key, 32);
+    return hash[63:50] == 14'd0 ? 14'd1 : hash[63:50];
+  endfunction
+
+  function automatic logic [63:0] slot_word(input bit occupied, input logic [13:0] fingerprint,
+                                            input logic [47:0] pointer);
+    return {occupied, 1'b0, fingerprint, pointer};
+  endfunction
+
+  // A finished slot of another key, which a directed lookup never reads
+  function automatic logic [63:0] other_slot();
+    logic [47:0] pointer;
+    pointer = {8'h70, 40'(directed_next()) << 8} | 48'(directed_next() % 4);
+    return slot_word(1'b1, 14'(2 + directed_next() % 16382), pointer);
+  endfunction
+
+  function automatic logic [2047:0] item_of(input logic [255:0] key, input logic [31:0] version, input int length);
+    logic [2047:0] item;
+    for (int w = 0; w < 64; w++)
+      item[32 * w +: 32] = directed_next();
+    item[31:0] = version;
+    item[63:32] = '0;
+    item[64 +: 256] = key;
+    item[8 * (64 * length - 4) +: 32] = crc32c(item, 64 * length - 4);
+    for (int b = length; b < 4; b++)
+      item[512 * b +: 512] = '0;
+    return item;
+  endfunction
+
+  function automatic void store_lines(input logic [47:0] line, input int number, input logic [2047:0] data,
+                                      input int length);
+    if (number == 0 && transport.first_entry.exists(longint'(line)))
+      fail($sformatf("directed data at %h lands on data of the case", line));
+    for (int b = 0; b < length; b++)
+      transport.add_entry(line + 48'(64 * b), number, data[512 * b +: 512]);
+  endfunction
+
+  function automatic int unsigned free_tag();
+    for (int t = 0; t < 4096; t++)
+      if (completion.request_of_tag[t] < 0)
+        return t;
+    fail("no tag left for a directed lookup");
+    return 0;
+  endfunction
+
+  // Request whose first bucket is the given line, and its expected completion
+  function automatic void post_lookup(input logic [255:0] key, input logic [47:0] bucket_line, input logic [3:0] status,
+                                      input logic [47:0] pointer, input logic [31:0] version, input int depth,
+                                      input int retries, input logic [2047:0] item, input int reads);
+    logic [511:0] beats [5];
+    logic [319:0] request;
+    logic [63:0]  hash;
+    logic [41:0]  base;
+    logic [11:0]  tag;
+    logic [9:0]   queue_pair;
+    int           length;
+
+    hash = issue.crc64(key, 32);
+    base = bucket_line[47:6] - (hash[41:0] & settings[1][41:0]);
+    tag = 12'(free_tag());
+    queue_pair = 10'(directed_next());
+    request = {tag, queue_pair, base, key};
+    if (issue.bucket_address(request, settings[1][41:0]) != bucket_line)
+      fail($sformatf("directed lookup with tag %0d does not start at %h", tag, bucket_line));
+    length = status == 4'd0 ? int'(pointer[1:0]) + 1 : 0;
+
+    beats[0] = '0;
+    beats[0][3:0] = status;
+    beats[0][7:4] = 4'(length);
+    beats[0][19:8] = tag;
+    beats[0][29:20] = queue_pair;
+    beats[0][79:32] = status == 4'd0 || status == 4'd2 ? pointer : '0;
+    beats[0][111:80] = status == 4'd0 || status == 4'd2 ? version : '0;
+    beats[0][114:112] = 3'(depth);
+    beats[0][123:116] = 8'(retries);
+    for (int b = 0; b < 4; b++)
+      beats[b + 1] = b < length ? item[512 * b +: 512] : '0;
+    host.add_request(request);
+    completion.add_request(beats);
+    bucket_reads[longint'(bucket_line)] = reads;
+  endfunction
+
+  // Lookups of keys with fingerprint 0, in the form that the run names:
+  //   fingerprint_zero  the key's slot holds fingerprint 1 and hits
+  //   claimed_skip      claimed slots ahead of the key's slot are passed over, and the lookup hits
+  //   claimed_miss      a claimed slot followed by an unoccupied one ends as a miss
+  //   claimed_resume    after a key mismatch the resume slot has been claimed, which counts as a changed slot
+  // A claimed slot is occupied, not deleted, with fingerprint 0 and the pointer of an item being written. No
+  // READ may go to that item, and each bucket must be read exactly as often as the lookup needs.
+  task automatic directed_claimed_slots(input int count);
+    logic [2047:0] item;
+    logic [2047:0] other;
+    logic [511:0]  bucket;
+    logic [511:0]  next_bucket;
+    logic [255:0]  key;
+    logic [255:0]  other_key;
+    logic [47:0]   bucket_line;
+    logic [47:0]   next_line;
+    logic [47:0]   item_line;
+    logic [47:0]   claimed_line;
+    logic [47:0]   other_line;
+    logic [47:0]   pointer;
+    logic [47:0]   claimed_pointer;
+    logic [47:0]   other_pointer;
+    logic [31:0]   version;
+    logic [31:0]   other_version;
+    logic [13:0]   fingerprint;
+    int            length;
+    int            other_length;
+    int            position;
+    int            limit;
+    int            first;
+    int            posted;
+
+    $readmemh({`CASES, "/fingerprint_zero/keys.hex"}, zero_keys);
+    for (int k = 0; k < 4; k++) begin
+      logic [63:0] hash;
+      hash = issue.crc64(zero_keys[k], 32);
+      if (hash[63:50] != 14'd0)
+        fail($sformatf("key %0d of fingerprint_zero/keys.hex has fingerprint %0d, not 0", k, hash[63:50]));
+    end
+    limit = int'(settings[2][7:0]);
+
+    first = host.request_count;
+    for (int n = 0; n < count; n++) begin
+      key = zero_keys[n % 4];
+      fingerprint = fingerprint_of(key);
+      for (int w = 0; w < 8; w++)
+        other_key[32 * w +: 32] = directed_next();
+      length = 1 + (n + n / 4) % 4;
+      other_length = 1 + n % 4;
+      position = n % 6;
+      version = directed_next() & ~32'h1;
+      other_version = directed_next() & ~32'h1;
+      bucket_line = 48'h3000_0000_0000 + 48'(n) * 48'h1000;
+      next_line = bucket_line + 48'h800;
+      item_line = 48'h6000_0000_0000 + 48'(n) * 48'h1000;
+      claimed_line = item_line + 48'h400;
+      other_line = item_line + 48'h800;
+      pointer = item_line | 48'(length - 1);
+      claimed_pointer = claimed_line | 48'(other_length - 1);
+      other_pointer = other_line | 48'(other_length - 1);
+      item = item_of(key, version, length);
+      other = item_of(other_key, other_version, other_length);
+      bucket = '0;
+      next_bucket = '0;
+      store_lines(item_line, 0, item, length);
+
+      // The item behind a claimed slot is already whole, so only the READ check can tell that it was read
+      if (test_name != "fingerprint_zero") begin
+        store_lines(claimed_line, 0, other, other_length);
+        unread_lines.push_back(longint'(claimed_line));
+      end
+
+      case (test_name)
+        "fingerprint_zero": begin
+          // Every fourth key sits in slot 6 of a second bucket
+          for (int s = 0; s < position; s++)
+            bucket[64 * s +: 64] = other_slot();
+          if (n % 4 == 3) begin
+            for (int s = position; s < 7; s++)
+              bucket[64 * s +: 64] = other_slot();
+            bucket[448 +: 64] = slot_word(1'b1, 14'(directed_next()), next_line | 48'(n % 64));
+            for (int s = 0; s < 6; s++)
+              next_bucket[64 * s +: 64] = other_slot();
+            next_bucket[384 +: 64] = slot_word(1'b1, fingerprint, pointer);
+            post_lookup(key, bucket_line, 4'd0, pointer, version, 2, 0, item, 1);
+          end else begin
+            bucket[64 * position +: 64] = slot_word(1'b1, fingerprint, pointer);
+            bucket[64 * (position + 1) +: 64] = other_slot();
+            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 0, item, 1);
+          end
+        end
+
+        "claimed_skip": begin
+          // One or two claimed slots ahead of the key, or claimed slots up to slot 6 and the key in the next
+          // bucket, behind a link whose fingerprint is 0 as well
+          if (n % 3 == 2) begin
+            for (int s = 0; s < 7; s++)
+              bucket[64 * s +: 64] = s % 2 == 0 ? slot_word(1'b1, 14'd0, claimed_pointer) : other_slot();
+            bucket[448 +: 64] = slot_word(1'b1, 14'd0, next_line);
+            next_bucket[0 +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
+            next_bucket[64 +: 64] = slot_word(1'b1, fingerprint, pointer);
+            post_lookup(key, bucket_line, 4'd0, pointer, version, 2, 0, item, 1);
+          end else begin
+            for (int s = 0; s < position; s++)
+              bucket[64 * s +: 64] = other_slot();
+            for (int s = position; s <= position + n % 3; s++)
+              bucket[64 * s +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
+            bucket[64 * (position + 1 + n % 3) +: 64] = slot_word(1'b1, fingerprint, pointer);
+            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 0, item, 1);
+          end
+        end
+
+        "claimed_miss": begin
+          // The key's own slot lies behind the unoccupied one, so its item must not be read either
+          for (int s = 0; s < position; s++)
+            bucket[64 * s +: 64] = other_slot();
+          if (n % 4 == 3) begin
+            for (int s = position; s < 7; s++)
+              bucket[64 * s +: 64] = other_slot();
+            bucket[448 +: 64] = slot_word(1'b1, 14'(directed_next()), next_line);
+            next_bucket[0 +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
+            next_bucket[128 +: 64] = slot_word(1'b1, fingerprint, pointer);
+            post_lookup(key, bucket_line, 4'd1, '0, '0, 2, 0, item, 1);
+          end else begin
+            bucket[64 * position +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
+            bucket[64 * (position + 1) +: 64] = slot_word(1'b0, fingerprint, other_pointer);
+            if (position < 5)
+              bucket[64 * (position + 2) +: 64] = slot_word(1'b1, fingerprint, pointer);
+            post_lookup(key, bucket_line, 4'd1, '0, '0, 1, 0, item, 1);
+          end
+          unread_lines.push_back(longint'(item_line));
+        end
+
+        "claimed_resume": begin
+          // The resume slot first holds the key's fingerprint and another key's item, and is claimed with a new
+          // pointer by the time the bucket is read again. Every third lookup has used its retries on odd versions
+          // by then and ends inconsistent, the others go on to the key's item in the next slot with one retry.
+          for (int s = 0; s < position; s++)
+            bucket[64 * s +: 64] = other_slot();
+          bucket[64 * position +: 64] = slot_word(1'b1, fingerprint, other_pointer);
+          bucket[64 * (position + 1) +: 64] = slot_word(1'b1, fingerprint, pointer);
+          next_bucket = bucket;
+          next_bucket[64 * position +: 64] = slot_word(1'b1, 14'd0, claimed_pointer);
+          if (n % 3 == 2) begin
+            store_lines(other_line, 0, item_of(other_key, other_version | 32'h1, other_length), other_length);
+            other_version = other_version + 32'h2;
+            store_lines(other_line, limit, item_of(other_key, other_version, other_length), other_length);
+            post_lookup(key, bucket_line, 4'd2, other_pointer, other_version, 1, limit, item, 2);
+            unread_lines.push_back(longint'(item_line));
+          end else begin
+            store_lines(other_line, 0, item_of(other_key, other_version, other_length), other_length);
+            post_lookup(key, bucket_line, 4'd0, pointer, version, 1, 1, item, 2);
+          end
+        end
+
+        default: fail($sformatf("no directed lookups for test %s", test_name));
+      endcase
+
+      // The second copy is the next bucket of a chain, or the bucket as read again in claimed_resume
+      store_lines(bucket_line, 0, bucket, 1);
+      if (test_name == "claimed_resume") begin
+        transport.add_entry(bucket_line, 1, next_bucket);
+      end else if (bucket[511]) begin
+        store_lines(next_line, 0, next_bucket, 1);
+        bucket_reads[longint'(next_line)] = 1;
+      end
+    end
+
+    // Groups of one to four lookups, each group alone in the engine
+    posted = first;
+    while (posted < host.request_count) begin
+      posted += 1 + int'(directed_next() % 4);
+      if (posted > host.request_count)
+        posted = host.request_count;
+      host.post_limit = posted;
+      drain();
+    end
+
+    foreach (unread_lines[i])
+      if (transport.read_count.exists(unread_lines[i]))
+        fail($sformatf("%0d READs of the item at %h, which only a claimed slot or a slot behind a miss names",
+                       transport.read_count[unread_lines[i]], unread_lines[i]));
+    foreach (bucket_reads[line])
+      if (!transport.read_count.exists(line) || longint'(transport.read_count[line]) != bucket_reads[line])
+        fail($sformatf("bucket at %h read %0d times, expected %0d", line,
+                       transport.read_count.exists(line) ? transport.read_count[line] : 0, bucket_reads[line]));
+    $display("%s: %0d lookups of keys with fingerprint 0, %0d items that must stay unread", test_name, count,
+             unread_lines.size());
+  endtask
+
   // Runs
   task automatic run_plain();
     intake_watch = 1'b1;
@@ -692,6 +976,11 @@
     traffic_with_injections(unexpected_injections);
     if (test_name == "retry_zero")
       directed_moved_keys(96);
+
+    // The bench has room for twelve runs only, so each run of fingerprint 0 plays an older run's case first
+    if (test_name == "fingerprint_zero" || test_name == "claimed_skip" || test_name == "claimed_miss"
+        || test_name == "claimed_resume")
+      directed_claimed_slots(24);
     finish_checks();
     if (test_name == "retries")
       $display("retries: %0d hits after a retry, %0d inconsistent", completion.retried_hits, completion.inconsistent);
