--- a/model/reconstructor_model_pkg.sv
+++ b/model/reconstructor_model_pkg.sv
@@ -75,6 +75,13 @@
     return data;
   endfunction
 
+  // From release 1.3 an off-book print, or one of quantity 0, is discarded after its transfer
+  localparam int OFF_BOOK_BIT = 10;
+
+  function automatic bit print_kept(bit [127:0] data);
+    return !data[OFF_BOOK_BIT] && data[95:64] != 0;
+  endfunction
+
   function automatic int partition_of(bit [8:0] instrument);
     return int'(instrument[8:6]);
   endfunction
@@ -255,6 +262,7 @@
     longint unsigned images_accepted;
     longint unsigned prints_accepted;
     longint unsigned prints_dropped;
+    longint unsigned prints_discarded;
 
     function new(int match_window = BUILT_MATCH_WINDOW);
       this.match_window = match_window;
@@ -268,6 +276,7 @@
       images_accepted = 0;
       prints_accepted = 0;
       prints_dropped = 0;
+      prints_discarded = 0;
     endfunction
 
     function int unsigned held_records(int partition, bit side);
@@ -281,12 +290,18 @@
       return count;
     endfunction
 
-    // Store one accepted print, or drop it on a full side
+    // Store one accepted print, drop it on a full side, or discard it
     function bit accept_print(bit [127:0] data);
       partition_model part;
       key_book book;
       part = partitions[partition_of(data[8:0])];
       prints_accepted++;
+
+      // Discard before any record or count
+      if (!print_kept(data)) begin
+        prints_discarded++;
+        return 0;
+      end
       if (part.held_records(data[9]) >= RECORDS_PER_SIDE) begin
         part.drops++;
         prints_dropped++;
