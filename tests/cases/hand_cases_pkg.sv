// Hand-worked model cases

package hand_cases_pkg;

  import reconstructor_model_pkg::*;

  // One worked case on a fresh model
  class hand_case;
    string name;
    reconstructor_model model;
    bit [8:0] instrument;
    bit side;
    book_event_t wanted [$];
    int failures;
    int images;

    function new(string name, bit [8:0] instrument, bit side, int match_window = BUILT_MATCH_WINDOW);
      this.name = name;
      this.instrument = instrument;
      this.side = side;
      model = new(match_window);
      failures = 0;
      images = 0;
    endfunction

    function void use_key(bit [8:0] instrument, bit side);
      this.instrument = instrument;
      this.side = side;
    endfunction

    function void print(bit [31:0] price, bit [31:0] quantity);
      void'(model.accept_print(pack_print(instrument, side, price, quantity)));
    endfunction

    function void want(bit [2:0] kind, int rank, longint quantity);
      wanted.push_back(make_event(kind, instrument, side, rank, quantity));
    endfunction

    // Run one image given as price and quantity pairs, rank 0 first
    function void image(bit [31:0] levels [$]);
      depth_image shown;
      book_event_t formed [$];
      int part;
      shown = new(instrument, side);
      for (int r = 0; r < RANK_COUNT && 2 * r + 1 < levels.size(); r++) begin
        shown.set_level(r, levels[2*r], levels[2*r+1]);
      end
      part = partition_of(instrument);
      model.accept_image(shown.pack());
      while (model.partitions[part].expected.size() > 0) formed.push_back(model.partitions[part].expected.pop_front());
      images++;
      compare(formed);
      wanted.delete();
    endfunction

    function void compare(book_event_t formed [$]);
      int count;
      count = formed.size() > wanted.size() ? formed.size() : wanted.size();
      for (int i = 0; i < count; i++) begin
        if (i >= formed.size()) begin
          report($sformatf("image %0d: missing %s", images, describe_event(wanted[i])));
        end else if (i >= wanted.size()) begin
          report($sformatf("image %0d: extra %s", images, describe_event(formed[i])));
        end else if (formed[i] != wanted[i]) begin
          report($sformatf("image %0d event %0d: model %s, worked %s", images, i, describe_event(formed[i]),
                           describe_event(wanted[i])));
        end
      end
    endfunction

    function void check_value(string what, longint value, longint worked);
      if (value != worked) report($sformatf("%s is %0d, worked %0d", what, value, worked));
    endfunction

    function void report(string text);
      failures++;
      $display("BENCH FAIL: hand case %s: %s", name, text);
    endfunction
  endclass

  // First image and the two-price example
  function automatic int two_price_case();
    hand_case worked;
    worked = new("two prices", 9'd70, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 50);
    worked.want(EVENT_NEW_LEVEL, 1, 40);
    worked.image('{100, 50, 99, 40});
    worked.print(100, 20);
    worked.print(99, 10);
    worked.want(EVENT_EXECUTION, 0, 10);
    worked.want(EVENT_QUEUE, 0, 30);
    worked.want(EVENT_REMOVED_EXECUTION, 0, 20);
    worked.want(EVENT_REMOVED_CANCEL, 0, 30);
    worked.image('{99, 30});
    worked.image('{99, 30});
    worked.want(EVENT_CANCEL, 0, 5);
    worked.want(EVENT_QUEUE, 0, 25);
    worked.image('{99, 25});
    return worked.failures;
  endfunction

  // Queue estimate through cancel, add and execution
  function automatic int queue_case();
    hand_case worked;
    worked = new("queue estimate", 9'd200, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 100);
    worked.want(EVENT_NEW_LEVEL, 1, 60);
    worked.image('{500, 100, 501, 60});
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.want(EVENT_CANCEL, 2, 20);
    worked.want(EVENT_QUEUE, 2, 40);
    worked.image('{499, 10, 500, 100, 501, 40});
    worked.print(500, 30);
    worked.want(EVENT_ADD, 1, 20);
    worked.image('{499, 10, 500, 120, 501, 40});
    worked.want(EVENT_EXECUTION, 0, 30);
    worked.want(EVENT_CANCEL, 0, 10);
    worked.want(EVENT_QUEUE, 0, 70);
    worked.want(EVENT_REMOVED_CANCEL, 0, 10);
    worked.image('{500, 80, 501, 40});
    return worked.failures;
  endfunction

  // Remainder carried from A1 to A2 across an image of another key
  function automatic int remainder_case();
    hand_case worked;
    worked = new("remainder", 9'd130, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 50);
    worked.image('{100, 50});
    worked.print(100, 30);
    worked.want(EVENT_EXECUTION, 0, 10);
    worked.want(EVENT_QUEUE, 0, 40);
    worked.image('{100, 40});
    worked.use_key(9'd131, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 5);
    worked.image('{200, 5});
    worked.use_key(9'd130, 1'b0);
    worked.want(EVENT_EXECUTION, 0, 15);
    worked.want(EVENT_QUEUE, 0, 25);
    worked.image('{100, 25});

    // A2 is the second image after the print, so it frees the 5 left and the removal attributes nothing
    worked.check_value("held records", worked.model.held_records(2, 1'b0), 0);
    worked.want(EVENT_NEW_LEVEL, 0, 7);
    worked.want(EVENT_REMOVED_CANCEL, 0, 25);
    worked.image('{90, 7});
    return worked.failures;
  endfunction

  // A print that the next image does not show yet counts once, at the image after it
  function automatic int two_image_life_case();
    hand_case worked;
    worked = new("two-image life", 9'd77, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 100);
    worked.image('{400, 100});
    worked.print(400, 10);
    worked.image('{400, 100});
    worked.check_value("held records", worked.model.held_records(1, 1'b1), 1);
    worked.want(EVENT_EXECUTION, 0, 5);
    worked.want(EVENT_QUEUE, 0, 95);
    worked.image('{400, 95});
    worked.check_value("held records", worked.model.held_records(1, 1'b1), 0);
    worked.want(EVENT_CANCEL, 0, 5);
    worked.want(EVENT_QUEUE, 0, 90);
    worked.image('{400, 90});
    return worked.failures;
  endfunction

  // At one price the record older by one image gives up its quantity first
  function automatic int oldest_first_case();
    hand_case worked;
    worked = new("oldest first", 9'd78, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 100);
    worked.image('{600, 100});
    worked.print(600, 10);
    worked.image('{600, 100});
    worked.print(600, 10);
    worked.want(EVENT_EXECUTION, 0, 5);
    worked.want(EVENT_QUEUE, 0, 95);
    worked.image('{600, 95});
    worked.check_value("held records", worked.model.held_records(1, 1'b0), 1);
    worked.want(EVENT_EXECUTION, 0, 10);
    worked.want(EVENT_CANCEL, 0, 5);
    worked.want(EVENT_QUEUE, 0, 80);
    worked.image('{600, 80});
    worked.check_value("held records", worked.model.held_records(1, 1'b0), 0);
    return worked.failures;
  endfunction

  // Records of one group that an image empties in some order, and the count left between the bounds
  function automatic int group_bounds_case();
    hand_case worked;
    worked = new("records emptied in any order", 9'd79, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 100);
    worked.image('{800, 100});
    worked.print(800, 1);
    worked.print(800, 2);
    worked.print(800, 7);
    worked.want(EVENT_EXECUTION, 0, 3);
    worked.want(EVENT_QUEUE, 0, 97);
    worked.image('{800, 97});
    worked.check_value("most records", worked.model.held_records(1, 1'b1), 3);
    worked.check_value("fewest records", worked.model.fewest_records(1, 1'b1), 1);
    worked.want(EVENT_EXECUTION, 0, 7);
    worked.want(EVENT_CANCEL, 0, 1);
    worked.want(EVENT_QUEUE, 0, 89);
    worked.image('{800, 89});
    worked.check_value("most records", worked.model.held_records(1, 1'b1), 0);
    return worked.failures;
  endfunction

  // Prints at shown and unshown prices
  function automatic int unshown_price_case();
    hand_case worked;
    worked = new("unshown price", 9'd5, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.image('{100, 10});
    worked.print(97, 4);
    worked.print(98, 4);
    worked.want(EVENT_NEW_LEVEL, 1, 6);
    worked.image('{100, 10, 98, 6});
    worked.want(EVENT_EXECUTION, 1, 4);
    worked.want(EVENT_QUEUE, 1, 2);
    worked.want(EVENT_NEW_LEVEL, 2, 3);
    worked.image('{100, 10, 98, 2, 97, 3});
    worked.want(EVENT_REMOVED_CANCEL, 2, 3);
    worked.image('{100, 10, 98, 2});
    return worked.failures;
  endfunction

  // Empty levels at any rank, their prices ignored
  function automatic int empty_level_case();
    hand_case worked;
    worked = new("empty levels", 9'd300, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 1, 5);
    worked.want(EVENT_NEW_LEVEL, 3, 7);
    worked.image('{555, 0, 500, 5, 501, 0, 502, 7});
    worked.want(EVENT_NEW_LEVEL, 0, 3);
    worked.want(EVENT_REMOVED_CANCEL, 1, 5);
    worked.image('{501, 3, 500, 0, 0, 0, 502, 7});
    return worked.failures;
  endfunction

  // Window of four: moves of three match only at the edges
  function automatic int built_window_case();
    hand_case worked;
    worked = new("window of four", 9'd401, 1'b0, 4);
    for (int r = 0; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 10);
    worked.image('{100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10, 94, 10, 93, 10});
    for (int r = 1; r < 7; r++) worked.want(EVENT_NEW_LEVEL, r, 5);
    worked.want(EVENT_REMOVED_CANCEL, 0, 10);
    worked.want(EVENT_REMOVED_CANCEL, 1, 10);
    worked.want(EVENT_REMOVED_CANCEL, 2, 10);
    worked.want(EVENT_REMOVED_CANCEL, 5, 10);
    worked.want(EVENT_REMOVED_CANCEL, 6, 10);
    worked.want(EVENT_REMOVED_CANCEL, 7, 10);
    worked.image('{97, 10, 200, 5, 201, 5, 202, 5, 203, 5, 204, 5, 205, 5, 96, 10});
    worked.print(202, 3);
    worked.want(EVENT_NEW_LEVEL, 3, 5);
    worked.want(EVENT_NEW_LEVEL, 4, 10);
    worked.want(EVENT_NEW_LEVEL, 5, 7);
    worked.want(EVENT_ADD, 7, 4);
    worked.want(EVENT_REMOVED_EXECUTION, 3, 3);
    worked.want(EVENT_REMOVED_CANCEL, 3, 2);
    worked.want(EVENT_REMOVED_CANCEL, 6, 5);
    worked.want(EVENT_REMOVED_CANCEL, 7, 10);
    worked.image('{201, 5, 97, 10, 200, 5, 205, 5, 96, 10, 202, 7, 203, 5, 204, 9});
    return worked.failures;
  endfunction

  // Window of eight: a level moved seven ranks still matches
  function automatic int full_window_case();
    hand_case worked;
    worked = new("moved seven ranks", 9'd400, 1'b0, 8);
    for (int r = 0; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 10);
    worked.image('{100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10, 94, 10, 93, 10});
    for (int r = 0; r < 7; r++) worked.want(EVENT_NEW_LEVEL, r, 20 + r);
    for (int j = 1; j < RANK_COUNT; j++) worked.want(EVENT_REMOVED_CANCEL, j, 10);
    worked.image('{110, 20, 109, 21, 108, 22, 107, 23, 106, 24, 105, 25, 104, 26, 100, 10});
    for (int r = 1; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 30 + r);
    for (int j = 0; j < 7; j++) worked.want(EVENT_REMOVED_CANCEL, j, 20 + j);
    worked.image('{100, 10, 90, 31, 89, 32, 88, 33, 87, 34, 86, 35, 85, 36, 84, 37});
    return worked.failures;
  endfunction

  // Window of three ranks, to check the window rule itself
  function automatic int narrow_window_case();
    hand_case worked;
    worked = new("window of three", 9'd10, 1'b0, 3);
    for (int r = 0; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 10);
    worked.image('{100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10, 94, 10, 93, 10});
    for (int r = 0; r < 7; r++) worked.want(EVENT_NEW_LEVEL, r, 10);
    for (int j = 0; j < 5; j++) worked.want(EVENT_REMOVED_CANCEL, j, 10);
    worked.want(EVENT_REMOVED_CANCEL, 6, 10);
    worked.want(EVENT_REMOVED_CANCEL, 7, 10);
    worked.image('{102, 10, 101, 10, 100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10});
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.want(EVENT_REMOVED_CANCEL, 7, 10);
    worked.image('{103, 10, 102, 10, 101, 10, 100, 10, 99, 10, 98, 10, 97, 10, 96, 10});
    return worked.failures;
  endfunction

  // The most events that one image gives, both ways
  function automatic int maximum_events_case();
    hand_case worked;
    worked = new("24 events", 9'd192, 1'b1);
    for (int r = 0; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 100);
    worked.image('{10, 100, 11, 100, 12, 100, 13, 100, 14, 100, 15, 100, 16, 100, 17, 100});
    for (int r = 0; r < RANK_COUNT; r++) worked.print(10 + r, 5);
    for (int r = 0; r < RANK_COUNT; r++) begin
      worked.want(EVENT_EXECUTION, r, 5);
      worked.want(EVENT_CANCEL, r, 15);
      worked.want(EVENT_QUEUE, r, 80);
    end
    worked.image('{10, 80, 11, 80, 12, 80, 13, 80, 14, 80, 15, 80, 16, 80, 17, 80});
    for (int r = 0; r < RANK_COUNT; r++) worked.print(10 + r, 30);
    for (int r = 0; r < RANK_COUNT; r++) worked.want(EVENT_NEW_LEVEL, r, 1);
    for (int j = 0; j < RANK_COUNT; j++) begin
      worked.want(EVENT_REMOVED_EXECUTION, j, 30);
      worked.want(EVENT_REMOVED_CANCEL, j, 50);
    end
    worked.image('{20, 1, 21, 1, 22, 1, 23, 1, 24, 1, 25, 1, 26, 1, 27, 1});
    return worked.failures;
  endfunction

  // A full side drops the 65th print and counts it
  function automatic int full_side_case();
    hand_case worked;
    worked = new("full side", 9'd256, 1'b0);
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      worked.use_key(9'(256 + i % 4), 1'b0);
      worked.print(32'(1000 + i), 1);
    end
    worked.check_value("held records", worked.model.held_records(4, 1'b0), 64);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 4), 0);
    worked.print(2000, 1);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 4), 1);
    worked.use_key(9'd260, 1'b1);
    worked.print(2000, 1);
    worked.check_value("ask records", worked.model.held_records(4, 1'b1), 1);
    worked.use_key(9'd256, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 9);
    worked.image('{1000, 9});
    worked.check_value("held records", worked.model.held_records(4, 1'b0), 49);
    worked.check_value("images", worked.model.read_register(REG_IMAGES + 4), 1);
    return worked.failures;
  endfunction

  // A full side frees the records stored before its latest image, keeps the later ones and stores the print
  // Forty records of keys without images are stored before the image of the printed key, and 24 of the shown key
  // after it. The freed records are never attributed, so the freed key's decrease is all cancel.
  function automatic int full_side_freed_case();
    hand_case worked;
    worked = new("full side freed", 9'd384, 1'b0);
    for (int r = 0; r < 4; r++) worked.want(EVENT_NEW_LEVEL, r, 100);
    worked.image('{700, 100, 701, 100, 702, 100, 703, 100});
    for (int i = 0; i < 40; i++) begin
      worked.use_key(9'(400 + i % 8), 1'b0);
      worked.print(32'(3000 + i), 1);
    end
    worked.use_key(9'd386, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 50);
    worked.image('{800, 50});
    worked.use_key(9'd384, 1'b0);
    for (int i = 0; i < 24; i++) worked.print(32'(700 + i % 4), 1);
    worked.check_value("held records", worked.model.held_records(6, 1'b0), 64);
    worked.use_key(9'd386, 1'b0);
    worked.print(800, 5);
    worked.check_value("held records after the print", worked.model.held_records(6, 1'b0), 25);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 6), 0);

    // The later records and the print are attributed
    worked.use_key(9'd384, 1'b0);
    for (int r = 0; r < 4; r++) begin
      worked.want(EVENT_EXECUTION, r, 4);
      worked.want(EVENT_QUEUE, r, 96);
    end
    worked.image('{700, 96, 701, 96, 702, 96, 703, 96});
    worked.use_key(9'd386, 1'b0);
    worked.want(EVENT_EXECUTION, 0, 5);
    worked.want(EVENT_QUEUE, 0, 45);
    worked.image('{800, 45});

    // A key whose records were freed
    worked.use_key(9'd400, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.image('{3000, 10});
    worked.want(EVENT_CANCEL, 0, 1);
    worked.want(EVENT_QUEUE, 0, 9);
    worked.image('{3000, 9});
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 6), 0);
    return worked.failures;
  endfunction

  // A full side whose records all came after its latest image drops the print
  function automatic int full_side_after_image_case();
    hand_case worked;
    worked = new("full side after its latest image", 9'd100, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.image('{50, 10});
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      worked.use_key(9'(64 + i % 8), 1'b1);
      worked.print(32'(2000 + i), 1);
    end
    worked.use_key(9'd100, 1'b1);
    worked.print(50, 3);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 1), 1);
    worked.check_value("held records", worked.model.held_records(1, 1'b1), 64);
    worked.want(EVENT_CANCEL, 0, 3);
    worked.want(EVENT_QUEUE, 0, 7);
    worked.image('{50, 7});
    return worked.failures;
  endfunction

  // An image of the other side marks nothing of a full side, which drops the print and keeps its records
  function automatic int full_side_other_image_case();
    hand_case worked;
    worked = new("full side after an image of the other side", 9'd130, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.image('{60, 10});
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      worked.use_key(9'(136 + i % 8), 1'b0);
      worked.print(32'(2000 + i), 1);
    end
    worked.use_key(9'd130, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 20);
    worked.image('{70, 20});
    worked.check_value("bid records before the bid's latest image", worked.model.fewest_before_image(2, 1'b0), 0);
    worked.use_key(9'd130, 1'b0);
    worked.print(60, 3);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 2), 1);
    worked.check_value("held records", worked.model.held_records(2, 1'b0), 64);

    // Attribute a record of the full side
    worked.use_key(9'd136, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 10);
    worked.image('{2000, 10});
    worked.want(EVENT_EXECUTION, 0, 1);
    worked.want(EVENT_QUEUE, 0, 9);
    worked.image('{2000, 9});
    return worked.failures;
  endfunction

  // Run every case and report
  function automatic int run_hand_cases();
    int failures;
    failures = 0;
    failures += two_price_case();
    failures += queue_case();
    failures += remainder_case();
    failures += unshown_price_case();
    failures += empty_level_case();
    failures += built_window_case();
    failures += full_window_case();
    failures += narrow_window_case();
    failures += maximum_events_case();
    failures += full_side_case();
    failures += two_image_life_case();
    failures += oldest_first_case();
    failures += group_bounds_case();
    failures += full_side_freed_case();
    failures += full_side_after_image_case();
    failures += full_side_other_image_case();
    $display("model: 16 hand-worked cases, %0d mismatches", failures);
    return failures;
  endfunction

endpackage
