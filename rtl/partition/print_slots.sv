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
  output logic        head_valid,
  output logic [5:0]  head_instrument,
  output logic        head_side,
  output logic [31:0] head_price,
  output logic [31:0] head_quantity,
  output logic [7:0]  head_image_count,
  output logic        trd_credit
);

  localparam int SLOTS = 8;
  localparam logic [3:0] STARTUP_CREDITS = 4'd8;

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

  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       occupancy;
  logic [3:0]       startup_count;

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
    assign slot_load[s] = arrival_valid & (write_pointer == 3'(unsigned'(s)));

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
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(arrival_valid) - 4'(pop);
    end
  end

  // Head print
  assign head_valid = occupancy != 4'd0;
  assign head_instrument = slot_instrument[read_pointer];
  assign head_side = slot_side[read_pointer];
  assign head_price = slot_price[read_pointer];
  assign head_quantity = slot_quantity[read_pointer];
  assign head_image_count = slot_image_count[read_pointer];

  // Credits, eight after reset and then one per print applied
  always_ff @(posedge clk) begin
    if (rst) begin
      startup_count <= STARTUP_CREDITS;
      trd_credit <= 1'b0;
    end else begin
      trd_credit <= pop | (startup_count != 4'd0);
      if (!pop && startup_count != 4'd0) begin
        startup_count <= startup_count - 4'd1;
      end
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

  // The sender holds at most eight prints, so a ninth is a credit fault upstream
  slot_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(arrival_valid && !pop && occupancy == 4'(unsigned'(SLOTS))));

endmodule
