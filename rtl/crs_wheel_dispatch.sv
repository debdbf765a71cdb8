// Dispatcher: keeps the wheel's position and starts the sweeps of each tick.
module crs_wheel_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] current_tick,
  // position for the row stages
  output logic        started,
  output logic        hold,
  output logic [31:0] position,
  // sweeps of the slots of a tick
  input  logic [3:0]  sweep_free,
  output logic [3:0]  sweep_valid,
  output logic [3:0][7:0] sweep_slot
);

  // POSITION
  // position is the last tick whose sweeps have started. The row stages place
  // inserts against it, and an engine starts a sweep only after the operations
  // queued before it. Before the position moves, the row stages are held for
  // two cycles: the last transfer placed against the old position is pushed in
  // the cycle the sweeps start, and their copy of the new position is loaded
  // before they select again. While the wheel catches up over several ticks,
  // the hold stays for a few cycles after each start, so that the next tick
  // can start as soon as its sweeps are free.
  localparam logic [1:0] LINGER = 2'd3;

  typedef enum logic [1:0] {
    OPEN,
    CLOSING,
    START,
    LINGERING
  } phase_t;

  logic [31:0] next_position;
  logic        tick_pending;
  logic [3:0]  sweep_levels;
  logic        sweep_push;
  logic        sweeps_free;
  phase_t      phase;
  logic [1:0]  linger_count;

  assign sweeps_free = ((sweep_free | ~sweep_levels) == 4'hF);

  // TICK SEQUENCE
  // Registered against the position that the next edge leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
    end else begin
      tick_pending <= started && (current_tick != (sweep_push ? next_position : position));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= OPEN;
      hold <= 1'b0;
      linger_count <= 2'd0;
    end else begin
      case (phase)
        OPEN: begin
          if (tick_pending && sweeps_free) begin
            phase <= CLOSING;
            hold <= 1'b1;
          end
        end
        CLOSING: begin
          phase <= START;
        end
        START: begin
          phase <= LINGERING;
          linger_count <= 2'd0;
        end
        default: begin
          if (tick_pending && sweeps_free) begin
            linger_count <= 2'd0;
          end else if (!tick_pending || linger_count == LINGER) begin
            phase <= OPEN;
            hold <= 1'b0;
          end else begin
            linger_count <= linger_count + 2'd1;
          end
        end
      endcase
    end
  end

  assign sweep_push = (phase == START) || (phase == LINGERING && tick_pending && sweeps_free);

  // sweep_levels holds the levels whose lower bytes of next_position are all
  // zero, worked out from the position before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      position <= 32'd0;
      next_position <= 32'd1;
      sweep_levels <= 4'b0001;
    end else if (!started) begin
      if (start) begin
        started <= 1'b1;
        position <= current_tick;
        next_position <= current_tick + 32'd1;
        sweep_levels <= {current_tick[23:0] == 24'hFF_FFFF, current_tick[15:0] == 16'hFFFF,
                         current_tick[7:0] == 8'hFF, 1'b1};
      end
    end else if (sweep_push) begin
      position <= next_position;
      next_position <= next_position + 32'd1;
      sweep_levels <= {next_position[23:0] == 24'hFF_FFFF, next_position[15:0] == 16'hFFFF,
                       next_position[7:0] == 8'hFF, 1'b1};
    end
  end

  assign sweep_valid = sweep_push ? sweep_levels : 4'd0;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      sweep_slot[level] = next_position[8 * level +: 8];
    end
  end

endmodule
