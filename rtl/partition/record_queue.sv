// Record queue

module record_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            load,
  input  logic            load_tag,
  input  logic            load_aged,
  input  logic            load_side,
  input  logic [5:0]      load_address,
  input  logic [31:0]     load_price,
  input  logic [31:0]     load_quantity,
  input  logic            pop,
  input  logic            carry,
  input  logic [31:0]     carry_quantity,
  output logic [1:0]      count,
  output logic [2:0]      entry_valid,
  output logic [2:0]      entry_side,
  output logic [2:0][5:0] entry_address,
  output logic            head_tag,
  output logic            head_aged,
  output logic [31:0]     head_price,
  output logic [31:0]     head_quantity,
  output logic            second_tag
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]       entry_tag;
  logic [DEPTH-1:0]       entry_aged;
  logic [DEPTH-1:0][31:0] entry_price;
  logic [DEPTH-1:0][31:0] entry_quantity;

  logic [DEPTH-1:0]       shift_valid;
  logic [DEPTH-1:0]       shift_tag;
  logic [DEPTH-1:0]       shift_aged;
  logic [DEPTH-1:0]       shift_side;
  logic [DEPTH-1:0][5:0]  shift_address;
  logic [DEPTH-1:0][31:0] shift_price;
  logic [DEPTH-1:0][31:0] shift_quantity;

  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0]       next_tag;
  logic [DEPTH-1:0]       next_aged;
  logic [DEPTH-1:0]       next_side;
  logic [DEPTH-1:0][5:0]  next_address;
  logic [DEPTH-1:0][31:0] next_price;
  logic [DEPTH-1:0][31:0] next_quantity;

  logic [1:0]             kept;
  logic [1:0]             carry_position;
  int                     behind;
  logic                   queue_clk;

  // Entries that stay after the pop
  assign kept = count - 2'(pop);

  // Shift down on a pop, append after the kept entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load && kept == 2'(unsigned'(i))) begin
        shift_valid[i] = 1'b1;
        shift_tag[i] = load_tag;
        shift_aged[i] = load_aged;
        shift_side[i] = load_side;
        shift_address[i] = load_address;
        shift_price[i] = load_price;
        shift_quantity[i] = load_quantity;
      end else if (pop && i < DEPTH - 1) begin
        shift_valid[i] = entry_valid[i+1];
        shift_tag[i] = entry_tag[i+1];
        shift_aged[i] = entry_aged[i+1];
        shift_side[i] = entry_side[i+1];
        shift_address[i] = entry_address[i+1];
        shift_price[i] = entry_price[i+1];
        shift_quantity[i] = entry_quantity[i+1];
      end else begin
        shift_valid[i] = entry_valid[i] & ~pop;
        shift_tag[i] = entry_tag[i];
        shift_aged[i] = entry_aged[i];
        shift_side[i] = entry_side[i];
        shift_address[i] = entry_address[i];
        shift_price[i] = entry_price[i];
        shift_quantity[i] = entry_quantity[i];
      end
    end
  end

  // Place a carried head behind the records of its own image and ahead of those of the next image
  // The records of one image are contiguous and only two images hold records, so the position is the number of
  // entries left with the head's tag. A pop with a carry leaves at most two entries, so the carried record fits.
  assign carry_position = 2'(shift_valid[0] & (shift_tag[0] == entry_tag[0]))
                          + 2'(shift_valid[1] & (shift_tag[1] == entry_tag[0]));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind = (i > 0) ? i - 1 : 0;
      if (carry && carry_position == 2'(unsigned'(i))) begin
        next_valid[i] = 1'b1;
        next_tag[i] = ~entry_tag[0];
        next_aged[i] = 1'b1;
        next_side[i] = entry_side[0];
        next_address[i] = entry_address[0];
        next_price[i] = entry_price[0];
        next_quantity[i] = carry_quantity;
      end else if (carry && carry_position < 2'(unsigned'(i))) begin
        next_valid[i] = shift_valid[behind];
        next_tag[i] = shift_tag[behind];
        next_aged[i] = shift_aged[behind];
        next_side[i] = shift_side[behind];
        next_address[i] = shift_address[behind];
        next_price[i] = shift_price[behind];
        next_quantity[i] = shift_quantity[behind];
      end else begin
        next_valid[i] = shift_valid[i];
        next_tag[i] = shift_tag[i];
        next_aged[i] = shift_aged[i];
        next_side[i] = shift_side[i];
        next_address[i] = shift_address[i];
        next_price[i] = shift_price[i];
        next_quantity[i] = shift_quantity[i];
      end
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      entry_valid <= '0;
    end else begin
      count <= kept + 2'(load) + 2'(carry);
      entry_valid <= next_valid;
    end
  end

  // Record fields
  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (load | pop),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_tag[i] <= next_tag[i];
      entry_aged[i] <= next_aged[i];
      entry_side[i] <= next_side[i];
      entry_address[i] <= next_address[i];
      entry_price[i] <= next_price[i];
      entry_quantity[i] <= next_quantity[i];
    end
  end

  // Head and the record behind it
  assign head_tag = entry_tag[0];
  assign head_aged = entry_aged[0];
  assign second_tag = entry_tag[1];
  assign head_price = entry_price[0];
  assign head_quantity = entry_quantity[0];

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

  // Reads are issued only with room for their data, and a carry replaces its own pop
  queue_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(load && kept == 2'(unsigned'(DEPTH))));

  carry_room : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    carry |-> pop && (kept + 2'(load)) < 2'(unsigned'(DEPTH)));

endmodule
