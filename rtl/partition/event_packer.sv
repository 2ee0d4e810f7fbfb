// Event list and event output

module event_packer (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            hold,
  output logic            hold_request,

  input  logic            cfg_enable,
  input  logic            evt_credit,
  output logic            evt_valid,
  output logic [44:0]     evt_data,
  output logic            stat_image_done,

  input  logic            stage9_valid,
  input  logic            stage10_valid,
  input  logic [6:0]      stage9_key,
  input  logic [7:0][7:0] stage9_match,
  input  logic [7:0]      stage9_new_level,
  input  logic [255:0]    stage9_change,
  input  logic [7:0]      stage9_increased,
  input  logic [7:0]      stage9_decreased,
  input  logic [7:0]      stage9_removed,
  input  logic [7:0]      stage10_executed_positive,
  input  logic [7:0]      stage10_cancelled_positive,
  input  logic [255:0]    executed,
  input  logic [255:0]    estimates,

  output logic [255:0]    stage11_estimates
);

  localparam int SLOTS = 40;
  localparam int REMOVED_BASE = 24;
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_RESERVE = 24;

  localparam logic [2:0] NEW_LEVEL = 3'd1;
  localparam logic [2:0] ADD = 3'd2;
  localparam logic [2:0] CANCEL = 3'd3;
  localparam logic [2:0] EXECUTION = 3'd4;
  localparam logic [2:0] QUEUE = 3'd5;
  localparam logic [2:0] REMOVED_CANCEL = 3'd6;
  localparam logic [2:0] REMOVED_EXECUTION = 3'd7;

  logic             enable_q;
  logic             credit_q;
  logic [SLOTS-1:0] slots;
  logic [5:0]       slot_count;
  logic [7:0]       increased;
  logic [7:0]       decreased;
  logic [255:0]     change;
  logic             load;
  logic             stage11_clk;

  logic [6:0]       stage11_key;
  logic [7:0][7:0]  stage11_match;
  logic [7:0]       stage11_new_level;
  logic [7:0]       stage11_increased;
  logic [255:0]     stage11_executed;
  logic [255:0]     stage11_change;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] select;
  logic [SLOTS-1:0] pending_after_one;
  logic [SLOTS-1:0] pending_after_two;
  logic [2:0]       event_type;
  logic [2:0]       event_rank;
  logic [31:0]      event_quantity;
  logic [7:0]       estimate_select;
  logic [7:0]       executed_select;
  logic [7:0]       change_select;
  logic [44:0]      event_word;

  logic             emit;
  logic             direct;
  logic             fifo_write;
  logic             fifo_read;
  logic             read_pending;
  logic             send;
  logic [6:0]       write_address;
  logic [6:0]       read_address;
  logic [7:0]       stored;
  logic [7:0]       claimed;
  logic [7:0]       claimed_next;
  logic [5:0]       claimed_count;
  logic [2:0]       credits;
  logic             stage10_next;
  logic [63:0]      fifo_data;
  logic             output_clk;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      credit_q <= evt_credit;
    end
  end

  // List the events of the image in stage 10
  // Slots run new rank 0 to 7 (first, cancel, queue), then removed prior rank 0 to 7 (execution, cancel).
  for (genvar r = 0; r < 8; r++) begin : g_new_rank
    logic executed_here;
    logic cancelled_here;

    assign increased[r] = |(stage9_match[r] & stage9_increased);
    assign decreased[r] = |(stage9_match[r] & stage9_decreased);
    assign executed_here = |(stage9_match[r] & stage10_executed_positive);
    assign cancelled_here = |(stage9_match[r] & stage10_cancelled_positive);
    assign slots[3*r] = stage9_new_level[r] || increased[r] || (decreased[r] && executed_here);
    assign slots[3*r+1] = decreased[r] && cancelled_here;
    assign slots[3*r+2] = decreased[r];
  end

  // Take the executed part off each change
  // A level that grew has no execution, so its increase passes unchanged.
  for (genvar j = 0; j < 8; j++) begin : g_prior_rank
    assign slots[REMOVED_BASE+2*j] = stage9_removed[j] && stage10_executed_positive[j];
    assign slots[REMOVED_BASE+2*j+1] = stage9_removed[j] && stage10_cancelled_positive[j];
    assign change[32*j +: 32] = stage9_change[32*j +: 32] - executed[32*j +: 32];
  end

  // Count the events
  always_comb begin
    slot_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_count = slot_count + 6'(slots[i]);
    end
  end

  // Register the list for stage 11
  assign load = stage10_valid && !hold;

  clock_gate u_stage11_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    stage11_key <= stage9_key;
    stage11_estimates <= estimates;
    stage11_match <= stage9_match;
    stage11_new_level <= stage9_new_level;
    stage11_increased <= increased;
    stage11_executed <= executed;
    stage11_change <= change;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_image_done <= 1'b0;
    end else begin
      stat_image_done <= load;
    end
  end

  // Pick the lowest pending event
  assign select = pending & ~(pending - SLOTS'(1'b1));

  always_comb begin
    event_type = '0;
    event_rank = '0;
    for (int r = 0; r < 8; r++) begin
      if (select[3*r]) begin
        event_type = stage11_new_level[r] ? NEW_LEVEL : (stage11_increased[r] ? ADD : EXECUTION);
        event_rank = 3'(r);
      end
      if (select[3*r+1]) begin
        event_type = CANCEL;
        event_rank = 3'(r);
      end
      if (select[3*r+2]) begin
        event_type = QUEUE;
        event_rank = 3'(r);
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (select[REMOVED_BASE+2*j]) begin
        event_type = REMOVED_EXECUTION;
        event_rank = 3'(j);
      end
      if (select[REMOVED_BASE+2*j+1]) begin
        event_type = REMOVED_CANCEL;
        event_rank = 3'(j);
      end
    end
  end

  // Gather the event quantity
  // The change and execution of a matched level sit at its prior rank.
  for (genvar j = 0; j < 8; j++) begin : g_quantity_select
    logic [7:0] change_from_new;
    logic [7:0] executed_from_new;

    for (genvar r = 0; r < 8; r++) begin : g_new_rank
      assign change_from_new[r] = stage11_match[r][j]
                                  && (select[3*r+1] || (select[3*r] && stage11_increased[r]));
      assign executed_from_new[r] = stage11_match[r][j]
                                    && select[3*r] && !stage11_increased[r];
    end

    assign estimate_select[j] = select[3*j+2] || (select[3*j] && stage11_new_level[j]);
    assign executed_select[j] = select[REMOVED_BASE+2*j] || (|executed_from_new);
    assign change_select[j] = select[REMOVED_BASE+2*j+1] || (|change_from_new);
  end

  always_comb begin
    event_quantity = '0;
    for (int i = 0; i < 8; i++) begin
      event_quantity = event_quantity
                       | ({32{estimate_select[i]}} & stage11_estimates[32*i +: 32])
                       | ({32{executed_select[i]}} & stage11_executed[32*i +: 32])
                       | ({32{change_select[i]}} & stage11_change[32*i +: 32]);
    end
  end

  assign event_word = {event_type, stage11_key[5:0], stage11_key[6], event_rank, event_quantity};

  // Send the event straight out when nothing waits in the FIFO, else queue it
  assign emit = |pending;
  assign direct = emit && (stored == 8'd0) && !read_pending && (credits != 3'd0);
  assign fifo_write = emit && !direct;
  assign fifo_read = (stored != 8'd0) && (credits != 3'd0);
  assign send = direct || fifo_read;

  event_fifo u_fifo (
    .clk           (clk),
    .read          (fifo_read),
    .read_address  (read_address),
    .read_data     (fifo_data),
    .write         (fifo_write),
    .write_address (write_address),
    .write_data    ({19'd0, event_word})
  );

  // Track the pending events and the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      credits <= '0;
    end else begin
      if (load) begin
        pending <= enable_q ? slots : '0;
      end else begin
        pending <= pending & ~select;
      end
      if (fifo_write) begin
        write_address <= write_address + 7'd1;
      end
      if (fifo_read) begin
        read_address <= read_address + 7'd1;
      end
      stored <= stored + 8'(fifo_write) - 8'(fifo_read);
      read_pending <= fifo_read;
      credits <= credits - 3'(send) + 3'(credit_q);
    end
  end

  // Register the output
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= direct || read_pending;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (direct || read_pending),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    evt_data <= read_pending ? fifo_data[44:0] : event_word;
  end

  // Hold when the image in stage 11 cannot finish before the next arrives, or the FIFO runs short
  // Claimed entries count the events still pending in stage 11, so an admitted image always fits.
  assign claimed_count = (load && enable_q) ? slot_count : 6'd0;
  assign claimed_next = claimed + 8'(claimed_count) - 8'(send);
  assign stage10_next = hold ? stage10_valid : stage9_valid;
  assign pending_after_one = pending & (pending - SLOTS'(1'b1));
  assign pending_after_two = pending_after_one & (pending_after_one - SLOTS'(1'b1));

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      hold_request <= 1'b0;
    end else begin
      claimed <= claimed_next;
      hold_request <= (stage10_next && (pending_after_two != '0))
                      || (claimed_next > 8'(unsigned'(FIFO_DEPTH - FIFO_RESERVE)));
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

  // Check the event bookkeeping
  assert property (@(posedge clk) disable iff (rst || !checks_armed) claimed <= 8'(unsigned'(FIFO_DEPTH)))
    else $error("event_packer: more events claimed than the FIFO holds");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) load |-> (pending & ~select) == '0)
    else $error("event_packer: image replaced before its events were sent");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(credit_q && credits == 3'd6))
    else $error("event_packer: more than six event credits");

endmodule
