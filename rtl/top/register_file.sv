// Core registers of the ring

module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [7:0]  access_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_ready,
  input  logic [7:0]  image_done,
  input  logic [7:0]  print_dropped,
  input  logic [15:0] sequence_stamp,
  output logic [7:0]  enable
);

  localparam logic [31:0] DESIGN_ID = 32'h4F45_5201;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_SEQUENCE = 8'h02;
  localparam logic [4:0] BLOCK_IMAGES = 5'b00010;
  localparam logic [4:0] BLOCK_DROPS = 5'b00011;

  logic             command_write;
  logic [7:0]       command_address;
  logic [7:0]       command_data;
  logic             perform;
  logic             write_strobe;
  logic [31:0]      read_value;

  logic [7:0]       image_stage;
  logic [7:0]       drop_stage;
  logic [7:0]       image_pulse;
  logic [7:0]       drop_pulse;
  logic [7:0]       clear_images;
  logic [7:0]       clear_drops;
  logic [7:0][31:0] images;
  logic [7:0][31:0] drops;

  // Ready level for the ring side, low while in reset
  always_ff @(posedge clk) begin
    core_ready <= ~reset;
  end

  // Copy the held payload once the synchronized request qualifies it
  always_ff @(posedge clk) begin
    if (reset) begin
      perform <= 1'b0;
    end else begin
      perform <= request & ~acknowledge & ~perform;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !acknowledge && !perform) begin
      command_write <= access_write;
      command_address <= access_address;
      command_data <= access_data;
    end
  end

  // Perform the access, then answer
  assign write_strobe = perform & command_write;

  // Hold the acknowledge and the read value through a core reset while the request is high
  // The ring takes read_data some ring cycles after it sees the acknowledge, so both stay until the request falls and
  // an access is never performed twice. An access cut off by the reset is not acknowledged, and is performed after it.
  always_ff @(posedge clk) begin
    if (perform && !reset) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && !reset && !command_write) begin
      read_data <= read_value;
    end
  end

  // Read decode
  always_comb begin
    read_value = 32'd0;
    case (command_address[7:3])
      5'b00000: begin
        case (command_address)
          ADDRESS_ID: read_value = DESIGN_ID;
          ADDRESS_ENABLE: read_value = {24'd0, enable};
          ADDRESS_SEQUENCE: read_value = {16'd0, sequence_stamp};
          default: read_value = 32'd0;
        endcase
      end
      BLOCK_IMAGES: read_value = images[command_address[2:0]];
      BLOCK_DROPS: read_value = drops[command_address[2:0]];
      default: read_value = 32'd0;
    endcase
  end

  // Partition enables
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 8'hFF;
    end else if (write_strobe && command_address == ADDRESS_ENABLE) begin
      enable <= command_data;
    end
  end

  // Status pins, over two stages
  // The first stage has no reset, so that it can stand away from this file without the core reset: those of the
  // northern partitions stand in the north band. The partitions hold their status outputs low in reset, and the
  // reset clears the second stage.
  always_ff @(posedge clk) begin
    image_stage <= image_done;
    drop_stage <= print_dropped;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      image_pulse <= '0;
      drop_pulse <= '0;
    end else begin
      image_pulse <= image_stage;
      drop_pulse <= drop_stage;
    end
  end

  // Counters, a ring write clears and wins over a count
  for (genvar p = 0; p < 8; p++) begin : g_counter
    logic images_clk;
    logic drops_clk;

    assign clear_images[p] = write_strobe & (command_address == {BLOCK_IMAGES, 3'(unsigned'(p))});
    assign clear_drops[p] = write_strobe & (command_address == {BLOCK_DROPS, 3'(unsigned'(p))});

    clock_gate u_images_gate (
      .clk       (clk),
      .enable    (image_pulse[p] | clear_images[p]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (images_clk)
    );

    clock_gate u_drops_gate (
      .clk       (clk),
      .enable    (drop_pulse[p] | clear_drops[p]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (drops_clk)
    );

    logic [31:0] images_count;
    logic [31:0] drops_count;

    always_ff @(posedge images_clk) begin
      if (reset || clear_images[p]) begin
        images_count <= 32'd0;
      end else begin
        images_count <= images_count + 32'd1;
      end
    end

    always_ff @(posedge drops_clk) begin
      if (reset || clear_drops[p]) begin
        drops_count <= 32'd0;
      end else begin
        drops_count <= drops_count + 32'd1;
      end
    end

    assign images[p] = images_count;
    assign drops[p] = drops_count;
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
    reset_before <= reset;
    if (reset && reset_before) begin
      checks_armed <= 1'b1;
    end
  end

  // The acknowledge falls only after the request
  acknowledge_held : assert property (@(posedge clk) disable iff (!checks_armed)
    acknowledge && request |=> acknowledge);

endmodule
