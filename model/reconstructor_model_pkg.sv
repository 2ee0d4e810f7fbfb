// Event reconstructor reference model

package reconstructor_model_pkg;

  localparam int PARTITION_COUNT = 8;
  localparam int RANK_COUNT = 8;
  localparam int KEYS_PER_PARTITION = 128;
  localparam int RECORDS_PER_SIDE = 64;
  localparam int BUILT_MATCH_WINDOW = 4;
  localparam bit [31:0] DESIGN_ID = 32'h4F45_5201;

  // Register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_ENABLE = 8'h01;
  localparam bit [7:0] REG_SEQUENCE = 8'h02;
  localparam bit [7:0] REG_IMAGES = 8'h10;
  localparam bit [7:0] REG_DROPS = 8'h18;

  // Event types
  localparam bit [2:0] EVENT_EMPTY = 3'd0;
  localparam bit [2:0] EVENT_NEW_LEVEL = 3'd1;
  localparam bit [2:0] EVENT_ADD = 3'd2;
  localparam bit [2:0] EVENT_CANCEL = 3'd3;
  localparam bit [2:0] EVENT_EXECUTION = 3'd4;
  localparam bit [2:0] EVENT_QUEUE = 3'd5;
  localparam bit [2:0] EVENT_REMOVED_CANCEL = 3'd6;
  localparam bit [2:0] EVENT_REMOVED_EXECUTION = 3'd7;

  // Lane bits [63:16], without the stamp
  typedef struct packed {
    bit [2:0] kind;
    bit [8:0] instrument;
    bit side;
    bit [2:0] rank;
    bit [31:0] quantity;
  } book_event_t;

  function automatic string event_name(bit [2:0] kind);
    case (kind)
      EVENT_EMPTY: return "EMPTY";
      EVENT_NEW_LEVEL: return "NEW_LEVEL";
      EVENT_ADD: return "ADD";
      EVENT_CANCEL: return "CANCEL";
      EVENT_EXECUTION: return "EXECUTION";
      EVENT_QUEUE: return "QUEUE";
      EVENT_REMOVED_CANCEL: return "REMOVED_CANCEL";
      default: return "REMOVED_EXECUTION";
    endcase
  endfunction

  function automatic string describe_event(book_event_t item);
    return $sformatf("%s instrument %0d side %0d rank %0d quantity %0d", event_name(item.kind),
                     item.instrument, item.side, item.rank, item.quantity);
  endfunction

  function automatic book_event_t make_event(bit [2:0] kind, bit [8:0] instrument, bit side,
                                             int rank, longint quantity);
    book_event_t item;
    item.kind = kind;
    item.instrument = instrument;
    item.side = side;
    item.rank = 3'(rank);
    item.quantity = 32'(quantity);
    return item;
  endfunction

  function automatic bit [127:0] pack_print(bit [8:0] instrument, bit side, bit [31:0] price,
                                            bit [31:0] quantity);
    bit [127:0] data;
    data = '0;
    data[8:0] = instrument;
    data[9] = side;
    data[63:32] = price;
    data[95:64] = quantity;
    return data;
  endfunction

  // From release 1.3 an off-book print, or one of quantity 0, is discarded after its transfer
  localparam int OFF_BOOK_BIT = 10;

  function automatic bit print_kept(bit [127:0] data);
    return !data[OFF_BOOK_BIT] && data[95:64] != 0;
  endfunction

  function automatic int partition_of(bit [8:0] instrument);
    return int'(instrument[8:6]);
  endfunction

  // One depth image
  class depth_image;
    bit [8:0] instrument;
    bit side;
    bit [31:0] price [RANK_COUNT];
    bit [31:0] quantity [RANK_COUNT];

    function new(bit [8:0] instrument = 0, bit side = 0);
      this.instrument = instrument;
      this.side = side;
      for (int r = 0; r < RANK_COUNT; r++) begin
        price[r] = 0;
        quantity[r] = 0;
      end
    endfunction

    function void set_level(int rank, bit [31:0] level_price, bit [31:0] level_quantity);
      price[rank] = level_price;
      quantity[rank] = level_quantity;
    endfunction

    function depth_image copy();
      depth_image duplicate;
      duplicate = new(instrument, side);
      for (int r = 0; r < RANK_COUNT; r++) begin
        duplicate.price[r] = price[r];
        duplicate.quantity[r] = quantity[r];
      end
      return duplicate;
    endfunction

    function bit [575:0] pack();
      bit [575:0] data;
      data = '0;
      for (int r = 0; r < RANK_COUNT; r++) begin
        data[64*r+32 +: 32] = price[r];
        data[64*r +: 32] = quantity[r];
      end
      data[520:512] = instrument;
      data[521] = side;
      return data;
    endfunction

    function void unpack(bit [575:0] data);
      for (int r = 0; r < RANK_COUNT; r++) begin
        price[r] = data[64*r+32 +: 32];
        quantity[r] = data[64*r +: 32];
      end
      instrument = data[520:512];
      side = data[521];
    endfunction

    function int level_count();
      int count;
      count = 0;
      for (int r = 0; r < RANK_COUNT; r++) begin
        if (quantity[r] != 0) count++;
      end
      return count;
    endfunction

    // Any rank, empty or not, at a price
    function bit holds_price(bit [31:0] value);
      for (int r = 0; r < RANK_COUNT; r++) begin
        if (price[r] == value) return 1;
      end
      return 0;
    endfunction

    function bit shows_price(bit [31:0] value);
      for (int r = 0; r < RANK_COUNT; r++) begin
        if (quantity[r] != 0 && price[r] == value) return 1;
      end
      return 0;
    endfunction

    // Check the rule that non-empty prices differ
    function bit prices_distinct();
      for (int r = 0; r < RANK_COUNT; r++) begin
        for (int k = r + 1; k < RANK_COUNT; k++) begin
          if (quantity[r] != 0 && quantity[k] != 0 && price[r] == price[k]) return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Trade records of one key at one price and of one age
  class record_group;
    bit [31:0] quantities [$];
    longint unsigned total;
    longint unsigned taken;
    int unsigned fewest;
    int unsigned most;

    function new();
      total = 0;
      taken = 0;
      fewest = 0;
      most = 0;
    endfunction

    function void add(bit [31:0] quantity);
      quantities.push_back(quantity);
      total += longint'(quantity);
      fewest++;
      most++;
    endfunction

    // Take in the records of a group of the same price and age
    function void absorb(record_group other);
      foreach (other.quantities[i]) quantities.push_back(other.quantities[i]);
      total += other.total;
      taken += other.taken;
      fewest += other.fewest;
      most += other.most;
    endfunction

    // Take up to an amount from the quantity not yet taken, and return what was taken
    function longint unsigned take(longint unsigned amount);
      longint unsigned part;
      part = total - taken;
      if (amount < part) part = amount;
      taken += part;
      return part;
    endfunction

    // Count the records left once the taken quantity is gone
    // The records emptied are a prefix of the group in some order, since which records give up the quantity is
    // free: at most as many as the smallest quantities cover and at least as many as the largest ones cover.
    function void settle();
      bit [31:0] ordered [$];
      longint unsigned sum;
      int unsigned emptied_most;
      int unsigned emptied_fewest;
      ordered = quantities;
      ordered.sort();
      sum = 0;
      emptied_most = 0;
      foreach (ordered[i]) begin
        sum += longint'(ordered[i]);
        if (sum <= taken) emptied_most++;
      end
      ordered.rsort();
      sum = 0;
      emptied_fewest = 0;
      foreach (ordered[i]) begin
        sum += longint'(ordered[i]);
        if (sum <= taken) emptied_fewest++;
      end
      fewest = int'(quantities.size()) - emptied_most;
      most = int'(quantities.size()) - emptied_fewest;
      total -= taken;
      taken = 0;
      quantities.delete();
    endfunction
  endclass

  // State of one key: prior image, estimates and trade records
  class key_book;
    bit shown;
    bit [31:0] price [RANK_COUNT];
    bit [31:0] quantity [RANK_COUNT];
    bit [31:0] estimate [RANK_COUNT];

    // Records by price: those stored since the side's latest image, those stored before it that no image of the key
    // has seen, and those that one image has kept
    record_group fresh [bit [31:0]];
    record_group marked [bit [31:0]];
    record_group older [bit [31:0]];

    function new();
      clear();
    endfunction

    function void clear();
      shown = 0;
      for (int r = 0; r < RANK_COUNT; r++) begin
        price[r] = 0;
        quantity[r] = 0;
        estimate[r] = 0;
      end
      fresh.delete();
      marked.delete();
      older.delete();
    endfunction

    // Most and fewest records that the key may hold
    function int unsigned held_records();
      int unsigned count;
      count = 0;
      foreach (fresh[value]) count += fresh[value].most;
      foreach (marked[value]) count += marked[value].most;
      foreach (older[value]) count += older[value].most;
      return count;
    endfunction

    function int unsigned fewest_records();
      int unsigned count;
      count = 0;
      foreach (fresh[value]) count += fresh[value].fewest;
      foreach (marked[value]) count += marked[value].fewest;
      foreach (older[value]) count += older[value].fewest;
      return count;
    endfunction

    // Fewest records stored before the side's latest image
    function int unsigned fewest_before_image();
      int unsigned count;
      count = 0;
      foreach (marked[value]) count += marked[value].fewest;
      foreach (older[value]) count += older[value].fewest;
      return count;
    endfunction

    // Mark every record as stored before the side's latest image
    function void mark_records();
      foreach (fresh[value]) begin
        if (marked.exists(value)) marked[value].absorb(fresh[value]);
        else marked[value] = fresh[value];
      end
      fresh.delete();
    endfunction

    // Free the records stored before the side's latest image, unattributed
    function void free_before_image();
      marked.delete();
      older.delete();
    endfunction

    function void store_record(bit [31:0] record_price, bit [31:0] record_quantity);
      if (!fresh.exists(record_price)) fresh[record_price] = new();
      fresh[record_price].add(record_quantity);
    endfunction

    // Take an executed quantity at a price, from the older records first
    // The image has marked its side first, so every record of its key that is not older is marked.
    function longint take_records(bit [31:0] record_price, longint amount);
      longint unsigned executed;
      executed = 0;
      if (older.exists(record_price)) executed += older[record_price].take(longint'(amount));
      if (marked.exists(record_price)) executed += marked[record_price].take(longint'(amount) - executed);
      return longint'(executed);
    endfunction

    // Free the older records, and keep the rest of the others at the image's shown prices
    function void age_records(depth_image image);
      older.delete();
      foreach (marked[value]) begin
        marked[value].settle();
        if (marked[value].total > 0 && image.shows_price(value)) older[value] = marked[value];
      end
      marked.delete();
    endfunction
  endclass

  // One partition: 128 keys, two record pools, counters and its expected events
  class partition_model;
    int index;
    key_book books [KEYS_PER_PARTITION];
    bit enabled;
    bit [31:0] images;
    bit [31:0] drops;
    book_event_t expected [$];

    function new(int index);
      this.index = index;
      for (int k = 0; k < KEYS_PER_PARTITION; k++) books[k] = new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < KEYS_PER_PARTITION; k++) books[k].clear();
      enabled = 1;
      images = 0;
      drops = 0;
      expected.delete();
    endfunction

    function key_book book_of(bit [8:0] instrument, bit side);
      return books[{instrument[5:0], side}];
    endfunction

    // Most and fewest records that one side may hold
    function int unsigned held_records(bit side);
      int unsigned count;
      count = 0;
      for (int k = 0; k < KEYS_PER_PARTITION; k++) begin
        if (k[0] == side) count += books[k].held_records();
      end
      return count;
    endfunction

    function int unsigned fewest_records(bit side);
      int unsigned count;
      count = 0;
      for (int k = 0; k < KEYS_PER_PARTITION; k++) begin
        if (k[0] == side) count += books[k].fewest_records();
      end
      return count;
    endfunction

    function int unsigned fewest_before_image(bit side);
      int unsigned count;
      count = 0;
      for (int k = 0; k < KEYS_PER_PARTITION; k++) begin
        if (k[0] == side) count += books[k].fewest_before_image();
      end
      return count;
    endfunction

    // Mark the records of a side at an image of that side
    function void mark_side(bit side);
      for (int k = 0; k < KEYS_PER_PARTITION; k++) begin
        if (k[0] == side) books[k].mark_records();
      end
    endfunction

    function void free_before_image(bit side);
      for (int k = 0; k < KEYS_PER_PARTITION; k++) begin
        if (k[0] == side) books[k].free_before_image();
      end
    endfunction
  endclass

  // The whole block as seen at its ports and registers
  class reconstructor_model;
    int match_window;
    partition_model partitions [PARTITION_COUNT];
    bit [15:0] next_stamp;
    longint unsigned images_accepted;
    longint unsigned prints_accepted;
    longint unsigned prints_dropped;
    longint unsigned prints_discarded;

    // Prints that freed records of a full side, counted through core resets
    longint unsigned sides_freed;

    function new(int match_window = BUILT_MATCH_WINDOW);
      this.match_window = match_window;
      for (int p = 0; p < PARTITION_COUNT; p++) partitions[p] = new(p);
      sides_freed = 0;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PARTITION_COUNT; p++) partitions[p].reset();
      next_stamp = 0;
      images_accepted = 0;
      prints_accepted = 0;
      prints_dropped = 0;
      prints_discarded = 0;
    endfunction

    function int unsigned held_records(int partition, bit side);
      return partitions[partition].held_records(side);
    endfunction

    function int unsigned fewest_records(int partition, bit side);
      return partitions[partition].fewest_records(side);
    endfunction

    function int unsigned fewest_before_image(int partition, bit side);
      return partitions[partition].fewest_before_image(side);
    endfunction

    function int unsigned outstanding();
      int unsigned count;
      count = 0;
      for (int p = 0; p < PARTITION_COUNT; p++) count += partitions[p].expected.size();
      return count;
    endfunction

    // Store one accepted print, drop it on a full side, or discard it
    function bit accept_print(bit [127:0] data);
      partition_model part;
      key_book book;
      part = partitions[partition_of(data[8:0])];
      prints_accepted++;

      // Discard before any record or count
      if (!print_kept(data)) begin
        prints_discarded++;
        return 0;
      end
      // Free or drop only where the side is surely full
      // The design stores every print below 64 held records. The model knows only a range for that count, so it
      // frees or drops only when the fewest records that the side may hold reach 64. A full side gives up the records
      // stored before its latest image, and drops the print only when it holds none.
      if (part.fewest_records(data[9]) >= RECORDS_PER_SIDE) begin
        if (part.fewest_before_image(data[9]) == 0) begin
          part.drops++;
          prints_dropped++;
          return 0;
        end
        part.free_before_image(data[9]);
        sides_freed++;
      end
      book = part.book_of(data[8:0], data[9]);
      book.store_record(data[63:32], data[95:64]);
      return 1;
    endfunction

    // Process one accepted image and queue its events for its partition
    function void accept_image(bit [575:0] data);
      depth_image image;
      book_event_t formed [$];
      partition_model part;
      image = new();
      image.unpack(data);
      part = partitions[partition_of(image.instrument)];
      part.mark_side(image.side);
      process_image(part.book_of(image.instrument, image.side), image, formed);
      images_accepted++;
      part.images++;
      if (part.enabled) begin
        foreach (formed[i]) part.expected.push_back(formed[i]);
        next_stamp += 16'(formed.size());
      end
    endfunction

    // Compare an image with the prior image of its key
    function void process_image(key_book book, depth_image image, ref book_event_t formed [$]);
      int match [RANK_COUNT];
      bit matched_prior [RANK_COUNT];
      longint decrease [RANK_COUNT];
      longint executed [RANK_COUNT];
      bit [31:0] prior_price [RANK_COUNT];
      longint prior_quantity [RANK_COUNT];
      longint prior_estimate [RANK_COUNT];
      bit [31:0] new_estimate [RANK_COUNT];
      longint new_quantity;
      longint low;
      longint queue_estimate;

      // Take the prior image, empty before the first one
      for (int j = 0; j < RANK_COUNT; j++) begin
        prior_price[j] = book.price[j];
        prior_quantity[j] = book.shown ? longint'(book.quantity[j]) : 0;
        prior_estimate[j] = longint'(book.estimate[j]);
        matched_prior[j] = 0;
        decrease[j] = 0;
        executed[j] = 0;
      end

      // Match each new rank within its window
      for (int r = 0; r < RANK_COUNT; r++) begin
        match[r] = -1;
        if (image.quantity[r] != 0) begin
          low = longint'(r) - longint'((match_window - 1) / 2);
          if (low < 0) low = 0;
          if (low > RANK_COUNT - match_window) low = RANK_COUNT - match_window;
          for (int j = int'(low); j < int'(low) + match_window; j++) begin
            if (match[r] < 0 && prior_quantity[j] != 0 && prior_price[j] == image.price[r]) match[r] = j;
          end
          if (match[r] >= 0) matched_prior[match[r]] = 1;
        end
      end

      // Find the decreases at prior levels
      for (int r = 0; r < RANK_COUNT; r++) begin
        if (match[r] >= 0 && longint'(image.quantity[r]) < prior_quantity[match[r]]) begin
          decrease[match[r]] = prior_quantity[match[r]] - longint'(image.quantity[r]);
        end
      end
      for (int j = 0; j < RANK_COUNT; j++) begin
        if (prior_quantity[j] != 0 && !matched_prior[j]) decrease[j] = prior_quantity[j];
      end

      // Attribute the visible records by price
      for (int j = 0; j < RANK_COUNT; j++) begin
        if (decrease[j] > 0) executed[j] = book.take_records(prior_price[j], decrease[j]);
      end

      // Form the events of the new ranks
      for (int r = 0; r < RANK_COUNT; r++) begin
        new_quantity = longint'(image.quantity[r]);
        if (new_quantity == 0) begin
          new_estimate[r] = 0;
        end else if (match[r] < 0) begin
          formed.push_back(make_event(EVENT_NEW_LEVEL, image.instrument, image.side, r, new_quantity));
          new_estimate[r] = image.quantity[r];
        end else if (new_quantity > prior_quantity[match[r]]) begin
          formed.push_back(make_event(EVENT_ADD, image.instrument, image.side, r,
                                      new_quantity - prior_quantity[match[r]]));
          new_estimate[r] = 32'(prior_estimate[match[r]]);
        end else if (new_quantity == prior_quantity[match[r]]) begin
          new_estimate[r] = 32'(prior_estimate[match[r]]);
        end else begin
          if (executed[match[r]] > 0) begin
            formed.push_back(make_event(EVENT_EXECUTION, image.instrument, image.side, r,
                                        executed[match[r]]));
          end
          if (decrease[match[r]] - executed[match[r]] > 0) begin
            formed.push_back(make_event(EVENT_CANCEL, image.instrument, image.side, r,
                                        decrease[match[r]] - executed[match[r]]));
          end
          queue_estimate = prior_estimate[match[r]] - executed[match[r]];
          if (queue_estimate < 0) queue_estimate = 0;
          if (queue_estimate > new_quantity) queue_estimate = new_quantity;
          formed.push_back(make_event(EVENT_QUEUE, image.instrument, image.side, r, queue_estimate));
          new_estimate[r] = 32'(queue_estimate);
        end
      end

      // Form the events of the removed prior ranks
      for (int j = 0; j < RANK_COUNT; j++) begin
        if (prior_quantity[j] != 0 && !matched_prior[j]) begin
          if (executed[j] > 0) begin
            formed.push_back(make_event(EVENT_REMOVED_EXECUTION, image.instrument, image.side, j,
                                        executed[j]));
          end
          if (prior_quantity[j] - executed[j] > 0) begin
            formed.push_back(make_event(EVENT_REMOVED_CANCEL, image.instrument, image.side, j,
                                        prior_quantity[j] - executed[j]));
          end
        end
      end

      book.age_records(image);

      // Keep the image as the next prior
      book.shown = 1;
      for (int r = 0; r < RANK_COUNT; r++) begin
        book.price[r] = image.price[r];
        book.quantity[r] = image.quantity[r];
        book.estimate[r] = new_estimate[r];
      end
    endfunction

    // Register reads as the interface defines them
    function bit [31:0] read_register(bit [7:0] address);
      bit [31:0] value;
      value = 0;
      if (address == REG_ID) begin
        value = DESIGN_ID;
      end else if (address == REG_ENABLE) begin
        for (int p = 0; p < PARTITION_COUNT; p++) value[p] = partitions[p].enabled;
      end else if (address == REG_SEQUENCE) begin
        value = {16'd0, next_stamp};
      end else if (address >= REG_IMAGES && address < REG_IMAGES + PARTITION_COUNT) begin
        value = partitions[address - REG_IMAGES].images;
      end else if (address >= REG_DROPS && address < REG_DROPS + PARTITION_COUNT) begin
        value = partitions[address - REG_DROPS].drops;
      end
      return value;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] value);
      if (address == REG_ENABLE) begin
        for (int p = 0; p < PARTITION_COUNT; p++) partitions[p].enabled = value[p];
      end else if (address >= REG_IMAGES && address < REG_IMAGES + PARTITION_COUNT) begin
        partitions[address - REG_IMAGES].images = 0;
      end else if (address >= REG_DROPS && address < REG_DROPS + PARTITION_COUNT) begin
        partitions[address - REG_DROPS].drops = 0;
      end
    endfunction
  endclass

endpackage
