--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -3,6 +3,7 @@
 package bench_pkg;
 
   import reconstructor_model_pkg::*;
+  import hand_cases_pkg::*;
 
   int failure_count = 0;
   int failures_shown = 0;
@@ -50,6 +51,94 @@
     endfunction
   endclass
 
+  // Prints that release 1.3 discards
+  function automatic bit [127:0] as_off_book(bit [127:0] data);
+    data[OFF_BOOK_BIT] = 1'b1;
+    return data;
+  endfunction
+
+  function automatic bit [127:0] as_zero_quantity(bit [127:0] data);
+    data[95:64] = 32'd0;
+    return data;
+  endfunction
+
+  // Fill the reserved bits, which the top ignores
+  function automatic bit [127:0] with_reserved(bit [127:0] data, random_source random);
+    bit [31:0] high;
+    bit [31:0] low;
+    high = random.next();
+    low = random.next();
+    data[31:11] = low[20:0];
+    data[127:96] = high;
+    return data;
+  endfunction
+
+  // Worked discard cases on a fresh model
+  function automatic int discard_case_attribution();
+    hand_case worked;
+    worked = new("discarded prints at a decreased level", 9'd70, 1'b0);
+    worked.want(EVENT_NEW_LEVEL, 0, 50);
+    worked.image('{100, 50});
+    worked.print(100, 10);
+    void'(worked.model.accept_print(as_off_book(pack_print(9'd70, 1'b0, 100, 15))));
+    void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd70, 1'b0, 100, 40))));
+    void'(worked.model.accept_print(as_off_book(as_zero_quantity(pack_print(9'd70, 1'b0, 100, 1)))));
+    worked.check_value("held records", worked.model.held_records(1, 1'b0), 1);
+    worked.want(EVENT_EXECUTION, 0, 10);
+    worked.want(EVENT_CANCEL, 0, 20);
+    worked.want(EVENT_QUEUE, 0, 20);
+    worked.image('{100, 20});
+    worked.check_value("drops", worked.model.read_register(REG_DROPS + 1), 0);
+    worked.check_value("images", worked.model.read_register(REG_IMAGES + 1), 2);
+    worked.check_value("discarded", longint'(worked.model.prints_discarded), 3);
+    return worked.failures;
+  endfunction
+
+  // 64 discarded prints leave the side empty for a kept one
+  function automatic int discard_case_empty_side();
+    hand_case worked;
+    worked = new("side kept empty by discarded prints", 9'd300, 1'b1);
+    worked.want(EVENT_NEW_LEVEL, 0, 20);
+    worked.image('{1000, 20});
+    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
+      if (i % 2 == 0) void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd300, 1'b1, 1000, 1))));
+      else void'(worked.model.accept_print(as_off_book(pack_print(9'd300, 1'b1, 1000, 5))));
+    end
+    worked.check_value("held records", worked.model.held_records(4, 1'b1), 0);
+    worked.print(1000, 3);
+    worked.check_value("held records", worked.model.held_records(4, 1'b1), 1);
+    worked.want(EVENT_EXECUTION, 0, 3);
+    worked.want(EVENT_CANCEL, 0, 7);
+    worked.want(EVENT_QUEUE, 0, 10);
+    worked.image('{1000, 10});
+    worked.check_value("drops", worked.model.read_register(REG_DROPS + 4), 0);
+    return worked.failures;
+  endfunction
+
+  // A full side counts a kept print in DROPS and no discarded one
+  function automatic int discard_case_full_side();
+    hand_case worked;
+    worked = new("discarded prints at a full side", 9'd448, 1'b0);
+    for (int i = 0; i < RECORDS_PER_SIDE; i++) worked.print(32'(2000 + i), 1);
+    worked.check_value("held records", worked.model.held_records(7, 1'b0), 64);
+    void'(worked.model.accept_print(as_off_book(pack_print(9'd448, 1'b0, 2000, 1))));
+    void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd448, 1'b0, 2001, 1))));
+    worked.check_value("drops", worked.model.read_register(REG_DROPS + 7), 0);
+    worked.print(2002, 1);
+    worked.check_value("drops", worked.model.read_register(REG_DROPS + 7), 1);
+    return worked.failures;
+  endfunction
+
+  function automatic int run_discard_cases();
+    int failures;
+    failures = 0;
+    failures += discard_case_attribution();
+    failures += discard_case_empty_side();
+    failures += discard_case_full_side();
+    $display("model: 3 hand-worked discard cases, %0d mismatches", failures);
+    return failures;
+  endfunction
+
   // Beat checks and the in-order compare per partition
   class event_scoreboard;
     reconstructor_model model;
--- a/tb/event_reconstructor_tb.sv
+++ b/tb/event_reconstructor_tb.sv
@@ -123,6 +123,13 @@
   logic img_ready_driven = 1'b0;
   logic trd_ready_driven = 1'b0;
   longint latency_event_cycle = 0;
+  bit print_waited = 0;
+  bit print_waited_in_reset = 0;
+  longint kept_after_stall = 0;
+  longint discarded_after_stall = 0;
+  longint kept_after_reset = 0;
+  longint discarded_after_reset = 0;
+  longint prints_discarded = 0;
 
   // Sample the ports and check them on every core edge
   always @(posedge clk) begin
@@ -130,9 +137,28 @@
     img_taken = (img_valid === 1'b1) && (img_ready === 1'b1);
     trd_taken = (trd_valid === 1'b1) && (trd_ready === 1'b1);
 
+    // Count the prints taken after waiting with trd_ready low, by cause and by the rule that keeps them
+    if (trd_taken && print_waited) begin
+      if (print_waited_in_reset) begin
+        if (print_kept(trd_data)) kept_after_reset++;
+        else discarded_after_reset++;
+      end else begin
+        if (print_kept(trd_data)) kept_after_stall++;
+        else discarded_after_stall++;
+      end
+    end
+    if (trd_taken || trd_valid !== 1'b1) begin
+      print_waited = 0;
+      print_waited_in_reset = 0;
+    end else begin
+      print_waited = 1;
+      if (core_reset_low || core_reset_in_effect() || awaiting_ready) print_waited_in_reset = 1;
+    end
+
     // Feed accepted transfers to the model, a print before an image of the same cycle
     if (trd_taken) begin
       prints_accepted++;
+      if (!print_kept(trd_data)) prints_discarded++;
       print_accept_cycle.push_back(cycle);
       void'(model.accept_print(trd_data));
     end
@@ -630,28 +656,33 @@
     end
   endfunction
 
-  // Sustained workload: every partition busy, every image shifting all eight ranks
-  task automatic run_workload();
+  // Workload books, eight keys in every partition
+  function automatic void plan_workload_books();
     bit [8:0] instrument;
-    bit side;
-    int rank;
-    int round;
-    int steady;
-    int first;
-    bit [31:0] amount;
     depth_image image;
-    real rate;
-    steady = 2048;
-    $display("workload: filling 64 books");
     for (int i = 0; i < 64; i++) begin
       instrument = 9'(64 * (i % 8) + 7 * (i / 8) + 3);
       image = shaper.full_book(instrument, 1'(i / 8));
       plan_image(image);
     end
+  endfunction
+
+  // Workload images: every partition busy, every image shifting all eight ranks
+  // A discarded print goes only before an image that no kept print precedes, so that the print port never carries
+  // more than one print an image.
+  function automatic void plan_workload_images(int steady, int discard_percent);
+    bit [8:0] instrument;
+    bit side;
+    int rank;
+    int round;
+    bit [31:0] amount;
+    bit [31:0] removed_price;
+    depth_image image;
     for (int i = 0; i < steady; i++) begin
       instrument = 9'(64 * (i % 8) + 7 * ((i / 8) % 8) + 3);
       side = 1'((i / 8) % 8);
       round = i / 64;
+      removed_price = shaper.current(instrument, side).price[round[0] ? 0 : RANK_COUNT - 1];
       image = round[0] ? shaper.shift_out(instrument, side) : shaper.shift_in(instrument, side);
       rank = round[0] ? (i / 8 + round) % 7 : 1 + (i / 8 + round) % 7;
       case (round % 4)
@@ -665,16 +696,38 @@
         end
         default: ;
       endcase
+
+      // Put a discarded print at the level that the image removes
+      if (discard_percent > 0 && round % 4 != 2 && random.chance(discard_percent)) begin
+        plan.add_print(discarded_print(pack_print(instrument, side, removed_price, 32'(random.between(1, 20)))), 0);
+      end
       plan_image(image);
     end
-    first = 64 + 64;
+  endfunction
+
+  // Images per thousand cycles between two planned images
+  function automatic real images_per_kcycle(longint first, longint last);
+    return 1000.0 * real'(last - first) / real'(image_accept_cycle[last] - image_accept_cycle[first]);
+  endfunction
+
+  // Sustained workload: every partition busy, every image shifting all eight ranks
+  task automatic run_workload();
+    int steady;
+    longint base;
+    longint first;
+    real rate;
+    steady = 2048;
+    base = plan.images_planned;
+    $display("workload: filling 64 books");
+    plan_workload_books();
+    plan_workload_images(steady, 0);
+    first = base + 64 + 64;
     $display("workload: %0d steady images planned", steady);
-    wait (images_done >= 64 + steady);
-    rate = 1000.0 * real'(64 + steady - 1 - first) /
-           real'(image_accept_cycle[64 + steady - 1] - image_accept_cycle[first]);
+    wait (images_done >= base + 64 + steady);
+    rate = images_per_kcycle(first, base + 64 + steady - 1);
     $display("FIGURE images_per_kcycle %0.1f", rate);
     $display("FIGURE workload_from_ns %0.1f", image_accept_time[first]);
-    $display("FIGURE workload_to_ns %0.1f", image_accept_time[64 + steady - 1]);
+    $display("FIGURE workload_to_ns %0.1f", image_accept_time[base + 64 + steady - 1]);
     $display("workload: %0d prints, %0d withheld", prints_done, prints_withheld);
     drain("workload");
   endtask
@@ -1793,6 +1846,461 @@
     expect_all_registers();
   endtask
 
+  // Discarded prints
+  // Mostly off-book prints that carry a quantity, which release 1.2 would store and attribute.
+  function automatic bit [127:0] discarded_print(bit [127:0] data);
+    int pick;
+    pick = random.below(4);
+    if (pick < 2) data = as_off_book(data);
+    else if (pick == 2) data = as_zero_quantity(data);
+    else data = as_off_book(as_zero_quantity(data));
+    return with_reserved(data, random);
+  endfunction
+
+  function automatic void plan_discarded(bit [8:0] instrument, bit side, bit [31:0] price, bit [31:0] quantity,
+                                         bit off_book, int gap = 0);
+    bit [127:0] data;
+    data = pack_print(instrument, side, price, quantity);
+    if (off_book) data = as_off_book(data);
+    if (print_kept(data)) fail("bench: a print planned as discarded is kept");
+    plan.add_print(with_reserved(data, random), 0, gap);
+  endfunction
+
+  function automatic void plan_discarded_pair(depth_image image, bit [127:0] print_data);
+    if (!image.prices_distinct()) fail($sformatf("bench built an image with repeated prices for %0d",
+                                                 image.instrument));
+    plan.add_pair(image.pack(), print_data);
+  endfunction
+
+  // One image and one print in the same cycle, after every earlier transfer has settled
+  task automatic plan_alone_pair(bit [575:0] data, bit [127:0] print_data);
+    plan.add_pair(data, print_data);
+    drain("pair", 2000);
+    check_pair(plan.images_planned);
+  endtask
+
+  // Random traffic with discarded prints among the kept ones of each key, some in the cycle of an image
+  function automatic void plan_discard_traffic(int count, bit [7:0] partitions, int keys, int print_percent,
+                                               int discard_percent, int pair_percent, int max_gap);
+    bit [8:0] instrument;
+    bit side;
+    int part;
+    int key;
+    depth_image image;
+    bit [127:0] data;
+    bit [127:0] pair_print;
+    instrument = 0;
+    side = 0;
+    for (int i = 0; i < count; i++) begin
+      if (i == 0 || !random.chance(30)) begin
+        do part = random.below(PARTITION_COUNT); while (!partitions[part]);
+        key = random.below(keys);
+        instrument = 9'(64 * part + 5 * key + 2);
+        side = key[0];
+      end
+      while (random.chance(print_percent)) begin
+        data = shaper.print_on_book(instrument, side);
+        if (random.chance(discard_percent)) plan.add_print(discarded_print(data), 0, random.below(3));
+        else plan.add_print(with_reserved(data, random), 1, random.below(3));
+      end
+      pair_print = shaper.print_on_book(instrument, side);
+      if (shaper.current(instrument, side).level_count() == 0) image = shaper.full_book(instrument, side,
+                                                                                          random.between(1, 8));
+      else image = shaper.edit(instrument, side);
+      if (random.chance(pair_percent)) begin
+        if (random.chance(75)) pair_print = discarded_print(pair_print);
+        plan_discarded_pair(image, pair_print);
+      end else begin
+        plan_image(image, random.below(max_gap + 1));
+      end
+    end
+  endfunction
+
+  // Discarded prints mixed with kept prints of the same keys
+  task automatic run_discard_mix();
+    bit [8:0] key;
+    bit [31:0] levels [$];
+    longint base;
+    ready_mode = 1;
+    ready_percent = 80;
+
+    // Kept, off-book and zero-quantity prints of one key between two images
+    $display("discard mix: kept and discarded prints of one key");
+    key = 9'd70;
+    plan_levels(key, 0, '{100, 50, 99, 40, 98, 30, 97, 20});
+    plan_print(key, 0, 100, 10, 0);
+    plan_discarded(key, 0, 100, 15, 1);
+    plan_discarded(key, 0, 99, 0, 0);
+    plan_print(key, 0, 99, 5, 0);
+    plan_discarded(key, 0, 98, 30, 1);
+    plan_discarded(key, 0, 97, 0, 1);
+    plan_levels(key, 0, '{100, 20, 99, 30, 98, 30});
+    plan_discarded(key, 0, 98, 12, 1);
+    plan_print(key, 0, 98, 6, 0);
+    plan_levels(key, 0, '{100, 20, 99, 30, 98, 10});
+    drain("one key", 2000);
+
+    // Discarded prints in the cycle of an image of their key, between kept prints
+    // Each pair goes to an idle partition with evt_ready high, so that neither port can hold one of the two back.
+    $display("discard mix: discarded prints in the cycle of an image of their key");
+    ready_mode = 0;
+    key = 9'd75;
+    plan_levels(key, 1, '{300, 50, 301, 40, 302, 30});
+    drain("same cycle setup", 2000);
+    plan_alone_pair(level_data(key, 1, '{300, 30, 301, 40, 302, 30}), as_off_book(pack_print(key, 1, 300, 20)));
+    plan_alone_pair(level_data(key, 1, '{300, 30, 301, 25, 302, 30}), as_zero_quantity(pack_print(key, 1, 301, 15)));
+    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 25, 302, 30}), pack_print(key, 1, 300, 20));
+    plan_print(key, 1, 301, 5, 0);
+    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 15, 302, 30}),
+                    with_reserved(as_off_book(pack_print(key, 1, 301, 10)), random));
+    plan_print(key, 1, 302, 8, 0);
+    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 15}), as_off_book(pack_print(key, 1, 302, 30)));
+    plan_alone_pair(level_data(key, 1, '{301, 15}), as_off_book(as_zero_quantity(pack_print(key, 1, 300, 10))));
+
+    // Same-key images in consecutive slots, each with a discarded print in its cycle
+    $display("discard mix: consecutive same-key images with discarded prints");
+    base = plan.images_planned;
+    plan.add_pair(level_data(key, 1, '{301, 12, 303, 40}), as_off_book(pack_print(key, 1, 301, 3)));
+    plan.add_pair(level_data(key, 1, '{301, 9, 303, 40}), as_off_book(pack_print(key, 1, 301, 3)));
+    plan.add_pair(level_data(key, 1, '{303, 30}), as_zero_quantity(pack_print(key, 1, 303, 10)));
+    drain("consecutive same-key images", 2000);
+    for (int i = 1; i <= 3; i++) check_pair(base + i);
+    check_consecutive(base, 3);
+
+    // Kept prints whose quantity holds a single bit, every bit once
+    // Each level takes four of them and is then removed, so a print taken for one of quantity 0 shows at its level.
+    $display("discard mix: kept prints of one-bit quantities");
+    ready_mode = 1;
+    ready_percent = 80;
+    key = 9'd140;
+    levels.delete();
+    for (int r = 0; r < RANK_COUNT; r++) begin
+      levels.push_back(32'(700 + r));
+      levels.push_back(32'h0101_0101 << r);
+    end
+    plan_levels(key, 1, levels);
+    for (int b = 0; b < 32; b++) begin
+      plan.add_print(with_reserved(pack_print(key, 1, 32'(700 + b % 8), 32'd1 << b), random), 0);
+    end
+    plan_levels(key, 1, '{800, 1});
+    drain("one-bit quantities", 2000);
+
+    run_discard_stall();
+
+    // Random keys
+    $display("discard mix: random traffic");
+    ready_mode = 1;
+    ready_percent = 80;
+    plan_discard_traffic(400, 8'hFF, 3, 50, 45, 25, 1);
+    drain("random traffic", 8000);
+    $display("discard mix: %0d prints discarded of %0d accepted", model.prints_discarded, model.prints_accepted);
+    expect_all_registers();
+  endtask
+
+  // Prints held at a partition whose events cannot leave
+  // Images of partition 3 back up behind evt_ready held low, so the partition's prints wait for them and keep
+  // its four credits. Discarded prints must still pass one a cycle, and kept ones then fill the credits and stall.
+  task automatic run_discard_stall();
+    bit [8:0] key;
+    depth_image image;
+    longint first;
+    longint start;
+    longint stalls_before;
+    $display("discard mix: prints at a partition held by backpressure");
+    key = 9'(64 * 3 + 9);
+    image = shaper.full_book(key, 1'b0);
+    plan_image(image);
+    drain("stall setup", 2000);
+
+    // Back up the partition
+    ready_mode = 1;
+    ready_percent = 0;
+    for (int k = 0; k < 24; k++) plan_image(shaper.full_book(9'(64 * 3 + 20 + k), 1'(k)));
+    wait_cycles(200);
+    if (evt_valid !== 1'b1) fail("bench: no events held by the stall");
+
+    // Two kept prints wait in the partition, then discarded prints pass one a cycle
+    plan_print(key, 0, image.price[0], 5, 0);
+    plan_print(key, 0, image.price[1], 6, 0);
+    first = prints_accepted + 2;
+    for (int i = 0; i < 40; i++) plan_discarded(key, 0, image.price[i % 8], 32'(i % 3) * 7, i % 3 != 0);
+    start = cycle;
+    while (prints_accepted < first + 40 && cycle < start + 200) @(negedge clk);
+    if (prints_accepted < first + 40) begin
+      fail($sformatf("discarded prints stalled: %0d of 40 accepted behind held kept prints", prints_accepted - first));
+    end else begin
+      for (longint i = first + 1; i < first + 40; i++) begin
+        if (print_accept_cycle[i] != print_accept_cycle[i-1] + 1) begin
+          fail($sformatf("discarded prints %0d and %0d accepted %0d cycles apart behind held kept prints", i, i + 1,
+                         print_accept_cycle[i] - print_accept_cycle[i-1]));
+        end
+      end
+    end
+
+    // Kept prints run out of credits, and discarded ones wait among them
+    stalls_before = discarded_after_stall;
+    for (int i = 0; i < 6; i++) begin
+      plan_print(key, 0, image.price[2 + i], 32'(3 + i), 0);
+      plan_discarded(key, 0, image.price[2 + i], 32'(4 + i), 1);
+      if (i % 2 == 1) plan_discarded(key, 0, image.price[i], 0, 0);
+    end
+    wait_cycles(100);
+    if (trd_ready !== 1'b0 || trd_valid !== 1'b1) fail("bench: no print waits at the stalled port");
+
+    // Release the events, then lower every level to attribute the kept prints
+    ready_mode = 0;
+    image = image.copy();
+    for (int r = 0; r < RANK_COUNT; r++) image.quantity[r] -= 32'(r + 1);
+    shaper.remember(image);
+    plan_image(image);
+    drain("stall", 6000);
+    if (discarded_after_stall <= stalls_before) fail("bench: no discarded print waited out a stall");
+    $display("discard mix: %0d discarded and %0d kept prints taken in the first cycle after a stall",
+             discarded_after_stall, kept_after_stall);
+  endtask
+
+  // A side kept empty by discarded prints
+  task automatic run_discard_full_side();
+    int part;
+    bit side;
+    bit [8:0] key;
+    depth_image image;
+    part = 4;
+    side = 1'b1;
+    ready_mode = 1;
+    ready_percent = 85;
+    $display("discard full side: partition %0d side %0d", part, side);
+    if (model.held_records(part, side) != 0) fail("bench: discard full side started with records held");
+    for (int k = 0; k < 4; k++) plan_image(shaper.full_book(9'(64 * part + k), side));
+    drain("books", 2000);
+
+    // 64 discarded prints of one key with no image, then a kept one
+    key = 9'(64 * part);
+    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
+      plan_discarded(key, side, shaper.current(key, side).price[i % 8], (i % 2 == 1) ? 32'd0 : 32'(1 + i % 5),
+                     i % 4 != 1);
+    end
+    plan_print(key, side, shaper.current(key, side).price[0], 32'd4, 0);
+    drain("64 discarded prints and a kept one", 2000);
+    if (model.held_records(part, side) != 1) fail("bench: model does not hold the kept print alone");
+    expect_register("DROPS after 64 discarded prints and a kept one", REG_DROPS + 8'(part),
+                    model.read_register(REG_DROPS + 8'(part)));
+
+    // Lower its level by more than the print
+    image = shaper.current(key, side).copy();
+    shaper.lower(image, 0, 32'd9);
+    plan_image(image);
+    drain("kept print attributed", 2000);
+
+    // The whole side after discarded prints: 64 kept prints fit and a 65th is dropped
+    $display("discard full side: 64 kept prints after 70 discarded ones");
+    for (int i = 0; i < 70; i++) begin
+      key = 9'(64 * part + i % 4);
+      plan_discarded(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'(i % 2) * 3, i % 2 == 1 || i % 3 == 0);
+    end
+    for (int i = 0; i < RECORDS_PER_SIDE + 1; i++) begin
+      key = 9'(64 * part + i % 4);
+      plan_print(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'd2, 0);
+      if (i % 8 == 0) plan_discarded(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'd5, 1);
+    end
+    drain("full side", 4000);
+    if (model.partitions[part].drops != 1) begin
+      fail($sformatf("bench: model counted %0d drops", model.partitions[part].drops));
+    end
+    expect_register("DROPS after a full side of kept prints", REG_DROPS + 8'(part),
+                    model.read_register(REG_DROPS + 8'(part)));
+
+    // Remove every level to attribute each record
+    for (int k = 0; k < 4; k++) begin
+      key = 9'(64 * part + k);
+      image = shaper.current(key, side).copy();
+      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
+      shaper.remember(image);
+      plan_image(image);
+    end
+    drain("full side attributed", 4000);
+    if (model.held_records(part, side) != 0) fail("bench: records left after the full side");
+    expect_all_registers();
+  endtask
+
+  // Fill one side with kept prints, with no image in flight, and drop a number beyond it
+  task automatic fill_side(int part, bit side, int beyond);
+    bit [8:0] key;
+    for (int k = 0; k < 4; k++) begin
+      key = 9'(64 * part + k);
+      if (shaper.current(key, side).level_count() != RANK_COUNT) plan_image(shaper.full_book(key, side));
+    end
+    drain("side books");
+    if (model.held_records(part, side) != 0) fail("bench: side to fill holds records");
+    for (int i = 0; i < RECORDS_PER_SIDE + beyond; i++) begin
+      key = 9'(64 * part + i % 4);
+      plan_print(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'd2, 0);
+    end
+    drain("side filled");
+  endtask
+
+  // Discarded prints at a full side and among images
+  task automatic send_discarded_to_side(int part, bit side, int count);
+    bit [8:0] key;
+    for (int i = 0; i < count; i++) begin
+      key = 9'(64 * part + i % 4);
+      plan_discarded(key, side, shaper.current(key, side).price[i % 8], 32'(i % 3) * 4, i % 3 != 0);
+    end
+    drain("discarded prints at a full side");
+  endtask
+
+  // Free a side by removing every level of its four keys, each image with a discarded print in its cycle
+  task automatic free_side(int part, bit side);
+    bit [8:0] key;
+    depth_image prior;
+    depth_image image;
+    for (int k = 0; k < 4; k++) begin
+      key = 9'(64 * part + k);
+      prior = shaper.current(key, side);
+      image = prior.copy();
+      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
+      shaper.remember(image);
+      plan_discarded_pair(image, discarded_print(pack_print(key, side, prior.price[k], 32'd7)));
+    end
+    drain("side freed");
+  endtask
+
+  // DROPS and IMAGES over the register ring
+  task automatic run_discard_registers();
+    ready_mode = 1;
+    ready_percent = 90;
+    $display("discard registers: reset values");
+    expect_all_registers();
+
+    // Discarded prints alone over every partition
+    $display("discard registers: discarded prints alone");
+    for (int i = 0; i < 160; i++) begin
+      plan.add_print(discarded_print(pack_print(9'(random.below(512)), 1'(random.below(2)), random.next(),
+                                                32'(random.between(1, 99)))), 0, 0);
+    end
+    drain("discarded prints alone");
+    expect_all_registers();
+
+    // A full side counts kept prints and no discarded one
+    $display("discard registers: discarded prints at a full side");
+    fill_side(6, 1'b1, 2);
+    expect_register("DROPS[6] after two kept prints beyond a full side", REG_DROPS + 8'd6, 32'd2);
+    send_discarded_to_side(6, 1'b1, 40);
+    expect_all_registers();
+    free_side(6, 1'b1);
+    expect_all_registers();
+
+    // Counters cleared, then a full side again
+    $display("discard registers: counters cleared, then discarded prints at a full side");
+    write_register(REG_DROPS + 8'd6, 32'd0);
+    model.write_register(REG_DROPS + 8'd6, 32'd0);
+    write_register(REG_IMAGES + 8'd6, 32'd0);
+    model.write_register(REG_IMAGES + 8'd6, 32'd0);
+    fill_side(6, 1'b1, 0);
+    send_discarded_to_side(6, 1'b1, 24);
+    expect_register("DROPS[6] at a full side after discarded prints", REG_DROPS + 8'd6, 32'd0);
+    plan_print(9'(64 * 6 + 1), 1'b1, 32'd77, 32'd1, 0);
+    drain("kept print at a full side");
+    expect_all_registers();
+    free_side(6, 1'b1);
+
+    // Discarded prints among random images
+    $display("discard registers: discarded prints among images");
+    plan_discard_traffic(120, 8'hFF, 3, 40, 60, 30, 1);
+    drain("discarded prints among images", 20000);
+    expect_all_registers();
+  endtask
+
+  // Hold one print at the port through a core reset of minimum length
+  task automatic core_reset_with_waiting_print(bit [127:0] data);
+    fork
+      pulse_core_reset(4);
+    join_none
+    wait (core_reset_low == 1);
+    wait (cycle >= core_reset_fall + 4);
+    shaper.forget();
+    plan.add_print(data, 0, 0);
+    wait (core_reset_low == 0);
+  endtask
+
+  // Core reset in discard traffic, and the print taken in the first cycle after it
+  task automatic run_discard_core_reset();
+    bit [8:0] key;
+    bit [127:0] waiting;
+    longint accepted;
+    ready_mode = 1;
+    ready_percent = 80;
+    for (int trial = 0; trial < 4; trial++) begin
+      $display("discard core reset: trial %0d", trial);
+      plan_discard_traffic(120, 8'hFF, 4, 50, 50, 20, 1);
+      wait_cycles(random.between(40, 160));
+      pulse_core_reset(trial == 3 ? 9 : 4);
+      shaper.forget();
+      drain($sformatf("reset in traffic, trial %0d", trial), 20000);
+      expect_all_registers();
+
+      // One print waits through the reset, then images of its key show whether it was kept
+      key = 9'(64 * trial + 33);
+      waiting = pack_print(key, 1'b0, 32'd500, 32'd6);
+      case (trial)
+        0: waiting = as_off_book(waiting);
+        1: waiting = as_zero_quantity(waiting);
+        2: waiting = with_reserved(waiting, random);
+        default: waiting = with_reserved(as_off_book(waiting), random);
+      endcase
+      core_reset_with_waiting_print(waiting);
+      while (plan.prints.size() > 0 || trd_valid) @(negedge clk);
+      accepted = print_accept_cycle[prints_accepted - 1];
+      if (accepted <= core_reset_rise || accepted > core_reset_rise + 17) begin
+        fail($sformatf("print waiting through a core reset taken at cycle %0d, rst_n rose at %0d", accepted,
+                       core_reset_rise));
+      end
+      plan_levels(key, 1'b0, '{500, 40, 499, 10});
+      plan_levels(key, 1'b0, '{500, 30, 499, 10});
+      drain($sformatf("waiting print, trial %0d", trial));
+      expect_all_registers();
+    end
+    if (discarded_after_reset == 0 || kept_after_reset == 0) begin
+      fail($sformatf("bench: %0d discarded and %0d kept prints waited through a reset", discarded_after_reset,
+                     kept_after_reset));
+    end
+    $display("discard core reset: %0d discarded and %0d kept prints taken in the first cycle after a reset",
+             discarded_after_reset, kept_after_reset);
+  endtask
+
+  // Sustained workload without and then with discarded prints
+  task automatic run_discard_workload();
+    int steady;
+    longint base;
+    real kept_rate;
+    real mixed_rate;
+    longint discarded_before;
+    steady = 2048;
+    base = plan.images_planned;
+    $display("discard workload: filling 64 books");
+    plan_workload_books();
+    plan_workload_images(steady, 0);
+    wait (images_done >= base + 64 + steady);
+    kept_rate = images_per_kcycle(base + 128, base + 64 + steady - 1);
+    $display("discard workload: %0.1f images per kcycle with kept prints alone", kept_rate);
+
+    // Same images with discarded prints mixed in
+    base = plan.images_planned;
+    discarded_before = model.prints_discarded;
+    plan_workload_images(steady, 60);
+    wait (images_done >= base + steady);
+    mixed_rate = images_per_kcycle(base + 64, base + steady - 1);
+    $display("discard workload: %0.1f images per kcycle with %0d discarded prints", mixed_rate,
+             model.prints_discarded - discarded_before);
+    if (mixed_rate < kept_rate) begin
+      fail($sformatf("discarded prints lowered the workload from %0.1f to %0.1f images per kcycle", kept_rate,
+                     mixed_rate));
+    end
+    if (model.prints_discarded - discarded_before < steady / 4) fail("bench: too few discarded prints in the workload");
+    drain("discard workload");
+    expect_all_registers();
+  endtask
+
   // Power-on reset of both domains
   task automatic power_on_reset();
     rst_n = 1'b0;
@@ -1823,14 +2331,131 @@
     wait_cycles(4);
   endtask
 
+  // Watchdog of each test, in core cycles
+  function automatic longint watchdog_of(string name);
+    case (name)
+      "workload": return 20000;
+      "burst": return 60000;
+      "latency": return 20000;
+      "same_key": return 40000;
+      "trades": return 40000;
+      "backpressure": return 200000;
+      "registers": return 300000;
+      "core_reset": return 200000;
+      "ring_reset": return 200000;
+      "both_resets": return 200000;
+      "ring_reset_sweep": return 300000;
+      "core_reset_sweep": return 400000;
+      "discard_mix": return 40000;
+      "discard_full_side": return 40000;
+      "discard_registers": return 200000;
+      "discard_core_reset": return 200000;
+      "discard_workload": return 30000;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Tests, each in a process of its own
+  // Keep every fork that joins out of the main block: it grows past the size at which the simulator splits its code,
+  // and a fork in a split part then fails to compile. The main block starts each test by its number and waits for it.
+  int test_started = -1;
+  bit test_done = 0;
+  bit power_on_started = 0;
+  bit power_on_done = 0;
+
+  initial begin
+    wait (power_on_started);
+    power_on_reset();
+    power_on_done = 1;
+  end
+
+  function automatic int test_number(string name);
+    case (name)
+      "workload": return 0;
+      "burst": return 1;
+      "latency": return 2;
+      "same_key": return 3;
+      "trades": return 4;
+      "backpressure": return 5;
+      "registers": return 6;
+      "core_reset": return 7;
+      "ring_reset": return 8;
+      "both_resets": return 9;
+      "ring_reset_sweep": return 10;
+      "core_reset_sweep": return 11;
+      "discard_mix": return 12;
+      "discard_full_side": return 13;
+      "discard_registers": return 14;
+      "discard_core_reset": return 15;
+      "discard_workload": return 16;
+      default: return -1;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    test_done = 0;
+    test_started = test_number(name);
+    wait (test_done);
+    test_started = -1;
+  endtask
+
+  task automatic finish_test();
+    test_done = 1;
+    wait (test_started == -1);
+  endtask
+
+  always begin wait (test_started == 0); run_workload(); finish_test(); end
+  always begin wait (test_started == 1); run_burst(); finish_test(); end
+  always begin wait (test_started == 2); run_latency(); finish_test(); end
+  always begin wait (test_started == 3); run_same_key(); finish_test(); end
+  always begin wait (test_started == 4); run_trades(); finish_test(); end
+  always begin wait (test_started == 5); run_backpressure(); finish_test(); end
+  always begin wait (test_started == 6); run_registers(); finish_test(); end
+  always begin wait (test_started == 7); run_core_reset(); finish_test(); end
+  always begin wait (test_started == 8); run_ring_reset(); finish_test(); end
+  always begin wait (test_started == 9); run_both_resets(); finish_test(); end
+  always begin wait (test_started == 10); run_ring_reset_sweep(); finish_test(); end
+  always begin wait (test_started == 11); run_core_reset_sweep(); finish_test(); end
+  always begin wait (test_started == 12); run_discard_mix(); finish_test(); end
+  always begin wait (test_started == 13); run_discard_full_side(); finish_test(); end
+  always begin wait (test_started == 14); run_discard_registers(); finish_test(); end
+  always begin wait (test_started == 15); run_discard_core_reset(); finish_test(); end
+  always begin wait (test_started == 16); run_discard_workload(); finish_test(); end
+
+  // Split +test into the tests of the run, separated by '+'
+  function automatic void split_tests(string names, ref string tests [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names.getc(i) == "+") begin
+        tests.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // Start each later test of a run from a core reset, with the random numbers it has alone
+  task automatic start_next_test(string name);
+    ready_mode = 0;
+    pulse_core_reset(4);
+    while (awaiting_ready) @(negedge clk);
+    wait_cycles(8);
+    random = new(32'(seed) * 32'h9E37_79B9 + 32'(name.len()));
+    shaper = new(random);
+    $display("run %s: test %s from a core reset at cycle %0d", test_name, name, cycle);
+  endtask
+
   // Run selection
   initial begin : main
     int hand_failures;
+    string tests [$];
+    longint budget;
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    random = new(32'(seed) * 32'h9E37_79B9 + 32'(test_name.len()));
+    split_tests(test_name, tests);
+    random = new(32'(seed) * 32'h9E37_79B9 + 32'(tests[0].len()));
     model = new();
     scoreboard = new(model);
     plan = new();
@@ -1838,26 +2463,20 @@
     $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
     hand_failures = run_hand_cases();
     if (hand_failures > 0) fail("the model disagrees with the hand-worked cases");
+    hand_failures = run_discard_cases();
+    if (hand_failures > 0) fail("the model disagrees with the hand-worked discard cases");
 
-    case (test_name)
-      "workload": watchdog_cycles = 20000;
-      "burst": watchdog_cycles = 60000;
-      "latency": watchdog_cycles = 20000;
-      "same_key": watchdog_cycles = 40000;
-      "trades": watchdog_cycles = 40000;
-      "backpressure": watchdog_cycles = 200000;
-      "registers": watchdog_cycles = 300000;
-      "core_reset": watchdog_cycles = 200000;
-      "ring_reset": watchdog_cycles = 200000;
-      "both_resets": watchdog_cycles = 200000;
-      "ring_reset_sweep": watchdog_cycles = 300000;
-      "core_reset_sweep": watchdog_cycles = 400000;
-      default: begin
-        fail($sformatf("unknown run %s", test_name));
+    // Sum the watchdogs of the tests
+    watchdog_cycles = 0;
+    foreach (tests[i]) begin
+      budget = watchdog_of(tests[i]);
+      if (budget == 0) begin
+        fail($sformatf("unknown run %s", tests[i]));
         $display("BENCH FAIL: %0d failures", failure_count);
         $finish;
       end
-    endcase
+      watchdog_cycles += budget;
+    end
 
     // Stop a run whose clock or handshakes hang
     fork
@@ -1869,23 +2488,16 @@
       end
     join_none
 
-    power_on_reset();
+    power_on_started = 1;
+    wait (power_on_done);
     $display("reset done at cycle %0d", cycle);
-    case (test_name)
-      "workload": run_workload();
-      "burst": run_burst();
-      "latency": run_latency();
-      "same_key": run_same_key();
-      "trades": run_trades();
-      "backpressure": run_backpressure();
-      "registers": run_registers();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "both_resets": run_both_resets();
-      "ring_reset_sweep": run_ring_reset_sweep();
-      "core_reset_sweep": run_core_reset_sweep();
-      default: ;
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        drain($sformatf("end of %s", tests[i-1]));
+        start_next_test(tests[i]);
+      end
+      run_test(tests[i]);
+    end
 
     // Final drain and counters
     drain("end of run");
@@ -1895,6 +2507,8 @@
     $display("run %s: %0d images, %0d prints (%0d withheld near a full side), %0d beats, %0d events, %0d ring bytes, %0d cycles",
              test_name, images_accepted, prints_accepted, prints_withheld, scoreboard.beats, scoreboard.events,
              ring_bytes_checked, cycle);
+    $display("run %s: %0d prints discarded, %0d discarded and %0d kept taken in the first cycle after a stall",
+             test_name, prints_discarded, discarded_after_stall, kept_after_stall);
     if (scoreboard.events == 0) fail("no event was checked");
     if (failure_count == 0) begin
       $display("BENCH PASS");
