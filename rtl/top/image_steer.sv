// Image steering

module image_steer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            img_valid,
  output logic            img_ready,
  input  logic [575:0]    img_data,
  input  logic [7:0]      credit_return,
  input  logic [7:0][7:0] print_count,
  input  logic            print_accept,
  input  logic [2:0]      print_target,
  output logic [7:0][7:0] image_count,
  output logic            image_accept,
  output logic [2:0]      image_target,
  output logic [7:0]      partition_started,
  output logic [7:0]      launch_valid,
  output logic [511:0]    launch_levels,
  output logic [5:0]      launch_instrument,
  output logic            launch_side,
  output logic [7:0]      launch_trade_count
);

  localparam logic [1:0] CREDITS = 2'd3;

  logic [7:0]      credit_pulse;
  logic [7:0][1:0] credit_count;
  logic [7:0]      has_credit;
  logic [7:0]      consume;
  logic            armed;
  logic            armed_next;
  logic            all_full;

  logic [2:0]      port_target;
  logic            port_accept;
  logic            port_launch;
  logic            print_hit;
  logic [7:0]      stamp_base;
  logic [7:0]      port_stamp;

  logic            skid_valid;
  logic            skid_valid_next;
  logic [511:0]    skid_levels;
  logic [2:0]      skid_target;
  logic [5:0]      skid_instrument;
  logic            skid_side;
  logic [7:0]      skid_stamp;
  logic            skid_load;
  logic            skid_launch;
  logic            skid_clk;

  logic            launch;
  logic [2:0]      launch_target;
  logic            launch_clk;

  // Credit pins
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= credit_return;
    end
  end

  // Port image
  assign port_target = img_data[520:518];
  assign port_accept = img_valid & img_ready;
  assign image_accept = port_accept;
  assign image_target = port_target;

  // Print-count stamp, counting a print accepted in the same cycle
  assign print_hit = print_accept & (print_target == port_target);
  assign stamp_base = print_count[port_target];
  assign port_stamp = print_hit ? stamp_base + 8'd1 : stamp_base;

  // Launch from the skid entry first, else straight from the port
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      has_credit[p] = credit_count[p] != 2'd0;
    end
  end

  assign port_launch = port_accept & has_credit[port_target];
  assign skid_launch = skid_valid & has_credit[skid_target];
  assign skid_load = port_accept & ~has_credit[port_target];
  assign launch = port_launch | skid_launch;
  assign launch_target = skid_valid ? skid_target : port_target;

  // Skid entry
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_levels <= img_data[511:0];
    skid_target <= port_target;
    skid_instrument <= img_data[517:512];
    skid_side <= img_data[521];
    skid_stamp <= port_stamp;
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (skid_launch) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // Launch register, the only driver of the image bus
  clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (skid_valid) begin
      launch_levels <= skid_levels;
      launch_instrument <= skid_instrument;
      launch_side <= skid_side;
      launch_trade_count <= skid_stamp;
    end else begin
      launch_levels <= img_data[511:0];
      launch_instrument <= img_data[517:512];
      launch_side <= img_data[521];
      launch_trade_count <= port_stamp;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      launch_valid[p] <= ~reset & launch & (launch_target == 3'(unsigned'(p)));
    end
  end

  // Credit counters
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      consume[p] = launch & (launch_target == 3'(unsigned'(p)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (reset) begin
        credit_count[p] <= 2'd0;
      end else begin
        credit_count[p] <= credit_count[p] + {1'b0, credit_pulse[p]} - {1'b0, consume[p]};
      end
    end
  end

  // Ready once every partition has returned all its credits
  always_comb begin
    all_full = 1'b1;
    for (int p = 0; p < 8; p++) begin
      all_full &= credit_count[p] == CREDITS;
    end
  end

  assign armed_next = armed | all_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      img_ready <= 1'b0;
    end else begin
      armed <= armed_next;
      img_ready <= armed_next & ~skid_valid_next;
    end
  end

  // Accepted images and first credits per partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (reset) begin
        image_count[p] <= 8'd0;
        partition_started[p] <= 1'b0;
      end else begin
        if (port_accept && port_target == 3'(unsigned'(p))) begin
          image_count[p] <= image_count[p] + 8'd1;
        end
        if (credit_pulse[p]) begin
          partition_started[p] <= 1'b1;
        end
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
    reset_before <= reset;
    if (reset && reset_before) begin
      checks_armed <= 1'b1;
    end
  end

  // Credit overflow
  for (genvar p = 0; p < 8; p++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !checks_armed)
      !(credit_pulse[p] && !consume[p] && credit_count[p] == CREDITS))
      else $error("image credit overflow at partition %0d", p);
  end

endmodule
