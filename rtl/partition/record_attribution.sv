// Attribution of one record

module record_attribution (
  input  logic [31:0]      price,
  input  logic [31:0]      quantity,
  input  logic             aged,
  input  logic [7:0][31:0] prior_prices,
  input  logic [7:0]       prior_nonempty,
  input  logic [7:0][31:0] new_prices,
  input  logic [7:0]       new_nonempty,
  input  logic [7:0][31:0] decrease,
  input  logic [7:0][31:0] remaining,
  input  logic [7:0][31:0] executed,
  output logic [7:0]       select,
  output logic [31:0]      remaining_after,
  output logic [31:0]      executed_after,
  output logic             keep,
  output logic [31:0]      write_quantity
);

  logic [7:0]  prior_match;
  logic [7:0]  new_match;
  logic [31:0] remaining_selected;
  logic [31:0] executed_selected;
  logic [31:0] decrease_selected;
  logic [32:0] difference;
  logic        short;
  logic [31:0] rest;

  // Price compares
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      prior_match[j] = prior_nonempty[j] & (prior_prices[j] == price);
      new_match[j] = new_nonempty[j] & (new_prices[j] == price);
    end
  end

  // First matching prior rank
  always_comb begin
    select = '0;
    for (int j = 7; j >= 0; j--) begin
      if (prior_match[j]) begin
        select = 8'b1 << j;
      end
    end
  end

  // Rank figures of the match
  always_comb begin
    remaining_selected = '0;
    executed_selected = '0;
    decrease_selected = '0;
    for (int j = 0; j < 8; j++) begin
      remaining_selected = remaining_selected | ({32{select[j]}} & remaining[j]);
      executed_selected = executed_selected | ({32{select[j]}} & executed[j]);
      decrease_selected = decrease_selected | ({32{select[j]}} & decrease[j]);
    end
  end

  // Split the record against what the rank can still take
  assign difference = {1'b0, quantity} - {1'b0, remaining_selected};
  assign short = difference[32];
  assign rest = short ? 32'd0 : difference[31:0];

  // Executed and remaining always sum to the decrease, so a full take leaves the decrease executed
  assign remaining_after = short ? remaining_selected - quantity : 32'd0;
  assign executed_after = short ? executed_selected + quantity : decrease_selected;

  // Keep what is left at a price that the new image still shows, for one more image at most
  assign keep = ~aged & (|new_match) & (rest != 32'd0);
  assign write_quantity = keep ? rest : 32'd0;

endmodule
