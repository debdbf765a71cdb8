// Tick tracker: first tick by division, then one tick per 10 us boundary.
module crs_wheel_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] exchange_time,
  output logic [31:0] current_tick,
  output logic [31:0] dispatch_tick,
  output logic        tick_valid
);

  localparam logic [13:0] TICK_NS = 14'd10000;

  typedef enum logic [2:0] {
    CAPTURE,
    DIVIDE,
    STEP,
    ADD,
    COMPARE,
    DECIDE,
    ADVANCE
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [13:0] remainder;
  logic [14:0] trial;
  logic        quotient_bit;
  logic [63:0] boundary;
  logic [13:0] step;
  logic        carry;
  logic [16:0] sum;
  logic        high_greater;
  logic        high_equal;
  logic        low_reached;
  logic        reached;
  logic [31:0] tick_count;
  logic [31:0] tick_next;
  logic        tick_load;
  logic [31:0] current_tick_band;           // copies where band and spine meet
  logic [31:0] current_tick_dispatch;

  // The boundary register holds the captured time during the division and
  // rotates once per quotient bit, so after 64 steps it holds the time again.
  // The quotient shifts into the tick count, which keeps its low 32 bits.
  assign trial = {remainder, boundary[63]};
  assign quotient_bit = (trial >= {1'b0, TICK_NS});

  // The boundary advances 16 bits per cycle, rotating right, so that a short
  // adder serves all 64 bits.
  assign sum = {1'b0, boundary[15:0]} + {3'd0, (count[1:0] == 2'd0) ? step : 14'd0} + {16'd0, carry};
  assign reached = high_greater || (high_equal && low_reached);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CAPTURE;
      tick_valid <= 1'b0;
      count <= 6'd0;
      remainder <= 14'd0;
    end else begin
      case (state)
        CAPTURE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (quotient_bit) begin
            remainder <= 14'(trial - {1'b0, TICK_NS});
          end else begin
            remainder <= trial[13:0];
          end
          count <= count + 6'd1;
          if (count == 6'd63) begin
            state <= STEP;
          end
        end
        STEP: begin
          state <= ADD;
        end
        ADD: begin
          count <= count + 6'd1;
          if (count[1:0] == 2'd3) begin
            state <= COMPARE;
            tick_valid <= 1'b1;
          end
        end
        COMPARE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= reached ? ADVANCE : COMPARE;
        end
        ADVANCE: begin
          state <= ADD;
        end
        default: begin
          state <= CAPTURE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      CAPTURE: begin
        boundary <= exchange_time;
      end
      DIVIDE: begin
        boundary <= {boundary[62:0], boundary[63]};
      end
      STEP: begin
        step <= TICK_NS - remainder;
        carry <= 1'b0;
      end
      ADD: begin
        boundary <= {sum[15:0], boundary[63:16]};
        carry <= sum[16];
      end
      COMPARE: begin
        high_greater <= exchange_time[63:32] > boundary[63:32];
        high_equal <= exchange_time[63:32] == boundary[63:32];
        low_reached <= exchange_time[31:0] >= boundary[31:0];
      end
      ADVANCE: begin
        step <= TICK_NS;
        carry <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // CURRENT TICK
  // The banks and the dispatcher read copies that load the same next value
  // on the same edge as the count, so that only the next value travels from
  // here and no cycle is added. The dispatcher has its own copy, because
  // the banks' copy drives a broadcast along the whole band.
  assign tick_load = (state == DIVIDE) || (state == ADVANCE);
  assign tick_next = (state == DIVIDE) ? {tick_count[30:0], quotient_bit} : tick_count + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 32'd0;
    end else if (tick_load) begin
      tick_count <= tick_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_tick_band <= 32'd0;
      current_tick_dispatch <= 32'd0;
    end else if (tick_load) begin
      current_tick_band <= tick_next;
      current_tick_dispatch <= tick_next;
    end
  end

  assign current_tick = current_tick_band;
  assign dispatch_tick = current_tick_dispatch;

endmodule
