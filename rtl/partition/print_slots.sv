// Trade print slots

module print_slots (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        trd_valid,
  input  logic [5:0]  trd_instrument,
  input  logic        trd_side,
  input  logic [31:0] trd_price,
  input  logic [31:0] trd_quantity,
  input  logic [7:0]  trd_image_count,
  input  logic        pop,
  input  logic        pop_second,
  output logic        head_valid,
  output logic [5:0]  head_instrument,
  output logic        head_side,
  output logic [31:0] head_price,
  output logic [31:0] head_quantity,
  output logic [7:0]  head_image_count,
  output logic        second_valid,
  output logic [5:0]  second_instrument,
  output logic        second_side,
  output logic [31:0] second_price,
  output logic [31:0] second_quantity,
  output logic [7:0]  second_image_count,
  output logic        trd_credit
);

  localparam int SLOTS = 4;
  localparam logic [2:0] STARTUP_CREDITS = 3'd4;

  logic             arrival_valid;
  logic [5:0]       arrival_instrument;
  logic             arrival_side;
  logic [31:0]      arrival_price;
  logic [31:0]      arrival_quantity;
  logic [7:0]       arrival_image_count;
  logic             arrival_clk;

  logic [SLOTS-1:0][5:0]  slot_instrument;
  logic [SLOTS-1:0]       slot_side;
  logic [SLOTS-1:0][31:0] slot_price;
  logic [SLOTS-1:0][31:0] slot_quantity;
  logic [SLOTS-1:0][7:0]  slot_image_count;
  logic [SLOTS-1:0]       slot_load;
  logic [SLOTS-1:0]       slot_clk;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       occupancy;
  logic [1:0]       second_pointer;
  logic [2:0]       popped;
  logic [2:0]       credits_owed;
  logic [2:0]       credits_due;

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= trd_valid;
    end
  end

  clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (trd_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_instrument <= trd_instrument;
    arrival_side <= trd_side;
    arrival_price <= trd_price;
    arrival_quantity <= trd_quantity;
    arrival_image_count <= trd_image_count;
  end

  // Slot writes
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_load[s] = arrival_valid & (write_pointer == 2'(unsigned'(s)));

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [5:0]  instrument;
    logic        side;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [7:0]  image_count;

    always_ff @(posedge slot_clk[s]) begin
      instrument <= arrival_instrument;
      side <= arrival_side;
      price <= arrival_price;
      quantity <= arrival_quantity;
      image_count <= arrival_image_count;
    end

    assign slot_instrument[s] = instrument;
    assign slot_side[s] = side;
    assign slot_price[s] = price;
    assign slot_quantity[s] = quantity;
    assign slot_image_count[s] = image_count;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer + 2'(popped);
      occupancy <= occupancy + 3'(arrival_valid) - popped;
    end
  end

  assign popped = 3'(pop) + 3'(pop_second);

  // Head print and the print behind it
  assign head_valid = occupancy != 3'd0;
  assign head_instrument = slot_instrument[read_pointer];
  assign head_side = slot_side[read_pointer];
  assign head_price = slot_price[read_pointer];
  assign head_quantity = slot_quantity[read_pointer];
  assign head_image_count = slot_image_count[read_pointer];

  assign second_pointer = read_pointer + 2'd1;
  assign second_valid = occupancy > 3'd1;
  assign second_instrument = slot_instrument[second_pointer];
  assign second_side = slot_side[second_pointer];
  assign second_price = slot_price[second_pointer];
  assign second_quantity = slot_quantity[second_pointer];
  assign second_image_count = slot_image_count[second_pointer];

  // Credits, four after reset and then one per print applied, at most one a cycle
  assign credits_due = credits_owed + popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= STARTUP_CREDITS;
      trd_credit <= 1'b0;
    end else begin
      trd_credit <= credits_due != 3'd0;
      credits_owed <= credits_due - 3'(credits_due != 3'd0);
    end
  end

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
    reset_before <= rst;
    if (rst && reset_before) begin
      checks_armed <= 1'b1;
    end
  end

  // The sender holds at most four prints, so a fifth is a credit fault upstream
  slot_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(arrival_valid && !pop && occupancy == 3'(unsigned'(SLOTS))));

  // The print behind the head leaves only with the head
  second_pop_alone : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    pop_second |-> (pop && second_valid));

endmodule
