// Image slots and prior-image banks

module image_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         img_valid,
  input  logic [511:0] img_levels,
  input  logic [5:0]   img_instrument,
  input  logic         img_side,
  input  logic [7:0]   img_trade_count,
  output logic         img_credit,

  output logic [6:0]   stage2_key,
  output logic [7:0]   stage2_count,
  output logic [511:0] stage2_levels,
  output logic         stage3_valid,
  output logic [511:0] stage3_prior,
  output logic         stage3_known
);

  localparam int SLOTS = 3;

  logic [SLOTS-1:0] slot_valid;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [511:0]     slot_levels [SLOTS];
  logic [6:0]       slot_key [SLOTS];
  logic [7:0]       slot_count [SLOTS];

  logic         stage2_valid;
  logic         head_valid;
  logic [511:0] head_levels;
  logic [6:0]   head_key;
  logic [7:0]   head_count;
  logic         phase;
  logic         leave;
  logic [1:0]   startup_credits;

  logic         bank_write;
  logic [6:0]   bank_address;
  logic [511:0] bank_data;
  logic [127:0] key_valid;
  logic         known;
  logic         stage2_clk;
  logic         stage3_clk;

  // Capture images into the slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         load;
    logic         slot_clk;
    logic [511:0] levels_q;
    logic [6:0]   key_q;
    logic [7:0]   count_q;

    assign load = img_valid && (write_slot == 2'(unsigned'(i)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      levels_q <= img_levels;
      key_q <= {img_side, img_instrument};
      count_q <= img_trade_count;
    end

    assign slot_levels[i] = levels_q;
    assign slot_key[i] = key_q;
    assign slot_count[i] = count_q;
  end

  // Track slot occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (img_valid) begin
        write_slot <= (write_slot == 2'(unsigned'(SLOTS - 1))) ? '0 : write_slot + 2'd1;
      end
      if (leave) begin
        read_slot <= (read_slot == 2'(unsigned'(SLOTS - 1))) ? '0 : read_slot + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_occupancy
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
      end else if (img_valid && (write_slot == 2'(unsigned'(i)))) begin
        slot_valid[i] <= 1'b1;
      end else if (leave && (read_slot == 2'(unsigned'(i)))) begin
        slot_valid[i] <= 1'b0;
      end
    end
  end

  // Select the oldest image
  // The pointer never reaches 3, which the default arm folds into slot 0 rather than leaving undefined.
  always_comb begin
    case (read_slot)
      2'd1: begin
        head_valid = slot_valid[1];
        head_levels = slot_levels[1];
        head_key = slot_key[1];
        head_count = slot_count[1];
      end
      2'd2: begin
        head_valid = slot_valid[2];
        head_levels = slot_levels[2];
        head_key = slot_key[2];
        head_count = slot_count[2];
      end
      default: begin
        head_valid = slot_valid[0];
        head_levels = slot_levels[0];
        head_key = slot_key[0];
        head_count = slot_count[0];
      end
    endcase
  end

  // Toggle the entry phase in every cycle that is not held
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (!hold) begin
      phase <= !phase;
    end
  end

  assign leave = head_valid && phase && !hold;

  // Return a credit per freed slot, three after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      startup_credits <= 2'd3;
      img_credit <= 1'b0;
    end else begin
      img_credit <= leave || (startup_credits != 2'd0);
      if (startup_credits != 2'd0) begin
        startup_credits <= startup_credits - 2'd1;
      end
    end
  end

  // Register the image leaving the slots
  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (leave),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key <= head_key;
    stage2_levels <= head_levels;
    stage2_count <= head_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (!hold) begin
      stage2_valid <= head_valid && phase;
    end
  end

  // Read the banks in stage 1 and write them in stage 2
  // An image in stage 2 means the phase bars a read, so the address select needs no hold.
  assign bank_write = stage2_valid && !hold;
  assign bank_address = stage2_valid ? stage2_key : head_key;

  for (genvar r = 0; r < 8; r++) begin : g_bank
    image_bank u_bank (
      .clk        (clk),
      .read       (leave),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (stage2_levels[64*r +: 64]),
      .read_data  (bank_data[64*r +: 64])
    );
  end

  // Mark keys that hold a prior image
  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= '0;
    end else if (bank_write) begin
      key_valid[stage2_key] <= 1'b1;
    end
  end

  // Read the prior image straight from the banks
  // A same-key image in the next slot reads one cycle after the write in stage 2,
  // and a held stage issues no write, so the bank already holds the new image.
  assign known = key_valid[stage2_key];

  // Register the prior image
  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (bank_write),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_prior <= bank_data;
    stage3_known <= known;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (!hold) begin
      stage3_valid <= stage2_valid;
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

  // Check the slot and credit bookkeeping
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
                   img_valid |-> ((slot_valid & (3'b001 << write_slot)) == 3'b000))
    else $error("image_stage: image arrived with no free slot");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) leave |-> (startup_credits == 2'd0))
    else $error("image_stage: image left before the startup credits were sent");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(leave && bank_write))
    else $error("image_stage: bank read and write in one cycle");

endmodule
