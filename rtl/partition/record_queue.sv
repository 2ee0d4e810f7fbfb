// Record queue with write-back bypass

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
  input  logic            write_valid,
  input  logic            write_side,
  input  logic [5:0]      write_address,
  input  logic [31:0]     write_quantity,
  input  logic            write_aged,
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

  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0]       next_tag;
  logic [DEPTH-1:0]       next_aged;
  logic [DEPTH-1:0]       next_side;
  logic [DEPTH-1:0][5:0]  next_address;
  logic [DEPTH-1:0][31:0] next_price;
  logic [DEPTH-1:0][31:0] next_quantity;
  logic [DEPTH-1:0]       bypass_hit;

  logic [1:0]             kept;
  logic                   queue_clk;

  // Entries that stay after the pop
  assign kept = count - 2'(pop);

  // Shift down on a pop, append after the kept entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load && kept == 2'(unsigned'(i))) begin
        next_valid[i] = 1'b1;
        next_tag[i] = load_tag;
        next_aged[i] = load_aged;
        next_side[i] = load_side;
        next_address[i] = load_address;
        next_price[i] = load_price;
        next_quantity[i] = load_quantity;
      end else if (pop && i < DEPTH - 1) begin
        next_valid[i] = entry_valid[i+1];
        next_tag[i] = entry_tag[i+1];
        next_aged[i] = entry_aged[i+1];
        next_side[i] = entry_side[i+1];
        next_address[i] = entry_address[i+1];
        next_price[i] = entry_price[i+1];
        next_quantity[i] = entry_quantity[i+1];
      end else begin
        next_valid[i] = entry_valid[i] & ~pop;
        next_tag[i] = entry_tag[i];
        next_aged[i] = entry_aged[i];
        next_side[i] = entry_side[i];
        next_address[i] = entry_address[i];
        next_price[i] = entry_price[i];
        next_quantity[i] = entry_quantity[i];
      end
    end
  end

  // Take the quantity and age that the engine writes to the same entry in this cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      bypass_hit[i] = write_valid & (next_side[i] == write_side) & (next_address[i] == write_address);
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      entry_valid <= '0;
    end else begin
      count <= kept + 2'(load);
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
      entry_aged[i] <= bypass_hit[i] ? write_aged : next_aged[i];
      entry_side[i] <= next_side[i];
      entry_address[i] <= next_address[i];
      entry_price[i] <= next_price[i];
      entry_quantity[i] <= bypass_hit[i] ? write_quantity : next_quantity[i];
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

  // Reads are issued only with room for their data
  queue_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(load && kept == 2'(unsigned'(DEPTH))));

endmodule
