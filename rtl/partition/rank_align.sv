// Price match and rank alignment

module rank_align #(
  parameter int MATCH_WINDOW = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            hold,

  input  logic            stage3_valid,
  input  logic [6:0]      stage2_key,
  input  logic [7:0]      stage2_trade_count,
  input  logic [511:0]    stage2_levels,
  input  logic [511:0]    stage3_prior,
  input  logic            stage3_known,

  output logic [6:0]      stage4_key,
  output logic [7:0]      stage4_trade_count,

  output logic            stage5_valid,
  output logic [7:0][7:0] stage5_match,
  output logic [511:0]    stage5_prior,
  output logic [7:0]      stage5_prior_nonempty,

  output logic            stage6_valid,
  output logic [6:0]      stage6_key,
  output logic [511:0]    stage6_levels,
  output logic [7:0]      stage6_new_nonempty,
  output logic [255:0]    stage6_new_aligned
);

  logic [511:0] stage4_levels;

  logic            stage4_valid;
  logic [7:0]      new_nonempty;
  logic [7:0]      prior_nonempty;
  logic [7:0][7:0] equal;
  logic [7:0][7:0] stage4_equal;
  logic [7:0]      stage4_new_nonempty;
  logic [7:0]      stage4_prior_nonempty;
  logic [7:0][7:0] lowest_match;
  logic [255:0]    new_aligned;
  logic            stage4_clk;
  logic            stage5_clk;
  logic            stage6_clk;

  // Return whether prior rank j lies in the window of new rank r
  function automatic logic in_window(int r, int j);
    int low;
    low = r - (MATCH_WINDOW - 1) / 2;
    if (low < 0) begin
      low = 0;
    end
    if (low > 8 - MATCH_WINDOW) begin
      low = 8 - MATCH_WINDOW;
    end
    return (j >= low) && (j < low + MATCH_WINDOW);
  endfunction

  // Flag non-empty levels
  for (genvar r = 0; r < 8; r++) begin : g_nonempty
    assign new_nonempty[r] = |stage2_levels[64*r +: 32];
    assign prior_nonempty[r] = stage3_known && (|stage3_prior[64*r +: 32]);
  end

  // Compare prices over the window in stage 3
  for (genvar r = 0; r < 8; r++) begin : g_new_rank
    for (genvar j = 0; j < 8; j++) begin : g_prior_rank
      if (in_window(r, j)) begin : g_compare
        assign equal[r][j] = new_nonempty[r] && prior_nonempty[j]
                             && (stage2_levels[64*r+32 +: 32] == stage3_prior[64*j+32 +: 32]);
      end else begin : g_outside
        assign equal[r][j] = 1'b0;
      end
    end
  end

  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid && !hold),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_equal <= equal;
    stage4_new_nonempty <= new_nonempty;
    stage4_prior_nonempty <= prior_nonempty;
    stage4_levels <= stage2_levels;
    stage4_key <= stage2_key;
    stage4_trade_count <= stage2_trade_count;
  end

  // Keep the lowest matching prior rank in stage 4
  for (genvar r = 0; r < 8; r++) begin : g_first
    assign lowest_match[r] = stage4_equal[r] & ~(stage4_equal[r] - 8'd1);
  end

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid && !hold),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_match <= lowest_match;
    stage5_prior <= stage3_prior;
    stage5_prior_nonempty <= stage4_prior_nonempty;
  end

  // Align the new quantities to their matched prior ranks in stage 5
  always_comb begin
    new_aligned = '0;
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 8; j++) begin
        new_aligned[32*j +: 32] = new_aligned[32*j +: 32]
                                  | ({32{stage5_match[r][j]}} & stage4_levels[64*r +: 32]);
      end
    end
  end

  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid && !hold),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_new_aligned <= new_aligned;
    stage6_levels <= stage4_levels;
    stage6_key <= stage4_key;
    stage6_new_nonempty <= stage4_new_nonempty;
  end

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (!hold) begin
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

endmodule
