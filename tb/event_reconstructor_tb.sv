// Event reconstructor testbench

`timescale 1ns / 1ps

module event_reconstructor_tb;

  import reconstructor_model_pkg::*;
  import hand_cases_pkg::*;
  import bench_pkg::*;

  localparam bit [5:0] NODE_ID = 6'd37;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_GAP = 16;
  localparam int RECORD_GUARD = 54;
  localparam int PRINT_CREDITS = 8;
  localparam int MERGE_WAIT_CYCLES = 24;

  // Ports
  logic clk;
  logic rst_n;
  logic img_valid;
  logic img_ready;
  logic [575:0] img_data;
  logic trd_valid;
  logic trd_ready;
  logic [127:0] trd_data;
  logic evt_valid;
  logic evt_ready;
  logic [255:0] evt_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [135:0] scan_out;
  logic test_mode = 1'b0;

  event_reconstructor dut (
    .clk(clk),
    .rst_n(rst_n),
    .img_valid(img_valid),
    .img_ready(img_ready),
    .img_data(img_data),
    .trd_valid(trd_valid),
    .trd_ready(trd_ready),
    .trd_data(trd_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(NODE_ID),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(136'd0),
    .scan_out(scan_out)
  );

  // Run settings and bench objects
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8889;
  longint watchdog_cycles = 200000;
  reconstructor_model model;
  event_scoreboard scoreboard;
  stimulus_plan plan;
  image_shaper shaper;
  random_source random;

  // Core clock at the period that sign-off gives
  initial begin : core_clock
    real half_high;
    real half_low;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
      #(half_low);
    end
  end

  // Ring clock, unrelated in phase
  initial begin : ring_clock
    ring_clk = 1'b0;
    #(3.3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Core-side state seen by the monitor and the drivers
  longint cycle = 0;
  bit img_taken = 0;
  bit trd_taken = 0;
  longint images_done = 0;
  longint prints_done = 0;
  longint prints_withheld = 0;
  longint images_accepted = 0;
  longint prints_accepted = 0;
  longint image_accept_cycle [$];
  realtime image_accept_time [$];
  int image_records [$];
  int image_events [$];
  longint print_accept_cycle [$];
  bit core_checks_on = 0;
  bit core_reset_low = 0;
  longint core_reset_fall = 0;
  longint core_reset_rise = 0;
  bit core_flushed = 0;
  bit awaiting_ready = 0;
  bit stall_pending = 0;
  logic [255:0] stall_data = '0;
  bit latency_armed = 0;
  logic img_ready_driven = 1'b0;
  logic trd_ready_driven = 1'b0;
  longint latency_event_cycle = 0;
  bit print_waited = 0;
  bit print_waited_in_reset = 0;
  longint kept_after_stall = 0;
  longint discarded_after_stall = 0;
  longint kept_after_reset = 0;
  longint discarded_after_reset = 0;
  longint prints_discarded = 0;
  longint print_wait_cycles = 0;

  // Events of one key as they leave, for tests that check them apart from the model
  bit watch_on = 0;
  bit [8:0] watch_instrument = 0;
  bit watch_side = 0;
  book_event_t watched [$];

  // Events of several keys at once, each key's own in the order they leave
  book_event_t watched_of [bit [9:0]][$];

  // Merge rotation: images of each partition with events still to leave, and beats that a waiting partition missed
  typedef struct {
    longint accepted;
    int events;
  } pending_image_t;

  bit merge_watch_on = 0;
  pending_image_t merge_pending [PARTITION_COUNT][$];
  int merge_missed [PARTITION_COUNT];
  int merge_most_missed = 0;
  longint merge_crowded_beats = 0;
  bit [PARTITION_COUNT-1:0] last_beat_partitions = '0;
  int rotation_images_left = 0;
  int rotation_last_pick = 0;

  // Sample the ports and check them on every core edge
  always @(posedge clk) begin : monitor
    int image_partition;
    int events_before;
    cycle++;
    img_taken = (img_valid === 1'b1) && (img_ready === 1'b1);
    trd_taken = (trd_valid === 1'b1) && (trd_ready === 1'b1);

    // Count the prints taken after waiting with trd_ready low, by cause and by the rule that keeps them
    if (trd_taken && print_waited) begin
      if (print_waited_in_reset) begin
        if (print_kept(trd_data)) kept_after_reset++;
        else discarded_after_reset++;
      end else begin
        if (print_kept(trd_data)) kept_after_stall++;
        else discarded_after_stall++;
      end
    end
    if (trd_taken || trd_valid !== 1'b1) begin
      print_waited = 0;
      print_waited_in_reset = 0;
    end else begin
      print_waited = 1;
      if (core_reset_low || core_reset_in_effect() || awaiting_ready) print_waited_in_reset = 1;
    end

    if (trd_valid === 1'b1 && trd_ready !== 1'b1) print_wait_cycles++;

    // Feed accepted transfers to the model, a print before an image of the same cycle
    if (trd_taken) begin
      prints_accepted++;
      if (!print_kept(trd_data)) prints_discarded++;
      print_accept_cycle.push_back(cycle);
      void'(model.accept_print(trd_data));
    end
    if (img_taken) begin
      images_accepted++;
      image_accept_cycle.push_back(cycle);
      image_accept_time.push_back($realtime);
      image_partition = partition_of(img_data[520:512]);
      image_records.push_back(model.partitions[image_partition].book_of(img_data[520:512], img_data[521]).held_records());
      events_before = model.partitions[image_partition].expected.size();
      model.accept_image(img_data);
      image_events.push_back(model.partitions[image_partition].expected.size() - events_before);
      note_image(image_partition, image_events[$]);
    end

    // Check the ports while the core reset acts
    if (core_reset_in_effect()) begin
      if (img_ready !== 1'b0 || trd_ready !== 1'b0 || evt_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: in reset img_ready %b trd_ready %b evt_valid %b", cycle, img_ready, trd_ready,
                       evt_valid));
      end
      if (!core_flushed) begin
        model.reset();
        scoreboard.restart();
        core_flushed = 1;
        core_checks_on = 1;
        for (int p = 0; p < PARTITION_COUNT; p++) merge_pending[p].delete();
      end
      stall_pending = 0;
    end

    // Check that the ports are ready again in time
    if (awaiting_ready && !core_reset_low) begin
      if (img_ready === 1'b1 && trd_ready === 1'b1) begin
        awaiting_ready = 0;
      end else if (cycle > core_reset_rise + 17) begin
        fail($sformatf("cycle %0d: ports not ready 16 cycles after rst_n rose", cycle));
        awaiting_ready = 0;
      end
    end

    // Ready may change only on a clock edge, never with the valid or data driven before it
    if (core_checks_on && (img_ready !== img_ready_driven || trd_ready !== trd_ready_driven)) begin
      fail($sformatf("cycle %0d: img_ready or trd_ready changed after valid and data were driven", cycle));
    end

    // Check the event port
    if (core_checks_on && !core_reset_low) begin
      if ($isunknown(evt_valid) || $isunknown(img_ready) || $isunknown(trd_ready)) begin
        fail($sformatf("cycle %0d: unknown on evt_valid, img_ready or trd_ready", cycle));
      end
      if (stall_pending && (evt_valid !== 1'b1 || evt_data !== stall_data)) begin
        fail($sformatf("cycle %0d: evt_data or evt_valid changed while evt_ready was low", cycle));
      end
      if (evt_valid === 1'b1 && latency_armed) begin
        latency_event_cycle = cycle;
        latency_armed = 0;
      end
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        scoreboard.check_beat(evt_data, cycle);
        note_beat(evt_data);
      end
      stall_pending = (evt_valid === 1'b1) && (evt_ready !== 1'b1);
      stall_data = evt_data;
    end

    // Watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: %0d failures", failure_count);
      $finish;
    end
  end

  // Keep each image's event count for the merge check
  function automatic void note_image(int part, int events);
    pending_image_t item;
    if (!merge_watch_on || events == 0) return;
    item.accepted = cycle;
    item.events = events;
    merge_pending[part].push_back(item);
  endfunction

  // Judge the lanes of a beat while more than four partitions wait, then retire its events
  // A partition waits when events of an image accepted MERGE_WAIT_CYCLES or more ago have not all left, which is
  // longer than the first event of an uncontended image takes to reach evt_.
  function automatic void note_beat(bit [255:0] data);
    bit [63:0] lane;
    bit [PARTITION_COUNT-1:0] carried;
    bit [PARTITION_COUNT-1:0] waiting;
    int part;
    carried = '0;
    waiting = '0;
    for (int p = 0; p < PARTITION_COUNT; p++) begin
      if (merge_pending[p].size() > 0 && cycle - merge_pending[p][0].accepted >= MERGE_WAIT_CYCLES) waiting[p] = 1;
    end
    for (int i = 0; i < 4; i++) begin
      lane = data[64*i +: 64];
      if (lane[63:61] != EVENT_EMPTY) begin
        part = int'(lane[60:58]);
        carried[part] = 1;
        if (watch_on && lane[60:52] == watch_instrument && lane[51] == watch_side) begin
          watched.push_back(book_event_t'(lane[63:16]));
        end
        if (watched_of.exists(lane[60:51])) watched_of[lane[60:51]].push_back(book_event_t'(lane[63:16]));
        if (merge_watch_on && merge_pending[part].size() > 0) begin
          merge_pending[part][0].events--;
          if (merge_pending[part][0].events == 0) void'(merge_pending[part].pop_front());
        end
      end
    end
    last_beat_partitions = carried;
    if (!merge_watch_on) return;

    // Each waiting partition may miss one beat, never two in a row
    if ($countones(waiting) > 4) begin
      merge_crowded_beats++;
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (waiting[p] && !carried[p]) begin
          merge_missed[p]++;
          if (merge_missed[p] > merge_most_missed) merge_most_missed = merge_missed[p];
          if (merge_missed[p] == 2) begin
            fail($sformatf("cycle %0d: partition %0d got no lane in %0d beats in a row while %0d partitions waited",
                           cycle, p, merge_missed[p], $countones(waiting)));
          end
        end else begin
          merge_missed[p] = 0;
        end
      end
    end else begin
      for (int p = 0; p < PARTITION_COUNT; p++) merge_missed[p] = 0;
    end
  endfunction

  // The reset acts from three cycles after rst_n falls until three cycles after it rises
  function automatic bit core_reset_in_effect();
    if (core_reset_low) return cycle >= core_reset_fall + 5;
    return cycle >= core_reset_fall + 5 && cycle <= core_reset_rise + 3;
  endfunction

  // Drive images and prints in plan order
  int image_wait = 0;
  int print_wait = 0;
  bit pair_active = 0;

  initial begin : port_driver
    image_item_t image_item;
    print_item_t print_item;
    int part;
    img_valid = 1'b0;
    img_data = '0;
    trd_valid = 1'b0;
    trd_data = '0;
    forever begin
      @(negedge clk);
      img_ready_driven = img_ready;
      trd_ready_driven = trd_ready;

      // Retire accepted transfers
      if (img_valid && img_taken) begin
        img_valid = 1'b0;
        images_done++;
      end
      if (trd_valid && trd_taken) begin
        trd_valid = 1'b0;
        prints_done++;
      end
      if (pair_active && !img_valid && !trd_valid) pair_active = 0;

      // Present the next print
      if (!trd_valid && !pair_active && plan != null && plan.prints.size() > 0 &&
          images_done >= plan.prints[0].after_images) begin
        if (print_wait < plan.prints[0].gap) begin
          print_wait++;
        end else begin
          print_item = plan.prints.pop_front();
          print_wait = 0;
          part = partition_of(print_item.data[8:0]);
          if (print_item.guarded && model.held_records(part, print_item.data[9]) > RECORD_GUARD) begin
            prints_done++;
            prints_withheld++;
          end else begin
            trd_data = print_item.data;
            trd_valid = 1'b1;
          end
        end
      end

      // Feed the merge rotation one image at a time
      if (rotation_images_left > 0 && !img_valid && !pair_active && plan != null && plan.images.size() == 0) begin
        plan_rotation_image();
      end

      // Present the next image, with its print when paired
      if (!img_valid && !pair_active && plan != null && plan.images.size() > 0 &&
          prints_by_next_edge(plan.images[0].joins_last_print) >= plan.images[0].after_prints) begin
        if (image_wait < plan.images[0].gap) begin
          image_wait++;
        end else if (!plan.images[0].with_print || !trd_valid) begin
          image_item = plan.images.pop_front();
          image_wait = 0;
          img_data = image_item.data;
          img_valid = 1'b1;
          if (image_item.with_print) begin
            trd_data = image_item.print_data;
            trd_valid = 1'b1;
            pair_active = 1;
          end
        end
      end
    end
  end

  // Prints taken, and when asked also the print that the next edge takes
  // trd_ready never depends on the same cycle's valid, so a print offered while it is high goes at the next edge.
  function automatic longint prints_by_next_edge(bit with_offered);
    if (with_offered && trd_valid === 1'b1 && trd_ready === 1'b1) return prints_done + 1;
    return prints_done;
  endfunction

  // Event backpressure patterns
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_left = 0;
  int flow_left = 0;

  initial begin : ready_driver
    evt_ready = 1'b1;
    forever begin
      @(negedge clk);
      if (ready_mode == 0) begin
        evt_ready = 1'b1;
      end else if (ready_mode == 1) begin
        evt_ready = random.chance(ready_percent);
      end else begin
        if (stall_left > 0) begin
          stall_left--;
          evt_ready = 1'b0;
        end else if (flow_left > 0) begin
          flow_left--;
          evt_ready = 1'b1;
        end else begin
          stall_left = random.between(100, 400);
          flow_left = random.between(10, 60);
          evt_ready = 1'b0;
        end
      end
    end
  end

  // Ring frame results
  typedef struct {
    longint start;
    bit [7:0] sent [6];
    bit [7:0] left [6];
  } ring_result_t;

  longint ring_cycle = 0;
  bit ring_checks_on = 0;
  bit ring_reset_low = 0;
  longint ring_reset_fall = 0;
  longint ring_reset_rise = 0;
  longint ring_ignore_runs_before = 0;
  bit ring_history_valid [16];
  bit [7:0] ring_history_data [16];
  int ring_history_position [16];
  longint ring_history_run [16];
  int ring_position = -1;
  longint ring_run_start = 0;
  bit frame_open = 0;
  bit frame_ours = 0;
  ring_result_t frame;
  ring_result_t ring_results [$];
  longint ring_bytes_checked = 0;

  // Check every ring byte against the byte that arrived eight cycles earlier
  always @(posedge ring_clk) begin
    int slot;
    int source;
    ring_cycle++;
    slot = int'(ring_cycle % 16);
    if (ring_in_valid === 1'b1) begin
      if (ring_position < 0) ring_run_start = ring_cycle;
      ring_position++;
    end else begin
      ring_position = -1;
    end
    ring_history_valid[slot] = ring_in_valid === 1'b1;
    ring_history_data[slot] = ring_in_data;
    ring_history_position[slot] = ring_position;
    ring_history_run[slot] = ring_run_start;

    // Outputs while the ring reset acts
    if (ring_reset_in_effect() && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring cycle %0d: ring_out_valid %b in ring reset", ring_cycle, ring_out_valid));
    end

    source = int'((ring_cycle - 8) % 16);
    if (ring_checks_on && ring_cycle > 8 && ring_output_judged()) begin
      check_ring_byte(source);
    end else begin
      frame_open = 0;
    end
  end

  function automatic bit ring_reset_in_effect();
    if (ring_reset_low) return ring_cycle >= ring_reset_fall + 5;
    return ring_cycle >= ring_reset_fall + 5 && ring_cycle <= ring_reset_rise + 3;
  endfunction

  // Judge an output only when its input arrived after the last ring reset ended
  function automatic bit ring_output_judged();
    if (ring_reset_low) return ring_cycle < ring_reset_fall + 1;
    return ring_cycle - 8 >= ring_ignore_runs_before;
  endfunction

  function automatic void check_ring_byte(int source);
    bit [7:0] sent;
    int position;
    sent = ring_history_data[source];
    position = ring_history_position[source];
    if (ring_out_valid !== ring_history_valid[source]) begin
      fail($sformatf("ring cycle %0d: ring_out_valid %b, the input eight cycles earlier was %b", ring_cycle,
                     ring_out_valid, ring_history_valid[source]));
      frame_open = 0;
      return;
    end
    if (!ring_history_valid[source]) return;
    ring_bytes_checked++;
    if (ring_history_run[source] < ring_ignore_runs_before) return;

    // Open a frame at the first byte of a run
    if (position == 0) begin
      frame_open = ring_history_position[int'((ring_cycle - 3) % 16)] == 5 &&
                   ring_history_run[int'((ring_cycle - 3) % 16)] == ring_history_run[source];
      frame_ours = frame_open && sent[5:0] == NODE_ID && sent[7:6] <= 2'd1;
      frame.start = ring_cycle - 8;
    end

    // Bytes outside an acted frame pass unchanged
    if (!frame_open || position >= 6 || !frame_ours) begin
      if (ring_out_data !== sent) begin
        fail($sformatf("ring cycle %0d: byte %0d of a run left as %h, arrived as %h", ring_cycle, position,
                       ring_out_data, sent));
      end
    end
    if (frame_open && position < 6) begin
      frame.sent[position] = sent;
      frame.left[position] = ring_out_data;
      if (position == 5) begin
        if (frame_ours) judge_frame();
        frame_open = 0;
      end
    end
  endfunction

  // Check an acted frame and keep its result for the test
  function automatic void judge_frame();
    bit [1:0] sent_op;
    bit [1:0] left_op;
    bit data_same;
    sent_op = frame.sent[0][7:6];
    left_op = frame.left[0][7:6];
    data_same = 1;
    for (int i = 2; i < 6; i++) begin
      if (frame.left[i] != frame.sent[i]) data_same = 0;
    end
    if (frame.left[0][5:0] != frame.sent[0][5:0] || frame.left[1] != frame.sent[1]) begin
      fail($sformatf("ring frame at %0d: node or address changed", frame.start));
    end
    if (sent_op == 2'd0 && !((left_op == 2'd0 || left_op == 2'd3) && data_same)) begin
      fail($sformatf("ring frame at %0d: write left with operation %0d and data changed %0b", frame.start,
                     left_op, !data_same));
    end
    if (sent_op == 2'd1 && !(left_op == 2'd2 || (left_op == 2'd3 && data_same))) begin
      fail($sformatf("ring frame at %0d: read left with operation %0d and data changed %0b", frame.start,
                     left_op, !data_same));
    end
    ring_results.push_back(frame);
  endfunction

  // Ring driving
  longint ring_next_free = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  task automatic ring_send(input bit [7:0] bytes [$], output longint start);
    bit [31:0] idle_byte;
    @(negedge ring_clk);
    start = ring_cycle + 1;
    foreach (bytes[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    idle_byte = random.next();
    ring_in_data = idle_byte[7:0];
  endtask

  function automatic bit [7:0] frame_bytes_at(bit [1:0] op, bit [5:0] node, bit [7:0] address, bit [31:0] value,
                                               int index);
    case (index)
      0: return {op, node};
      1: return address;
      default: return value[8*(index-2) +: 8];
    endcase
  endfunction

  // Send one frame after the idle gap and collect its result
  task automatic ring_frame(input bit [1:0] op, input bit [5:0] node, input bit [7:0] address,
                            input bit [31:0] value, output ring_result_t result, output bit seen);
    bit [7:0] bytes [$];
    longint start;
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(op, node, address, value, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    ring_send(bytes, start);
    ring_next_free = start + 6 + RING_GAP;
    while (ring_cycle < start + 14) @(negedge ring_clk);
    seen = 0;
    foreach (ring_results[i]) begin
      if (ring_results[i].start == start) begin
        result = ring_results[i];
        seen = 1;
      end
    end
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] value, output bit [1:0] op,
                               output bit seen);
    ring_result_t result;
    ring_frame(2'd1, NODE_ID, address, 32'd0, result, seen);
    op = result.left[0][7:6];
    value = {result.left[5], result.left[4], result.left[3], result.left[2]};
  endtask

  task automatic expect_register(input string name, input bit [7:0] address, input bit [31:0] wanted);
    bit [31:0] value;
    bit [1:0] op;
    bit seen;
    read_register(address, value, op, seen);
    if (!seen) fail($sformatf("read of %s: frame not seen on ring_out", name));
    else if (op != 2'd2) fail($sformatf("read of %s refused with operation %0d", name, op));
    else if (value != wanted) fail($sformatf("%s reads %h, expected %h", name, value, wanted));
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] value);
    ring_result_t result;
    bit seen;
    ring_frame(2'd0, NODE_ID, address, value, result, seen);
    if (!seen) fail($sformatf("write of %h: frame not seen on ring_out", address));
    else if (result.left[0][7:6] != 2'd0) fail($sformatf("write of %h refused with operation %0d", address,
                                                         result.left[0][7:6]));
  endtask

  // Compare every register with the model on an idle core
  task automatic expect_all_registers();
    expect_register("ID", REG_ID, DESIGN_ID);
    expect_register("ENABLE", REG_ENABLE, model.read_register(REG_ENABLE));
    expect_register("SEQUENCE", REG_SEQUENCE, model.read_register(REG_SEQUENCE));
    for (int p = 0; p < PARTITION_COUNT; p++) begin
      expect_register($sformatf("IMAGES[%0d]", p), REG_IMAGES + 8'(p), model.read_register(REG_IMAGES + 8'(p)));
      expect_register($sformatf("DROPS[%0d]", p), REG_DROPS + 8'(p), model.read_register(REG_DROPS + 8'(p)));
    end
  endtask

  // Resets
  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_low = 1;
    core_reset_fall = cycle;
    core_flushed = 0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_reset_rise = cycle;
    awaiting_ready = 1;
  endtask

  task automatic pulse_ring_reset(int length);
    @(negedge ring_clk);
    ring_reset_low = 1;
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_low = 0;
    ring_reset_rise = ring_cycle;
    ring_ignore_runs_before = ring_cycle + 4;
    ring_next_free = ring_cycle + 4;
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Wait until the plan is sent and every expected event has left
  task automatic drain(input string what, input int limit = 20000);
    longint start;
    start = cycle;
    while ((!plan.empty() || img_valid || trd_valid || model.outstanding() > 0) && cycle < start + limit) begin
      @(negedge clk);
    end
    if (!plan.empty() || img_valid || trd_valid) begin
      fail($sformatf("%s: %0d images and %0d prints never accepted", what, plan.images.size(),
                     plan.prints.size()));
    end
    if (model.outstanding() > 0) begin
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (model.partitions[p].expected.size() > 0) begin
          fail($sformatf("%s: partition %0d lost %0d events, first %s", what, p,
                         model.partitions[p].expected.size(), describe_event(model.partitions[p].expected[0])));
        end
      end
      for (int p = 0; p < PARTITION_COUNT; p++) model.partitions[p].expected.delete();
    end
    wait_cycles(48);
    $display("%s: drained at cycle %0d, %0d events checked so far", what, cycle, scoreboard.events);
  endtask

  // Stimulus helpers
  function automatic void plan_levels(bit [8:0] instrument, bit side, bit [31:0] levels [$], int gap = 0);
    depth_image image;
    image = new(instrument, side);
    for (int r = 0; r < RANK_COUNT && 2 * r + 1 < levels.size(); r++) image.set_level(r, levels[2*r], levels[2*r+1]);
    shaper.remember(image);
    plan.add_image(image.pack(), gap);
  endfunction

  function automatic void plan_image(depth_image image, int gap = 0);
    if (!image.prices_distinct()) fail($sformatf("bench built an image with repeated prices for %0d",
                                                 image.instrument));
    plan.add_image(image.pack(), gap);
  endfunction

  function automatic void plan_print(bit [8:0] instrument, bit side, bit [31:0] price, bit [31:0] quantity,
                                     bit guarded = 1, int gap = 0);
    plan.add_print(pack_print(instrument, side, price, quantity), guarded, gap);
  endfunction

  // Random traffic over the partitions in a mask
  function automatic void plan_random_traffic(int count, bit [7:0] partitions, int keys, int print_percent,
                                              int repeat_percent, int max_gap);
    bit [8:0] instrument;
    bit side;
    int part;
    int key;
    depth_image image;
    instrument = 0;
    side = 0;
    for (int i = 0; i < count; i++) begin
      if (i == 0 || !random.chance(repeat_percent)) begin
        do part = random.below(PARTITION_COUNT); while (!partitions[part]);
        key = random.below(keys);
        instrument = 9'(64 * part + 5 * key + 1);
        side = key[0];
      end
      while (random.chance(print_percent)) begin
        plan.add_print(shaper.print_on_book(instrument, side), 1, random.below(3));
      end
      if (shaper.current(instrument, side).level_count() == 0) image = shaper.full_book(instrument, side,
                                                                                          random.between(1, 8));
      else image = shaper.edit(instrument, side);
      plan_image(image, random.below(max_gap + 1));
    end
  endfunction

  // Workload books, eight keys in every partition
  function automatic void plan_workload_books();
    bit [8:0] instrument;
    depth_image image;
    for (int i = 0; i < 64; i++) begin
      instrument = 9'(64 * (i % 8) + 7 * (i / 8) + 3);
      image = shaper.full_book(instrument, 1'(i / 8));
      plan_image(image);
    end
  endfunction

  // Workload images: every partition busy, every image shifting all eight ranks
  // A discarded print goes only before an image that no kept print precedes, so that the print port never carries
  // more than one print an image.
  function automatic void plan_workload_images(int steady, int discard_percent);
    bit [8:0] instrument;
    bit side;
    int rank;
    int round;
    bit [31:0] amount;
    bit [31:0] removed_price;
    depth_image image;
    for (int i = 0; i < steady; i++) begin
      instrument = 9'(64 * (i % 8) + 7 * ((i / 8) % 8) + 3);
      side = 1'((i / 8) % 8);
      round = i / 64;
      removed_price = shaper.current(instrument, side).price[round[0] ? 0 : RANK_COUNT - 1];
      image = round[0] ? shaper.shift_out(instrument, side) : shaper.shift_in(instrument, side);
      rank = round[0] ? (i / 8 + round) % 7 : 1 + (i / 8 + round) % 7;
      case (round % 4)
        0, 3: shaper.raise(image, rank, 32'd10);
        2: begin
          amount = 32'(random.between(1, 20));
          if (image.quantity[rank] > amount) begin
            plan_print(instrument, side, image.price[rank], amount);
            shaper.lower(image, rank, amount);
          end
        end
        default: ;
      endcase

      // Put a discarded print at the level that the image removes
      if (discard_percent > 0 && round % 4 != 2 && random.chance(discard_percent)) begin
        plan.add_print(discarded_print(pack_print(instrument, side, removed_price, 32'(random.between(1, 20)))), 0);
      end
      plan_image(image);
    end
  endfunction

  // Images per thousand cycles between two planned images
  function automatic real images_per_kcycle(longint first, longint last);
    return 1000.0 * real'(last - first) / real'(image_accept_cycle[last] - image_accept_cycle[first]);
  endfunction

  // Sustained workload: every partition busy, every image shifting all eight ranks
  task automatic run_workload();
    int steady;
    longint base;
    longint first;
    real rate;
    steady = 2048;
    base = plan.images_planned;
    $display("workload: filling 64 books");
    plan_workload_books();
    plan_workload_images(steady, 0);
    first = base + 64 + 64;
    $display("workload: %0d steady images planned", steady);
    wait (images_done >= base + 64 + steady);
    rate = images_per_kcycle(first, base + 64 + steady - 1);
    $display("FIGURE images_per_kcycle %0.1f", rate);
    $display("FIGURE workload_from_ns %0.1f", image_accept_time[first]);
    $display("FIGURE workload_to_ns %0.1f", image_accept_time[base + 64 + steady - 1]);
    $display("workload: %0d prints, %0d withheld", prints_done, prints_withheld);
    drain("workload");
  endtask

  // Cycles per accepted image over a planned range
  function automatic real cycles_per_image(longint first, longint last);
    return real'(image_accept_cycle[last] - image_accept_cycle[first]) / real'(last - first);
  endfunction

  // Shift images with extra ADD events, two of each key in a row
  function automatic void plan_shift_images(int count, int partitions [$], int keys, int events,
                                            ref int turn [bit [9:0]]);
    bit [8:0] instrument;
    bit side;
    bit [9:0] key;
    depth_image image;
    int pick;
    bit shifted_out;
    for (int i = 0; i < count; i++) begin
      pick = (i / 2) % keys;
      instrument = 9'(64 * partitions[i % partitions.size()] + 3 * pick + 2);
      side = 1'(pick);
      key = {instrument, side};
      if (!turn.exists(key)) turn[key] = 0;
      shifted_out = turn[key][0];
      image = shifted_out ? shaper.shift_out(instrument, side) : shaper.shift_in(instrument, side);
      turn[key]++;

      // Raise matched levels for the extra events
      for (int extra = 0; extra < events - 2; extra++) begin
        shaper.raise(image, (shifted_out ? 0 : 1) + (2 * extra + i) % 7, 32'd3);
      end
      plan_image(image);
    end
  endfunction

  // Same-key pairs of shift images in one partition, with one or two prints before every image
  // In pairs of the first kind, the print before the first image stands at the prior rank-3 price, which the shifts
  // keep shown, and the print before the second image at a price that no image shows. The first image keeps its
  // record and the second, in the next slot, finds it again beside the new one. In pairs of the other kind, two prints
  // at unshown prices go before each image. No image finds more than two records or gives more than two events.
  function automatic void plan_burst_pairs(int count, int part, ref int turn [bit [9:0]], ref int between [$]);
    bit [8:0] instrument;
    bit side;
    bit [9:0] key;
    depth_image image;
    depth_image prior;
    int pair;
    longint base;
    base = plan.images_planned;
    for (int i = 0; i < count; i++) begin
      pair = i / 2;
      instrument = 9'(64 * part + 3 * (pair % 4) + 2);
      side = 1'(pair % 4);
      key = {instrument, side};
      if (!turn.exists(key)) turn[key] = 0;
      prior = shaper.current(instrument, side);

      // Plan the prints before the image, the kinds alternating with a change of step every four pairs
      if ((pair + pair / 4) % 2 == 1) begin
        plan.add_print_after(pack_print(instrument, side, shaper.next_fresh_price(prior), 32'd1), base + i);
        plan.add_print_after(pack_print(instrument, side, shaper.next_fresh_price(prior), 32'd1), base + i);
        between.push_back(2);
      end else begin
        plan.add_print_after(pack_print(instrument, side, (i % 2 == 0) ? prior.price[3] :
                                        shaper.next_fresh_price(prior), 32'd1), base + i);
        between.push_back(1);
      end

      image = turn[key][0] ? shaper.shift_out(instrument, side) : shaper.shift_in(instrument, side);
      turn[key]++;
      if (!image.prices_distinct()) fail($sformatf("bench built an image with repeated prices for %0d", instrument));
      plan.add_image_after_prints(image.pack());
    end
  endfunction

  // Partition rate: two-event images back to back, then four-event images
  task automatic run_burst();
    int turn [bit [9:0]];
    int far [$];
    int near [$];
    int all_partitions [$];
    longint base;
    longint prints_before;
    int count;
    int between [$];
    longint waits_before;
    far = '{7};
    near = '{6, 7};
    all_partitions = '{0, 1, 2, 3, 4, 5, 6, 7};
    count = 160;

    // Fill the books first
    $display("burst: filling books in partitions 6 and 7");
    for (int pick = 0; pick < 4; pick++) begin
      plan_image(shaper.full_book(9'(64 * 7 + 3 * pick + 2), 1'(pick)));
      plan_image(shaper.full_book(9'(64 * 6 + 3 * pick + 2), 1'(pick)));
    end
    drain("burst fill");

    // Two events an image into partition 7, in same-key pairs with one or two prints before every image
    $display("burst: %0d images in same-key pairs with one or two prints before every image", count);
    base = plan.images_planned;
    prints_before = prints_accepted;
    between.delete();
    waits_before = print_wait_cycles;
    plan_burst_pairs(count, far[0], turn, between);
    drain("burst two events");
    if (prints_accepted - prints_before != count * 3 / 2) begin
      fail($sformatf("bench: %0d prints among the burst's images, planned %0d", prints_accepted - prints_before,
                     count * 3 / 2));
    end
    check_stream("burst two events", base, count, prints_before, between, 2, 2);
    $display("burst two events: %0d cycles with a print waiting at trd_", print_wait_cycles - waits_before);
    $display("FIGURE burst_cycles_per_image %0.3f", cycles_per_image(base + 16, base + count - 1));

    // Four events an image into one partition
    base = plan.images_planned;
    plan_shift_images(96, far, 4, 4, turn);
    drain("burst four events, one partition");
    $display("FIGURE four_event_cycles_per_image_one_partition %0.3f", cycles_per_image(base + 16, base + 95));

    // Four events an image into two partitions
    base = plan.images_planned;
    plan_shift_images(96, near, 4, 4, turn);
    drain("burst four events, two partitions");
    $display("FIGURE four_event_cycles_per_image_two_partitions %0.3f", cycles_per_image(base + 16, base + 95));

    // Enough four-event images over every partition to wrap the stamps
    $display("burst: wrapping the sequence stamps");
    for (int part = 0; part < 6; part++) begin
      for (int pick = 0; pick < 4; pick++) plan_image(shaper.full_book(9'(64 * part + 3 * pick + 2), 1'(pick)));
    end
    for (int round = 0; round < 4; round++) begin
      plan_shift_images(4096, all_partitions, 4, 4, turn);
      drain($sformatf("stamp wrap, part %0d", round), 40000);
    end
    if (scoreboard.events < 65536) fail($sformatf("stamps did not wrap: %0d events", scoreboard.events));
    expect_register("SEQUENCE after the wrap", REG_SEQUENCE, model.read_register(REG_SEQUENCE));
  endtask

  // Prints between the images of one partition, offered at trd_ at a fixed interval while images stream at img_
  // Every image repeats the prior image of its key and every print stands at a price that no image of its key shows,
  // so the stream gives no event and its rate shows what the prints cost. The same stream without prints comes
  // first, and the prints may add two cycles to it at the stream's ends.
  task automatic run_prints_between_images();
    int part;
    int count;
    int intervals [4];
    int print_count;
    bit [8:0] instrument;
    bit side;
    longint base;
    longint start;
    longint next_print;
    longint span;
    longint prints_before;
    longint alone_span;
    int withheld;
    part = 5;
    count = 949;
    intervals = '{0, 16, 8, 4};
    ready_mode = 0;
    $display("prints between images: eight books in partition %0d", part);
    for (int k = 0; k < 8; k++) plan_image(shaper.full_book(9'(64 * part + 3 * k + 1), 1'(k)));
    drain("prints between images, books", 2000);

    foreach (intervals[i]) begin
      if (intervals[i] == 0) $display("prints between images: %0d images without prints", count);
      else $display("prints between images: %0d images with a print every %0d cycles", count, intervals[i]);
      base = plan.images_planned;
      prints_before = prints_accepted;
      for (int n = 0; n < count; n++) begin
        instrument = 9'(64 * part + 3 * (n % 8) + 1);
        side = 1'(n % 8);
        plan_image(shaper.current(instrument, side).copy());
      end

      // Offer prints from the first image's cycle until the last image is taken
      // A print is left out while the one before it still waits at trd_, or while its side may hold more than
      // RECORD_GUARD records, so that a slow partition meets neither a backlog nor the side sizes at which the drop is
      // not specified.
      start = cycle;
      next_print = start;
      print_count = 0;
      withheld = 0;
      while (images_done < base + count) begin
        if (intervals[i] > 0 && cycle >= next_print) begin
          instrument = 9'(64 * part + 3 * (print_count % 8) + 1);
          side = 1'(print_count % 8);
          if (trd_valid || plan.prints.size() > 0 || model.held_records(part, side) > RECORD_GUARD) begin
            withheld++;
          end else begin
            plan.add_print_after(pack_print(instrument, side,
                                            shaper.next_fresh_price(shaper.current(instrument, side)), 32'd1), base, 0);
          end
          print_count++;
          next_print += intervals[i];
        end
        @(negedge clk);
      end
      drain("prints between images", 4000);

      // Count the cycles from the first acceptance to the last, both included
      span = image_accept_cycle[base + count - 1] - image_accept_cycle[base] + 1;
      $display("prints between images: %0d images in %0d cycles at img_ (%0.3f an image) with %0d prints, %0d left out",
               count, span, real'(span) / real'(count), prints_accepted - prints_before, withheld);
      if (intervals[i] == 0) alone_span = span;
      if (span > 2 * count + 2) begin
        fail($sformatf("prints between images: %0d images took %0d cycles with a print every %0d cycles, above %0d",
                       count, span, intervals[i], 2 * count + 2));
      end else if (span > alone_span + 2) begin
        fail($sformatf("prints between images: %0d images took %0d cycles with a print every %0d cycles, %0d without",
                       count, span, intervals[i], alone_span));
      end
      if (intervals[i] > 0 && prints_accepted - prints_before < longint'(2 * count / intervals[i])) begin
        fail($sformatf("bench: only %0d prints among the images", prints_accepted - prints_before));
      end
    end
    expect_all_registers();
  endtask

  // Prints taken before each image of a planned run and after the image before it, the first image's from first_print
  function automatic void count_prints_between(longint base, int count, longint first_print, ref int taken [$]);
    longint next_print;
    next_print = first_print;
    taken.delete();
    for (int i = 0; i < count; i++) begin
      taken.push_back(0);
      while (next_print < print_accept_cycle.size() && print_accept_cycle[next_print] <= image_accept_cycle[base + i]) begin
        taken[i]++;
        next_print++;
      end
    end
  endfunction

  // Judge a planned stream of images from its port record and the model
  // Each image must follow exactly its planned number of prints, taken after the image before it and at the latest
  // in its own cycle, and may find at most most_records records and give at most most_events events.
  function automatic void check_stream(string what, longint base, int count, longint first_print,
                                       int between [$], int most_records, int most_events);
    int taken [$];
    int gaps [3];
    int found [3];
    int beyond;
    gaps = '{0, 0, 0};
    found = '{0, 0, 0};
    beyond = 0;
    count_prints_between(base, count, first_print, taken);
    for (int i = 0; i < count; i++) begin
      if (taken[i] != between[i]) begin
        fail($sformatf("%s: image %0d followed %0d prints, planned %0d", what, i + 1, taken[i], between[i]));
      end
      if (taken[i] < 3) gaps[taken[i]]++;
      if (image_records[base + i] < 3) found[image_records[base + i]]++;
      else beyond++;
      if (image_records[base + i] > most_records || image_events[base + i] > most_events) begin
        fail($sformatf("bench: %s image %0d finds %0d records and gives %0d events, above %0d and %0d", what, i + 1,
                       image_records[base + i], image_events[base + i], most_records, most_events));
      end
    end
    $display("%s: %0d, %0d and %0d images after none, one and two prints; %0d, %0d, %0d and %0d finding 0, 1, 2 and more records",
             what, gaps[0], gaps[1], gaps[2], found[0], found[1], found[2], beyond);
  endfunction

  // Keys of the two-print stream, four on each side
  function automatic bit [8:0] stream_instrument(int part, int key);
    return 9'(64 * part + 5 * key + 2);
  endfunction

  // One or two prints between consecutive images of one partition
  // Images go over eight keys in turn, each repeating its key's prior image with up to two levels raised by 1. The
  // prints before an image are of the keys three and five places ahead, at prices that no image shows, so every image
  // finds at most two records, frees them and gives at most two events. An image is offered from the cycle that its
  // last print is offered with trd_ready high, so that no print passes its image and none goes early.
  task automatic run_two_prints_between_images();
    bit [8:0] instrument;
    bit side;
    int part;
    int count;
    int slot;
    int key;
    int ahead;
    int prints [$];
    int between [$];
    string names [3];
    depth_image image;
    longint base;
    longint first_print;
    longint span;
    longint planned;
    longint waits_before;
    part = 6;
    count = 379;
    names = '{"two prints before every image", "two prints before every second image", "one print before every image"};
    ready_mode = 0;

    // Fill eight books at 100,000
    $display("two prints between images: eight books in partition %0d", part);
    for (int k = 0; k < 8; k++) begin
      instrument = stream_instrument(part, k);
      side = 1'(k);
      image = new(instrument, side);
      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, 32'(50000 + 100 * k + r), 32'd100000);
      shaper.remember(image);
      plan_image(image);
    end
    drain("two prints between images, books", 2000);

    // Stream the variants, the key turn going on from one to the next
    slot = 0;
    foreach (names[variant]) begin
      $display("two prints between images: %0d images, %s", count, names[variant]);
      base = plan.images_planned;
      first_print = prints_accepted;
      waits_before = print_wait_cycles;
      planned = 0;
      between.delete();
      for (int n = 0; n < count; n++) begin
        prints.delete();
        if (variant != 1 || n % 2 == 0) prints.push_back(3);
        if (variant == 0 || (variant == 1 && n % 2 == 0)) prints.push_back(5);
        foreach (prints[i]) begin
          ahead = (slot + prints[i]) % 8;
          instrument = stream_instrument(part, ahead);
          side = 1'(ahead);
          plan.add_print_after(pack_print(instrument, side, 32'(900000 + planned), 32'd1), base + n);
          planned++;
        end
        between.push_back(prints.size());

        key = slot % 8;
        instrument = stream_instrument(part, key);
        side = 1'(key);
        image = shaper.current(instrument, side).copy();
        for (int r = 0; r < slot % 3; r++) image.quantity[(slot / 8 + 4 * r) % RANK_COUNT] += 32'd1;
        shaper.remember(image);
        plan.add_image_after_prints(image.pack());
        slot++;
      end
      drain("two prints between images", 8000);

      // Count the cycles at img_ from the first acceptance to the last, both included
      span = image_accept_cycle[base + count - 1] - image_accept_cycle[base] + 1;
      $display("two prints between images: %0d images in %0d cycles at img_ (%0.3f an image), %s, %0d prints, %0d cycles with a print waiting at trd_",
               count, span, real'(span) / real'(count), names[variant], prints_accepted - first_print,
               print_wait_cycles - waits_before);
      if (span > 2 * count + 2) begin
        fail($sformatf("two prints between images: %0d images took %0d cycles at img_ with %s, above %0d", count,
                       span, names[variant], 2 * count + 2));
      end
      if (prints_accepted - first_print != planned) begin
        fail($sformatf("two prints between images: %0d prints taken, planned %0d", prints_accepted - first_print,
                       planned));
      end
      check_stream("two prints between images", base, count, first_print, between, 2, 2);
    end

    // Confirm that no print was dropped
    if (model.read_register(REG_DROPS + 8'(part)) != 0) fail("bench: the model dropped a print of the stream");
    expect_register("DROPS after the two-print stream", REG_DROPS + 8'(part), 32'd0);
    expect_all_registers();
  endtask

  // Print bursts beside a full-rate image stream into one partition
  // Eight keys of one partition take their prior images again in turn, so no image gives an event. From the same
  // cycle prints of random keys among them at price 777, which no image shows, are offered at a fixed pattern, each
  // until it is taken. Every image frees the records of its key, and the model gives how many it found.
  task automatic run_print_bursts();
    bit [8:0] instrument;
    bit side;
    int part;
    int count;
    int periods [6];
    int lengths [6];
    int key;
    int first;
    int last;
    int beyond;
    int crowded;
    int taken [$];
    depth_image image;
    longint base;
    longint first_print;
    longint start;
    longint planned;
    longint span;
    longint bound;
    longint waits_before;
    part = 2;
    count = 1000;
    first = 50;
    last = 999;
    periods = '{16, 32, 4, 8, 16, 32};
    lengths = '{4, 4, 1, 1, 1, 1};
    ready_mode = 0;

    // Fill eight books at 1,000
    $display("print bursts: eight books in partition %0d", part);
    for (int k = 0; k < 8; k++) begin
      instrument = 9'(64 * part + 7 * k);
      side = 1'(k);
      image = new(instrument, side);
      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, 32'(10000 + 16 * k + r), 32'd1000);
      shaper.remember(image);
      plan_image(image);
    end
    drain("print bursts, books", 2000);

    foreach (periods[variant]) begin
      if (lengths[variant] > 1) $display("print bursts: %0d images, %0d prints every %0d cycles", count,
                                         lengths[variant], periods[variant]);
      else $display("print bursts: %0d images, one print every %0d cycles", count, periods[variant]);
      base = plan.images_planned;
      first_print = prints_accepted;
      waits_before = print_wait_cycles;
      for (int n = 0; n < count; n++) begin
        key = n % 8;
        instrument = 9'(64 * part + 7 * key);
        side = 1'(key);
        image = shaper.current(instrument, side);
        plan.add_image(image.pack());
      end

      // Offer prints from the cycle the stream starts until its last image is taken
      start = cycle;
      planned = 0;
      while (images_done < base + count) begin
        if ((cycle - start) % periods[variant] < lengths[variant]) begin
          key = random.below(8);
          instrument = 9'(64 * part + 7 * key);
          side = 1'(key);
          plan.add_print_after(pack_print(instrument, side, 32'd777, 32'd1), base);
          planned++;
        end
        @(negedge clk);
      end
      drain("print bursts", 8000);
      if (prints_accepted - first_print != planned) begin
        fail($sformatf("print bursts: %0d prints taken, planned %0d", prints_accepted - first_print, planned));
      end

      // Bound the span by two cycles an image and one for each record or event beyond two
      // An image delayed by its records can let a third print of a burst in before the next image, which the rate
      // does not cover, so each print beyond two between two images adds a cycle as well. The extra cycles are counted
      // from eight images before the span, more than the top takes ahead of the partition, so that no image whose
      // search falls within the span is left out.
      count_prints_between(base, count, first_print, taken);
      beyond = 0;
      crowded = 0;
      for (int i = first - 8; i < last; i++) begin
        if (image_records[base + i] > 2) beyond += image_records[base + i] - 2;
        if (image_events[base + i] > 2) beyond += image_events[base + i] - 2;
        if (taken[i] > 2) crowded += taken[i] - 2;
      end
      bound = 2 * (last - first) + beyond + crowded;
      span = image_accept_cycle[base + last] - image_accept_cycle[base + first];
      $display("print bursts: images %0d to %0d in %0d cycles at img_ (%0.3f an image), bound %0d with %0d records and %0d prints beyond two, %0d prints, %0d cycles with a print waiting at trd_",
               first + 1, last + 1, span, real'(span) / real'(last - first), bound, beyond, crowded,
               prints_accepted - first_print, print_wait_cycles - waits_before);
      if (span > bound) begin
        fail($sformatf("print bursts: images %0d to %0d took %0d cycles with %0d prints every %0d cycles, above %0d",
                       first + 1, last + 1, span, lengths[variant], periods[variant], bound));
      end
    end

    // Confirm that no print was dropped
    if (model.read_register(REG_DROPS + 8'(part)) != 0) fail("bench: the model dropped a print of the bursts");
    expect_register("DROPS after the bursts", REG_DROPS + 8'(part), 32'd0);
    expect_all_registers();
  endtask

  // Cycles from the acceptance of the image last planned to its first event on evt_
  task automatic measure_latency(string what, output longint latency);
    longint accepted;
    latency_armed = 1;
    while (images_done < plan.images_planned) @(negedge clk);
    accepted = image_accept_cycle[images_done - 1];
    while (latency_armed && cycle < accepted + 200) @(negedge clk);
    latency = latency_event_cycle - accepted;
    if (latency_armed) begin
      fail($sformatf("latency: %s gave no event 200 cycles after its image at %0d", what, accepted));
      latency = 200;
    end
    latency_armed = 0;
  endtask

  // Uncontended latency, each partition and both phases, then images with records
  task automatic run_latency();
    depth_image image;
    longint latency;
    longint worst;
    int bound;
    int counts [9];
    int rank;
    bit [8:0] key;
    worst = 0;
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int phase = 0; phase < 2; phase++) begin
        drain($sformatf("latency partition %0d phase %0d", part, phase), 2000);
        wait_cycles(phase);
        image = shaper.full_book(9'(64 * part + 17 + phase), 1'(phase));
        plan_image(image);
        while (images_done < plan.images_planned) @(negedge clk);
        for (int p = 0; p < PARTITION_COUNT; p++) begin
          foreach (model.partitions[p].expected[i]) begin
            if (model.partitions[p].expected[i].kind != EVENT_NEW_LEVEL) begin
              fail("first image of a key after reset gives an event other than NEW_LEVEL");
            end
          end
        end
        measure_latency($sformatf("partition %0d phase %0d", part, phase), latency);
        if (latency > 16) fail($sformatf("latency: partition %0d took %0d cycles", part, latency));
        if (latency > worst) worst = latency;
        $display("latency: partition %0d phase %0d took %0d cycles", part, phase, latency);
      end
    end

    // Same keys again: matched levels
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      plan_image(shaper.shift_in(9'(64 * part + 17), 1'b0));
    end
    drain("latency second images");

    // Images that lower one level after k prints at it, each record walked in its own cycle
    // With no print, the image lowers the level by 5 so that it still gives events.
    counts = '{0, 1, 2, 3, 4, 8, 16, 32, 64};
    for (int phase = 0; phase < 2; phase++) begin
      for (int pick = 0; pick < 2; pick++) begin
        rank = pick * (RANK_COUNT - 1);
        key = 9'(64 * 4 + 30 + 2 * phase + pick);
        image = new(key, 1'b0);
        for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, 32'(70000 - 10 * r), 32'd1000);
        shaper.remember(image);
        plan_image(image);
        drain($sformatf("latency book for rank %0d phase %0d", rank, phase), 2000);
        foreach (counts[i]) begin
          for (int k = 0; k < counts[i]; k++) plan_print(key, 1'b0, image.price[rank], 32'd5, 0);
          drain($sformatf("%0d prints at rank %0d", counts[i], rank), 2000);
          image = image.copy();
          image.quantity[rank] -= (counts[i] == 0) ? 32'd5 : 32'(5 * counts[i]);
          shaper.remember(image);
          wait_cycles(phase);
          plan_image(image);
          measure_latency($sformatf("%0d records at rank %0d", counts[i], rank), latency);
          bound = (counts[i] <= 2) ? 16 : 14 + counts[i];
          $display("latency: %0d records at rank %0d phase %0d took %0d cycles, bound %0d", counts[i], rank, phase,
                   latency, bound);
          if (latency > bound) begin
            fail($sformatf("latency: %0d records at rank %0d phase %0d took %0d cycles, above %0d", counts[i], rank,
                           phase, latency, bound));
          end
          if (latency > worst) worst = latency;
        end
      end
    end
    drain("latency with records");
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Same-key images in consecutive slots, visibility of prints, window edges
  task automatic run_same_key();
    bit [8:0] key_a;
    bit [8:0] key_x;
    bit [8:0] key_y;
    longint base;
    ready_mode = 1;
    ready_percent = 70;
    key_a = 9'd130;
    key_x = 9'd133;
    key_y = 9'd140;

    // Next slot without prints
    $display("same key: next slot without prints");
    base = plan.images_planned;
    plan_levels(key_a, 0, '{100, 50, 99, 40, 98, 30});
    plan_levels(key_a, 0, '{100, 60, 99, 40, 97, 5});
    plan_levels(key_a, 0, '{101, 7, 100, 60, 97, 5});
    plan_levels(key_a, 0, '{100, 45, 97, 5});
    drain("same key next slot");
    check_consecutive(base, 4);

    // A print that A does not show and B in the next slot does
    $display("same key: print between A and B in the next slot");
    base = plan.images_planned;
    plan_levels(key_a, 0, '{100, 40, 97, 5});
    plan.add_pair(level_data(key_a, 0, '{100, 30, 97, 5}), pack_print(key_a, 0, 100, 10));
    drain("print in the next slot");
    check_consecutive(base, 2);
    check_pair(base + 2);

    // One and two slots between A and B
    for (int between = 1; between <= 2; between++) begin
      $display("same key: %0d slots between A and B", between);
      base = plan.images_planned;
      plan_levels(key_a, 0, '{100, 30, 97, 5});
      plan_levels(key_x, 0, '{500, 9});
      if (between == 2) plan_levels(key_y, 1, '{600, 4});
      plan.add_pair(level_data(key_a, 0, '{100, 12, 97, 5}), pack_print(key_a, 0, 100, 18));
      drain("print with slots between");
      check_consecutive(base, between + 2);
      check_pair(base + between + 2);
    end

    // A1, B, A2 with a remainder carried from A1 to A2
    $display("same key: remainder carried from A1 to A2");
    plan_levels(key_a, 0, '{100, 50});
    drain("remainder setup");
    plan_print(key_a, 0, 100, 30, 0);
    drain("remainder print");
    base = plan.images_planned;
    plan_levels(key_a, 0, '{100, 40});
    plan_levels(key_x, 0, '{200, 5});
    plan_levels(key_a, 0, '{100, 25});
    plan_levels(key_a, 0, '{90, 7});
    drain("remainder");
    check_consecutive(base, 4);

    // Window edges: moves of three match only at the edges, moves of four never
    $display("same key: window edges");
    plan_levels(key_x, 1, '{100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10, 94, 10, 93, 10});
    plan_levels(key_x, 1, '{97, 10, 200, 5, 201, 5, 202, 5, 203, 5, 204, 5, 205, 5, 96, 10});
    plan_print(key_x, 1, 202, 3, 0);
    plan_levels(key_x, 1, '{201, 5, 97, 10, 200, 5, 205, 5, 96, 10, 202, 7, 203, 5, 204, 9});
    plan_levels(key_x, 1, '{96, 10, 205, 5, 202, 7, 203, 5, 201, 5, 97, 10, 200, 5, 204, 9});
    plan_levels(key_x, 1, '{202, 7, 203, 5, 201, 5, 97, 10, 96, 10, 205, 5, 200, 5, 204, 9});
    drain("window edges");

    // Levels moved seven ranks each way
    $display("same key: levels moved seven ranks");
    plan_levels(key_y, 0, '{100, 10, 99, 10, 98, 10, 97, 10, 96, 10, 95, 10, 94, 10, 93, 10});
    plan_levels(key_y, 0, '{110, 20, 109, 21, 108, 22, 107, 23, 106, 24, 105, 25, 104, 26, 100, 10});
    plan_levels(key_y, 0, '{100, 10, 90, 31, 89, 32, 88, 33, 87, 34, 86, 35, 85, 36, 84, 37});
    plan_levels(key_y, 0, '{84, 37, 100, 10, 90, 31, 89, 32, 88, 33, 87, 34, 86, 35, 85, 36});
    drain("moved seven ranks");

    run_estimates_per_key();

    // Random same-key streams with prints
    $display("same key: random same-key streams");
    plan_random_traffic(300, 8'b0000_1100, 2, 40, 60, 1);
    drain("same key random");
  endtask

  // Same-key images in consecutive slots that find records
  // Each of 27 keys of one partition holds two records at shown levels. The first image of a pair keeps them and
  // the second, in the next slot, finds them again and frees them. Every image repeats its key's prior image, and
  // half of them raise one level by 1 that holds no record, so that no image gives more than one event.
  task automatic run_same_key_pairs();
    int part;
    int key_count;
    bit [8:0] instrument;
    bit side;
    depth_image image;
    longint base;
    longint events_before;
    part = 3;
    key_count = 27;
    ready_mode = 0;

    // Fill the books at 100,000
    $display("same-key pairs: %0d books in partition %0d", key_count, part);
    for (int k = 0; k < key_count; k++) begin
      instrument = pair_instrument(part, k);
      side = 1'(k);
      image = new(instrument, side);
      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, 32'(20000 + 100 * k + r), 32'd100000);
      shaper.remember(image);
      plan_image(image);
    end
    drain("same-key pairs, books", 2000);

    // Send the pairs, then the same images spread
    for (int order = 0; order < 2; order++) begin
      plan_pair_prints(part, key_count);
      base = plan.images_planned;
      events_before = scoreboard.partition_events[part];
      for (int i = 0; i < 2 * key_count; i++) begin
        if (order == 0) plan_pair_image(part, i / 2, i % 2);
        else plan_pair_image(part, i % key_count, i / key_count);
      end
      drain(order == 0 ? "same-key pairs in consecutive slots" : "same-key pairs spread", 2000);
      if (scoreboard.partition_events[part] - events_before != key_count) begin
        fail($sformatf("bench: %0d events from the %0d images, planned %0d", scoreboard.partition_events[part] -
                       events_before, 2 * key_count, key_count));
      end
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 0) fail($sformatf("bench: side %0d holds %0d records after the pairs", s,
                                                                 model.held_records(part, 1'(s))));
      end
      check_image_rate(order == 0 ? "same-key pairs in consecutive slots" : "same-key pairs spread", base,
                       2 * key_count);
    end

    // Lower both recorded levels of every key
    $display("same-key pairs: recorded levels lowered after the pairs");
    for (int k = 0; k < key_count; k++) begin
      instrument = pair_instrument(part, k);
      side = 1'(k);
      image = shaper.current(instrument, side).copy();
      image.quantity[k % 4] -= 32'd1;
      image.quantity[k % 4 + 4] -= 32'd1;
      shaper.remember(image);
      plan_image(image);
    end
    drain("same-key pairs, recorded levels lowered", 2000);
    expect_all_registers();
  endtask

  function automatic bit [8:0] pair_instrument(int part, int index);
    return 9'(64 * part + 20 + index);
  endfunction

  // Two prints of quantity 1 at shown levels of every key
  task automatic plan_pair_prints(int part, int key_count);
    bit [8:0] instrument;
    bit side;
    depth_image image;
    for (int k = 0; k < key_count; k++) begin
      instrument = pair_instrument(part, k);
      side = 1'(k);
      image = shaper.current(instrument, side);
      plan_print(instrument, side, image.price[k % 4], 32'd1, 0);
      plan_print(instrument, side, image.price[k % 4 + 4], 32'd1, 0);
    end
    drain("same-key pairs, prints", 2000);
    for (int s = 0; s < 2; s++) begin
      if (model.fewest_records(part, 1'(s)) != 2 * ((key_count + 1 - s) / 2)) begin
        fail($sformatf("bench: side %0d holds %0d records before the pairs", s, model.fewest_records(part, 1'(s))));
      end
    end
  endtask

  // The prior image of a key again, the first of the pair raised at rank k%4 + 2 for even keys, the second for odd
  function automatic void plan_pair_image(int part, int index, int second);
    bit [8:0] instrument;
    bit side;
    depth_image image;
    instrument = pair_instrument(part, index);
    side = 1'(index);
    image = shaper.current(instrument, side).copy();
    if (second == index % 2) image.quantity[index % 4 + 2] += 32'd1;
    shaper.remember(image);
    plan_image(image);
  endfunction

  // Two cycles an image at img_ over a run of planned images of one partition
  // The rate counts from the fifth acceptance, since the top takes the first four images back to back ahead of the
  // partition. The span from the first acceptance to the last may be at most two cycles an image as well.
  function automatic void check_image_rate(string what, longint base, int count);
    longint span;
    real rate;
    span = image_accept_cycle[base + count - 1] - image_accept_cycle[base];
    rate = real'(image_accept_cycle[base + count - 1] - image_accept_cycle[base + 4]) / real'(count - 5);
    $display("%s: %0d images accepted in %0d cycles from the first to the last, %0.3f cycles an image from the fifth",
             what, count, span, rate);
    if (rate > 2.0 || span > 2 * (count - 1)) begin
      fail($sformatf("%s: %0d images accepted in %0d cycles, %0.3f cycles an image from the fifth, above 2", what,
                     count, span, rate));
    end
  endfunction

  // Estimates of keys one instrument bit apart
  // Each key keeps its first quantity as its estimate through an ADD, and its QUEUE event then shows it.
  task automatic run_estimates_per_key();
    bit [5:0] locals [7];
    bit [31:0] quantity;
    bit [8:0] key;
    locals = '{6'd63, 6'd62, 6'd61, 6'd59, 6'd55, 6'd47, 6'd31};
    $display("same key: estimates of keys one instrument bit apart");
    for (int step = 0; step < 3; step++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          foreach (locals[i]) begin
            key = 9'(64 * part + locals[i]);
            quantity = (step == 0) ? 32'(11 + 7 * i + 100 * side) : ((step == 1) ? 32'd1000 : 32'd900);
            plan_levels(key, 1'(side), '{32'd20000 + 32'(100 * i), quantity});
          end
        end
      end
    end
    drain("estimates per key");
  endtask

  function automatic bit [575:0] level_data(bit [8:0] instrument, bit side, bit [31:0] levels [$]);
    depth_image image;
    image = new(instrument, side);
    for (int r = 0; r < RANK_COUNT && 2 * r + 1 < levels.size(); r++) image.set_level(r, levels[2*r], levels[2*r+1]);
    shaper.remember(image);
    return image.pack();
  endfunction

  // Confirm that planned images went in consecutive cycles, or the case was not tested
  function automatic void check_consecutive(longint base, int count);
    for (longint i = base + 1; i < base + count; i++) begin
      if (image_accept_cycle[i] != image_accept_cycle[i-1] + 1) begin
        fail($sformatf("images %0d and %0d accepted %0d cycles apart, not in consecutive slots", i, i + 1,
                       image_accept_cycle[i] - image_accept_cycle[i-1]));
      end
    end
  endfunction

  // Confirm that a paired print went in the image's cycle
  function automatic void check_pair(longint number);
    bit found;
    found = 0;
    foreach (print_accept_cycle[i]) begin
      if (print_accept_cycle[i] == image_accept_cycle[number-1]) found = 1;
    end
    if (!found) fail($sformatf("image %0d and its print were not accepted in one cycle", number));
  endfunction

  // Trades: the worked example, visibility, a burst and a full side
  task automatic run_trades();
    bit [8:0] key;
    ready_mode = 1;
    ready_percent = 80;

    // Full directories, kept remainders, record hold
    // Fill the directories twice, to 64 entries and to 63, so that each entry is searched both after an odd and
    // after an even number of later stores on its side.
    run_full_directory(RECORDS_PER_SIDE);
    run_full_directory(RECORDS_PER_SIDE - 1);
    run_kept_remainders();
    run_estimates_through_record_hold();

    // Two-price example
    $display("trades: two-price example");
    key = 9'd70;
    plan_levels(key, 0, '{100, 50, 99, 40});
    drain("two prices setup");
    plan_print(key, 0, 100, 20, 0);
    plan_print(key, 0, 99, 10, 0);
    plan_levels(key, 0, '{99, 30});
    drain("two prices");

    // Print after an image and in its cycle
    $display("trades: print after the image and in the same cycle");
    key = 9'd75;
    plan_levels(key, 1, '{300, 50});
    plan.add_pair(level_data(key, 1, '{300, 40}), pack_print(key, 1, 300, 10));
    plan_levels(key, 1, '{300, 30});
    plan_print(key, 1, 300, 10, 0);
    plan_levels(key, 1, '{300, 20});
    drain("print visibility");
    check_pair(plan.images_planned - 2);

    // Trade burst into one partition among same-key images
    $display("trades: burst into partition 5");
    for (int i = 0; i < 120; i++) begin
      key = 9'(320 + 3 * (i % 3));
      if (shaper.current(key, 1'(i % 2)).level_count() == 0) plan_image(shaper.full_book(key, 1'(i % 2)));
      repeat (random.between(1, 4)) plan.add_print(shaper.print_on_book(key, 1'(i % 2)), 1, 0);
      plan_image(shaper.edit(key, 1'(i % 2)));
    end
    drain("trade burst");

    // Full side: the 65th print is dropped and counted
    run_full_side(4, 0);
    run_records_everywhere();
  endtask

  // Many records on every side of every partition, each attributed by a later image
  task automatic run_records_everywhere();
    bit [8:0] key;
    depth_image image;
    $display("trades: records on every side of every partition");
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) plan_image(shaper.full_book(9'(64 * part + 40 + 3 * k), 1'(side)));
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + 40 + 3 * k);
          for (int i = 0; i < 6; i++) plan.add_print(shaper.print_on_book(key, 1'(side)), 1, 0);
        end
      end
    end

    // Remove every level, so that every record is attributed
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + 40 + 3 * k);
          image = shaper.current(key, 1'(side)).copy();
          for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
          shaper.remember(image);
          plan_image(image);
        end
      end
    end
    drain("records removed", 60000);

    // Lower every level with prints at each, so that every estimate is updated
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + 40 + 3 * k);
          image = shaper.current(key, 1'(side)).copy();
          for (int r = 0; r < 3; r++) plan.add_print(shaper.print_on_book(key, 1'(side)), 1, 0);
          for (int r = 0; r < RANK_COUNT; r++) begin
            if (image.quantity[r] > 1) image.quantity[r] -= shaper.random.up_to(image.quantity[r] - 32'd1);
          end
          shaper.remember(image);
          plan_image(image);
        end
      end
    end
    drain("records attributed to decreases", 60000);
  endtask

  // Full directories of every partition
  // Each key takes eight entries in a row, so each read position of each group of eight comes up as the lowest.
  // The first and last keys differ in every instrument bit, and all prints are stored before any search.
  task automatic run_full_directory(int entries);
    bit [5:0] locals [8];
    bit [8:0] key;
    depth_image image;
    locals = '{6'd18, 6'd5, 6'd26, 6'd35, 6'd12, 6'd50, 6'd31, 6'd45};
    $display("trades: filling %0d entries of both directories of every partition", entries);

    // Start each key from a full book
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int side = 0; side < 2; side++) begin
        if (model.held_records(part, 1'(side)) != 0) fail("bench: full directory started with records held");
        for (int k = 0; k < 8; k++) begin
          key = 9'(64 * part + locals[k]);
          if (shaper.current(key, 1'(side)).level_count() != RANK_COUNT) plan_image(shaper.full_book(key, 1'(side)));
        end
      end
    end
    drain("full directory books");

    // Store prints in entry order on every side
    for (int entry = 0; entry < entries; entry++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + locals[entry / 8]);
          plan_print(key, 1'(side), shaper.current(key, 1'(side)).price[entry % 8], 32'(1 + entry % 3), 0);
        end
      end
    end
    drain("full directory prints");

    // Check that every side holds its records
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int side = 0; side < 2; side++) begin
        if (model.held_records(part, 1'(side)) != entries || model.partitions[part].drops != 0) begin
          fail($sformatf("bench: partition %0d side %0d does not hold %0d records", part, side, entries));
        end
      end
    end

    // Remove every level to attribute each record
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + locals[k]);
          image = shaper.current(key, 1'(side)).copy();
          for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
          shaper.remember(image);
          plan_image(image);
        end
      end
    end
    drain("full directory attributed", 20000);

    // Check that every record was freed
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int side = 0; side < 2; side++) begin
        if (model.held_records(part, 1'(side)) != 0) fail("bench: records left after the full directory");
      end
    end
  endtask

  // Remainders kept at every rank
  // The ask keys take the complements of the bid keys' prices, so every price bit is kept at 0 and at 1.
  task automatic run_kept_remainders();
    bit [31:0] prices [RANK_COUNT];
    bit [31:0] levels [$];
    bit [31:0] step_quantities [3];
    bit [8:0] key;
    bit distinct;
    step_quantities = '{32'd100, 32'd90, 32'd60};
    $display("trades: remainders kept at every rank");

    // Draw eight distinct prices
    do begin
      distinct = 1;
      for (int r = 0; r < RANK_COUNT; r++) prices[r] = random.next();
      for (int r = 0; r < RANK_COUNT; r++) begin
        for (int k = r + 1; k < RANK_COUNT; k++) begin
          if (prices[r] == prices[k]) distinct = 0;
        end
      end
    end while (!distinct);

    // Plan books, prints of 30, then decreases of 10 and 30
    for (int step = 0; step < 3; step++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int side = 0; side < 2; side++) begin
          key = 9'(64 * part + 24 + side);
          levels.delete();
          for (int r = 0; r < RANK_COUNT; r++) begin
            levels.push_back(side ? ~prices[r] : prices[r]);
            levels.push_back(step_quantities[step]);
          end
          plan_levels(key, 1'(side), levels);
          if (step == 0) begin
            for (int r = 0; r < RANK_COUNT; r++) plan_print(key, 1'(side), side ? ~prices[r] : prices[r], 32'd30, 0);
          end
        end
      end
    end
    drain("remainders kept");
  endtask

  // Estimates through a record hold
  // The held image waits in stage 8 while another key of its side waits in stage 10 to write back. Its own
  // estimate of 10 after an ADD shows in its QUEUE event, where the other key's 500 would show as 90.
  task automatic run_estimates_through_record_hold();
    bit [8:0] held;
    bit [8:0] ahead;
    longint pairs [$];
    $display("trades: estimates through a record hold");

    // Set up both keys and four prints
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int side = 0; side < 2; side++) begin
        held = 9'(64 * part + 21);
        ahead = 9'(64 * part + 22);
        plan_levels(held, 1'(side), '{32'd5000 + 32'(part), 32'd10});
        plan_levels(held, 1'(side), '{32'd5000 + 32'(part), 32'd100});
        plan_levels(ahead, 1'(side), '{32'd7000 + 32'(part), 32'd500});
        for (int i = 0; i < 4; i++) plan_print(held, 1'(side), 32'd5000 + 32'(part), 32'd1, 0);
      end
    end
    drain("record hold setup");

    // Send each pair in consecutive slots of its partition
    for (int side = 0; side < 2; side++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        held = 9'(64 * part + 21);
        ahead = 9'(64 * part + 22);
        pairs.push_back(plan.images_planned);
        plan_levels(ahead, 1'(side), '{32'd7000 + 32'(part), 32'd510});
        plan_levels(held, 1'(side), '{32'd5000 + 32'(part), 32'd90});
      end
    end
    drain("record hold");
    foreach (pairs[i]) check_consecutive(pairs[i], 2);
  endtask

  // Fill one side of a partition with no image in flight
  task automatic run_full_side(int part, bit side);
    bit [8:0] key;
    $display("full side: partition %0d side %0d", part, side);
    if (model.held_records(part, side) != 0) fail("bench: full side started with records held");
    for (int k = 0; k < 4; k++) plan_image(shaper.full_book(9'(64 * part + k), side));
    drain("full side setup");
    for (int i = 0; i < RECORDS_PER_SIDE + 2; i++) begin
      key = 9'(64 * part + i % 4);
      plan_print(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'd2, 0);
    end
    drain("full side prints");
    if (model.partitions[part].drops != 2) fail($sformatf("full side: model counted %0d drops",
                                                          model.partitions[part].drops));
    expect_register("DROPS after a full side", REG_DROPS + 8'(part), 32'd2);
    for (int k = 0; k < 4; k++) begin
      key = 9'(64 * part + k);
      plan_image(shaper.edit(key, side));
    end
    drain("full side images");
    plan_print(9'(64 * part), side, 32'd77, 32'd1, 0);
    drain("print after full side");
    expect_register("DROPS after the images", REG_DROPS + 8'(part), 32'd2);
  endtask

  // Records of keys that get no further image, at a full side
  // Eight keys fill each side with 64 records and get no image after it. The first round's print finds the side full
  // and takes an entry from the records stored before the side's latest image, so every round's print is stored.
  task automatic run_full_side_records();
    bit [8:0] key;
    bit [31:0] levels [$];
    bit [31:0] no_levels [$];
    bit [31:0] price;
    longint freed_before;
    int failures_before;
    ready_mode = 0;

    // Fill every side through eight books
    $display("full side records: 64 records of eight keys on each side of every partition");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 8; k++) begin
          levels.delete();
          for (int r = 0; r < RANK_COUNT; r++) begin
            levels.push_back(32'(5000 + 100 * k + r));
            levels.push_back(32'd1000);
          end
          plan_levels(9'(64 * part + k), 1'(s), levels);
        end
      end
    end
    drain("full side records, books", 4000);
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < RANK_COUNT; r++) begin
        for (int part = 0; part < PARTITION_COUNT; part++) begin
          for (int s = 0; s < 2; s++) plan_print(9'(64 * part + k), 1'(s), 32'(5000 + 100 * k + r), 32'd1, 0);
        end
      end
    end
    drain("full side records, 64 prints", 4000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.fewest_records(part, 1'(s)) != RECORDS_PER_SIDE ||
            model.read_register(REG_DROPS + 8'(part)) != 0) begin
          fail($sformatf("bench: partition %0d side %0d holds %0d records with %0d drops after 64 prints", part, s,
                         model.fewest_records(part, 1'(s)), model.read_register(REG_DROPS + 8'(part))));
        end
      end
    end

    // Run the rounds of other keys
    $display("full side records: 100 rounds of keys that the eight never see again");
    freed_before = model.sides_freed;
    failures_before = failure_count;
    for (int n = 0; n < 100; n++) begin
      price = 32'(9000 + n);
      for (int step = 0; step < 5; step++) begin
        for (int part = 0; part < PARTITION_COUNT; part++) begin
          for (int s = 0; s < 2; s++) begin
            key = 9'(64 * part + 16 + n % 32);
            case (step)
              0: begin
                watch_also(key, 1'(s));
                plan_levels(key, 1'(s), '{price, 500});
              end
              1: plan_print(key, 1'(s), price, 32'd10, 0);
              2: plan_levels(key, 1'(s), '{price, 490});
              3: plan_levels(key, 1'(s), '{32'(20000 + n), 7});
              default: plan_levels(key, 1'(s), no_levels);
            endcase
          end
        end
      end
      drain($sformatf("full side records, round %0d", n), 2000);
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) begin
          key = 9'(64 * part + 16 + n % 32);
          expect_watched_of($sformatf("full side records, round %0d", n), key, 1'(s),
                            '{make_event(EVENT_NEW_LEVEL, key, 1'(s), 0, 500),
                              make_event(EVENT_EXECUTION, key, 1'(s), 0, 10),
                              make_event(EVENT_QUEUE, key, 1'(s), 0, 490),
                              make_event(EVENT_NEW_LEVEL, key, 1'(s), 0, 7),
                              make_event(EVENT_REMOVED_CANCEL, key, 1'(s), 0, 490),
                              make_event(EVENT_REMOVED_CANCEL, key, 1'(s), 0, 7)});
        end
      end
    end
    if (model.sides_freed < freed_before + 2 * PARTITION_COUNT) begin
      fail($sformatf("bench: the model freed records of %0d full sides, not every side",
                     model.sides_freed - freed_before));
    end

    // Read DROPS once for the 64 prints and the rounds, since nothing clears it between them
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      expect_register($sformatf("DROPS[%0d] after 64 prints and the rounds", part), REG_DROPS + 8'(part), 32'd0);
    end
    if (failure_count == failures_before) $display("full side records: 100 prints a side stored and attributed");
    else $display("full side records: rounds FAILED");

    full_side_drop_case();
    full_side_kept_case();

    // Read DROPS and the other registers after the kept case
    expect_all_registers();
  endtask

  // 65 prints of each side with no image of the side between them
  task automatic full_side_drop_case();
    bit [8:0] key;
    $display("full side records: 65 prints with no image between them, on every side");
    restart_core();
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 3), 1'(s), '{800, 100});
    end
    drain("full side drop, images", 2000);
    for (int i = 0; i <= RECORDS_PER_SIDE; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 48 + i % 8), 1'(s), 32'(3000 + i), 32'd1, 0);
      end
    end
    drain("full side drop, 65 prints", 4000);

    // Expect one drop on each side
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      if (model.read_register(REG_DROPS + 8'(part)) != 2) begin
        fail($sformatf("bench: the model counts %0d drops in partition %0d after 65 prints a side",
                       model.read_register(REG_DROPS + 8'(part)), part));
      end
      expect_register($sformatf("DROPS[%0d] after 65 prints a side with no image between", part),
                      REG_DROPS + 8'(part), 32'd2);
    end

    // Drop a print of the imaged key too
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 3), 1'(s), 32'd800, 32'd6, 0);
    end
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        watch_also(9'(64 * part + 3), 1'(s));
        plan_levels(9'(64 * part + 3), 1'(s), '{800, 94});
      end
    end
    drain("full side drop, images after the drop", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      key = 9'(64 * part + 3);
      for (int s = 0; s < 2; s++) begin
        expect_watched_of("full side drop, image after the drop", key, 1'(s),
                          '{make_event(EVENT_CANCEL, key, 1'(s), 0, 6), make_event(EVENT_QUEUE, key, 1'(s), 0, 94)});
      end
      expect_register($sformatf("DROPS[%0d] after the images", part), REG_DROPS + 8'(part), 32'd4);
    end
  endtask

  // Full sides holding records from before and after their latest image
  // Forty records of keys without images come before the image of the freeing key, and 24 of the held key after it.
  // The freeing key's print gives up the forty, and the held key's next image still finds its 24.
  task automatic full_side_kept_case();
    bit [8:0] held_key;
    bit [8:0] freeing_key;
    bit [8:0] freed_key;
    book_event_t wanted [$];
    $display("full side records: records from before and after the latest image, on every side");
    restart_core();
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 1), 1'(s), '{700, 100, 701, 100, 702, 100, 703, 100});
    end
    drain("full side kept, held keys' images", 2000);
    for (int i = 0; i < 40; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 32 + i % 8), 1'(s), 32'(3000 + i), 32'd1, 0);
      end
    end
    drain("full side kept, 40 prints a side", 4000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 2), 1'(s), '{800, 50});
    end
    drain("full side kept, freeing keys' images", 2000);
    for (int i = 0; i < 24; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 1), 1'(s), 32'(700 + i % 4), 32'd1, 0);
      end
    end
    drain("full side kept, 24 prints a side", 4000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.fewest_records(part, 1'(s)) != RECORDS_PER_SIDE) begin
          fail($sformatf("bench: partition %0d side %0d holds %0d records", part, s,
                         model.fewest_records(part, 1'(s))));
        end
      end
    end

    // Free the forty of each side with one print
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 2), 1'(s), 32'd800, 32'd5, 0);
    end
    drain("full side kept, prints at the full sides", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 25) begin
          fail($sformatf("bench: partition %0d side %0d holds %0d records after the print", part, s,
                         model.held_records(part, 1'(s))));
        end
      end
      expect_register($sformatf("DROPS[%0d] after the print at a full side", part), REG_DROPS + 8'(part), 32'd0);
    end

    // Attribute the later records and the prints
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        held_key = 9'(64 * part + 1);
        freeing_key = 9'(64 * part + 2);
        watch_also(held_key, 1'(s));
        watch_also(freeing_key, 1'(s));
        plan_levels(held_key, 1'(s), '{700, 96, 701, 96, 702, 96, 703, 96});
        plan_levels(freeing_key, 1'(s), '{800, 45});
      end
    end
    drain("full side kept, held and freeing keys lowered", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        held_key = 9'(64 * part + 1);
        freeing_key = 9'(64 * part + 2);
        wanted.delete();
        for (int r = 0; r < 4; r++) begin
          wanted.push_back(make_event(EVENT_EXECUTION, held_key, 1'(s), r, 4));
          wanted.push_back(make_event(EVENT_QUEUE, held_key, 1'(s), r, 96));
        end
        expect_watched_of("full side kept, records after the latest image", held_key, 1'(s), wanted);
        expect_watched_of("full side kept, the print at the full side", freeing_key, 1'(s),
                          '{make_event(EVENT_EXECUTION, freeing_key, 1'(s), 0, 5),
                            make_event(EVENT_QUEUE, freeing_key, 1'(s), 0, 45)});
      end
    end

    // Lower a freed key's levels
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 32), 1'(s), '{3000, 10, 3008, 10});
    end
    drain("full side kept, freed keys' images", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        watch_also(9'(64 * part + 32), 1'(s));
        plan_levels(9'(64 * part + 32), 1'(s), '{3000, 9, 3008, 8});
      end
    end
    drain("full side kept, freed keys lowered", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      freed_key = 9'(64 * part + 32);
      for (int s = 0; s < 2; s++) begin
        expect_watched_of("full side kept, records given up", freed_key, 1'(s),
                          '{make_event(EVENT_CANCEL, freed_key, 1'(s), 0, 1),
                            make_event(EVENT_QUEUE, freed_key, 1'(s), 0, 9),
                            make_event(EVENT_CANCEL, freed_key, 1'(s), 1, 2),
                            make_event(EVENT_QUEUE, freed_key, 1'(s), 1, 8)});
      end
    end
  endtask

  // Older records in one block of entries of a full side
  // Entries are taken lowest free first, so the first records of eight cycling keys fill every entry but one block,
  // which keys without images hold. The cycling keys' images free their records, and their next prints refill those
  // entries after the side's latest image. The print at the full side must give up the block and take an entry of
  // it, so that every record stored after the image is still attributed. The cases hold the block in entries 48 to
  // 63, 40 to 47 and 36 to 43, and none has an older record below its block. The last block starts in the middle of
  // a group of eight entries, below which entry 35 holds a later record.
  task automatic run_older_entries();
    ready_mode = 0;
    older_entries_case(6, 1'b0, 48, 16);
    older_entries_case(6, 1'b1, 40, 8);
    older_entries_case(4, 1'b0, 36, 8);
  endtask

  task automatic older_entries_case(int part, bit side, int first_older, int older_count);
    int levels_per_key;
    int cycling;
    int failures_before;
    bit [8:0] key;
    bit [8:0] idle_key;
    bit [31:0] levels [$];
    bit [31:0] quantity;
    book_event_t wanted [$];
    levels_per_key = (RECORDS_PER_SIDE - older_count) / 8;
    $display("older entries: partition %0d side %0d, older records in entries %0d to %0d", part, side, first_older,
             first_older + older_count - 1);
    failures_before = failure_count;
    restart_core();

    // Show the first books of the eight cycling keys
    for (int k = 0; k < 8; k++) begin
      levels.delete();
      for (int r = 0; r < levels_per_key; r++) begin
        levels.push_back(32'(10000 + 100 * k + r));
        levels.push_back(32'd1000);
      end
      plan_levels(9'(64 * part + 8 + k), side, levels);
    end
    drain("older entries, first books", 2000);

    // Fill the side in entry order, the block with keys that get no image
    cycling = 0;
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      if (i >= first_older && i < first_older + older_count) begin
        plan_print(9'(64 * part + 40 + (i - first_older) % 8), side, 32'(30000 + i), 32'd1, 0);
      end else begin
        plan_print(9'(64 * part + 8 + cycling % 8), side, 32'(10000 + 100 * (cycling % 8) + cycling / 8), 32'd1, 0);
        cycling++;
      end
    end
    drain("older entries, 64 first records", 2000);

    // Free the cycling keys' records with images that move every level
    for (int k = 0; k < 8; k++) begin
      levels.delete();
      for (int r = 0; r < levels_per_key; r++) begin
        levels.push_back(32'(20000 + 100 * k + r));
        levels.push_back(32'd1000);
      end
      plan_levels(9'(64 * part + 8 + k), side, levels);
    end
    drain("older entries, freeing images", 2000);
    if (model.fewest_records(part, side) != older_count || model.fewest_before_image(part, side) != older_count) begin
      fail($sformatf("bench: the model holds %0d records, %0d before the latest image, after the freeing images",
                     model.fewest_records(part, side), model.fewest_before_image(part, side)));
    end

    // Refill the freed entries after the side's latest image
    for (int j = 0; j < RECORDS_PER_SIDE - older_count; j++) begin
      plan_print(9'(64 * part + 8 + j % 8), side, 32'(20000 + 100 * (j % 8) + j / 8), 32'd2, 0);
    end
    drain("older entries, later records", 2000);
    if (model.fewest_records(part, side) != RECORDS_PER_SIDE) begin
      fail($sformatf("bench: the model holds %0d records before the print at the full side",
                     model.fewest_records(part, side)));
    end

    // Send a print at the full side
    plan_print(9'(64 * part + 9), side, 32'd20100, 32'd3, 0);
    drain("older entries, print at the full side", 2000);
    if (model.held_records(part, side) != RECORDS_PER_SIDE - older_count + 1) begin
      fail($sformatf("bench: the model holds %0d records after the print at the full side",
                     model.held_records(part, side)));
    end
    expect_register("DROPS after the print at a full side", REG_DROPS + 8'(part), 32'd0);

    // Lower every level of the cycling keys by the records it holds
    for (int k = 0; k < 8; k++) begin
      key = 9'(64 * part + 8 + k);
      levels.delete();
      wanted.delete();
      for (int r = 0; r < levels_per_key; r++) begin
        quantity = (k == 1 && r == 0) ? 32'd5 : 32'd2;
        levels.push_back(32'(20000 + 100 * k + r));
        levels.push_back(32'd1000 - quantity);
        wanted.push_back(make_event(EVENT_EXECUTION, key, side, r, quantity));
        wanted.push_back(make_event(EVENT_QUEUE, key, side, r, 1000 - quantity));
      end
      watch_key(key, side);
      plan_levels(key, side, levels);
      drain($sformatf("older entries, key %0d lowered", key), 2000);
      expect_watched($sformatf("older entries, records of key %0d stored after the latest image", key), wanted);
    end

    // Lower the levels of a key whose older records were given up, one of them at a record's price
    idle_key = 9'(64 * part + 40);
    plan_levels(idle_key, side, '{32'(30000 + first_older), 10, 32'(30008 + first_older), 10});
    drain("older entries, idle key's image", 2000);
    watch_key(idle_key, side);
    plan_levels(idle_key, side, '{32'(30000 + first_older), 9, 32'(30008 + first_older), 9});
    drain("older entries, idle key lowered", 2000);
    wanted.delete();
    for (int r = 0; r < 2; r++) begin
      wanted.push_back(make_event(EVENT_CANCEL, idle_key, side, r, 1));
      wanted.push_back(make_event(EVENT_QUEUE, idle_key, side, r, 9));
    end
    expect_watched("older entries, records given up", wanted);
    expect_register("DROPS after the older entries", REG_DROPS + 8'(part), 32'd0);
    if (failure_count == failures_before) $display("older entries: every later record attributed");
    else $display("older entries: FAILED");
  endtask

  // A full side and an image of the other side of its partition
  // Every record of the full side is stored after the side's own latest image, and an image of the other side
  // follows them. That image marks nothing of the full side, so the next print there is dropped and counted, and
  // the 64 records are still attributed. Each case fills the same side of every partition, since an image of the
  // other side would mark that side's own records if both were full.
  task automatic run_other_side_image();
    ready_mode = 0;
    other_side_image_case(1'b0);
    other_side_image_case(1'b1);
  endtask

  task automatic other_side_image_case(bit side);
    bit [8:0] key;
    bit [31:0] levels [$];
    bit [31:0] quantity;
    book_event_t wanted [$];
    int failures_before;
    $display("other side image: side %0d full in every partition, an image of side %0d after its records", side,
             !side);
    failures_before = failure_count;
    restart_core();

    // Show eight books, then fill the side with a record at each level
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int k = 0; k < 8; k++) begin
        levels.delete();
        for (int r = 0; r < RANK_COUNT; r++) begin
          levels.push_back(32'(40000 + 100 * k + r));
          levels.push_back(32'd1000);
        end
        plan_levels(9'(64 * part + 16 + k), side, levels);
      end
    end
    drain("other side image, books", 2000);
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        plan_print(9'(64 * part + 16 + i % 8), side, 32'(40000 + 100 * (i % 8) + i / 8), 32'd1, 0);
      end
    end
    drain("other side image, 64 records a partition", 2000);

    // Show an image of the other side, then print at the full side
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      plan_levels(9'(64 * part + 16), !side, '{32'd45000, 300, 32'd45001, 300});
    end
    drain("other side image, images of the other side", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      if (model.fewest_records(part, side) != RECORDS_PER_SIDE || model.fewest_before_image(part, side) != 0) begin
        fail($sformatf("bench: partition %0d holds %0d records, %0d before the latest image, at the full side", part,
                       model.fewest_records(part, side), model.fewest_before_image(part, side)));
      end
      plan_print(9'(64 * part + 16), side, 32'd40000, 32'd5, 0);
    end
    drain("other side image, prints at the full sides", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      if (model.read_register(REG_DROPS + 8'(part)) != 1) begin
        fail($sformatf("bench: the model counts %0d drops in partition %0d", model.read_register(REG_DROPS + 8'(part)),
                       part));
      end
      expect_register($sformatf("DROPS[%0d] after a print at a side full since its latest image", part),
                      REG_DROPS + 8'(part), 32'd1);
    end

    // Lower every level by one, and the dropped print's level by six
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        key = 9'(64 * part + 16 + k);
        levels.delete();
        for (int r = 0; r < RANK_COUNT; r++) begin
          quantity = (k == 0 && r == 0) ? 32'd6 : 32'd1;
          levels.push_back(32'(40000 + 100 * k + r));
          levels.push_back(32'd1000 - quantity);
        end
        watch_also(key, side);
        plan_levels(key, side, levels);
      end
      drain($sformatf("other side image, key %0d of each partition lowered", 16 + k), 2000);
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        key = 9'(64 * part + 16 + k);
        wanted.delete();
        for (int r = 0; r < RANK_COUNT; r++) begin
          quantity = (k == 0 && r == 0) ? 32'd6 : 32'd1;
          wanted.push_back(make_event(EVENT_EXECUTION, key, side, r, 1));
          if (quantity > 1) wanted.push_back(make_event(EVENT_CANCEL, key, side, r, quantity - 1));
          wanted.push_back(make_event(EVENT_QUEUE, key, side, r, 1000 - quantity));
        end
        expect_watched_of("other side image, records", key, side, wanted);
      end
    end
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      expect_register($sformatf("DROPS[%0d] after the images", part), REG_DROPS + 8'(part), 32'd1);
    end
    if (failure_count == failures_before) begin
      $display("other side image: a print dropped in every partition, 64 records a partition attributed");
    end else begin
      $display("other side image: FAILED");
    end
  endtask

  // Every side of every partition full, then a print after an image of the side
  // Each side takes 64 records of keys that never get an image, and then one image of another key. The print of
  // that key which follows finds the side full and must give up the 64, so it is stored and attributed, no print is
  // dropped, and a freed key's later decrease finds no record.
  task automatic run_every_full_side();
    bit [8:0] key;
    longint freed_before;
    int failures_before;
    ready_mode = 0;
    failures_before = failure_count;
    freed_before = model.sides_freed;

    // Fill all sixteen sides
    $display("every full side: 64 records of keys without images on each side of every partition");
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 48 + i % 8), 1'(s), 32'(3000 + i), 32'd1, 0);
      end
    end
    drain("every full side, 64 records a side", 4000);

    // Show an image on each side
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 3), 1'(s), '{800, 100});
    end
    drain("every full side, images", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.fewest_records(part, 1'(s)) != RECORDS_PER_SIDE ||
            model.fewest_before_image(part, 1'(s)) != RECORDS_PER_SIDE) begin
          fail($sformatf("bench: partition %0d side %0d holds %0d records, %0d before the latest image", part, s,
                         model.fewest_records(part, 1'(s)), model.fewest_before_image(part, 1'(s))));
        end
      end
    end

    // Print at each full side
    $display("every full side: one print at each full side");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 3), 1'(s), 32'd800, 32'd4, 0);
    end
    drain("every full side, prints at the full sides", 2000);
    if (model.sides_freed != freed_before + 2 * PARTITION_COUNT) begin
      fail($sformatf("bench: the model freed %0d full sides", model.sides_freed - freed_before));
    end

    // Attribute the prints, lower freed keys
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        key = 9'(64 * part + 48);
        plan_levels(9'(64 * part + 3), 1'(s), '{800, 96});
        plan_levels(key, 1'(s), '{3000, 10, 3008, 10});
        plan_levels(key, 1'(s), '{3000, 9, 3008, 8});
      end
    end
    drain("every full side, prints attributed and freed keys lowered", 4000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      expect_register($sformatf("DROPS[%0d] after prints at full sides", part), REG_DROPS + 8'(part), 32'd0);
    end
    if (failure_count == failures_before) $display("every full side: 16 prints stored and attributed, none dropped");
    else $display("every full side: FAILED");
  endtask

  // A kept record in entry 48 of each side, and a print stored after it
  // Forty-eight records of keys without images take entries 0 to 47, so the key's own record takes entry 48. The
  // key's next image keeps it, and a print of another key is stored on the side before the image after that, which
  // takes part of the record's quantity and frees it. A fourth image then finds no record at the price.
  task automatic run_kept_record_age();
    bit [8:0] key;
    int failures_before;
    ready_mode = 0;
    failures_before = failure_count;
    $display("kept record age: a record in entry 48 of each side of every partition");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 26), 1'(s), '{700, 100});
    end
    drain("kept record age, first images", 2000);

    // Fill entries 0 to 47
    for (int i = 0; i < 48; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 56 + i % 8), 1'(s), 32'(3000 + i), 32'd1, 0);
      end
    end

    // Store the key's record in entry 48
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 26), 1'(s), 32'd700, 32'd10, 0);
    end
    drain("kept record age, 49 records a side", 4000);

    // Keep the record
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 26), 1'(s), '{700, 120});
    end
    drain("kept record age, record kept", 2000);

    // Store a print of another key
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 27), 1'(s), 32'd900, 32'd1, 0);
    end
    drain("kept record age, print of another key", 2000);

    // Free the record, then lower again
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        key = 9'(64 * part + 26);
        plan_levels(key, 1'(s), '{700, 116});
        plan_levels(key, 1'(s), '{700, 111});
      end
    end
    drain("kept record age, record taken and freed", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 49) begin
          fail($sformatf("bench: partition %0d side %0d holds %0d records", part, s, model.held_records(part, 1'(s))));
        end
      end
    end
    if (failure_count == failures_before) $display("kept record age: every kept record freed by its second image");
    else $display("kept record age: FAILED");
  endtask

  // Records read while the pipeline is held
  // In each partition three images that replace a whole book go just ahead of the key's image, so the pipeline holds
  // while their events leave, and the key's image starts its search in stage 5 during a hold. Its records at four
  // prices are then read and queued before the first of them is attributed.
  task automatic run_held_record_reads();
    bit [31:0] levels [$];
    int failures_before;
    ready_mode = 0;
    failures_before = failure_count;
    $display("held record reads: four records of one key behind three full books, on each side of every partition");

    // Show the books
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        levels.delete();
        for (int r = 0; r < RANK_COUNT; r++) begin
          levels.push_back(32'(800 - r));
          levels.push_back(32'd500);
        end
        plan_levels(9'(64 * part + 30), 1'(s), levels);
        for (int f = 0; f < 3; f++) begin
          levels.delete();
          for (int r = 0; r < RANK_COUNT; r++) begin
            levels.push_back(32'(10000 + 100 * f + r));
            levels.push_back(32'd200);
          end
          plan_levels(9'(64 * part + 31 + f), 1'(s), levels);
        end
      end
    end
    drain("held record reads, books", 2000);

    // Store four records a side
    for (int r = 0; r < 4; r++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 30), 1'(s), 32'(800 - r), 32'(3 + 2 * r), 0);
      end
    end
    drain("held record reads, prints", 2000);

    // Queue the images back to back
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        for (int f = 0; f < 3; f++) begin
          levels.delete();
          for (int r = 0; r < RANK_COUNT; r++) begin
            levels.push_back(32'(20000 + 100 * f + r));
            levels.push_back(32'd200);
          end
          plan_levels(9'(64 * part + 31 + f), 1'(s), levels);
        end
        levels.delete();
        for (int r = 0; r < RANK_COUNT; r++) begin
          levels.push_back(32'(800 - r));
          levels.push_back(r < 4 ? 32'd480 : 32'd500);
        end
        plan_levels(9'(64 * part + 30), 1'(s), levels);
      end
    end
    drain("held record reads, images", 4000);
    if (failure_count == failures_before) $display("held record reads: every record attributed at its own price");
    else $display("held record reads: FAILED");
  endtask

  // Maximum-event images back to back under long backpressure
  task automatic run_backpressure();
    bit [8:0] key;
    bit side;
    depth_image image;
    bit [31:0] fresh;
    ready_mode = 2;
    $display("backpressure: filling four books in partition 3");
    for (int k = 0; k < 4; k++) plan_image(shaper.full_book(9'(192 + k), 1'(k / 2)));
    drain("backpressure fill", 40000);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        key = 9'(192 + k);
        side = 1'(k / 2);
        image = shaper.current(key, side).copy();
        if ((round + k) % 2 == 0) begin
          for (int r = 0; r < RANK_COUNT; r++) begin
            if (image.quantity[r] < 40) image.quantity[r] = 40;
          end
          plan_image(image);
          shaper.remember(image);
          for (int r = 0; r < RANK_COUNT; r++) begin
            plan_print(key, side, image.price[r], 32'd5, 1);
            image.quantity[r] -= 32'd20;
          end
        end else begin
          for (int r = 0; r < RANK_COUNT; r++) plan_print(key, side, image.price[r], image.quantity[r] / 2, 1);
          for (int r = 0; r < RANK_COUNT; r++) begin
            fresh = shaper.next_fresh_price(image);
            image.set_level(r, fresh, 32'(random.between(100, 900)));
          end
        end
        shaper.remember(image);
        plan_image(image);
      end
    end
    $display("backpressure: %0d images planned", plan.images_planned);
    drain("backpressure", 150000);

    // Random images with several records each, under short stalls
    $display("backpressure: random images under short stalls");
    ready_mode = 1;
    ready_percent = 25;
    plan_random_traffic(150, 8'b0000_1000, 3, 75, 40, 0);
    drain("backpressure random", 60000);
    ready_mode = 0;
  endtask

  // Register ring: registers, enables, counters, other nodes and odd runs
  task automatic run_registers();
    bit [31:0] value;
    bit [1:0] op;
    bit seen;
    ring_result_t result;
    longint images_then;
    longint second_start;
    longint start;
    bit [7:0] bytes [$];
    int counted;
    bit [7:0] unmapped [7];
    unmapped = '{8'h03, 8'h05, 8'h0F, 8'h17, 8'h20, 8'h7F, 8'hFF};
    $display("registers: reset values");
    expect_all_registers();

    // Read-only and unmapped addresses
    $display("registers: read-only and unmapped addresses");
    write_register(REG_ID, 32'h0);
    write_register(REG_SEQUENCE, 32'hFFFF);
    write_register(8'h05, 32'hFFFF_FFFF);
    write_register(8'h20, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_register($sformatf("unmapped %h", unmapped[i]), unmapped[i], 32'd0);
    expect_all_registers();

    // Disabled partitions drop events and keep their books
    $display("registers: ENABLE");
    write_register(REG_ENABLE, 32'hFFFF_FF0F);
    expect_register("ENABLE", REG_ENABLE, 32'h0000_000F);
    model.write_register(REG_ENABLE, 32'h0000_000F);
    for (int part = 0; part < PARTITION_COUNT; part++) plan_image(shaper.full_book(9'(64 * part + 9), 1'b1));
    plan_random_traffic(60, 8'h3F, 3, 30, 20, 2);
    drain("partitions 4 to 7 disabled");
    for (int part = 4; part < PARTITION_COUNT; part++) begin
      if (scoreboard.partition_events[part] != 0) fail($sformatf("disabled partition %0d sent events", part));
    end
    expect_all_registers();
    write_register(REG_ENABLE, 32'h0000_00FF);
    expect_register("ENABLE", REG_ENABLE, 32'h0000_00FF);
    model.write_register(REG_ENABLE, 32'h0000_00FF);
    for (int part = 0; part < PARTITION_COUNT; part++) plan_image(shaper.shift_in(9'(64 * part + 9), 1'b1));
    drain("partitions enabled again");
    expect_all_registers();

    // Counters clear on write, each alone
    $display("registers: counters clear on write");
    run_full_side(6, 1);
    write_register(REG_IMAGES + 8'd2, 32'h1234_5678);
    model.write_register(REG_IMAGES + 8'd2, 32'd0);
    write_register(REG_DROPS + 8'd6, 32'h0);
    model.write_register(REG_DROPS + 8'd6, 32'd0);
    expect_all_registers();

    // Clear while the partition counts
    $display("registers: clear while images are counted");
    for (int trial = 0; trial < 3; trial++) begin
      for (int i = 0; i < 90; i++) plan_image(shaper.shift_in(9'(64 * 5 + 9), 1'b1), 1);
      wait_ring_cycles(2 + trial);
      images_then = images_done;
      write_register(REG_IMAGES + 8'd5, 32'd0);
      drain("clear while counting");
      read_register(REG_IMAGES + 8'd5, value, op, seen);
      counted = int'(images_done - images_then);
      if (!seen || op != 2'd2) fail("IMAGES[5] read refused after a clear");
      else if (value > 32'(counted)) fail($sformatf("IMAGES[5] reads %0d after a clear, but only %0d images came after it",
                                                   value, counted));
      else $display("registers: IMAGES[5] reads %0d, %0d images accepted from the clear frame on", value, counted);
      model.partitions[5].images = value;
    end
    write_register(REG_IMAGES + 8'd5, 32'd0);
    model.write_register(REG_IMAGES + 8'd5, 32'd0);
    expect_all_registers();

    // Frames for other nodes and response frames pass unchanged
    $display("registers: frames for other nodes");
    ring_frame(2'd0, NODE_ID ^ 6'd1, REG_ENABLE, 32'h0, result, seen);
    ring_frame(2'd1, NODE_ID ^ 6'd32, REG_ID, 32'hA5A5_A5A5, result, seen);
    ring_frame(2'd2, NODE_ID, REG_ENABLE, 32'h0, result, seen);
    ring_frame(2'd3, NODE_ID, REG_IMAGES, 32'h0, result, seen);
    expect_all_registers();

    // Short runs and long runs
    $display("registers: short and long runs");
    for (int length = 1; length < 6; length++) begin
      bytes.delete();
      for (int i = 0; i < length; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID, REG_ENABLE, 32'h0, i));
      while (ring_cycle < ring_next_free) @(negedge ring_clk);
      ring_send(bytes, start);
      ring_next_free = start + 6 + RING_GAP;
    end
    expect_register("ENABLE after short runs", REG_ENABLE, 32'h0000_00FF);
    bytes.delete();
    for (int i = 0; i < 5; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ID, 32'h0, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    ring_send(bytes, start);
    ring_next_free = start + 6 + RING_GAP;
    expect_register("ID after a five-byte read run", REG_ID, DESIGN_ID);
    bytes.delete();
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ID, 32'h0, i));
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID, REG_ENABLE, 32'h0, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    ring_send(bytes, start);
    ring_next_free = start + 12 + RING_GAP;
    while (ring_cycle < start + 20) @(negedge ring_clk);
    check_result(start, 2'd2, DESIGN_ID, "read at the head of a long run");
    expect_register("ENABLE after a long run", REG_ENABLE, 32'h0000_00FF);

    // Back-to-back frames for this node
    $display("registers: back-to-back frames");
    bytes.delete();
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID, REG_ENABLE, 32'h0000_007F, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    ring_send(bytes, start);
    bytes.delete();
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ID, 32'h0, i));
    ring_send(bytes, second_start);
    ring_next_free = second_start + 6 + RING_GAP;
    while (ring_cycle < second_start + 14) @(negedge ring_clk);
    check_result(start, 2'd0, 32'h0000_007F, "first of two back-to-back frames");
    check_either(second_start, DESIGN_ID, "second of two back-to-back frames");
    expect_register("ENABLE after back-to-back frames", REG_ENABLE, 32'h0000_007F);
    write_register(REG_ENABLE, 32'h0000_00FF);
    expect_all_registers();
  endtask

  // Find the result of the frame that started at a ring cycle
  function automatic bit find_result(longint start, output ring_result_t result);
    foreach (ring_results[i]) begin
      if (ring_results[i].start == start) begin
        result = ring_results[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_result(longint start, bit [1:0] op, bit [31:0] value, string what);
    ring_result_t result;
    bit [31:0] left_value;
    if (!find_result(start, result)) begin
      fail($sformatf("%s: frame not seen on ring_out", what));
      return;
    end
    left_value = {result.left[5], result.left[4], result.left[3], result.left[2]};
    if (result.left[0][7:6] != op) fail($sformatf("%s: operation %0d, expected %0d", what, result.left[0][7:6], op));
    else if (left_value != value) fail($sformatf("%s: data %h, expected %h", what, left_value, value));
  endfunction

  // A read that may be refused, but reads right when it is not
  function automatic void check_either(longint start, bit [31:0] value, string what);
    ring_result_t result;
    if (!find_result(start, result)) fail($sformatf("%s: frame not seen on ring_out", what));
    else if (result.left[0][7:6] == 2'd2) check_result(start, 2'd2, value, what);
    else $display("note: %s refused", what);
  endfunction

  // Core reset alone in mid-traffic, then the first accesses after it
  task automatic run_core_reset();
    bit [31:0] value;
    bit [1:0] op;
    bit seen;
    ring_result_t result;
    longint start;
    int lengths [3];
    lengths = '{4, 4, 11};
    ready_mode = 1;
    ready_percent = 75;
    for (int trial = 0; trial < 3; trial++) begin
      $display("core reset: trial %0d, %0d cycles", trial, lengths[trial]);
      plan_random_traffic(200, 8'hFF, 4, 40, 15, 1);
      wait_cycles(random.between(40, 160));
      pulse_core_reset(lengths[trial]);
      shaper.forget();
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        plan_print(9'(64 * part + 1), 1'b0, 32'd50, 32'd3, 1);
      end
      drain($sformatf("core reset trial %0d", trial), 40000);
      if (image_accept_cycle[image_accept_cycle.size() - 1] < core_reset_rise) fail("no image after the core reset");
      expect_all_registers();
    end

    // First cycle after the reset: an image and a print wait at the ports
    $display("core reset: image and print waiting through the reset");
    plan_random_traffic(20, 8'hFF, 2, 0, 0, 0);
    drain("before a waiting pair");
    core_reset_with_waiting_pair(9'd33);
    drain("waiting pair", 4000);
    if (image_accept_cycle[images_accepted - 1] > core_reset_rise + 17) fail("waiting image not taken in time");
    if (image_accept_cycle[images_accepted - 1] <= core_reset_rise) fail("waiting image taken in reset");

    // Frames for this node are refused during a long core reset
    $display("core reset: frames during a long reset");
    wait_ring_cycles(2);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_low = 1;
    core_reset_fall = cycle;
    core_flushed = 0;
    wait_ring_cycles(8);
    ring_frame(2'd1, NODE_ID, REG_ID, 32'h1122_3344, result, seen);
    if (!seen) fail("frame during core reset not seen");
    else check_result(result.start, 2'd3, 32'h1122_3344, "read during core reset");
    ring_frame(2'd0, NODE_ID, REG_ENABLE, 32'h0000_0003, result, seen);
    if (!seen) fail("frame during core reset not seen");
    else check_result(result.start, 2'd3, 32'h0000_0003, "write during core reset");
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_reset_rise = cycle;
    awaiting_ready = 1;
    wait_cycles(40);
    expect_all_registers();

    test_mode_resets();

    // A started write completes across a core reset
    $display("core reset: started write across a reset");
    for (int offset = 0; offset < 6; offset++) begin
      start_write_with_core_reset(32'h0000_003F, 5 + offset * 3, 60);
    end
    expect_all_registers();
  endtask

  // Test mode takes both resets straight from their ports, without the synchronizers
  task automatic test_mode_resets();
    bit [7:0] bytes [$];
    longint start;
    $display("core reset: resets in test mode");
    plan_random_traffic(30, 8'hFF, 2, 20, 0, 0);
    wait_cycles(20);
    test_mode = 1'b1;

    // Core reset acts within two edges
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_low = 1;
    core_reset_fall = cycle;
    core_flushed = 0;
    wait_cycles(2);
    if (img_ready !== 1'b0 || trd_ready !== 1'b0 || evt_valid !== 1'b0) begin
      fail("test mode: core reset not acting two edges after rst_n fell");
    end
    wait_cycles(2);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_reset_rise = cycle;
    awaiting_ready = 1;
    shaper.forget();
    drain("test mode core reset", 8000);

    // Ring reset clears the delay line within two edges
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID ^ 6'd9, REG_ENABLE, 32'h0, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    ring_send(bytes, start);
    while (ring_cycle < start + 8) @(negedge ring_clk);
    ring_reset_low = 1;
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    wait_ring_cycles(2);
    if (ring_out_valid !== 1'b0) fail("test mode: ring reset not acting two edges after ring_rst_n fell");
    wait_ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_reset_low = 0;
    ring_reset_rise = ring_cycle;
    ring_ignore_runs_before = ring_cycle + 4;
    ring_next_free = ring_cycle + 4;
    wait_ring_cycles(4);
    test_mode = 1'b0;
    wait_ring_cycles(4);
    expect_all_registers();
  endtask

  // Send a read and drop the core reset a number of core cycles after its fourth byte
  task automatic start_read_with_core_reset(int offset);
    bit [7:0] bytes [$];
    longint start;
    ring_result_t result;
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ID, 32'hC3C3_3C3C, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    fork
      ring_send(bytes, start);
      begin
        wait_ring_cycles(4);
        wait_cycles(offset);
        pulse_core_reset(4);
      end
    join
    ring_next_free = start + 6 + RING_GAP;
    while (ring_cycle < start + 14) @(negedge ring_clk);
    if (!find_result(start, result)) begin
      fail("read across a core reset not seen on ring_out");
    end else begin
      $display("core reset at read offset %0d: operation %0d", offset, result.left[0][7:6]);
      if (result.left[0][7:6] == 2'd2) check_result(start, 2'd2, DESIGN_ID, "read across a core reset");
    end
    while (awaiting_ready) @(negedge clk);
    expect_register("ID after a read across a core reset", REG_ID, DESIGN_ID);
  endtask

  // Send a write and drop the core reset a number of core cycles after its last byte
  task automatic start_write_with_core_reset(bit [31:0] value, int offset, int length);
    bit [7:0] bytes [$];
    longint start;
    ring_result_t result;
    bit [31:0] readback;
    bit [1:0] op;
    bit seen;
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID, REG_ENABLE, value, i));
    while (ring_cycle < ring_next_free) @(negedge ring_clk);
    fork
      ring_send(bytes, start);
      begin
        wait_ring_cycles(5);
        wait_cycles(offset);
        pulse_core_reset(length);
      end
    join
    ring_next_free = start + 6 + RING_GAP;
    while (ring_cycle < start + 14) @(negedge ring_clk);
    wait (awaiting_ready == 0);
    wait_ring_cycles(4);
    read_register(REG_ENABLE, readback, op, seen);
    if (!find_result(start, result)) begin
      fail("write across a core reset not seen on ring_out");
    end else if (!seen || op != 2'd2) begin
      fail("read after a core reset refused");
    end else if (result.left[0][7:6] == 2'd3 && readback != 32'hFF) begin
      fail($sformatf("refused write across a core reset changed ENABLE to %h", readback));
    end else if (result.left[0][7:6] == 2'd0 && readback != value && readback != 32'hFF) begin
      fail($sformatf("started write across a core reset left ENABLE at %h", readback));
    end else begin
      $display("core reset at write offset %0d: operation %0d, ENABLE %h", offset, result.left[0][7:6], readback);
    end
    model.write_register(REG_ENABLE, readback);
    write_register(REG_ENABLE, 32'hFF);
    model.write_register(REG_ENABLE, 32'hFF);
    expect_register("ENABLE after the next write", REG_ENABLE, 32'hFF);
  endtask

  // Ring traffic that keeps reading ID and writing bits of unused partitions
  bit ring_traffic_on = 0;
  bit ring_traffic_busy = 0;
  int ring_frames_refused = 0;

  task automatic ring_traffic();
    ring_result_t result;
    bit seen;
    int pick;
    ring_traffic_busy = 1;
    while (ring_traffic_on) begin
      pick = random.below(3);
      if (pick == 0) ring_frame(2'd1, NODE_ID, REG_ID, 32'h0, result, seen);
      else if (pick == 1) ring_frame(2'd0, NODE_ID, REG_ENABLE, {24'd0, 4'(random.next()), 4'hF}, result, seen);
      else ring_frame(2'd1, NODE_ID ^ 6'd5, REG_ENABLE, 32'h0, result, seen);
      if (seen && pick == 0 && result.left[0][7:6] == 2'd2 &&
          {result.left[5], result.left[4], result.left[3], result.left[2]} != DESIGN_ID) begin
        fail("ID read wrong under ring traffic");
      end
      if (seen && result.left[0][7:6] == 2'd3) ring_frames_refused++;
      wait_ring_cycles(random.below(4));
    end
    ring_traffic_busy = 0;
  endtask

  task automatic start_ring_traffic();
    ring_traffic_on = 1;
    ring_traffic_busy = 1;
    fork
      ring_traffic();
    join_none
  endtask

  task automatic stop_ring_traffic();
    ring_traffic_on = 0;
    wait (ring_traffic_busy == 0);
  endtask

  // Hold an image and a print at the ports through a core reset of minimum length
  task automatic core_reset_with_waiting_pair(bit [8:0] instrument);
    fork
      pulse_core_reset(4);
    join_none
    wait (core_reset_low == 1);
    wait (cycle >= core_reset_fall + 4);
    shaper.forget();
    plan.add_pair(level_data(instrument, 1'b0, '{10, 1, 9, 2}), pack_print(instrument, 1'b0, 10, 1));
    wait (core_reset_low == 0);
  endtask

  // Ring reset alone in mid-traffic
  task automatic run_ring_reset();
    int lengths [3];
    lengths = '{4, 4, 9};
    ready_mode = 1;
    ready_percent = 85;
    for (int trial = 0; trial < 3; trial++) begin
      $display("ring reset: trial %0d, %0d ring cycles", trial, lengths[trial]);
      plan_random_traffic(220, 8'h0F, 4, 30, 10, 2);
      start_ring_traffic();
      wait_ring_cycles(random.between(10, 60));
      pulse_ring_reset(lengths[trial]);
      wait_ring_cycles(random.between(20, 60));
      stop_ring_traffic();

      // Minimum length, with a frame in the first cycle after it
      pulse_ring_reset(4);
      first_frame_after_ring_reset();
      drain($sformatf("ring reset trial %0d", trial), 40000);
      write_register(REG_ENABLE, 32'hFF);
      expect_all_registers();
    end
    $display("ring reset: %0d frames refused under traffic", ring_frames_refused);
  endtask

  // The frame that starts in the first cycle after the ring reset ends is performed
  task automatic first_frame_after_ring_reset();
    bit [7:0] bytes [$];
    longint start;
    while (ring_cycle < ring_reset_rise + 2) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ID, 32'h0, i));
    ring_send(bytes, start);
    ring_next_free = start + 6 + RING_GAP;
    if (start != ring_reset_rise + 4) fail($sformatf("bench: first frame started at %0d, rise at %0d", start,
                                                    ring_reset_rise));
    while (ring_cycle < start + 14) @(negedge ring_clk);
    check_result(start, 2'd2, DESIGN_ID, "first frame after the ring reset");
  endtask

  // Both resets together at their minimum lengths
  task automatic run_both_resets();
    ready_mode = 1;
    ready_percent = 80;
    for (int trial = 0; trial < 4; trial++) begin
      $display("both resets: trial %0d", trial);
      plan_random_traffic(150, 8'h0F, 4, 30, 10, 1);
      start_ring_traffic();
      wait_cycles(random.between(30, 300));
      if (trial == 3) begin
        fork
          pulse_core_reset(4);
        join_none
        wait_ring_cycles(2);
        pulse_ring_reset(4);
      end else begin
        fork
          pulse_core_reset(4);
          pulse_ring_reset(4);
        join
      end
      shaper.forget();
      wait_ring_cycles(random.between(20, 60));
      stop_ring_traffic();

      // Both again with accesses waiting at every port
      fork
        core_reset_with_waiting_pair(9'(64 * trial + 40));
        pulse_ring_reset(4);
      join
      first_frame_after_ring_reset();
      drain($sformatf("both resets trial %0d", trial), 40000);
      write_register(REG_ENABLE, 32'hFF);
      expect_all_registers();
    end
  endtask

  // Ring reset swept over the cycles of a write's transfer to the core
  task automatic run_ring_reset_sweep();
    bit [7:0] bytes [$];
    longint start;
    bit [31:0] value;
    bit [31:0] readback;
    bit [31:0] prior;
    bit [1:0] op;
    bit seen;
    ready_mode = 1;
    ready_percent = 90;
    plan_random_traffic(400, 8'h0F, 4, 30, 10, 6);
    prior = 32'hFF;
    for (int offset = 0; offset < 22; offset++) begin
      value = {24'd0, 4'(offset % 15), 4'hF};
      bytes.delete();
      for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd0, NODE_ID, REG_ENABLE, value, i));
      while (ring_cycle < ring_next_free) @(negedge ring_clk);
      fork
        ring_send(bytes, start);
        begin
          wait_ring_cycles(offset);
          pulse_ring_reset(4);
        end
      join
      first_read_after_ring_reset(readback, op, seen);
      if (!seen || op != 2'd2) begin
        fail($sformatf("ring reset at offset %0d: next read not performed", offset));
      end else if (readback != value && readback != prior) begin
        fail($sformatf("ring reset at offset %0d: ENABLE %h, neither %h nor %h", offset, readback, value, prior));
      end else begin
        $display("ring reset at write offset %0d: ENABLE %h", offset, readback);
      end
      write_register(REG_ENABLE, 32'hFF);
      expect_register("ENABLE after the next write", REG_ENABLE, 32'hFF);
      model.write_register(REG_ENABLE, 32'hFF);
      prior = 32'hFF;
    end
    drain("ring reset sweep", 60000);
    expect_all_registers();
  endtask

  task automatic first_read_after_ring_reset(output bit [31:0] value, output bit [1:0] op, output bit seen);
    bit [7:0] bytes [$];
    longint start;
    ring_result_t result;
    while (ring_cycle < ring_reset_rise + 2) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_ENABLE, 32'h0, i));
    ring_send(bytes, start);
    ring_next_free = start + 6 + RING_GAP;
    while (ring_cycle < start + 14) @(negedge ring_clk);
    seen = find_result(start, result);
    op = result.left[0][7:6];
    value = {result.left[5], result.left[4], result.left[3], result.left[2]};
  endtask

  // Core reset swept over the cycles of a write's transfer to the core
  task automatic run_core_reset_sweep();
    ready_mode = 1;
    ready_percent = 90;
    for (int offset = 0; offset < 40; offset++) begin
      if (offset % 8 == 0) plan_random_traffic(40, 8'h0F, 4, 30, 10, 2);
      start_write_with_core_reset({24'd0, 4'(offset % 15), 4'hF}, offset * 3, 4);
      shaper.forget();
    end
    for (int offset = 0; offset < 30; offset++) begin
      start_read_with_core_reset(offset * 3);
      shaper.forget();
    end
    drain("core reset sweep", 60000);
    expect_all_registers();
  endtask

  // Records held through a core reset in mid-traffic
  // One key of every side holds eight records when the reset comes. After the reset the key's first image has no
  // prior levels, so it would keep any record of the key that outlived the reset, and its second image lowers every
  // level, where such a record would show as an execution.
  task automatic run_reset_held_records();
    bit [8:0] key;
    bit [31:0] levels [$];
    bit [31:0] lowered [$];
    int failures_before;
    failures_before = failure_count;
    ready_mode = 1;
    ready_percent = 75;
    for (int r = 0; r < RANK_COUNT; r++) begin
      levels.push_back(32'(6000 + r));
      levels.push_back(32'd100);
      lowered.push_back(32'(6000 + r));
      lowered.push_back(32'd95);
    end

    // Store eight records a side
    $display("reset held records: eight records of one key on each side of every partition");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_levels(9'(64 * part + 20), 1'(s), levels);
    end
    drain("reset held records, books", 2000);
    for (int r = 0; r < RANK_COUNT; r++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) plan_print(9'(64 * part + 20), 1'(s), 32'(6000 + r), 32'd3, 0);
      end
    end
    drain("reset held records, prints", 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        key = 9'(64 * part + 20);
        if (model.partitions[part].book_of(key, 1'(s)).fewest_records() != RANK_COUNT) begin
          fail($sformatf("bench: key %0d side %0d holds %0d records before the reset", key, s,
                         model.partitions[part].book_of(key, 1'(s)).fewest_records()));
        end
      end
    end

    // Reset the core in mid-traffic
    plan_random_traffic(200, 8'hFF, 4, 40, 15, 1);
    wait_cycles(random.between(40, 160));
    $display("reset held records: core reset at cycle %0d", cycle);
    pulse_core_reset(4);
    shaper.forget();
    drain("reset held records, traffic", 40000);

    // Show and lower the books again
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        plan_levels(9'(64 * part + 20), 1'(s), levels);
        plan_levels(9'(64 * part + 20), 1'(s), lowered);
      end
    end
    drain("reset held records, books after the reset", 4000);
    if (failure_count == failures_before) $display("reset held records: no record outlived the reset");
    else $display("reset held records: FAILED");
  endtask

  // Discarded prints
  // Mostly off-book prints that carry a quantity, which release 1.2 would store and attribute.
  function automatic bit [127:0] discarded_print(bit [127:0] data);
    int pick;
    pick = random.below(4);
    if (pick < 2) data = as_off_book(data);
    else if (pick == 2) data = as_zero_quantity(data);
    else data = as_off_book(as_zero_quantity(data));
    return with_reserved(data, random);
  endfunction

  function automatic void plan_discarded(bit [8:0] instrument, bit side, bit [31:0] price, bit [31:0] quantity,
                                         bit off_book, int gap = 0);
    bit [127:0] data;
    data = pack_print(instrument, side, price, quantity);
    if (off_book) data = as_off_book(data);
    if (print_kept(data)) fail("bench: a print planned as discarded is kept");
    plan.add_print(with_reserved(data, random), 0, gap);
  endfunction

  function automatic void plan_discarded_pair(depth_image image, bit [127:0] print_data);
    if (!image.prices_distinct()) fail($sformatf("bench built an image with repeated prices for %0d",
                                                 image.instrument));
    plan.add_pair(image.pack(), print_data);
  endfunction

  // One image and one print in the same cycle, after every earlier transfer has settled
  task automatic plan_alone_pair(bit [575:0] data, bit [127:0] print_data);
    plan.add_pair(data, print_data);
    drain("pair", 2000);
    check_pair(plan.images_planned);
  endtask

  // Random traffic with discarded prints among the kept ones of each key, some in the cycle of an image
  function automatic void plan_discard_traffic(int count, bit [7:0] partitions, int keys, int print_percent,
                                               int discard_percent, int pair_percent, int max_gap);
    bit [8:0] instrument;
    bit side;
    int part;
    int key;
    depth_image image;
    bit [127:0] data;
    bit [127:0] pair_print;
    instrument = 0;
    side = 0;
    for (int i = 0; i < count; i++) begin
      if (i == 0 || !random.chance(30)) begin
        do part = random.below(PARTITION_COUNT); while (!partitions[part]);
        key = random.below(keys);
        instrument = 9'(64 * part + 5 * key + 2);
        side = key[0];
      end
      while (random.chance(print_percent)) begin
        data = shaper.print_on_book(instrument, side);
        if (random.chance(discard_percent)) plan.add_print(discarded_print(data), 0, random.below(3));
        else plan.add_print(with_reserved(data, random), 1, random.below(3));
      end
      pair_print = shaper.print_on_book(instrument, side);
      if (shaper.current(instrument, side).level_count() == 0) image = shaper.full_book(instrument, side,
                                                                                          random.between(1, 8));
      else image = shaper.edit(instrument, side);
      if (random.chance(pair_percent)) begin
        if (random.chance(75)) pair_print = discarded_print(pair_print);
        plan_discarded_pair(image, pair_print);
      end else begin
        plan_image(image, random.below(max_gap + 1));
      end
    end
  endfunction

  // Discarded prints mixed with kept prints of the same keys
  task automatic run_discard_mix();
    bit [8:0] key;
    bit [31:0] levels [$];
    longint base;
    ready_mode = 1;
    ready_percent = 80;

    // Kept, off-book and zero-quantity prints of one key between two images
    $display("discard mix: kept and discarded prints of one key");
    key = 9'd70;
    plan_levels(key, 0, '{100, 50, 99, 40, 98, 30, 97, 20});
    plan_print(key, 0, 100, 10, 0);
    plan_discarded(key, 0, 100, 15, 1);
    plan_discarded(key, 0, 99, 0, 0);
    plan_print(key, 0, 99, 5, 0);
    plan_discarded(key, 0, 98, 30, 1);
    plan_discarded(key, 0, 97, 0, 1);
    plan_levels(key, 0, '{100, 20, 99, 30, 98, 30});
    plan_discarded(key, 0, 98, 12, 1);
    plan_print(key, 0, 98, 6, 0);
    plan_levels(key, 0, '{100, 20, 99, 30, 98, 10});
    drain("one key", 2000);

    // Discarded prints in the cycle of an image of their key, between kept prints
    // Each pair goes to an idle partition with evt_ready high, so that neither port can hold one of the two back.
    $display("discard mix: discarded prints in the cycle of an image of their key");
    ready_mode = 0;
    key = 9'd75;
    plan_levels(key, 1, '{300, 50, 301, 40, 302, 30});
    drain("same cycle setup", 2000);
    plan_alone_pair(level_data(key, 1, '{300, 30, 301, 40, 302, 30}), as_off_book(pack_print(key, 1, 300, 20)));
    plan_alone_pair(level_data(key, 1, '{300, 30, 301, 25, 302, 30}), as_zero_quantity(pack_print(key, 1, 301, 15)));
    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 25, 302, 30}), pack_print(key, 1, 300, 20));
    plan_print(key, 1, 301, 5, 0);
    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 15, 302, 30}),
                    with_reserved(as_off_book(pack_print(key, 1, 301, 10)), random));
    plan_print(key, 1, 302, 8, 0);
    plan_alone_pair(level_data(key, 1, '{300, 10, 301, 15}), as_off_book(pack_print(key, 1, 302, 30)));
    plan_alone_pair(level_data(key, 1, '{301, 15}), as_off_book(as_zero_quantity(pack_print(key, 1, 300, 10))));

    // Same-key images in consecutive slots, each with a discarded print in its cycle
    $display("discard mix: consecutive same-key images with discarded prints");
    base = plan.images_planned;
    plan.add_pair(level_data(key, 1, '{301, 12, 303, 40}), as_off_book(pack_print(key, 1, 301, 3)));
    plan.add_pair(level_data(key, 1, '{301, 9, 303, 40}), as_off_book(pack_print(key, 1, 301, 3)));
    plan.add_pair(level_data(key, 1, '{303, 30}), as_zero_quantity(pack_print(key, 1, 303, 10)));
    drain("consecutive same-key images", 2000);
    for (int i = 1; i <= 3; i++) check_pair(base + i);
    check_consecutive(base, 3);

    // Kept prints whose quantity holds a single bit, every bit once
    // Each level takes four of them and is then removed, so a print taken for one of quantity 0 shows at its level.
    $display("discard mix: kept prints of one-bit quantities");
    ready_mode = 1;
    ready_percent = 80;
    key = 9'd140;
    levels.delete();
    for (int r = 0; r < RANK_COUNT; r++) begin
      levels.push_back(32'(700 + r));
      levels.push_back(32'h0101_0101 << r);
    end
    plan_levels(key, 1, levels);
    for (int b = 0; b < 32; b++) begin
      plan.add_print(with_reserved(pack_print(key, 1, 32'(700 + b % 8), 32'd1 << b), random), 0);
    end
    plan_levels(key, 1, '{800, 1});
    drain("one-bit quantities", 2000);

    run_discard_stall();

    // Random keys
    $display("discard mix: random traffic");
    ready_mode = 1;
    ready_percent = 80;
    plan_discard_traffic(400, 8'hFF, 3, 50, 45, 25, 1);
    drain("random traffic", 8000);
    $display("discard mix: %0d prints discarded of %0d accepted", model.prints_discarded, model.prints_accepted);
    expect_all_registers();
  endtask

  // Prints held at a partition whose events cannot leave
  // Images of partition 3 back up behind evt_ready held low, so the partition's prints wait for them and keep
  // its eight credits. Discarded prints must still pass one a cycle, and kept ones then fill the credits and stall.
  task automatic run_discard_stall();
    bit [8:0] key;
    depth_image image;
    longint first;
    longint start;
    longint stalls_before;
    longint kept_before;
    longint kept_taken;
    int rank;
    int stalled_count;
    bit [31:0] stalled_quantity [RANK_COUNT];
    $display("discard mix: prints at a partition held by backpressure");
    key = 9'(64 * 3 + 9);
    image = shaper.full_book(key, 1'b0);
    plan_image(image);
    drain("stall setup", 2000);

    // Back up the partition
    ready_mode = 1;
    ready_percent = 0;
    for (int k = 0; k < 24; k++) plan_image(shaper.full_book(9'(64 * 3 + 20 + k), 1'(k)));
    wait_cycles(200);
    if (evt_valid !== 1'b1) fail("bench: no events held by the stall");

    // Two kept prints wait in the partition, then discarded prints pass one a cycle
    kept_before = prints_accepted - prints_discarded;
    plan_print(key, 0, image.price[0], 5, 0);
    plan_print(key, 0, image.price[1], 6, 0);
    first = prints_accepted + 2;
    for (int i = 0; i < 40; i++) plan_discarded(key, 0, image.price[i % 8], 32'(i % 3) * 7, i % 3 != 0);
    start = cycle;
    while (prints_accepted < first + 40 && cycle < start + 200) @(negedge clk);
    if (prints_accepted < first + 40) begin
      fail($sformatf("discarded prints stalled: %0d of 40 accepted behind held kept prints", prints_accepted - first));
    end else begin
      for (longint i = first + 1; i < first + 40; i++) begin
        if (print_accept_cycle[i] != print_accept_cycle[i-1] + 1) begin
          fail($sformatf("discarded prints %0d and %0d accepted %0d cycles apart behind held kept prints", i, i + 1,
                         print_accept_cycle[i] - print_accept_cycle[i-1]));
        end
      end
    end

    // Kept prints run out of credits, and discarded ones wait among them
    // Send four kept prints beyond the credits after the two already held, more than the top's port register, skid
    // entry and launch register can take besides, so that kept prints wait at trd_ with discarded ones between them.
    stalls_before = discarded_after_stall;
    stalled_count = PRINT_CREDITS + 4;
    foreach (stalled_quantity[r]) stalled_quantity[r] = 0;
    for (int i = 0; i < stalled_count; i++) begin
      rank = 2 + i % (RANK_COUNT - 2);
      plan_print(key, 0, image.price[rank], 32'(3 + i), 0);
      stalled_quantity[rank] += 32'(3 + i);
      plan_discarded(key, 0, image.price[rank], 32'(4 + i), 1);
      if (i % 2 == 1) plan_discarded(key, 0, image.price[i % RANK_COUNT], 0, 0);
    end
    wait_cycles(100);

    // Check that the port stalls only once the credits are taken
    kept_taken = prints_accepted - prints_discarded - kept_before;
    $display("discard mix: %0d of %0d kept prints taken before the port stalled", kept_taken, stalled_count + 2);
    if (trd_ready !== 1'b0 || trd_valid !== 1'b1) fail("bench: no print waits at the stalled port");
    if (kept_taken < PRINT_CREDITS) begin
      fail($sformatf("port stalled after %0d kept prints to a partition with %0d credits", kept_taken, PRINT_CREDITS));
    end

    // Release the events, then lower every level to attribute the kept prints
    // Each level falls by its rank plus one beyond the quantity of the stalled prints at its price, so those are
    // attributed in full and the two held before them in part.
    ready_mode = 0;
    image = image.copy();
    for (int r = 0; r < RANK_COUNT; r++) image.quantity[r] -= 32'(r + 1) + stalled_quantity[r];
    shaper.remember(image);
    plan_image(image);
    drain("stall", 6000);
    if (discarded_after_stall <= stalls_before) fail("bench: no discarded print waited out a stall");
    $display("discard mix: %0d discarded and %0d kept prints taken in the first cycle after a stall",
             discarded_after_stall, kept_after_stall);
  endtask

  // A side kept empty by discarded prints
  task automatic run_discard_full_side();
    bit [8:0] key;
    depth_image image;
    ready_mode = 1;
    ready_percent = 85;
    $display("discard full side: every side of every partition");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 0) begin
          fail($sformatf("bench: discard full side started with records held in partition %0d side %0d", part, s));
        end
        for (int k = 0; k < 4; k++) plan_image(shaper.full_book(9'(64 * part + k), 1'(s)));
      end
    end
    drain("books", 4000);

    // 64 discarded prints of one key with no image, then a kept one
    for (int i = 0; i < RECORDS_PER_SIDE; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) begin
          key = 9'(64 * part);
          plan_discarded(key, 1'(s), shaper.current(key, 1'(s)).price[i % 8], (i % 2 == 1) ? 32'd0 : 32'(1 + i % 5),
                         i % 4 != 1);
        end
      end
    end
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        plan_print(9'(64 * part), 1'(s), shaper.current(9'(64 * part), 1'(s)).price[0], 32'd4, 0);
      end
    end
    drain("64 discarded prints and a kept one", 4000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 1) begin
          fail($sformatf("bench: model does not hold the kept print alone in partition %0d side %0d", part, s));
        end
      end
      expect_register($sformatf("DROPS[%0d] after 64 discarded prints and a kept one", part), REG_DROPS + 8'(part),
                      model.read_register(REG_DROPS + 8'(part)));
    end

    // Lower its level by more than the print
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        image = shaper.current(9'(64 * part), 1'(s)).copy();
        shaper.lower(image, 0, 32'd9);
        plan_image(image);
      end
    end
    drain("kept print attributed", 4000);

    // The whole side after discarded prints: 64 kept prints fit and a 65th is dropped
    $display("discard full side: 64 kept prints after 70 discarded ones on every side");
    for (int i = 0; i < 70; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) begin
          key = 9'(64 * part + i % 4);
          plan_discarded(key, 1'(s), shaper.current(key, 1'(s)).price[(i / 4) % 8], 32'(i % 2) * 3,
                         i % 2 == 1 || i % 3 == 0);
        end
      end
    end
    for (int i = 0; i < RECORDS_PER_SIDE + 1; i++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) begin
          key = 9'(64 * part + i % 4);
          plan_print(key, 1'(s), shaper.current(key, 1'(s)).price[(i / 4) % 8], 32'd2, 0);
          if (i % 8 == 0) plan_discarded(key, 1'(s), shaper.current(key, 1'(s)).price[(i / 4) % 8], 32'd5, 1);
        end
      end
    end
    drain("full side", 8000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      if (model.partitions[part].drops != 2) begin
        fail($sformatf("bench: model counted %0d drops in partition %0d", model.partitions[part].drops, part));
      end
      expect_register($sformatf("DROPS[%0d] after a full side of kept prints", part), REG_DROPS + 8'(part),
                      model.read_register(REG_DROPS + 8'(part)));
    end

    // Remove every level to attribute each record
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          key = 9'(64 * part + k);
          image = shaper.current(key, 1'(s)).copy();
          for (int r = 0; r < RANK_COUNT; r++) begin
            image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
          end
          shaper.remember(image);
          plan_image(image);
        end
      end
    end
    drain("full side attributed", 8000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 0) begin
          fail($sformatf("bench: records left in partition %0d side %0d", part, s));
        end
      end
    end
    expect_all_registers();
  endtask

  // Fill one side with kept prints, with no image in flight, and drop a number beyond it
  task automatic fill_side(int part, bit side, int beyond);
    bit [8:0] key;
    for (int k = 0; k < 4; k++) begin
      key = 9'(64 * part + k);
      if (shaper.current(key, side).level_count() != RANK_COUNT) plan_image(shaper.full_book(key, side));
    end
    drain("side books");
    if (model.held_records(part, side) != 0) fail("bench: side to fill holds records");
    for (int i = 0; i < RECORDS_PER_SIDE + beyond; i++) begin
      key = 9'(64 * part + i % 4);
      plan_print(key, side, shaper.current(key, side).price[(i / 4) % 8], 32'd2, 0);
    end
    drain("side filled");
  endtask

  // Discarded prints at a full side and among images
  task automatic send_discarded_to_side(int part, bit side, int count);
    bit [8:0] key;
    for (int i = 0; i < count; i++) begin
      key = 9'(64 * part + i % 4);
      plan_discarded(key, side, shaper.current(key, side).price[i % 8], 32'(i % 3) * 4, i % 3 != 0);
    end
    drain("discarded prints at a full side");
  endtask

  // Free a side by removing every level of its four keys, each image with a discarded print in its cycle
  task automatic free_side(int part, bit side);
    bit [8:0] key;
    depth_image prior;
    depth_image image;
    for (int k = 0; k < 4; k++) begin
      key = 9'(64 * part + k);
      prior = shaper.current(key, side);
      image = prior.copy();
      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, shaper.next_fresh_price(image), shaper.level_quantity());
      shaper.remember(image);
      plan_discarded_pair(image, discarded_print(pack_print(key, side, prior.price[k], 32'd7)));
    end
    drain("side freed");
  endtask

  // DROPS and IMAGES over the register ring
  task automatic run_discard_registers();
    ready_mode = 1;
    ready_percent = 90;
    $display("discard registers: reset values");
    expect_all_registers();

    // Discarded prints alone over every partition
    $display("discard registers: discarded prints alone");
    for (int i = 0; i < 160; i++) begin
      plan.add_print(discarded_print(pack_print(9'(random.below(512)), 1'(random.below(2)), random.next(),
                                                32'(random.between(1, 99)))), 0, 0);
    end
    drain("discarded prints alone");
    expect_all_registers();

    // A full side counts kept prints and no discarded one
    $display("discard registers: discarded prints at a full side");
    fill_side(6, 1'b1, 2);
    expect_register("DROPS[6] after two kept prints beyond a full side", REG_DROPS + 8'd6, 32'd2);
    send_discarded_to_side(6, 1'b1, 40);
    expect_all_registers();
    free_side(6, 1'b1);
    expect_all_registers();

    // Counters cleared, then a full side again
    $display("discard registers: counters cleared, then discarded prints at a full side");
    write_register(REG_DROPS + 8'd6, 32'd0);
    model.write_register(REG_DROPS + 8'd6, 32'd0);
    write_register(REG_IMAGES + 8'd6, 32'd0);
    model.write_register(REG_IMAGES + 8'd6, 32'd0);
    fill_side(6, 1'b1, 0);
    send_discarded_to_side(6, 1'b1, 24);
    expect_register("DROPS[6] at a full side after discarded prints", REG_DROPS + 8'd6, 32'd0);
    plan_print(9'(64 * 6 + 1), 1'b1, 32'd77, 32'd1, 0);
    drain("kept print at a full side");
    expect_all_registers();
    free_side(6, 1'b1);

    // Discarded prints among random images
    $display("discard registers: discarded prints among images");
    plan_discard_traffic(120, 8'hFF, 3, 40, 60, 30, 1);
    drain("discarded prints among images", 20000);
    expect_all_registers();
  endtask

  // Hold one print at the port through a core reset of minimum length
  task automatic core_reset_with_waiting_print(bit [127:0] data);
    fork
      pulse_core_reset(4);
    join_none
    wait (core_reset_low == 1);
    wait (cycle >= core_reset_fall + 4);
    shaper.forget();
    plan.add_print(data, 0, 0);
    wait (core_reset_low == 0);
  endtask

  // Core reset in discard traffic, and the print taken in the first cycle after it
  task automatic run_discard_core_reset();
    bit [8:0] key;
    bit [127:0] waiting;
    longint accepted;
    ready_mode = 1;
    ready_percent = 80;
    for (int trial = 0; trial < 4; trial++) begin
      $display("discard core reset: trial %0d", trial);
      plan_discard_traffic(120, 8'hFF, 4, 50, 50, 20, 1);
      wait_cycles(random.between(40, 160));
      pulse_core_reset(trial == 3 ? 9 : 4);
      shaper.forget();
      drain($sformatf("reset in traffic, trial %0d", trial), 20000);
      expect_all_registers();

      // One print waits through the reset, then images of its key show whether it was kept
      key = 9'(64 * trial + 33);
      waiting = pack_print(key, 1'b0, 32'd500, 32'd6);
      case (trial)
        0: waiting = as_off_book(waiting);
        1: waiting = as_zero_quantity(waiting);
        2: waiting = with_reserved(waiting, random);
        default: waiting = with_reserved(as_off_book(waiting), random);
      endcase
      core_reset_with_waiting_print(waiting);
      while (plan.prints.size() > 0 || trd_valid) @(negedge clk);
      accepted = print_accept_cycle[prints_accepted - 1];
      if (accepted <= core_reset_rise || accepted > core_reset_rise + 17) begin
        fail($sformatf("print waiting through a core reset taken at cycle %0d, rst_n rose at %0d", accepted,
                       core_reset_rise));
      end
      plan_levels(key, 1'b0, '{500, 40, 499, 10});
      plan_levels(key, 1'b0, '{500, 30, 499, 10});
      drain($sformatf("waiting print, trial %0d", trial));
      expect_all_registers();
    end
    if (discarded_after_reset == 0 || kept_after_reset == 0) begin
      fail($sformatf("bench: %0d discarded and %0d kept prints waited through a reset", discarded_after_reset,
                     kept_after_reset));
    end
    $display("discard core reset: %0d discarded and %0d kept prints taken in the first cycle after a reset",
             discarded_after_reset, kept_after_reset);
  endtask

  // Sustained workload without and then with discarded prints
  task automatic run_discard_workload();
    int steady;
    longint base;
    real kept_rate;
    real mixed_rate;
    longint discarded_before;
    steady = 2048;
    base = plan.images_planned;
    $display("discard workload: filling 64 books");
    plan_workload_books();
    plan_workload_images(steady, 0);
    wait (images_done >= base + 64 + steady);
    kept_rate = images_per_kcycle(base + 128, base + 64 + steady - 1);
    $display("discard workload: %0.1f images per kcycle with kept prints alone", kept_rate);

    // Same images with discarded prints mixed in
    base = plan.images_planned;
    discarded_before = model.prints_discarded;
    plan_workload_images(steady, 60);
    wait (images_done >= base + steady);
    mixed_rate = images_per_kcycle(base + 64, base + steady - 1);
    $display("discard workload: %0.1f images per kcycle with %0d discarded prints", mixed_rate,
             model.prints_discarded - discarded_before);
    if (mixed_rate < kept_rate) begin
      fail($sformatf("discarded prints lowered the workload from %0.1f to %0.1f images per kcycle", kept_rate,
                     mixed_rate));
    end
    if (model.prints_discarded - discarded_before < steady / 4) fail("bench: too few discarded prints in the workload");
    drain("discard workload");
    expect_all_registers();
  endtask

  // Next image of the merge rotation, four more at a partition that the last beat carried
  function automatic void plan_rotation_image();
    bit [8:0] instrument;
    int part;
    int first_rank;
    depth_image image;
    part = rotation_last_pick;
    for (int step = 1; step <= PARTITION_COUNT; step++) begin
      if (last_beat_partitions[(rotation_last_pick + step) % PARTITION_COUNT]) begin
        part = (rotation_last_pick + step) % PARTITION_COUNT;
        break;
      end
    end
    rotation_last_pick = part;
    instrument = 9'(64 * part + 11);
    image = shaper.current(instrument, 1'b0).copy();
    first_rank = (rotation_images_left % 2 == 0) ? 0 : 4;
    for (int r = first_rank; r < first_rank + 4; r++) image.quantity[r] += 32'd1;
    shaper.remember(image);
    plan_image(image);
    rotation_images_left--;
  endfunction

  // Merge rotation: the four lanes reach every partition with events waiting
  task automatic run_merge_rotation();
    bit [8:0] instrument;
    depth_image image;
    int steady;
    steady = 6000;
    ready_mode = 0;
    $display("merge rotation: one book of eight levels in every partition");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      instrument = 9'(64 * part + 11);
      image = new(instrument, 1'b0);
      for (int r = 0; r < RANK_COUNT; r++) image.set_level(r, 32'(9000 + 10 * part - r), 32'd1000);
      shaper.remember(image);
      plan_image(image);
    end
    drain("merge rotation books");

    // Eight events an image, eight images a partition, interleaved
    merge_watch_on = 1;
    merge_most_missed = 0;
    merge_crowded_beats = 0;
    for (int p = 0; p < PARTITION_COUNT; p++) merge_missed[p] = 0;
    for (int i = 0; i < 64; i++) begin
      instrument = 9'(64 * (i % PARTITION_COUNT) + 11);
      image = shaper.current(instrument, 1'b0).copy();
      for (int r = 0; r < RANK_COUNT; r++) image.quantity[r] += 32'd1;
      shaper.remember(image);
      plan_image(image);
    end

    // Four events an image, each to a partition of the last beat
    $display("merge rotation: 64 images of eight events, then %0d of four at the partitions of the last beat",
             steady);
    rotation_images_left = steady;
    wait (rotation_images_left == 0);
    drain("merge rotation", 20000);
    merge_watch_on = 0;
    $display("merge rotation: %0d beats with more than four partitions waiting, most beats missed in a row %0d",
             merge_crowded_beats, merge_most_missed);
    if (merge_crowded_beats < 64) fail($sformatf("bench: only %0d beats had more than four partitions waiting",
                                                 merge_crowded_beats));
  endtask

  // Start again from a core reset, with every key empty
  task automatic restart_core();
    pulse_core_reset(4);
    while (awaiting_ready) @(negedge clk);
    shaper.forget();
    wait_cycles(8);
  endtask

  // Watch the events of one key from now on
  function automatic void watch_key(bit [8:0] instrument, bit side);
    watch_on = 1;
    watch_instrument = instrument;
    watch_side = side;
    watched.delete();
  endfunction

  // Compare the events seen for a key with the events worked out for them
  function automatic void compare_events(string what, book_event_t seen [$], book_event_t wanted [$]);
    int count;
    count = seen.size() > wanted.size() ? seen.size() : wanted.size();
    for (int i = 0; i < count; i++) begin
      if (i >= seen.size()) fail($sformatf("%s: missing %s", what, describe_event(wanted[i])));
      else if (i >= wanted.size()) fail($sformatf("%s: extra %s", what, describe_event(seen[i])));
      else if (seen[i] != wanted[i]) fail($sformatf("%s: event %0d is %s, expected %s", what, i,
                                                    describe_event(seen[i]), describe_event(wanted[i])));
    end
  endfunction

  // Compare the events of the watched key with the events worked out for them
  function automatic void expect_watched(string what, book_event_t wanted [$]);
    compare_events(what, watched, wanted);
    watch_on = 0;
  endfunction

  // Watch the events of one more key, alongside the keys watched already
  function automatic void watch_also(bit [8:0] instrument, bit side);
    book_event_t none [$];
    watched_of[{instrument, side}] = none;
  endfunction

  // Compare the events of a key watched alongside others, and stop watching it
  function automatic void expect_watched_of(string what, bit [8:0] instrument, bit side, book_event_t wanted [$]);
    book_event_t seen [$];
    if (watched_of.exists({instrument, side})) begin
      seen = watched_of[{instrument, side}];
      watched_of.delete({instrument, side});
    end else begin
      fail($sformatf("bench: %s: key %0d side %0d was not watched", what, instrument, side));
    end
    compare_events($sformatf("%s, key %0d side %0d", what, instrument, side), seen, wanted);
  endfunction

  // One print behind an image that frees records of a full side
  // Keys that get no image hold the rest of the side, so that the image leaves it holding 64 - freed records.
  // The print finds the side below 56 held records and must give none up. The first and last of those keys then get
  // an image that shows a level at each price they printed and one that lowers it, so each record gives an EXECUTION.
  task automatic print_behind_image_case(int part, bit side, int freed, int delay, bit other, int image_gap);
    bit [8:0] key;
    bit [8:0] other_key;
    bit [8:0] printed_key;
    bit [31:0] printed_price;
    int held;
    longint image_number;
    longint image_cycle;
    book_event_t wanted [$];
    int failures_before;
    string printed;
    int holder_count;
    int holder_indices [2];
    bit [8:0] holder;
    bit [31:0] holder_levels [$];
    bit [31:0] lowered_levels [$];
    book_event_t holder_wanted [2][$];
    key = 9'(64 * part);
    other_key = 9'(64 * part + 1);
    held = RECORDS_PER_SIDE - freed;
    holder_count = 20;
    holder_indices = '{0, holder_count - 1};
    printed_key = other ? other_key : key;
    printed_price = other ? 32'd7000 : 32'd6000;
    if (other) printed = "another instrument";
    else printed = "the same instrument";
    $display("print behind image: partition %0d side %0d, %0d records freed, print of %s at T+%0d", part, side,
             freed, printed, delay);
    failures_before = failure_count;
    restart_core();

    // Fill the side to 64 records
    for (int i = 0; i < held; i++) plan_print(9'(64 * part + 40 + i % holder_count), side, 32'(3000 + i), 32'd1, 0);
    if (other) plan_levels(other_key, side, '{7000, 500});
    drain("records of keys without images", 2000);
    plan_levels(key, side, '{5000, 1000});
    drain("image of the freeing key", 2000);
    for (int i = 0; i < freed; i++) plan_print(key, side, 32'd5000, 32'd1, 0);
    drain("records of the freeing key", 2000);
    if (model.fewest_records(part, side) != RECORDS_PER_SIDE || model.read_register(REG_DROPS + 8'(part)) != 0) begin
      fail($sformatf("bench: the model holds %0d records and counts %0d drops before the freeing image",
                     model.fewest_records(part, side), model.read_register(REG_DROPS + 8'(part))));
    end

    // Freeing image at T, the print at T + delay, the next image of the printed key one or two cycles later
    watch_key(printed_key, side);
    plan_levels(key, side, '{6000, 500});
    image_number = plan.images_planned;
    plan.add_print_after(pack_print(printed_key, side, printed_price, 32'd50), image_number, delay - 1);
    plan_levels(printed_key, side, '{printed_price, 450}, image_gap);

    // Show and then lower a level at every price that two of the keys without images printed
    for (int h = 0; h < 2; h++) begin
      holder = 9'(64 * part + 40 + holder_indices[h]);
      holder_levels.delete();
      lowered_levels.delete();
      for (int i = holder_indices[h]; i < held; i += holder_count) begin
        holder_wanted[h].push_back(make_event(EVENT_NEW_LEVEL, holder, side, holder_levels.size() / 2, 10));
        holder_levels.push_back(32'(3000 + i));
        holder_levels.push_back(32'd10);
        lowered_levels.push_back(32'(3000 + i));
        lowered_levels.push_back(32'd7);
      end
      for (int r = 0; r < lowered_levels.size() / 2; r++) begin
        holder_wanted[h].push_back(make_event(EVENT_EXECUTION, holder, side, r, 1));
        holder_wanted[h].push_back(make_event(EVENT_CANCEL, holder, side, r, 2));
        holder_wanted[h].push_back(make_event(EVENT_QUEUE, holder, side, r, 7));
      end
      watch_also(holder, side);
      plan_levels(holder, side, holder_levels);
      plan_levels(holder, side, lowered_levels);
    end
    drain("print behind the freeing image", 2000);

    // Check the cycles, the events and the drop count
    image_cycle = image_accept_cycle[image_number - 1];
    if (print_accept_cycle[prints_accepted - 1] != image_cycle + delay ||
        image_accept_cycle[image_number] != image_cycle + delay + 1 + image_gap) begin
      fail($sformatf("bench: image at %0d, print at %0d and image at %0d, not the planned cycles", image_cycle,
                     print_accept_cycle[prints_accepted - 1], image_accept_cycle[image_number]));
    end
    if (!other) begin
      wanted.push_back(make_event(EVENT_NEW_LEVEL, key, side, 0, 500));
      wanted.push_back(make_event(EVENT_REMOVED_EXECUTION, key, side, 0, freed));
      wanted.push_back(make_event(EVENT_REMOVED_CANCEL, key, side, 0, 1000 - freed));
    end
    wanted.push_back(make_event(EVENT_EXECUTION, printed_key, side, 0, 50));
    wanted.push_back(make_event(EVENT_QUEUE, printed_key, side, 0, 450));
    expect_watched($sformatf("print behind an image freeing %0d records", freed), wanted);
    expect_register($sformatf("DROPS[%0d] after a print behind an image freeing %0d records", part, freed),
                    REG_DROPS + 8'(part), 32'd0);
    for (int h = 0; h < 2; h++) begin
      expect_watched_of($sformatf("records held behind an image freeing %0d records", freed),
                        9'(64 * part + 40 + holder_indices[h]), side, holder_wanted[h]);
    end
    if (failure_count == failures_before) $display("print behind image: %0d held, stored and attributed", held);
    else $display("print behind image: %0d held, FAILED", held);
  endtask

  // Prints behind images that free records, from 55 down to 41 records held
  task automatic run_print_behind_image();
    int part;
    bit side;
    int cases;
    ready_mode = 0;
    cases = 0;
    for (int delay = 1; delay <= 3; delay++) begin
      for (int other = 0; other < 2; other++) begin
        part = (cases % 2 == 0) ? 2 : 5;
        print_behind_image_case(part, 1'(cases % 2), 10, delay, 1'(other), cases % 2);
        cases++;
      end
    end
    for (int freed = 9; freed <= 23; freed++) begin
      if (freed == 10) continue;
      part = (freed % 2 == 0) ? 2 : 5;
      print_behind_image_case(part, 1'(freed / 2), freed, 1 + freed % 3, 1'(freed % 2), (freed / 3) % 2);
    end
  endtask

  // Plan one image of a key on every side of every partition, with the events worked out for it at rank 0
  task automatic record_life_images(int offset, bit [31:0] levels [$], bit [2:0] kinds [$], bit [31:0] quantities [$],
                                    string what);
    bit [8:0] key;
    book_event_t wanted [$];
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        key = 9'(64 * part + offset);
        watch_also(key, 1'(s));
        plan_levels(key, 1'(s), levels);
      end
    end
    drain(what, 2000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        key = 9'(64 * part + offset);
        wanted.delete();
        foreach (kinds[i]) wanted.push_back(make_event(kinds[i], key, 1'(s), 0, quantities[i]));
        expect_watched_of(what, key, 1'(s), wanted);
      end
    end
  endtask

  // Plan one print of a key on every side of every partition
  function automatic void record_life_prints(int offset, bit [31:0] price, bit [31:0] quantity);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) plan_print(9'(64 * part + offset), 1'(s), price, quantity, 0);
    end
  endfunction

  // Record life: records freed by the second image of their key, the older ones giving up quantity first
  task automatic run_record_life();
    bit [31:0] levels [$];
    bit [2:0] no_kinds [$];
    bit [31:0] no_quantities [$];
    ready_mode = 0;

    // 64 records at shown levels, which no image lowers
    $display("record life: 64 records a side at levels that five more images show unchanged, on every side");
    for (int round = 0; round < 6; round++) begin
      for (int part = 0; part < PARTITION_COUNT; part++) begin
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < 8; k++) begin
            levels.delete();
            for (int r = 0; r < RANK_COUNT; r++) begin
              levels.push_back(32'(5000 + 100 * k + r));
              levels.push_back(32'd1000);
            end
            plan_levels(9'(64 * part + k), 1'(s), levels);
          end
        end
      end
      drain($sformatf("record life, images of round %0d", round), 4000);
      if (round == 0) begin
        for (int k = 0; k < 8; k++) begin
          for (int r = 0; r < RANK_COUNT; r++) record_life_prints(k, 32'(5000 + 100 * k + r), 32'd1);
        end
        drain("record life, 64 prints a side", 4000);
        for (int part = 0; part < PARTITION_COUNT; part++) begin
          for (int s = 0; s < 2; s++) begin
            if (model.fewest_records(part, 1'(s)) != RECORDS_PER_SIDE ||
                model.read_register(REG_DROPS + 8'(part)) != 0) begin
              fail($sformatf("bench: partition %0d side %0d holds %0d records with %0d drops after 64 prints", part,
                             s, model.fewest_records(part, 1'(s)), model.read_register(REG_DROPS + 8'(part))));
            end
          end
        end
      end
    end
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (model.held_records(part, 1'(s)) != 0) begin
          fail($sformatf("bench: partition %0d side %0d still holds %0d records", part, s,
                         model.held_records(part, 1'(s))));
        end
      end
    end

    // A print of a new key is stored and attributed
    record_life_images(40, '{7777, 500}, '{EVENT_NEW_LEVEL}, '{500}, "new key");
    record_life_prints(40, 32'd7777, 32'd50);
    drain("print of the new key", 2000);
    record_life_images(40, '{7777, 450}, '{EVENT_EXECUTION, EVENT_QUEUE}, '{50, 450}, "new key attributed");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      expect_register($sformatf("DROPS[%0d] after the records' second images", part), REG_DROPS + 8'(part), 32'd0);
    end

    // A print that the next image does not show yet counts once, at the image after it
    $display("record life: a print counted by the second image after it and freed there, on every side");
    restart_core();
    record_life_images(9, '{400, 100}, '{EVENT_NEW_LEVEL}, '{100}, "life, first image");
    record_life_prints(9, 32'd400, 32'd10);
    record_life_images(9, '{400, 100}, no_kinds, no_quantities, "life, image that does not show the print yet");
    record_life_images(9, '{400, 95}, '{EVENT_EXECUTION, EVENT_QUEUE}, '{5, 95}, "life, second image");
    record_life_images(9, '{400, 90}, '{EVENT_CANCEL, EVENT_QUEUE}, '{5, 90}, "life, third image");

    // The older record gives up its quantity first, though the newer one stands in a lower entry
    // A filler print of another key takes entry 0 before the older record, and its image frees it before the newer
    // record is stored.
    $display("record life: the older of two records at one price gives up its quantity first, on every side");
    restart_core();
    record_life_images(13, '{900, 10}, '{EVENT_NEW_LEVEL}, '{10}, "filler key");
    record_life_images(12, '{600, 100}, '{EVENT_NEW_LEVEL}, '{100}, "oldest, first image");
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        plan_print(9'(64 * part + 13), 1'(s), 32'd999, 32'd1, 0);
        plan_print(9'(64 * part + 12), 1'(s), 32'd600, 32'd10, 0);
      end
    end
    drain("filler and older prints", 2000);
    record_life_images(12, '{600, 100}, no_kinds, no_quantities, "oldest, image that shows the older print unchanged");
    record_life_images(13, '{900, 10}, no_kinds, no_quantities, "filler freed");
    record_life_prints(12, 32'd600, 32'd10);
    drain("newer print", 2000);
    record_life_images(12, '{600, 95}, '{EVENT_EXECUTION, EVENT_QUEUE}, '{5, 95}, "oldest, older record used");
    record_life_images(12, '{600, 80}, '{EVENT_EXECUTION, EVENT_CANCEL, EVENT_QUEUE}, '{10, 5, 80},
                       "oldest, newer record used");
    expect_all_registers();
  endtask

  // Sum the executions of each rank and compare them with the hand-worked figures
  function automatic void compare_executions(string what, book_event_t events [$], int wanted [RANK_COUNT]);
    int seen [RANK_COUNT];
    foreach (seen[r]) seen[r] = 0;
    foreach (events[i]) begin
      if (events[i].kind == EVENT_EXECUTION) seen[events[i].rank] += int'(events[i].quantity);
    end
    for (int r = 0; r < RANK_COUNT; r++) begin
      if (seen[r] != wanted[r]) fail($sformatf("%s: rank %0d executed %0d, expected %0d", what, r, seen[r], wanted[r]));
    end
  endfunction

  function automatic void expect_executions_of(string what, bit [8:0] instrument, bit side, int wanted [RANK_COUNT]);
    book_event_t seen [$];
    if (watched_of.exists({instrument, side})) begin
      seen = watched_of[{instrument, side}];
      watched_of.delete({instrument, side});
    end else begin
      fail($sformatf("bench: %s: key %0d side %0d was not watched", what, instrument, side));
    end
    compare_executions($sformatf("%s, key %0d side %0d", what, instrument, side), seen, wanted);
  endfunction

  // Plan one image of a key on the chosen sides of every partition, drain them and check their executions per rank
  task automatic order_images(int offset, bit [1:0] sides, bit [31:0] levels [$], int wanted [RANK_COUNT],
                              string what);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (!sides[s]) continue;
        watch_also(9'(64 * part + offset), 1'(s));
        plan_levels(9'(64 * part + offset), 1'(s), levels);
      end
    end
    drain(what, 3000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (sides[s]) expect_executions_of(what, 9'(64 * part + offset), 1'(s), wanted);
      end
    end
  endtask

  // Plan one print of a key on the chosen sides of every partition
  function automatic void order_prints(int offset, bit [1:0] sides, bit [31:0] price, bit [31:0] quantity);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        if (sides[s]) plan_print(9'(64 * part + offset), 1'(s), price, quantity, 0);
      end
    end
  endfunction

  // Older and newer records of one key and price on both sides of an entry, on every side of every partition
  // The side is laid out by prints of two other keys: the filler key's image frees its records, and the holder key
  // gets no image, so its records stay. Each of the key's records carries 10.
  task automatic record_order_case(int fillers, int holders, bit holders_first, int older, int newer, string what);
    int none [RANK_COUNT];
    int wanted [RANK_COUNT];
    int older_taken;
    int newer_taken;
    foreach (none[r]) none[r] = 0;
    $display("record order: every side, %s", what);
    restart_core();

    // Lay out fillers, holders and the older records
    order_images(21, 2'b11, '{600, 1000}, none, "record order, first image");
    order_images(22, 2'b11, '{900, 10}, none, "record order, filler image");
    for (int i = 0; i < fillers; i++) order_prints(22, 2'b11, 32'd999, 32'd1);
    if (holders_first) for (int i = 0; i < holders; i++) order_prints(23, 2'b11, 32'(700 + i), 32'd1);
    for (int i = 0; i < older; i++) order_prints(21, 2'b11, 32'd600, 32'd10);
    if (!holders_first) for (int i = 0; i < holders; i++) order_prints(23, 2'b11, 32'(700 + i), 32'd1);
    drain("record order, older prints", 2000);

    // Keep the older records and free the fillers, then store the newer ones
    order_images(21, 2'b11, '{600, 1000}, none, "record order, image that keeps the older records");
    order_images(22, 2'b11, '{900, 10}, none, "record order, fillers freed");
    for (int i = 0; i < newer; i++) order_prints(21, 2'b11, 32'd600, 32'd10);
    drain("record order, newer prints", 2000);

    // The older records give up 15 first and are freed, the newer ones keep what is left of theirs
    older_taken = 10 * older < 15 ? 10 * older : 15;
    newer_taken = 15 - older_taken;
    wanted = none;
    wanted[0] = 15;
    order_images(21, 2'b11, '{600, 985}, wanted, "record order, older records taken first");
    wanted[0] = 10 * newer - newer_taken;
    order_images(21, 2'b11, '{600, 975 - 10 * newer}, wanted, "record order, newer records taken next");
    order_images(21, 2'b11, '{600, 900 - 10 * newer}, none, "record order, every record freed");
  endtask

  // Records at eight prices, queued behind the records of the image before, in every partition
  // The key ahead has six records, so the second image reads its own while the first still holds the stages.
  task automatic record_prices_case(bit side, bit other_side);
    bit ahead_side;
    bit [1:0] sides;
    bit [1:0] ahead_sides;
    bit [31:0] levels [$];
    longint base [PARTITION_COUNT];
    int none [RANK_COUNT];
    int wanted [RANK_COUNT];
    ahead_side = side ^ other_side;
    sides = 2'b01 << side;
    ahead_sides = 2'b01 << ahead_side;
    foreach (none[r]) none[r] = 0;
    $display("record order: eight prices in side %0d behind side %0d, in every partition", side, ahead_side);
    restart_core();
    order_images(29, ahead_sides, '{500, 1000}, none, "record prices, first image ahead");
    for (int r = 0; r < RANK_COUNT; r++) begin
      levels.push_back(32'(800 - r));
      levels.push_back(32'd500);
    end
    order_images(30, sides, levels, none, "record prices, first image");

    // Store the prints in an order unlike the ranks, two at some prices
    for (int i = 0; i < 6; i++) order_prints(29, ahead_sides, 32'd500, 32'd5);
    for (int i = 0; i < 12; i++) order_prints(30, sides, 32'(800 - (5 * i) % RANK_COUNT), 32'(3 + 2 * i));
    drain("record prices, prints", 2000);

    // Both images of each partition in consecutive slots
    foreach (wanted[r]) wanted[r] = 0;
    for (int i = 0; i < 12; i++) wanted[(5 * i) % RANK_COUNT] += 3 + 2 * i;
    levels.delete();
    for (int r = 0; r < RANK_COUNT; r++) begin
      levels.push_back(32'(800 - r));
      levels.push_back(32'(500 - wanted[r] - r));
    end
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      watch_also(9'(64 * part + 30), side);
      base[part] = plan.images_planned;
      plan_levels(9'(64 * part + 29), ahead_side, '{500, 970});
      plan_levels(9'(64 * part + 30), side, levels);
    end
    drain("record prices, two images in each partition", 3000);
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      check_consecutive(base[part], 2);
      expect_executions_of("record prices, every price executed", 9'(64 * part + 30), side, wanted);
    end
  endtask

  // A same-key image in the next slot takes what the image before it left in the records, on every side
  task automatic record_next_slot_case(int records, int first_decrease, int second_decrease);
    int offset;
    longint base [PARTITION_COUNT][2];
    int none [RANK_COUNT];
    int total;
    int first;
    int second;
    offset = 40 + records;
    foreach (none[r]) none[r] = 0;
    total = 10 * records;
    first = first_decrease < total ? first_decrease : total;
    second = total - first;
    if (second > second_decrease) second = second_decrease;
    $display("record order: next slot on every side, %0d records, decreases %0d and %0d", records, first_decrease,
             second_decrease);
    restart_core();
    order_images(offset, 2'b11, '{600, 1000}, none, "next slot, first image");
    for (int i = 0; i < records; i++) order_prints(offset, 2'b11, 32'd600, 32'd10);
    drain("next slot, prints", 2000);

    // Both images of each side in consecutive slots, their executions together
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        watch_also(9'(64 * part + offset), 1'(s));
        base[part][s] = plan.images_planned;
        plan_levels(9'(64 * part + offset), 1'(s), '{600, 32'(1000 - first_decrease)});
        plan_levels(9'(64 * part + offset), 1'(s), '{600, 32'(1000 - first_decrease - second_decrease)});
      end
    end
    drain("next slot, two images on each side", 3000);
    none[0] = first + second;
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int s = 0; s < 2; s++) begin
        check_consecutive(base[part][s], 2);
        expect_executions_of("next slot, both images", 9'(64 * part + offset), 1'(s), none);
      end
    end
  endtask

  // Record order: older records first around entry 8 and at entry 45, records at eight prices, next-slot images
  task automatic run_record_order();
    ready_mode = 0;
    record_order_case(8, 0, 0, 4, 4, "older records above entry 7, newer below");
    record_order_case(0, 8, 0, 4, 4, "older records below entry 8, newer above");
    record_order_case(6, 0, 0, 4, 8, "older records across entry 8, newer around them");
    record_order_case(0, 45, 1, 1, 2, "older record in entry 45, newer above");
    record_order_case(1, 44, 1, 1, 2, "older record in entry 45, newer in entry 0 and above");
    for (int s = 0; s < 4; s++) record_prices_case(1'(s % 2), 1'(s / 2));
    for (int records = 1; records <= 3; records++) begin
      record_next_slot_case(records, 5, 20);
      record_next_slot_case(records, 15 * records, 10);
    end
  endtask

  // Core reset swept over the handshake of a ring read of IMAGES[0]
  task automatic run_ring_read_core_reset();
    bit [7:0] bytes [$];
    longint start;
    ring_result_t result;
    bit [31:0] held;
    bit [31:0] value;
    bit [1:0] op;
    bit data_same;
    ready_mode = 0;
    for (int offset = 0; offset < 40; offset++) begin
      for (int i = 0; i < 2 + offset % 5; i++) plan_image(shaper.full_book(9'(2 + i), 1'(i)));
      drain("images of partition 0", 2000);
      held = model.read_register(REG_IMAGES);

      // Read, with rst_n low for 20 cycles from a point of the handshake
      bytes.delete();
      for (int i = 0; i < 6; i++) bytes.push_back(frame_bytes_at(2'd1, NODE_ID, REG_IMAGES, 32'hA55A_C33C, i));
      while (ring_cycle < ring_next_free) @(negedge ring_clk);
      fork
        ring_send(bytes, start);
        begin
          wait_ring_cycles(4);
          wait_cycles(3 * offset);
          pulse_core_reset(20);
        end
      join
      ring_next_free = start + 6 + RING_GAP;
      while (ring_cycle < start + 14) @(negedge ring_clk);
      while (awaiting_ready) @(negedge clk);
      shaper.forget();

      // One value the register held, or refused
      if (!find_result(start, result)) begin
        fail($sformatf("read with a core reset %0d cycles in: frame not seen on ring_out", 3 * offset));
      end else begin
        op = result.left[0][7:6];
        value = {result.left[5], result.left[4], result.left[3], result.left[2]};
        data_same = value == 32'hA55A_C33C;
        $display("ring read with a core reset %0d cycles in: operation %0d, value %h, %0d before the reset",
                 3 * offset, op, value, held);
        if (!((op == 2'd2 && (value == held || value == 32'd0)) || (op == 2'd3 && data_same))) begin
          fail($sformatf("read with a core reset %0d cycles in: operation %0d with %h, the register held %h and then 0",
                         3 * offset, op, value, held));
        end
      end
      expect_register("IMAGES[0] after a core reset in a read", REG_IMAGES, 32'd0);
    end
    expect_all_registers();
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_low = 1;
    core_reset_fall = 0;
    ring_reset_low = 1;
    ring_reset_fall = 0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        core_reset_low = 0;
        core_reset_rise = cycle;
        awaiting_ready = 1;
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_low = 0;
        ring_reset_rise = ring_cycle;
        ring_ignore_runs_before = ring_cycle + 4;
        ring_next_free = ring_cycle + 4;
        ring_checks_on = 1;
      end
    join
    wait (awaiting_ready == 0);
    wait_cycles(4);
  endtask

  // Watchdog of each test, in core cycles
  function automatic longint watchdog_of(string name);
    case (name)
      "workload": return 20000;
      "burst": return 60000;
      "latency": return 20000;
      "same_key": return 40000;
      "trades": return 40000;
      "backpressure": return 200000;
      "registers": return 300000;
      "core_reset": return 200000;
      "ring_reset": return 200000;
      "both_resets": return 200000;
      "ring_reset_sweep": return 300000;
      "core_reset_sweep": return 400000;
      "discard_mix": return 40000;
      "discard_full_side": return 40000;
      "discard_registers": return 200000;
      "discard_core_reset": return 200000;
      "discard_workload": return 30000;
      "merge_rotation": return 30000;
      "print_behind_image": return 60000;
      "record_life": return 20000;
      "ring_read_core_reset": return 120000;
      "record_order": return 20000;
      "same_key_pairs": return 20000;
      "prints_between_images": return 40000;
      "full_side_records": return 60000;
      "older_entries": return 20000;
      "other_side_image": return 20000;
      "every_full_side": return 20000;
      "reset_held_records": return 60000;
      "kept_record_age": return 20000;
      "held_record_reads": return 20000;
      "two_prints_between_images": return 20000;
      "print_bursts": return 40000;
      default: return 0;
    endcase
  endfunction

  // Tests, each in a process of its own
  // Keep every fork that joins out of the main block: it grows past the size at which the simulator splits its code,
  // and a fork in a split part then fails to compile. The main block starts each test by its number and waits for it.
  int test_started = -1;
  bit test_done = 0;
  bit power_on_started = 0;
  bit power_on_done = 0;

  initial begin
    wait (power_on_started);
    power_on_reset();
    power_on_done = 1;
  end

  function automatic int test_number(string name);
    case (name)
      "workload": return 0;
      "burst": return 1;
      "latency": return 2;
      "same_key": return 3;
      "trades": return 4;
      "backpressure": return 5;
      "registers": return 6;
      "core_reset": return 7;
      "ring_reset": return 8;
      "both_resets": return 9;
      "ring_reset_sweep": return 10;
      "core_reset_sweep": return 11;
      "discard_mix": return 12;
      "discard_full_side": return 13;
      "discard_registers": return 14;
      "discard_core_reset": return 15;
      "discard_workload": return 16;
      "merge_rotation": return 17;
      "print_behind_image": return 18;
      "record_life": return 19;
      "ring_read_core_reset": return 20;
      "record_order": return 21;
      "same_key_pairs": return 22;
      "prints_between_images": return 23;
      "full_side_records": return 24;
      "older_entries": return 25;
      "other_side_image": return 26;
      "every_full_side": return 27;
      "reset_held_records": return 28;
      "kept_record_age": return 29;
      "held_record_reads": return 30;
      "two_prints_between_images": return 31;
      "print_bursts": return 32;
      default: return -1;
    endcase
  endfunction

  task automatic run_test(string name);
    test_done = 0;
    test_started = test_number(name);
    wait (test_done);
    test_started = -1;
  endtask

  task automatic finish_test();
    test_done = 1;
    wait (test_started == -1);
  endtask

  always begin wait (test_started == 0); run_workload(); finish_test(); end
  always begin wait (test_started == 1); run_burst(); finish_test(); end
  always begin wait (test_started == 2); run_latency(); finish_test(); end
  always begin wait (test_started == 3); run_same_key(); finish_test(); end
  always begin wait (test_started == 4); run_trades(); finish_test(); end
  always begin wait (test_started == 5); run_backpressure(); finish_test(); end
  always begin wait (test_started == 6); run_registers(); finish_test(); end
  always begin wait (test_started == 7); run_core_reset(); finish_test(); end
  always begin wait (test_started == 8); run_ring_reset(); finish_test(); end
  always begin wait (test_started == 9); run_both_resets(); finish_test(); end
  always begin wait (test_started == 10); run_ring_reset_sweep(); finish_test(); end
  always begin wait (test_started == 11); run_core_reset_sweep(); finish_test(); end
  always begin wait (test_started == 12); run_discard_mix(); finish_test(); end
  always begin wait (test_started == 13); run_discard_full_side(); finish_test(); end
  always begin wait (test_started == 14); run_discard_registers(); finish_test(); end
  always begin wait (test_started == 15); run_discard_core_reset(); finish_test(); end
  always begin wait (test_started == 16); run_discard_workload(); finish_test(); end
  always begin wait (test_started == 17); run_merge_rotation(); finish_test(); end
  always begin wait (test_started == 18); run_print_behind_image(); finish_test(); end
  always begin wait (test_started == 19); run_record_life(); finish_test(); end
  always begin wait (test_started == 20); run_ring_read_core_reset(); finish_test(); end
  always begin wait (test_started == 21); run_record_order(); finish_test(); end
  always begin wait (test_started == 22); run_same_key_pairs(); finish_test(); end
  always begin wait (test_started == 23); run_prints_between_images(); finish_test(); end
  always begin wait (test_started == 24); run_full_side_records(); finish_test(); end
  always begin wait (test_started == 25); run_older_entries(); finish_test(); end
  always begin wait (test_started == 26); run_other_side_image(); finish_test(); end
  always begin wait (test_started == 27); run_every_full_side(); finish_test(); end
  always begin wait (test_started == 28); run_reset_held_records(); finish_test(); end
  always begin wait (test_started == 29); run_kept_record_age(); finish_test(); end
  always begin wait (test_started == 30); run_held_record_reads(); finish_test(); end
  always begin wait (test_started == 31); run_two_prints_between_images(); finish_test(); end
  always begin wait (test_started == 32); run_print_bursts(); finish_test(); end

  // Split +test into the tests of the run, separated by '+'
  function automatic void split_tests(string names, ref string tests [$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == "+") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Start each later test of a run from a core reset, with the random numbers it has alone
  task automatic start_next_test(string name);
    ready_mode = 0;
    pulse_core_reset(4);
    while (awaiting_ready) @(negedge clk);
    wait_cycles(8);
    random = new(32'(seed) * 32'h9E37_79B9 + 32'(name.len()));
    shaper = new(random);
    failures_shown = 0;
    $display("run %s: test %s from a core reset at cycle %0d", test_name, name, cycle);
  endtask

  // Run selection
  initial begin : main
    int hand_failures;
    string tests [$];
    longint budget;
    int failures_before;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, tests);
    random = new(32'(seed) * 32'h9E37_79B9 + 32'(tests[0].len()));
    model = new();
    scoreboard = new(model);
    plan = new();
    shaper = new(random);
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    hand_failures = run_hand_cases();
    if (hand_failures > 0) fail("the model disagrees with the hand-worked cases");
    hand_failures = run_discard_cases();
    if (hand_failures > 0) fail("the model disagrees with the hand-worked discard cases");

    // Sum the watchdogs of the tests
    watchdog_cycles = 0;
    foreach (tests[i]) begin
      budget = watchdog_of(tests[i]);
      if (budget == 0) begin
        fail($sformatf("unknown run %s", tests[i]));
        $display("BENCH FAIL: %0d failures", failure_count);
        $finish;
      end
      watchdog_cycles += budget;
    end

    // Stop a run whose clock or handshakes hang
    fork
      begin
        #(real'(watchdog_cycles) * period_ns * 1.5);
        fail($sformatf("watchdog: run %s still going at %0.1f ns", test_name, $realtime));
        $display("BENCH FAIL: %0d failures", failure_count);
        $finish;
      end
    join_none

    power_on_started = 1;
    wait (power_on_done);
    $display("reset done at cycle %0d", cycle);
    foreach (tests[i]) begin
      if (i > 0) start_next_test(tests[i]);
      failures_before = failure_count;
      run_test(tests[i]);
      drain($sformatf("end of %s", tests[i]));
      $display("run %s: test %s ended at cycle %0d with %0d failures", test_name, tests[i], cycle,
               failure_count - failures_before);
    end

    // Final drain and counters
    drain("end of run");
    ready_mode = 0;
    wait_cycles(64);
    if (model.outstanding() != 0) fail("events left at the end");
    $display("run %s: %0d images, %0d prints (%0d withheld near a full side), %0d beats, %0d events, %0d ring bytes, %0d cycles",
             test_name, images_accepted, prints_accepted, prints_withheld, scoreboard.beats, scoreboard.events,
             ring_bytes_checked, cycle);
    $display("run %s: %0d prints discarded, %0d discarded and %0d kept taken in the first cycle after a stall",
             test_name, prints_discarded, discarded_after_stall, kept_after_stall);
    $display("run %s: %0d prints freed records of a full side in the model", test_name, model.sides_freed);
    if (scoreboard.events == 0) fail("no event was checked");
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failure_count);
    end
    $finish;
  end

endmodule

// Core side of the register ring's handshake
// Sign-off's bench may not reach inside the design, so this check is bound only in runs on the RTL outside it, to
// register_file (u_register_ring.u_registers), whose ports request and acknowledge it watches: an acknowledge high
// with the request high at one clk edge must still be high at the next, whatever the core reset does.
module ring_acknowledge_check (
  input logic clk,
  input logic request,
  input logic acknowledge
);

  import bench_pkg::*;

  bit held = 0;
  longint edges = 0;

  // Sample between the edges, where both are settled
  always @(negedge clk) begin
    edges++;
    if (held && acknowledge !== 1'b1) begin
      fail($sformatf("core acknowledge fell with the request high at %0t", $realtime));
    end
    held = acknowledge === 1'b1 && request === 1'b1;
  end

endmodule
