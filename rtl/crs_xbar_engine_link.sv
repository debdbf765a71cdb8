// Link RAM lane of one level engine: its own row directly, the other row across the band.
module crs_xbar_engine_link #(
  parameter int   SOUTH_BANKS = 4,
  parameter logic HOME_ROW = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  // engine lane
  input  logic        lane_valid,
  input  logic        lane_we,
  input  logic [1:0]  lane_keep,
  input  logic [10:0] lane_handle,
  input  logic [31:0] lane_wdata,
  output logic        lane_grant,
  output logic        lane_return,
  output logic [31:0] lane_data,
  output logic [1:0]  flight_write,             // writes to the other row, up to a cycle after their ports
  output logic [1:0]  flight_open,              // those not yet at their ports
  output logic [1:0][10:0] flight_handle,
  // own row
  output logic        near_valid,
  input  logic        near_grant,
  input  logic        near_return,
  input  logic [31:0] near_data,
  // other row
  output logic        far_valid,
  output logic [45:0] far_request,              // kept fields, write enable, handle, write data
  input  logic        far_credit,
  input  logic        far_return,
  input  logic [31:0] far_data
);

  logic        far;
  logic        far_ready;
  logic        issued_read;

  // ROW OF THE ACCESS
  assign far = ((int'(lane_handle[10:8]) >= SOUTH_BANKS) != HOME_ROW);
  assign near_valid = lane_valid && !far;
  assign lane_grant = lane_valid && (far ? far_ready : near_grant);

  // CROSSING TO THE OTHER ROW
  // The grant is given when the launch register takes the access. The row
  // performs the accesses in order, so reads still follow the engine's writes.
  crs_xbar_launch #(
    .WIDTH   (46),
    .CREDITS (2)
  ) u_launch (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid && far),
    .in_ready  (far_ready),
    .in_data   ({lane_keep, lane_we, lane_handle, lane_wdata}),
    .out_valid (far_valid),
    .out_data  (far_request),
    .credit    (far_credit)
  );

  // ACCESSES IN FLIGHT
  // A copy of the landing's entries, freed in order by its credits. An entry
  // stays a cycle after its credit, because the row stage may pass on a word
  // that the write made stale before its front saw the write.
  logic       freed;
  logic [1:0] flight_we;
  logic       flight_head;
  logic       flight_tail;
  logic [1:0] flight_count;
  logic       launched;

  assign launched = lane_valid && far && far_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head <= 1'b0;
      flight_tail <= 1'b0;
      freed <= 1'b0;
      flight_count <= 2'd0;
    end else begin
      if (launched) begin
        flight_tail <= !flight_tail;
      end
      freed <= far_credit;
      if (freed) begin
        flight_head <= !flight_head;
      end
      flight_count <= flight_count + {1'b0, launched} - {1'b0, freed};
    end
  end

  always_ff @(posedge clk) begin
    if (launched) begin
      flight_we[flight_tail] <= lane_we;
      flight_handle[flight_tail] <= lane_handle;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      flight_write[entry] = flight_we[entry]
                            && (flight_count == 2'd2 || (flight_count == 2'd1 && flight_head == 1'(entry)));
      flight_open[entry] = flight_write[entry] && !(freed && flight_head == 1'(entry));
    end
  end

  // RETURN CAPTURE
  logic        far_return_q;
  logic [31:0] far_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_return_q <= 1'b0;
    end else begin
      far_return_q <= far_return;
    end
  end

  always_ff @(posedge clk) begin
    far_data_q <= far_data;
  end

  // RETURN ORDER
  // The engine takes its reads back in the order it issued them. A read of the
  // own row that overtakes one of the other row waits in the near buffer.
  logic [1:0] order;                            // 1 for a read of the other row
  logic       order_head;
  logic       order_tail;
  logic [1:0] outstanding;
  logic       head_near;
  logic       near_buffer_valid;
  logic [31:0] near_buffer;
  logic       deliver_far;
  logic       deliver_near;

  assign issued_read = lane_valid && !lane_we && lane_grant;
  assign head_near = (outstanding != 2'd0) && !order[order_head];
  assign deliver_far = far_return_q;
  assign deliver_near = head_near && (near_buffer_valid || near_return);
  assign lane_return = deliver_far || deliver_near;
  assign lane_data = deliver_far ? far_data_q : (near_buffer_valid ? near_buffer : near_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 1'b0;
      order_tail <= 1'b0;
      outstanding <= 2'd0;
      near_buffer_valid <= 1'b0;
    end else begin
      if (lane_return) begin
        order_head <= !order_head;
      end
      if (issued_read) begin
        order_tail <= !order_tail;
      end
      outstanding <= outstanding + {1'b0, issued_read} - {1'b0, lane_return};
      if (deliver_near && near_buffer_valid) begin
        near_buffer_valid <= 1'b0;
      end
      if (near_return && !(deliver_near && !near_buffer_valid)) begin
        near_buffer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued_read) begin
      order[order_tail] <= far;
    end
    if (near_return && !(deliver_near && !near_buffer_valid)) begin
      near_buffer <= near_data;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(issued_read && outstanding == 2'd2 && !lane_return))
        else $error("third read in flight");
      assert (!(deliver_far && (outstanding == 2'd0 || !order[order_head])))
        else $error("return of the other row out of order");
      assert (!(near_return && near_buffer_valid && !deliver_near))
        else $error("near return buffer overrun");
    end
  end
`endif

endmodule
