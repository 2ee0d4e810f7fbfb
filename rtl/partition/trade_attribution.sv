// Trade attribution

// The first price match looks at every prior rank, so the window of rank matching is not used here
/* verilator lint_off UNUSEDPARAM */
module trade_attribution #(
  parameter int MATCH_WINDOW = 8
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         trd_valid,
  input  logic [5:0]   trd_instrument,
  input  logic         trd_side,
  input  logic [31:0]  trd_price,
  input  logic [31:0]  trd_quantity,
  input  logic [7:0]   trd_image_count,
  output logic         trd_credit,
  output logic         stat_print_dropped,
  input  logic         hold,
  output logic         hold_request,
  input  logic         s5_valid,
  input  logic [6:0]   s5_key,
  input  logic [7:0]   s5_trade_count,
  input  logic         s7_valid,
  input  logic         s8_valid,
  input  logic [255:0] s7_prior_prices,
  input  logic [7:0]   s7_prior_nonempty,
  input  logic [255:0] s7_decrease,
  input  logic [255:0] s7_new_prices,
  input  logic [7:0]   s7_new_nonempty,
  output logic [255:0] executed
);

  localparam int ENTRIES = 64;
  localparam int RANKS = 8;
  localparam logic [1:0] QUEUE_DEPTH = 2'd3;

  logic                   advance;

  logic                   print_valid;
  logic [5:0]             print_instrument;
  logic                   print_side;
  logic [31:0]            print_price;
  logic [31:0]            print_quantity;
  logic [7:0]             print_image_count;
  logic [7:0]             print_lag;
  logic                   print_due;
  logic                   print_early;
  logic                   print_apply;
  logic                   print_store;
  logic                   print_drop;
  logic                   print_write;
  logic                   print_flush;
  logic                   port_free;
  logic                   prestored;
  logic [5:0]             reserved_index;
  logic [5:0]             store_index;
  logic [7:0]             prints_applied;

  logic [7:0]             images_searched;

  logic [1:0][ENTRIES-1:0]      directory_valid;
  logic [1:0][ENTRIES-1:0]      directory_aged;
  logic [1:0][ENTRIES-1:0]      directory_passed;
  logic [1:0][ENTRIES-1:0][5:0] directory_instrument;
  logic [1:0]                   directory_clk;

  logic [ENTRIES-1:0]     busy;
  logic                   busy_any;
  logic [ENTRIES-1:0]     free;
  logic                   free_found;
  logic [5:0]             free_index;
  logic [ENTRIES-1:0]     older;
  logic                   older_found;
  logic [5:0]             older_index;

  logic                   s5_side;
  logic [5:0]             s5_instrument;
  logic [ENTRIES-1:0]     search_match;
  logic [7:0]             search_gap;
  logic                   search_ready;
  logic                   stage5_started;
  logic                   search_start;

  logic                   read_busy;
  logic                   read_clk;
  logic [ENTRIES-1:0]     read_mask;
  logic                   read_side;
  logic                   read_tag;
  logic [ENTRIES-1:0]     read_candidates;
  logic [ENTRIES-1:0]     read_mask_next;
  logic [ENTRIES-1:0]     read_first_candidates;
  logic [ENTRIES-1:0]     read_pending;
  logic                   read_found;
  logic                   read_first_found;
  logic [5:0]             read_any_index;
  logic [5:0]             read_first_index;
  logic [5:0]             read_index;
  logic                   read_room;
  logic                   read_issue;
  logic                   read_side_now;
  logic                   read_tag_now;

  logic                   flight_valid;
  logic                   flight_side;
  logic                   flight_tag;
  logic                   flight_aged;
  logic [5:0]             flight_address;
  logic [63:0]            flight_data;

  logic [5:0]             searched_instrument;
  logic                   same_key;
  logic                   same_key_now;
  logic                   carry_hit;
  logic                   carry;

  logic [1:0]             queue_count;
  logic [2:0]             queue_valid;
  logic                   head_tag;
  logic                   second_tag;
  logic [2:0]             queue_side;
  logic [2:0][5:0]        queue_address;
  logic [31:0]            head_price;
  logic [31:0]            head_quantity;

  logic                   tag6;
  logic                   tag7;
  logic                   tag8;
  logic                   attribution_tag;
  logic                   attribute;

  logic                   fresh;
  logic [RANKS-1:0][31:0] remaining;
  logic [RANKS-1:0][31:0] accumulated;
  logic [RANKS-1:0][31:0] remaining_effective;
  logic [RANKS-1:0][31:0] accumulated_effective;
  logic [RANKS-1:0][31:0] accumulated_next;
  logic [RANKS-1:0]       rank_update;
  logic [RANKS-1:0]       rank_clk;
  logic                   executed_clk;

  logic [RANKS-1:0]       select;
  logic [31:0]            remaining_after;
  logic [31:0]            executed_after;
  logic                   head_aged;
  logic                   keep;
  logic [31:0]            write_quantity;

  logic [1:0]             buffer_read_enable;
  logic [1:0][63:0]       buffer_read_data;
  logic [1:0]             buffer_write_enable;
  logic [1:0][5:0]        buffer_write_address;
  logic [1:0][63:0]       buffer_write_data;

  logic                   hold_for_read;
  logic                   hold_for_records;

  assign advance = ~hold;

  // Print slots
  print_slots u_print_slots (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .trd_valid        (trd_valid),
    .trd_instrument   (trd_instrument),
    .trd_side         (trd_side),
    .trd_price        (trd_price),
    .trd_quantity     (trd_quantity),
    .trd_image_count  (trd_image_count),
    .pop              (print_apply),
    .head_valid       (print_valid),
    .head_instrument  (print_instrument),
    .head_side        (print_side),
    .head_price       (print_price),
    .head_quantity    (print_quantity),
    .head_image_count (print_image_count),
    .trd_credit       (trd_credit)
  );

  // Images searched
  always_ff @(posedge clk) begin
    if (rst) begin
      images_searched <= 8'd0;
    end else if (s5_valid && advance) begin
      images_searched <= images_searched + 8'd1;
    end
  end

  // Print order, applied once every earlier image has been searched
  assign print_lag = images_searched - print_image_count;
  assign print_due = print_valid & (print_lag < 8'd128);

  // Store a print into a free entry once the last image before it has started its search in stage 5
  // That search read the directory before this cycle's store, so two prints fit between two searches two cycles
  // apart. A flush or drop still waits for the image to leave stage 5, since the search's read set does not yet
  // count among the engine's entries.
  assign print_early = print_valid & (print_lag == 8'hFF) & s5_valid & (stage5_started | search_start);

  // Entries held by the engine on the print's side
  always_comb begin
    busy = (read_side == print_side) ? read_mask : '0;
    if (flight_valid && flight_side == print_side) begin
      busy[flight_address] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      if (queue_valid[i] && queue_side[i] == print_side) begin
        busy[queue_address[i]] = 1'b1;
      end
    end
  end

  assign busy_any = (read_busy & (read_side == print_side))
                    | (flight_valid & (flight_side == print_side))
                    | (|(queue_valid & ~(queue_side ^ {3{print_side}})));

  assign free = ~directory_valid[print_side] & ~busy;

  entry_priority_encoder u_free_encoder (
    .requests (free),
    .found    (free_found),
    .index    (free_index)
  );

  // Records stored before the side's latest search
  assign older = directory_valid[print_side] & directory_passed[print_side];

  entry_priority_encoder u_older_encoder (
    .requests (older),
    .found    (older_found),
    .index    (older_index)
  );

  // Write the print's data into a free entry as soon as the port of its side is idle, and make it visible when due
  // The engine writes back only records that it keeps, so the port is mostly idle while images wait for records. A
  // print that finds no free entry waits while the engine holds entries of its side for earlier images, since those
  // may be freed, and then takes the place of every record stored before the side's latest image, or is dropped.
  assign port_free = ~(attribute & keep & (queue_side[0] == print_side));
  assign print_flush = print_due & ~prestored & ~free_found & ~busy_any & older_found;
  assign print_write = print_valid & ~prestored & port_free & (free_found | print_flush);
  assign print_drop = print_due & ~prestored & ~free_found & ~busy_any & ~older_found;
  assign print_store = (print_due | print_early) & (prestored | print_write);
  assign print_apply = print_store | print_drop;

  assign store_index = prestored ? reserved_index : free_found ? free_index : older_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      prestored <= 1'b0;
    end else if (print_apply) begin
      prestored <= 1'b0;
    end else if (print_write) begin
      prestored <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (print_write) begin
      reserved_index <= store_index;
    end
  end

  // Print counters
  always_ff @(posedge clk) begin
    if (rst) begin
      prints_applied <= 8'd0;
      stat_print_dropped <= 1'b0;
    end else begin
      if (print_apply) begin
        prints_applied <= prints_applied + 8'd1;
      end
      stat_print_dropped <= print_drop;
    end
  end

  // Directory bits of each side, clocked only in cycles that can change them
  for (genvar s = 0; s < 2; s++) begin : g_bits
    logic               print_here;
    logic               write_here;
    logic               search_here;
    logic               bits_clk;
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] passed;
    logic [ENTRIES-1:0] aged;

    assign print_here = print_side == 1'(unsigned'(s));
    assign write_here = attribute & (queue_side[0] == 1'(unsigned'(s)));
    assign search_here = search_start & (s5_side == 1'(unsigned'(s)));

    clock_gate u_bits_gate (
      .clk       (clk),
      .enable    ((print_here & (print_store | print_flush)) | write_here | search_here),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (bits_clk)
    );

    // Valid bits
    always_ff @(posedge bits_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        if (print_flush && print_here) begin
          valid <= valid & ~passed;
        end
        if (print_store && print_here) begin
          valid[store_index] <= 1'b1;
        end
        if (write_here && !keep) begin
          valid[queue_address[0]] <= 1'b0;
        end
      end
    end

    // Mark the records that each search of the side finds stored, and clear the mark of a new print
    always_ff @(posedge bits_clk) begin
      if (rst) begin
        passed <= '0;
      end else begin
        if (search_here) begin
          passed <= passed | valid;
        end
        if (print_flush && print_here) begin
          passed <= '0;
        end
        if (print_store && print_here) begin
          passed[store_index] <= 1'b0;
        end
      end
    end

    // Record ages, set when an image keeps a record and cleared for a new print
    always_ff @(posedge bits_clk) begin
      if (rst) begin
        aged <= '0;
      end else begin
        if (print_store && print_here) begin
          aged[store_index] <= 1'b0;
        end
        if (write_here) begin
          aged[queue_address[0]] <= keep;
        end
      end
    end

    assign directory_valid[s] = valid;
    assign directory_passed[s] = passed;
    assign directory_aged[s] = aged;
  end

  // Directory instruments
  for (genvar s = 0; s < 2; s++) begin : g_directory
    clock_gate u_directory_gate (
      .clk       (clk),
      .enable    (print_store & (print_side == 1'(unsigned'(s)))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (directory_clk[s])
    );

    logic [ENTRIES-1:0][5:0] instruments;

    always_ff @(posedge directory_clk[s]) begin
      instruments[store_index] <= print_instrument;
    end

    assign directory_instrument[s] = instruments;
  end

  // Search of the image in stage 5
  assign s5_side = s5_key[6];
  assign s5_instrument = s5_key[5:0];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_match[i] = directory_valid[s5_side][i] & (directory_instrument[s5_side][i] == s5_instrument);
    end
  end

  // Start the image in stage 5 once every earlier print is applied and the previous image has issued its last read
  assign search_gap = prints_applied - s5_trade_count;
  assign search_ready = search_gap < 8'd128;
  assign search_start = s5_valid & ~stage5_started & ~read_busy & search_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_started <= 1'b0;
    end else if (advance) begin
      stage5_started <= 1'b0;
    end else if (search_start) begin
      stage5_started <= 1'b1;
    end
  end

  // Entries that the engine holds on the side of the image in stage 5
  always_comb begin
    read_pending = '0;
    if (flight_valid && flight_side == s5_side) begin
      read_pending[flight_address] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      if (queue_valid[i] && queue_side[i] == s5_side) begin
        read_pending[queue_address[i]] = 1'b1;
      end
    end
  end

  // Read issue, lowest entry first, with room in the queue for the data
  // A search leaves out the records that the engine holds, since they belong to the image ahead, which frees them or
  // carries them to this image.
  assign read_candidates = search_start ? (search_match & ~read_pending) : read_mask;
  assign read_room = (queue_count + 2'(flight_valid)) < QUEUE_DEPTH;
  assign read_side_now = search_start ? s5_side : read_side;
  assign read_tag_now = search_start ? images_searched[0] : read_tag;

  // Read the records that earlier images kept first
  assign read_first_candidates = read_candidates & directory_aged[read_side_now];

  entry_priority_encoder u_read_encoder (
    .requests (read_candidates),
    .found    (read_found),
    .index    (read_any_index)
  );

  entry_priority_encoder u_read_first_encoder (
    .requests (read_first_candidates),
    .found    (read_first_found),
    .index    (read_first_index)
  );

  assign read_index = read_first_found ? read_first_index : read_any_index;

  assign read_issue = read_found & read_room;

  always_comb begin
    read_mask_next = read_candidates;
    if (read_issue) begin
      read_mask_next[read_index] = 1'b0;
    end
  end

  // Clock the read set only while a search starts or its reads last
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (search_start | read_busy),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_mask <= '0;
    end else begin
      read_mask <= read_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_side <= 1'b0;
      read_tag <= 1'b0;
    end else begin
      read_busy <= |read_mask_next;
      read_side <= read_side_now;
      read_tag <= read_tag_now;
    end
  end

  // Read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_side <= read_side_now;
      flight_tag <= read_tag_now;
      flight_aged <= read_first_found;
      flight_address <= read_index;
    end
  end

  // Key of the latest search, and whether it is the key of the search before
  assign same_key_now = (s5_instrument == searched_instrument) & (s5_side == read_side);

  always_ff @(posedge clk) begin
    if (rst) begin
      searched_instrument <= 6'd0;
      same_key <= 1'b0;
    end else if (search_start) begin
      searched_instrument <= s5_instrument;
      same_key <= same_key_now;
    end
  end

  // Carry a record that the image ahead keeps to the next image in place of a read, where that image has the same key
  // and has searched
  // The records in the engine at a search are those of the image searched before it, so the head record is carried
  // in the cycle of a same-key search, and later while its tag differs from that of the latest search.
  assign carry_hit = search_start ? same_key_now : (same_key & (read_tag != head_tag));
  assign carry = attribute & keep & carry_hit;

  assign flight_data = buffer_read_data[flight_side];

  // Registered records
  record_queue u_record_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (flight_valid),
    .load_tag       (flight_tag),
    .load_aged      (flight_aged),
    .load_side      (flight_side),
    .load_address   (flight_address),
    .load_price     (flight_data[63:32]),
    .load_quantity  (flight_data[31:0]),
    .pop            (attribute),
    .carry          (carry),
    .carry_quantity (write_quantity),
    .count          (queue_count),
    .entry_valid    (queue_valid),
    .entry_side     (queue_side),
    .entry_address  (queue_address),
    .head_tag       (head_tag),
    .head_aged      (head_aged),
    .head_price     (head_price),
    .head_quantity  (head_quantity),
    .second_tag     (second_tag)
  );

  // Image tags down to stage 8
  always_ff @(posedge clk) begin
    if (rst) begin
      tag6 <= 1'b0;
      tag7 <= 1'b0;
      tag8 <= 1'b0;
    end else if (advance) begin
      tag6 <= images_searched[0];
      tag7 <= tag6;
      tag8 <= tag7;
    end
  end

  // Attribute the head record while its image is in stage 7 or 8
  assign attribution_tag = s7_valid ? tag7 : tag8;
  assign attribute = queue_valid[0] & (s7_valid | s8_valid) & (head_tag == attribution_tag);

  // Rank figures of the image, taken from the decreases before its first record
  always_comb begin
    for (int j = 0; j < RANKS; j++) begin
      remaining_effective[j] = fresh ? s7_decrease[32*j +: 32] : remaining[j];
      accumulated_effective[j] = fresh ? 32'd0 : accumulated[j];
    end
  end

  record_attribution u_record_attribution (
    .price           (head_price),
    .quantity        (head_quantity),
    .aged            (head_aged),
    .prior_prices    (s7_prior_prices),
    .prior_nonempty  (s7_prior_nonempty),
    .new_prices      (s7_new_prices),
    .new_nonempty    (s7_new_nonempty),
    .decrease        (s7_decrease),
    .remaining       (remaining_effective),
    .executed        (accumulated_effective),
    .select          (select),
    .remaining_after (remaining_after),
    .executed_after  (executed_after),
    .keep            (keep),
    .write_quantity  (write_quantity)
  );

  // A new image in stage 7 starts afresh
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else if (advance && !s7_valid) begin
      fresh <= 1'b1;
    end else if (attribute) begin
      fresh <= 1'b0;
    end
  end

  // Rank accumulators
  for (genvar j = 0; j < RANKS; j++) begin : g_rank
    assign rank_update[j] = attribute & (select[j] | fresh);
    assign accumulated_next[j] = (attribute & select[j]) ? executed_after : accumulated_effective[j];

    clock_gate u_rank_gate (
      .clk       (clk),
      .enable    (rank_update[j]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (rank_clk[j])
    );

    logic [31:0] rank_remaining;
    logic [31:0] rank_accumulated;

    always_ff @(posedge rank_clk[j]) begin
      rank_remaining <= select[j] ? remaining_after : remaining_effective[j];
      rank_accumulated <= accumulated_next[j];
    end

    assign remaining[j] = rank_remaining;
    assign accumulated[j] = rank_accumulated;
  end

  // Executed quantities, loaded as the image leaves stage 8
  clock_gate u_executed_gate (
    .clk       (clk),
    .enable    (advance & s8_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (executed_clk)
  );

  always_ff @(posedge executed_clk) begin
    executed <= accumulated_next;
  end

  // Trade buffers, one per side
  for (genvar s = 0; s < 2; s++) begin : g_buffer
    assign buffer_read_enable[s] = read_issue & (read_side_now == 1'(unsigned'(s)));
    logic write_back;

    assign write_back = attribute & keep & (queue_side[0] == 1'(unsigned'(s)));
    assign buffer_write_enable[s] = write_back | (print_write & (print_side == 1'(unsigned'(s))));
    assign buffer_write_address[s] = write_back ? queue_address[0] : store_index;
    assign buffer_write_data[s] = write_back ? {head_price, write_quantity} : {print_price, print_quantity};

    trade_buffer u_trade_buffer (
      .clk           (clk),
      .read_enable   (buffer_read_enable[s]),
      .read_address  (read_index),
      .read_data     (buffer_read_data[s]),
      .write_enable  (buffer_write_enable[s]),
      .write_address (buffer_write_address[s]),
      .write_data    (buffer_write_data[s])
    );
  end

  // Hold while the image in stage 5 waits for its prints or the read port, or the image in stage 8 has records left after this cycle
  assign hold_for_read = s5_valid & ~stage5_started & (read_busy | ~search_ready);
  assign hold_for_records = s8_valid & ((read_busy & (read_tag == tag8))
                                        | (flight_valid & (flight_tag == tag8))
                                        | (queue_valid[1] & (second_tag == tag8)));
  assign hold_request = hold_for_read | hold_for_records;

endmodule
