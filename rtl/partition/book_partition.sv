// Book partition

module book_partition #(
  parameter int MATCH_WINDOW = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         img_valid,
  input  logic [511:0] img_levels,
  input  logic [5:0]   img_instrument,
  input  logic         img_side,
  input  logic [7:0]   img_trade_count,
  output logic         img_credit,

  input  logic         trd_valid,
  input  logic [5:0]   trd_instrument,
  input  logic         trd_side,
  input  logic [31:0]  trd_price,
  input  logic [31:0]  trd_quantity,
  input  logic [7:0]   trd_image_count,
  output logic         trd_credit,

  output logic         evt_valid,
  output logic [44:0]  evt_data,
  input  logic         evt_credit,

  input  logic         cfg_enable,
  output logic         stat_image_done,
  output logic         stat_print_dropped,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic            hold;
  logic            packer_hold;
  logic            trade_hold;

  logic [6:0]      stage2_key;
  logic [7:0]      stage2_trade_count;
  logic [511:0]    stage2_levels;
  logic            stage3_valid;
  logic [511:0]    stage3_prior;
  logic            stage3_known;

  logic [6:0]      stage4_key;
  logic [7:0]      stage4_trade_count;
  logic            stage5_valid;
  logic [7:0][7:0] stage5_match;
  logic [511:0]    stage5_prior;
  logic [7:0]      stage5_prior_nonempty;
  logic            stage6_valid;
  logic [6:0]      stage6_key;
  logic [511:0]    stage6_levels;
  logic [7:0]      stage6_new_nonempty;
  logic [255:0]    stage6_new_aligned;

  logic            stage7_valid;
  logic [6:0]      stage7_key;
  logic [7:0][7:0] stage7_match;
  logic [255:0]    stage7_prior_prices;
  logic [7:0]      stage7_prior_nonempty;
  logic [255:0]    stage7_new_prices;
  logic [7:0]      stage7_new_nonempty;
  logic [255:0]    stage7_new_quantities;
  logic [7:0]      stage7_new_level;
  logic [255:0]    stage7_new_aligned;
  logic [255:0]    stage7_change;
  logic [255:0]    stage7_decrease;
  logic [7:0]      stage7_increased;
  logic [7:0]      stage7_decreased;
  logic [7:0]      stage7_removed;
  logic [255:0]    executed;

  logic            stage8_valid;
  logic            stage9_valid;
  logic            stage10_valid;
  logic [6:0]      stage9_key;
  logic [7:0][7:0] stage9_match;
  logic [7:0]      stage9_new_level;
  logic [255:0]    stage9_change;
  logic [7:0]      stage9_increased;
  logic [7:0]      stage9_decreased;
  logic [7:0]      stage9_removed;
  logic [7:0]      stage10_executed_positive;
  logic [7:0]      stage10_cancelled_positive;
  logic [255:0]    estimates;

  logic [255:0]    stage11_estimates;

  // Hold every stage together
  // Both requests are formed from registers alone, because the hold reaches every clock gate.
  assign hold = packer_hold || trade_hold;

  // Stages 1 and 2
  image_stage u_image_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .img_valid       (img_valid),
    .img_levels      (img_levels),
    .img_instrument  (img_instrument),
    .img_side        (img_side),
    .img_trade_count (img_trade_count),
    .img_credit      (img_credit),
    .stage2_key      (stage2_key),
    .stage2_count    (stage2_trade_count),
    .stage2_levels   (stage2_levels),
    .stage3_valid    (stage3_valid),
    .stage3_prior    (stage3_prior),
    .stage3_known    (stage3_known)
  );

  // Stages 3 to 5
  rank_align #(
    .MATCH_WINDOW (MATCH_WINDOW)
  ) u_rank_align (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .hold                  (hold),
    .stage3_valid          (stage3_valid),
    .stage2_key            (stage2_key),
    .stage2_trade_count    (stage2_trade_count),
    .stage2_levels         (stage2_levels),
    .stage3_prior          (stage3_prior),
    .stage3_known          (stage3_known),
    .stage4_key            (stage4_key),
    .stage4_trade_count    (stage4_trade_count),
    .stage5_valid          (stage5_valid),
    .stage5_match          (stage5_match),
    .stage5_prior          (stage5_prior),
    .stage5_prior_nonempty (stage5_prior_nonempty),
    .stage6_valid          (stage6_valid),
    .stage6_key            (stage6_key),
    .stage6_levels         (stage6_levels),
    .stage6_new_nonempty   (stage6_new_nonempty),
    .stage6_new_aligned    (stage6_new_aligned)
  );

  // Stage 6
  delta_classifier u_delta_classifier (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .hold                  (hold),
    .stage5_match          (stage5_match),
    .stage5_prior          (stage5_prior),
    .stage5_prior_nonempty (stage5_prior_nonempty),
    .stage6_valid          (stage6_valid),
    .stage6_key            (stage6_key),
    .stage6_levels         (stage6_levels),
    .stage6_new_nonempty   (stage6_new_nonempty),
    .stage6_new_aligned    (stage6_new_aligned),
    .stage7_valid          (stage7_valid),
    .stage7_key            (stage7_key),
    .stage7_match          (stage7_match),
    .stage7_prior_prices   (stage7_prior_prices),
    .stage7_prior_nonempty (stage7_prior_nonempty),
    .stage7_new_prices     (stage7_new_prices),
    .stage7_new_nonempty   (stage7_new_nonempty),
    .stage7_new_quantities (stage7_new_quantities),
    .stage7_new_level      (stage7_new_level),
    .stage7_new_aligned    (stage7_new_aligned),
    .stage7_change         (stage7_change),
    .stage7_decrease       (stage7_decrease),
    .stage7_increased      (stage7_increased),
    .stage7_decreased      (stage7_decreased),
    .stage7_removed        (stage7_removed)
  );

  // Prints, records and attribution
  trade_attribution #(
    .MATCH_WINDOW (MATCH_WINDOW)
  ) u_trade_attribution (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .trd_valid          (trd_valid),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit),
    .stat_print_dropped (stat_print_dropped),
    .hold               (hold),
    .hold_request       (trade_hold),
    .s5_valid           (stage5_valid),
    .s5_key             (stage4_key),
    .s5_trade_count     (stage4_trade_count),
    .s7_valid           (stage7_valid),
    .s8_valid           (stage8_valid),
    .s7_prior_prices    (stage7_prior_prices),
    .s7_prior_nonempty  (stage7_prior_nonempty),
    .s7_decrease        (stage7_decrease),
    .s7_new_prices      (stage7_new_prices),
    .s7_new_nonempty    (stage7_new_nonempty),
    .executed           (executed)
  );

  // Stages 7 to 10
  queue_update u_queue_update (
    .clk                        (clk),
    .rst                        (rst),
    .scan_en                    (scan_en),
    .hold                       (hold),
    .stage7_valid               (stage7_valid),
    .stage7_key                 (stage7_key),
    .stage7_match               (stage7_match),
    .stage7_new_quantities      (stage7_new_quantities),
    .stage7_new_level           (stage7_new_level),
    .stage7_new_aligned         (stage7_new_aligned),
    .stage7_change              (stage7_change),
    .stage7_increased           (stage7_increased),
    .stage7_decreased           (stage7_decreased),
    .stage7_removed             (stage7_removed),
    .executed                   (executed),
    .stage11_estimates          (stage11_estimates),
    .stage8_valid               (stage8_valid),
    .stage9_valid               (stage9_valid),
    .stage10_valid              (stage10_valid),
    .stage9_key                 (stage9_key),
    .stage9_match               (stage9_match),
    .stage9_new_level           (stage9_new_level),
    .stage9_change              (stage9_change),
    .stage9_increased           (stage9_increased),
    .stage9_decreased           (stage9_decreased),
    .stage9_removed             (stage9_removed),
    .stage10_executed_positive  (stage10_executed_positive),
    .stage10_cancelled_positive (stage10_cancelled_positive),
    .estimates                  (estimates)
  );

  // Stages 11 and 12
  event_packer u_event_packer (
    .clk                        (clk),
    .rst                        (rst),
    .scan_en                    (scan_en),
    .hold                       (hold),
    .hold_request               (packer_hold),
    .cfg_enable                 (cfg_enable),
    .evt_credit                 (evt_credit),
    .evt_valid                  (evt_valid),
    .evt_data                   (evt_data),
    .stat_image_done            (stat_image_done),
    .stage9_valid               (stage9_valid),
    .stage10_valid              (stage10_valid),
    .stage9_key                 (stage9_key),
    .stage9_match               (stage9_match),
    .stage9_new_level           (stage9_new_level),
    .stage9_change              (stage9_change),
    .stage9_increased           (stage9_increased),
    .stage9_decreased           (stage9_decreased),
    .stage9_removed             (stage9_removed),
    .stage10_executed_positive  (stage10_executed_positive),
    .stage10_cancelled_positive (stage10_cancelled_positive),
    .executed                   (executed),
    .estimates                  (estimates),
    .stage11_estimates          (stage11_estimates)
  );

  // Leave the scan chains to be stitched after synthesis
  assign scan_out = '0;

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

  // Check that the executed quantities stay put while their image is in stages 9 and 10
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
                   (stage9_valid || (stage10_valid && hold)) |=> $stable(executed))
    else $error("book_partition: executed quantities changed under stage 9 or 10");

endmodule
