// Testbench support classes

package bench_pkg;

  import reconstructor_model_pkg::*;
  import hand_cases_pkg::*;

  int failure_count = 0;
  int failures_shown = 0;

  function automatic void fail(string text);
    failure_count++;
    if (failures_shown < 40) begin
      failures_shown++;
      $display("BENCH FAIL: %s", text);
    end
  endfunction

  // Repeatable random numbers, the same in every simulator
  class random_source;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // A value from 1 to a limit, over the whole 32-bit range
    function bit [31:0] up_to(bit [31:0] limit);
      if (limit == 0) return 0;
      return next() % limit + 32'd1;
    endfunction
  endclass

  // Prints that release 1.3 discards
  function automatic bit [127:0] as_off_book(bit [127:0] data);
    data[OFF_BOOK_BIT] = 1'b1;
    return data;
  endfunction

  function automatic bit [127:0] as_zero_quantity(bit [127:0] data);
    data[95:64] = 32'd0;
    return data;
  endfunction

  // Fill the reserved bits, which the top ignores
  function automatic bit [127:0] with_reserved(bit [127:0] data, random_source random);
    bit [31:0] high;
    bit [31:0] low;
    high = random.next();
    low = random.next();
    data[31:11] = low[20:0];
    data[127:96] = high;
    return data;
  endfunction

  // Worked discard cases on a fresh model
  function automatic int discard_case_attribution();
    hand_case worked;
    worked = new("discarded prints at a decreased level", 9'd70, 1'b0);
    worked.want(EVENT_NEW_LEVEL, 0, 50);
    worked.image('{100, 50});
    worked.print(100, 10);
    void'(worked.model.accept_print(as_off_book(pack_print(9'd70, 1'b0, 100, 15))));
    void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd70, 1'b0, 100, 40))));
    void'(worked.model.accept_print(as_off_book(as_zero_quantity(pack_print(9'd70, 1'b0, 100, 1)))));
    worked.check_value("held records", worked.model.held_records(1, 1'b0), 1);
    worked.want(EVENT_EXECUTION, 0, 10);
    worked.want(EVENT_CANCEL, 0, 20);
    worked.want(EVENT_QUEUE, 0, 20);
    worked.image('{100, 20});
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 1), 0);
    worked.check_value("images", worked.model.read_register(REG_IMAGES + 1), 2);
    worked.check_value("discarded", longint'(worked.model.prints_discarded), 3);
    return worked.failures;
  endfunction

  // 64 discarded prints leave the side empty for a kept one
  function automatic int discard_case_empty_side();
    hand_case worked;
    worked = new("side kept empty by discarded prints", 9'd300, 1'b1);
    worked.want(EVENT_NEW_LEVEL, 0, 20);
    worked.image('{1000, 20});
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      if (i % 2 == 0) void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd300, 1'b1, 1000, 1))));
      else void'(worked.model.accept_print(as_off_book(pack_print(9'd300, 1'b1, 1000, 5))));
    end
    worked.check_value("held records", worked.model.held_records(4, 1'b1), 0);
    worked.print(1000, 3);
    worked.check_value("held records", worked.model.held_records(4, 1'b1), 1);
    worked.want(EVENT_EXECUTION, 0, 3);
    worked.want(EVENT_CANCEL, 0, 7);
    worked.want(EVENT_QUEUE, 0, 10);
    worked.image('{1000, 10});
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 4), 0);
    return worked.failures;
  endfunction

  // A full side counts a kept print in DROPS and no discarded one
  function automatic int discard_case_full_side();
    hand_case worked;
    worked = new("discarded prints at a full side", 9'd448, 1'b0);
    for (int i = 0; i < RECORDS_PER_SIDE; i++) worked.print(32'(2000 + i), 1);
    worked.check_value("held records", worked.model.held_records(7, 1'b0), 64);
    void'(worked.model.accept_print(as_off_book(pack_print(9'd448, 1'b0, 2000, 1))));
    void'(worked.model.accept_print(as_zero_quantity(pack_print(9'd448, 1'b0, 2001, 1))));
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 7), 0);
    worked.print(2002, 1);
    worked.check_value("drops", worked.model.read_register(REG_DROPS + 7), 1);
    return worked.failures;
  endfunction

  function automatic int run_discard_cases();
    int failures;
    failures = 0;
    failures += discard_case_attribution();
    failures += discard_case_empty_side();
    failures += discard_case_full_side();
    $display("model: 3 hand-worked discard cases, %0d mismatches", failures);
    return failures;
  endfunction

  // Beat checks and the in-order compare per partition
  class event_scoreboard;
    reconstructor_model model;
    bit [15:0] next_stamp;
    longint unsigned beats;
    longint unsigned events;
    longint unsigned partition_events [PARTITION_COUNT];

    function new(reconstructor_model model);
      this.model = model;
      next_stamp = 0;
      beats = 0;
      events = 0;
      for (int p = 0; p < PARTITION_COUNT; p++) partition_events[p] = 0;
    endfunction

    function void restart();
      next_stamp = 0;
    endfunction

    function void check_beat(bit [255:0] data, longint cycle);
      bit [63:0] lane;
      book_event_t seen;
      book_event_t wanted;
      int lanes_used;
      bit gap;
      int part;
      lanes_used = 0;
      gap = 0;
      beats++;
      for (int i = 0; i < 4; i++) begin
        lane = data[64*i +: 64];
        if (lane[63:61] == EVENT_EMPTY) begin
          gap = 1;
          if (lane != 0) fail($sformatf("cycle %0d: EMPTY lane %0d not zero: %h", cycle, i, lane));
        end else begin
          if (gap) fail($sformatf("cycle %0d: lane %0d holds an event above an EMPTY lane", cycle, i));
          lanes_used++;

          // Check the stamp
          if (lane[15:0] != next_stamp) begin
            fail($sformatf("cycle %0d lane %0d: stamp %0d, expected %0d", cycle, i, lane[15:0], next_stamp));
          end
          next_stamp = lane[15:0] + 16'd1;

          // Compare with the partition's next expected event
          seen = book_event_t'(lane[63:16]);
          part = partition_of(seen.instrument);
          events++;
          partition_events[part]++;
          if (model.partitions[part].expected.size() == 0) begin
            fail($sformatf("cycle %0d lane %0d: extra event %s", cycle, i, describe_event(seen)));
          end else begin
            wanted = model.partitions[part].expected.pop_front();
            if (seen != wanted) begin
              fail($sformatf("cycle %0d lane %0d partition %0d: got %s, expected %s", cycle, i, part,
                             describe_event(seen), describe_event(wanted)));
            end
          end
        end
      end
      if (lanes_used == 0) fail($sformatf("cycle %0d: beat with evt_valid high holds no event", cycle));
    endfunction
  endclass

  // Port items with their ordering against the other port
  typedef struct {
    bit [575:0] data;
    longint after_prints;
    int gap;
    bit with_print;
    bit [127:0] print_data;
    bit joins_last_print;
  } image_item_t;

  typedef struct {
    bit [127:0] data;
    longint after_images;
    int gap;
    bit guarded;
  } print_item_t;

  // Stimulus in order, with each print after its key's earlier image and before its next one
  class stimulus_plan;
    image_item_t images [$];
    print_item_t prints [$];
    longint images_planned;
    longint prints_planned;
    longint last_image_of_key [bit [9:0]];
    longint last_print_of_key [bit [9:0]];

    function new();
      images_planned = 0;
      prints_planned = 0;
    endfunction

    function void add_image(bit [575:0] data, int gap = 0);
      image_item_t item;
      bit [9:0] key;
      key = {data[520:512], data[521]};
      item.data = data;
      item.after_prints = last_print_of_key.exists(key) ? last_print_of_key[key] : 0;
      item.gap = gap;
      item.with_print = 0;
      item.print_data = '0;
      item.joins_last_print = 0;
      images.push_back(item);
      images_planned++;
      last_image_of_key[key] = images_planned;
    endfunction

    // Present an image once every print planned before it is taken, or is taken at the same edge
    function void add_image_after_prints(bit [575:0] data);
      image_item_t item;
      item.data = data;
      item.after_prints = prints_planned;
      item.gap = 0;
      item.with_print = 0;
      item.print_data = '0;
      item.joins_last_print = 1;
      images.push_back(item);
      images_planned++;
      last_image_of_key[{data[520:512], data[521]}] = images_planned;
    endfunction

    // Present an image and a print in the same cycle
    function void add_pair(bit [575:0] data, bit [127:0] print_data, int gap = 0);
      image_item_t item;
      bit [9:0] key;
      key = {data[520:512], data[521]};
      item.data = data;
      item.after_prints = prints_planned;
      item.gap = gap;
      item.with_print = 1;
      item.print_data = print_data;
      item.joins_last_print = 0;
      images.push_back(item);
      images_planned++;
      prints_planned++;
      last_image_of_key[key] = images_planned;
      last_print_of_key[{print_data[8:0], print_data[9]}] = prints_planned;
    endfunction

    function void add_print(bit [127:0] data, bit guarded = 1, int gap = 0);
      print_item_t item;
      bit [9:0] key;
      key = {data[8:0], data[9]};
      item.data = data;
      item.after_images = last_image_of_key.exists(key) ? last_image_of_key[key] : 0;
      item.gap = gap;
      item.guarded = guarded;
      prints.push_back(item);
      prints_planned++;
      last_print_of_key[key] = prints_planned;
    endfunction

    // Present a print once a planned image is accepted, whatever the keys
    function void add_print_after(bit [127:0] data, longint image_number, int gap = 0);
      print_item_t item;
      item.data = data;
      item.after_images = image_number;
      item.gap = gap;
      item.guarded = 0;
      prints.push_back(item);
      prints_planned++;
      last_print_of_key[{data[8:0], data[9]}] = prints_planned;
    endfunction

    function bit empty();
      return images.size() == 0 && prints.size() == 0;
    endfunction
  endclass

  // Images shaped from the last one planned for each key
  class image_shaper;
    random_source random;
    depth_image last [bit [9:0]];
    bit [31:0] fresh_price;

    function new(random_source random);
      this.random = random;
      fresh_price = 32'd3_000_000;
    endfunction

    function void forget();
      last.delete();
    endfunction

    function depth_image current(bit [8:0] instrument, bit side);
      bit [9:0] key;
      key = {instrument, side};
      if (!last.exists(key)) last[key] = new(instrument, side);
      return last[key];
    endfunction

    function void remember(depth_image image);
      last[{image.instrument, image.side}] = image.copy();
    endfunction

    // A price that no level of the image holds, from anywhere in the 32-bit range
    function bit [31:0] next_fresh_price(depth_image image = null);
      do fresh_price = random.next(); while (image != null && image.holds_price(fresh_price));
      return fresh_price;
    endfunction

    // Mostly small quantities, some using the full width
    function bit [31:0] level_quantity();
      if (random.chance(20)) return random.up_to(32'hFFF0_0000);
      return 32'(random.between(50, 500));
    endfunction

    // Full book around a random base price, bids falling and asks rising
    function depth_image full_book(bit [8:0] instrument, bit side, int levels = RANK_COUNT);
      depth_image image;
      bit [31:0] base;
      image = new(instrument, side);
      base = random.up_to(32'hFFE0_0000) + 32'h0010_0000;
      for (int r = 0; r < levels; r++) begin
        image.set_level(r, side ? base + 32'(r) : base - 32'(r), level_quantity());
      end
      remember(image);
      return image;
    endfunction

    // Better price at rank 0, every level down one rank
    function depth_image shift_in(bit [8:0] instrument, bit side);
      depth_image prior;
      depth_image image;
      prior = current(instrument, side);
      image = new(instrument, side);
      for (int r = 1; r < RANK_COUNT; r++) image.set_level(r, prior.price[r-1], prior.quantity[r-1]);
      image.set_level(0, side ? prior.price[0] - 32'd1 : prior.price[0] + 32'd1, level_quantity());
      remember(image);
      return image;
    endfunction

    // Best level gone, every level up one rank, a new worst level
    function depth_image shift_out(bit [8:0] instrument, bit side);
      depth_image prior;
      depth_image image;
      prior = current(instrument, side);
      image = new(instrument, side);
      for (int r = 0; r < RANK_COUNT - 1; r++) image.set_level(r, prior.price[r+1], prior.quantity[r+1]);
      image.set_level(RANK_COUNT - 1, side ? prior.price[RANK_COUNT-1] + 32'd1 : prior.price[RANK_COUNT-1] - 32'd1,
                      level_quantity());
      remember(image);
      return image;
    endfunction

    // Random edits: quantities, removals, new prices, moves and empty ranks
    function depth_image edit(bit [8:0] instrument, bit side);
      depth_image prior;
      depth_image image;
      int choice;
      int other;
      bit [31:0] swap_price;
      bit [31:0] swap_quantity;
      prior = current(instrument, side);
      image = prior.copy();
      for (int r = 0; r < RANK_COUNT; r++) begin
        choice = random.below(100);
        if (choice < 45) begin
          // keep the level
        end else if (choice < 60) begin
          if (image.quantity[r] != 0 && image.quantity[r] < 32'hFFFF_0000) image.quantity[r] += 32'(random.between(1, 200));
        end else if (choice < 78) begin
          if (image.quantity[r] > 1) image.quantity[r] -= random.up_to(image.quantity[r] - 32'd1);
        end else if (choice < 88) begin
          image.quantity[r] = 0;
          if (random.chance(50)) image.price[r] = next_fresh_price(image);
        end else begin
          image.set_level(r, next_fresh_price(image), level_quantity());
        end
      end
      if (random.chance(30)) begin
        choice = random.below(RANK_COUNT);
        other = random.below(RANK_COUNT);
        swap_price = image.price[choice];
        swap_quantity = image.quantity[choice];
        image.set_level(choice, image.price[other], image.quantity[other]);
        image.set_level(other, swap_price, swap_quantity);
      end
      remember(image);
      return image;
    endfunction

    // Lower one level by an exact amount, as a trade would
    function void lower(depth_image image, int rank, bit [31:0] amount);
      image.quantity[rank] -= amount;
      remember(image);
    endfunction

    function void raise(depth_image image, int rank, bit [31:0] amount);
      if (image.quantity[rank] < 32'hFFFF_0000) image.quantity[rank] += amount;
      remember(image);
    endfunction

    // A print at a random shown level of the last planned image
    function bit [127:0] print_on_book(bit [8:0] instrument, bit side);
      depth_image prior;
      int rank;
      bit [31:0] amount;
      prior = current(instrument, side);
      rank = random.below(RANK_COUNT);
      if (prior.quantity[rank] == 0 || random.chance(10)) begin
        return pack_print(instrument, side, next_fresh_price(prior), 32'(random.between(1, 50)));
      end
      amount = random.up_to(prior.quantity[rank]);
      if (random.chance(20) && amount < 32'hFFFF_0000) amount += 32'(random.between(1, 20));
      return pack_print(instrument, side, prior.price[rank], amount);
    endfunction
  endclass

endpackage
