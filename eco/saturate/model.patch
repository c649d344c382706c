--- a/model/scawtite_trg_model_pkg.sv
+++ b/model/scawtite_trg_model_pkg.sv
@@ -135,6 +135,15 @@
     return f;
   endfunction
 
+  // Hold a drop count at its largest value until the reset that clears it
+  localparam longint DROP_COUNT_MAX = 64'h0000_0000_0000_ffff;
+
+  function automatic int drop_count(longint drops);
+    if (drops > DROP_COUNT_MAX)
+      return int'(DROP_COUNT_MAX);
+    return int'(drops);
+  endfunction
+
   function automatic bit [31:0] saturating_add(bit [31:0] a, longint b);
     longint sum;
     sum = longint'(a) + b;
@@ -510,9 +519,21 @@
 
     // Steps whose pulse falls in [from, to] may be suppressed, later ones are
     function void cut_off(longint from, longint to);
+      trg_trigger kept[$];
       optional_from = from;
       optional_to = to;
       end_armed(to - 5);
+
+      // Apply the same to steps predicted before the cut, which a thread
+      // firing in every step leaves close to it
+      foreach (expected[i]) begin
+        if (expected[i].pulse_cycle > to)
+          continue;
+        if (expected[i].pulse_cycle >= from)
+          expected[i].optional = 1;
+        kept.push_back(expected[i]);
+      end
+      expected = kept;
     endfunction
 
     // Kind of step issued in cycle c: 0 none, 1 load, 2 evaluate
@@ -684,8 +705,13 @@
   // pulse that leaves threads + 9 or more cycles after the window's last word
   class trg_queue_model;
     static function int drops(longint pulse[$], longint last_word[$], int depth);
+      return drop_count(drops_total(pulse, last_word, depth));
+    endfunction
+
+    // Count every dropped trigger, also past the register's largest value
+    static function longint drops_total(longint pulse[$], longint last_word[$], int depth);
       longint held[$];
-      int count;
+      longint count;
       count = 0;
       foreach (pulse[i]) begin
         while (held.size() > 0 && held[0] + depth + 9 <= pulse[i])
