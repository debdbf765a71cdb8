// One bank position of an ack merge row, chained from west to east.
module crs_ack_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Bank ack pins, one credit
  input  logic        bank_valid,
  input  logic [47:0] bank_data,
  output logic        bank_credit,

  // Grant from the ack order, decided a cycle ahead
  input  logic        grant_next,
  output logic        entry_valid,

  // Partial ack from the west, and on to the east
  input  logic [47:0] west_data,
  output logic [47:0] east_data
);

  // ENTRY
  // Every ack waits here for its grant. The credit is the grant register
  // itself, because the entry is empty before the bank's next ack arrives.
  logic        grant;
  logic [47:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      entry_valid <= (entry_valid & !grant) | bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      entry_data <= bank_data;
    end
  end

  assign bank_credit = grant;

  // CHAIN
  assign east_data = grant ? (west_data | entry_data) : west_data;

endmodule
