// Launch register of a bus that crosses the band, loaded only on a credit of its landing.
module crs_xbar_launch #(
  parameter int WIDTH = 8,
  parameter int CREDITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit
);

  logic [1:0] credits;
  logic       send;

  assign in_ready = (credits != 2'd0);
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(CREDITS);
      out_valid <= 1'b0;
    end else begin
      credits <= credits - {1'b0, send} + {1'b0, credit};
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= in_data;
    end
  end

endmodule
