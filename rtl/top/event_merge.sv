// Event merge

module event_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       partition_started,
  input  logic [7:0]       partition_evt_valid,
  input  logic [7:0][44:0] partition_evt_data,
  output logic [7:0]       partition_evt_credit,
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [255:0]     evt_data,
  output logic [15:0]      sequence_stamp
);

  localparam int DEPTH = 6;
  localparam logic [2:0] INITIAL_CREDITS = 3'(DEPTH);

  logic [7:0][DEPTH-1:0]       occupied;
  logic [7:0][DEPTH-1:0][44:0] entry;
  logic [7:0]                  nonempty;
  logic [7:0]                  pop;
  logic [7:0][2:0]             credits_left;

  logic [7:0][7:0]             precedes;
  logic [7:0][7:0]             precedes_next;
  logic [7:0][2:0]             rank;
  logic [7:0]                  grant;
  logic [2:0]                  granted;
  logic [7:0]                  next_start;
  logic [3:0][7:0]             lane_select;
  logic [3:0][47:0]            lane_event;
  logic [3:0][15:0]            lane_stamp;
  logic [255:0]                beat;
  logic                        take;
  logic                        output_clk;

  // Arm the checks
  // They wait for the reset to be high at two edges in a row. Before that the state is unknown, or random in a
  // two-state run, where a synchronizer that starts random can pulse the reset for a single edge.
  logic reset_before;
  logic checks_armed;

  initial begin
    reset_before = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      checks_armed <= 1'b1;
    end
  end

  // Queue per partition, head in entry 0
  for (genvar p = 0; p < 8; p++) begin : g_queue
    logic [DEPTH:0] above;
    logic [DEPTH:0] below;
    logic [DEPTH-1:0] write_here;
    logic [DEPTH-1:0] load;

    assign above = {1'b0, occupied[p]};
    assign below = {occupied[p], 1'b1};

    // Choose the free slot that the pin event fills
    // The slot is loaded whether or not an event comes, and stays empty without one, so that evt_valid, which comes
    // late over the spine, reaches only the occupancy and not the slots' clock gates.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop[p]) begin
          write_here[i] = above[i] & ~above[i+1];
          load[i] = above[i];
        end else begin
          write_here[i] = below[i] & ~above[i];
          load[i] = write_here[i];
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [44:0] value;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (load[i]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      if (i == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk) begin
          value <= partition_evt_data[p];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clk) begin
          value <= write_here[i] ? partition_evt_data[p] : entry[p][i+1];
        end
      end

      assign entry[p][i] = value;
    end

    // Track the filled slots as a thermometer
    always_ff @(posedge clk) begin
      if (reset) begin
        occupied[p] <= '0;
      end else if (partition_evt_valid[p] && !pop[p]) begin
        occupied[p] <= {occupied[p][DEPTH-2:0], 1'b1};
      end else if (pop[p] && !partition_evt_valid[p]) begin
        occupied[p] <= {1'b0, occupied[p][DEPTH-1:1]};
      end
    end

    assign nonempty[p] = occupied[p][0];

    // Return one credit per pop, and six more once the partition has started.
    // Its first image credit shows that it has left reset, which comes a cycle after the top's.
    always_ff @(posedge clk) begin
      if (reset) begin
        credits_left[p] <= INITIAL_CREDITS;
        partition_evt_credit[p] <= 1'b0;
      end else begin
        partition_evt_credit[p] <= pop[p] | (partition_started[p] & (credits_left[p] != 3'd0));
        if (!pop[p] && partition_started[p] && credits_left[p] != 3'd0) begin
          credits_left[p] <= credits_left[p] - 3'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (reset || !checks_armed)
      !(partition_evt_valid[p] && !pop[p] && occupied[p][DEPTH-1]))
      else $error("event queue overflow at partition %0d", p);
  end

  // Order each head among the non-empty heads that precede it
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rank[p] = 3'd0;
      for (int q = 0; q < 8; q++) begin
        rank[p] += {2'b0, nonempty[q] & precedes[p][q]};
      end
      grant[p] = nonempty[p] & ~rank[p][2];
    end
  end

  // Lane k takes the head of rank k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_event[k] = '0;
      for (int p = 0; p < 8; p++) begin
        lane_select[k][p] = grant[p] & (rank[p][1:0] == 2'(unsigned'(k)));
        if (lane_select[k][p]) begin
          lane_event[k] |= lane_fields(entry[p][0], 3'(p));
        end
      end
    end
  end

  // Count the granted heads
  always_comb begin
    granted = 3'd0;
    for (int p = 0; p < 8; p++) begin
      granted += {2'b0, grant[p]};
    end
  end

  // Stamp the valid lanes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_stamp[k] = (3'(unsigned'(k)) < granted) ? sequence_stamp + 16'(unsigned'(k)) : 16'd0;
      beat[64*k +: 64] = {lane_event[k], lane_stamp[k]};
    end
  end

  // Restart the order at the first head left waiting, which keeps the choice shallow and starves no queue
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_start[s] = nonempty[s] & (rank[s] == 3'd4);
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        precedes_next[p][q] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          precedes_next[p][q] |= next_start[s] & (3'(unsigned'(q - s)) < 3'(unsigned'(p - s)));
        end
      end
    end
  end

  // Pop the granted heads when the output register takes the beat
  assign take = ~evt_valid | evt_ready;
  assign pop = grant & {8{take}};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < 8; q++) begin
          precedes[p][q] <= q < p;
        end
      end
    end else if (take && next_start != 8'd0) begin
      precedes <= precedes_next;
    end
  end

  // Output register, held while the port stalls
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    evt_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
      sequence_stamp <= 16'd0;
    end else if (take) begin
      evt_valid <= granted != 3'd0;
      sequence_stamp <= sequence_stamp + {13'd0, granted};
    end
  end

  // Lane fields from a partition event
  function automatic logic [47:0] lane_fields(input logic [44:0] event_word, input logic [2:0] partition);
    return {event_word[44:42], partition, event_word[41:0]};
  endfunction

endmodule
