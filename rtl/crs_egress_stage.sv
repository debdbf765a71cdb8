// One bank position of a release lane, chained from west to east along its row.
module crs_egress_stage (
  input  logic         clk,
  input  logic         rst_n,

  // Bank release pins, one credit
  input  logic         bank_valid,
  input  logic [127:0] bank_data,
  output logic         bank_credit,

  // Lane control, decided a cycle ahead
  input  logic         grant_next,
  input  logic         bypass_next,
  output logic         entry_valid,

  // Partial release from the west, and on to the east
  input  logic         west_taken,
  input  logic [127:0] west_data,
  output logic         east_taken,
  output logic [127:0] east_data
);

  // LANE CONTROL
  logic grant;
  logic bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      bypass <= 1'b0;
    end else begin
      grant <= grant_next;
      bypass <= bypass_next;
    end
  end

  // CHAIN
  // A release passes from the pins only while the lane holds its bypass open
  // and no position to the west has taken the chain. The lane never grants an
  // entry in a bypass cycle, so at most one word travels on the chain.
  logic pass;
  logic [127:0] entry_data;

  assign pass = bypass & bank_valid & !west_taken;
  assign east_taken = west_taken | grant | pass;

  always_comb begin
    east_data = west_data;
    if (grant) begin
      east_data = east_data | entry_data;
    end
    if (pass) begin
      east_data = east_data | bank_data;
    end
  end

  // ENTRY AND CREDIT
  // The bank sends only on its credit, so the entry is free whenever a
  // release arrives and can load it without waiting for the chain. The credit
  // goes back with the grant, since the entry is empty before the bank's next
  // release can reach it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      bank_credit <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & !grant) | (bank_valid & !pass);
      bank_credit <= grant_next | pass;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      entry_data <= bank_data;
    end
  end

endmodule
