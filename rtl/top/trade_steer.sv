// Trade print steering

module trade_steer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            trd_valid,
  output logic            trd_ready,
  input  logic [127:0]    trd_data,
  input  logic [7:0]      credit_return,
  input  logic [7:0][7:0] image_count,
  input  logic            image_accept,
  input  logic [2:0]      image_target,
  output logic [7:0][7:0] print_count,
  output logic            print_accept,
  output logic [2:0]      print_target,
  output logic [7:0]      launch_valid,
  output logic [5:0]      launch_instrument,
  output logic            launch_side,
  output logic [31:0]     launch_price,
  output logic [31:0]     launch_quantity,
  output logic [7:0]      launch_image_count
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [7:0]      credit_pulse;
  logic [7:0][3:0] credit_count;
  logic [7:0]      has_credit;
  logic [7:0]      consume;
  logic            armed;
  logic            armed_next;
  logic            all_full;

  logic            port_valid;
  logic [2:0]      port_target;
  logic [5:0]      port_instrument;
  logic            port_side;
  logic [31:0]     port_price;
  logic [31:0]     port_quantity;
  logic            image_last;
  logic [2:0]      image_last_target;
  logic [7:0]      port_stamp;
  logic            port_launch;
  logic [7:0][7:0] print_count_held;

  logic            skid_valid;
  logic            skid_valid_next;
  logic [2:0]      skid_target;
  logic [5:0]      skid_instrument;
  logic            skid_side;
  logic [31:0]     skid_price;
  logic [31:0]     skid_quantity;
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

  // Port print
  // A print whose off_book bit is set, or whose quantity is 0, is accepted and then discarded: only a kept print
  // enters the port register and the image side's same-cycle stamp.
  logic print_kept;

  assign print_kept = ~trd_data[10] & (|trd_data[95:64]);
  assign print_target = trd_data[8:6];
  assign print_accept = trd_valid & trd_ready & print_kept;

  // Port register
  // A kept print is captured before any other decode, so no input path reaches a clock gate's enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= print_accept;
    end
  end

  always_ff @(posedge clk) begin
    port_target <= trd_data[8:6];
    port_instrument <= trd_data[5:0];
    port_side <= trd_data[9];
    port_price <= trd_data[63:32];
    port_quantity <= trd_data[95:64];
    image_last <= image_accept;
    image_last_target <= image_target;
  end

  // Image-count stamp, images accepted before the print's cycle
  // The count now also holds an image accepted in the print's cycle, which is taken off again.
  assign port_stamp = image_count[port_target] - {7'd0, image_last & (image_last_target == port_target)};

  // Launch from the skid entry first, else straight from the port
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      has_credit[p] = credit_count[p] != 4'd0;
    end
  end

  assign port_launch = port_valid & has_credit[port_target];
  assign skid_launch = skid_valid & has_credit[skid_target];
  assign skid_load = port_valid & ~has_credit[port_target];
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
    skid_target <= port_target;
    skid_instrument <= port_instrument;
    skid_side <= port_side;
    skid_price <= port_price;
    skid_quantity <= port_quantity;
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

  // Launch register, the only driver of the trade bus
  clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (skid_valid) begin
      launch_instrument <= skid_instrument;
      launch_side <= skid_side;
      launch_price <= skid_price;
      launch_quantity <= skid_quantity;
      launch_image_count <= skid_stamp;
    end else begin
      launch_instrument <= port_instrument;
      launch_side <= port_side;
      launch_price <= port_price;
      launch_quantity <= port_quantity;
      launch_image_count <= port_stamp;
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
        credit_count[p] <= 4'd0;
      end else begin
        credit_count[p] <= credit_count[p] + {3'b0, credit_pulse[p]} - {3'b0, consume[p]};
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
    end else begin
      armed <= armed_next;
    end
  end

  // Ready from registers alone
  // A print accepted now reaches the port register next cycle, where it launches or takes the skid entry, so the
  // skid entry must be free by then.
  assign trd_ready = armed & ~skid_valid_next;

  // Accepted prints per partition, counting the print in the port register
  // The image side reads this count as the prints accepted before its cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      print_count[p] = print_count_held[p] + {7'd0, port_valid & (port_target == 3'(unsigned'(p)))};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (reset) begin
        print_count_held[p] <= 8'd0;
      end else begin
        print_count_held[p] <= print_count[p];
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
      else $error("print credit overflow at partition %0d", p);
  end

  // Port register and skid entry never hold a print at once
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !(port_valid && skid_valid))
    else $error("print in the port register while the skid entry is full");

endmodule
