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

  // Sample the ports and check them on every core edge
  always @(posedge clk) begin
    cycle++;
    img_taken = (img_valid === 1'b1) && (img_ready === 1'b1);
    trd_taken = (trd_valid === 1'b1) && (trd_ready === 1'b1);

    // Feed accepted transfers to the model, a print before an image of the same cycle
    if (trd_taken) begin
      prints_accepted++;
      print_accept_cycle.push_back(cycle);
      void'(model.accept_print(trd_data));
    end
    if (img_taken) begin
      images_accepted++;
      image_accept_cycle.push_back(cycle);
      image_accept_time.push_back($realtime);
      model.accept_image(img_data);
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

      // Present the next image, with its print when paired
      if (!img_valid && !pair_active && plan != null && plan.images.size() > 0 &&
          prints_done >= plan.images[0].after_prints) begin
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

  // Sustained workload: every partition busy, every image shifting all eight ranks
  task automatic run_workload();
    bit [8:0] instrument;
    bit side;
    int rank;
    int round;
    int steady;
    int first;
    bit [31:0] amount;
    depth_image image;
    real rate;
    steady = 2048;
    $display("workload: filling 64 books");
    for (int i = 0; i < 64; i++) begin
      instrument = 9'(64 * (i % 8) + 7 * (i / 8) + 3);
      image = shaper.full_book(instrument, 1'(i / 8));
      plan_image(image);
    end
    for (int i = 0; i < steady; i++) begin
      instrument = 9'(64 * (i % 8) + 7 * ((i / 8) % 8) + 3);
      side = 1'((i / 8) % 8);
      round = i / 64;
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
      plan_image(image);
    end
    first = 64 + 64;
    $display("workload: %0d steady images planned", steady);
    wait (images_done >= 64 + steady);
    rate = 1000.0 * real'(64 + steady - 1 - first) /
           real'(image_accept_cycle[64 + steady - 1] - image_accept_cycle[first]);
    $display("FIGURE images_per_kcycle %0.1f", rate);
    $display("FIGURE workload_from_ns %0.1f", image_accept_time[first]);
    $display("FIGURE workload_to_ns %0.1f", image_accept_time[64 + steady - 1]);
    $display("workload: %0d prints, %0d withheld", prints_done, prints_withheld);
    drain("workload");
  endtask

  // Cycles per accepted image over a planned range
  function automatic real cycles_per_image(longint first, longint last);
    return real'(image_accept_cycle[last] - image_accept_cycle[first]) / real'(last - first);
  endfunction

  // Shift images with extra ADD events, one key after another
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

  // Partition rate: two-event images back to back, then four-event images
  task automatic run_burst();
    int turn [bit [9:0]];
    int far [$];
    int near [$];
    int all_partitions [$];
    longint base;
    int count;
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

    // Two events an image into partition 7
    base = plan.images_planned;
    plan_shift_images(count, far, 4, 2, turn);
    drain("burst two events");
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

  // Uncontended latency, each partition and both phases
  task automatic run_latency();
    depth_image image;
    longint accepted;
    longint latency;
    longint worst;
    worst = 0;
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      for (int phase = 0; phase < 2; phase++) begin
        drain($sformatf("latency partition %0d phase %0d", part, phase), 2000);
        wait_cycles(phase);
        image = shaper.full_book(9'(64 * part + 17 + phase), 1'(phase));
        plan_image(image);
        latency_armed = 1;
        while (images_done < plan.images_planned) @(negedge clk);
        accepted = image_accept_cycle[images_done - 1];
        for (int p = 0; p < PARTITION_COUNT; p++) begin
          foreach (model.partitions[p].expected[i]) begin
            if (model.partitions[p].expected[i].kind != EVENT_NEW_LEVEL) begin
              fail("first image of a key after reset gives an event other than NEW_LEVEL");
            end
          end
        end
        while (latency_armed && cycle < accepted + 200) @(negedge clk);
        latency = latency_event_cycle - accepted;
        if (latency_armed) fail($sformatf("latency: no event 200 cycles after image at %0d", accepted));
        else if (latency > 16) fail($sformatf("latency: partition %0d took %0d cycles", part, latency));
        latency_armed = 0;
        if (latency > worst) worst = latency;
        $display("latency: partition %0d phase %0d took %0d cycles", part, phase, latency);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);

    // Same keys again: matched levels
    for (int part = 0; part < PARTITION_COUNT; part++) begin
      plan_image(shaper.shift_in(9'(64 * part + 17), 1'b0));
    end
    drain("latency second images");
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

    // Random same-key streams with prints
    $display("same key: random same-key streams");
    plan_random_traffic(300, 8'b0000_1100, 2, 40, 60, 1);
    drain("same key random");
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

  // Run selection
  initial begin : main
    int hand_failures;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(32'(seed) * 32'h9E37_79B9 + 32'(test_name.len()));
    model = new();
    scoreboard = new(model);
    plan = new();
    shaper = new(random);
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    hand_failures = run_hand_cases();
    if (hand_failures > 0) fail("the model disagrees with the hand-worked cases");

    case (test_name)
      "workload": watchdog_cycles = 20000;
      "burst": watchdog_cycles = 60000;
      "latency": watchdog_cycles = 20000;
      "same_key": watchdog_cycles = 40000;
      "trades": watchdog_cycles = 40000;
      "backpressure": watchdog_cycles = 200000;
      "registers": watchdog_cycles = 300000;
      "core_reset": watchdog_cycles = 200000;
      "ring_reset": watchdog_cycles = 200000;
      "both_resets": watchdog_cycles = 200000;
      "ring_reset_sweep": watchdog_cycles = 300000;
      "core_reset_sweep": watchdog_cycles = 400000;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL: %0d failures", failure_count);
        $finish;
      end
    endcase

    // Stop a run whose clock or handshakes hang
    fork
      begin
        #(real'(watchdog_cycles) * period_ns * 1.5);
        fail($sformatf("watchdog: run %s still going at %0.1f ns", test_name, $realtime));
        $display("BENCH FAIL: %0d failures", failure_count);
        $finish;
      end
    join_none

    power_on_reset();
    $display("reset done at cycle %0d", cycle);
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "latency": run_latency();
      "same_key": run_same_key();
      "trades": run_trades();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "ring_reset_sweep": run_ring_reset_sweep();
      "core_reset_sweep": run_core_reset_sweep();
      default: ;
    endcase

    // Final drain and counters
    drain("end of run");
    ready_mode = 0;
    wait_cycles(64);
    if (model.outstanding() != 0) fail("events left at the end");
    $display("run %s: %0d images, %0d prints (%0d withheld near a full side), %0d beats, %0d events, %0d ring bytes, %0d cycles",
             test_name, images_accepted, prints_accepted, prints_withheld, scoreboard.beats, scoreboard.events,
             ring_bytes_checked, cycle);
    if (scoreboard.events == 0) fail("no event was checked");
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failure_count);
    end
    $finish;
  end

endmodule
