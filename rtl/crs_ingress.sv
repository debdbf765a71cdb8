// Request and market data input stage at the west edge of the core.
module crs_ingress
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Request port
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,

  // Bank request channels
  output logic [NUM_BANKS-1:0] bank_req_valid,
  input  logic [NUM_BANKS-1:0] bank_req_ready,
  output logic [127:0]         bank_req_data,
  output logic [NUM_BANKS-1:0] bank_req_target,

  // Own rejects to the ack merge
  output logic                 reject_valid,
  input  logic                 reject_ready,
  output logic [47:0]          reject_data,

  // Order FIFO read side
  output logic                 order_valid,
  output logic [3:0]           order_source,
  input  logic                 order_pop,

  // Market data
  input  logic                 md_valid,
  input  logic [63:0]          md_data,
  output logic                 bank_md_valid,
  output logic [63:0]          bank_md_data,
  output logic [NUM_BANKS-1:0] bank_md_select,
  output logic                 md_dropped,

  // Initialization
  input  logic [NUM_BANKS-1:0] bank_init_done,
  input  logic                 wheel_init_done,
  output logic                 init_done
);

  localparam logic [3:0] SOURCE_INGRESS = 4'd8;
  localparam int INIT_BITS = $clog2(INIT_CYCLES);
  localparam logic [INIT_BITS-1:0] INIT_LAST = INIT_BITS'(INIT_CYCLES - 1);

  // INITIALIZATION
  logic [INIT_BITS-1:0] init_count;
  logic init_elapsed;

  assign init_elapsed = init_count == INIT_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else begin
      if (!init_elapsed) begin
        init_count <= init_count + 1'b1;
      end
      init_done <= init_elapsed & (&bank_init_done) & wheel_init_done;
    end
  end

  // MARKET DATA INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_md_valid <= 1'b0;
      bank_md_select <= '0;
      md_dropped <= 1'b0;
    end else begin
      bank_md_valid <= md_valid & init_done;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_md_select[b] <= md_valid & init_done & (md_data[63:61] == 3'(b));
      end
      md_dropped <= md_valid & !init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (md_valid) begin
      bank_md_data <= md_data;
    end
  end

  // REQUEST INPUT REGISTER AND SKID ENTRY
  // req_ready is its own flop, because the port ANDs it with the reset pin.
  logic input_valid;
  logic [127:0] input_data;
  logic skid_valid;
  logic [127:0] skid_data;
  logic take;
  logic input_advance;
  logic input_free;
  logic skid_valid_next;
  logic decode_load;

  assign take = req_valid & req_ready;
  assign input_advance = input_valid & decode_load;
  assign input_free = !input_valid | input_advance;
  assign skid_valid_next = skid_valid ? !input_advance : take & !input_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (skid_valid) begin
        input_valid <= 1'b1;
      end else if (input_free) begin
        input_valid <= take;
      end
      skid_valid <= skid_valid_next;
      req_ready <= init_done & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (input_advance) begin
        input_data <= skid_data;
      end
    end else if (input_free) begin
      if (take) begin
        input_data <= req_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && !input_free) begin
      skid_data <= req_data;
    end
  end

  // DECODE AND EARLY REJECTS
  add_req_t add_fields;
  cancel_req_t cancel_fields;
  logic is_add;
  logic is_cancel;
  logic [2:0] target_bank;
  logic bad_opcode;
  logic bad_kind;
  logic bad_bank;
  logic [3:0] reject_code;
  logic [NUM_BANKS-1:0] target_select;

  assign add_fields = add_req_t'(input_data);
  assign cancel_fields = cancel_req_t'(input_data);
  assign is_add = add_fields.opcode == OP_ADD;
  assign is_cancel = add_fields.opcode == OP_CANCEL;
  assign target_bank = add_fields.instrument[7:5];

  assign bad_opcode = !is_add & !is_cancel;
  assign bad_kind = is_add & ((add_fields.kind == 2'd3) | !(add_fields.has_price | add_fields.has_time));
  assign bad_bank = (32'(target_bank) >= NUM_BANKS) | (is_cancel & (cancel_fields.handle[7:0] == NULL_LOCAL));

  always_comb begin
    if (bad_opcode) begin
      reject_code = REJ_BAD_OPCODE;
    end else if (bad_kind) begin
      reject_code = REJ_BAD_KIND;
    end else if (bad_bank) begin
      reject_code = REJ_BAD_BANK;
    end else begin
      reject_code = REJ_NONE;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      target_select[b] = (reject_code == REJ_NONE) & (target_bank == 3'(b));
    end
  end

  // DECODE REGISTER AND DISPATCH
  logic decode_valid;
  logic [NUM_BANKS-1:0] decode_target;
  logic decode_reject;
  logic [3:0] decode_code;
  logic [127:0] decode_data;
  logic order_full;
  logic dispatch;

  assign dispatch = decode_valid & !order_full & (decode_reject ? reject_ready : |(decode_target & bank_req_ready));
  assign decode_load = !decode_valid | dispatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_target <= '0;
      decode_reject <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= input_valid;
      decode_target <= input_valid ? target_select : '0;
      decode_reject <= input_valid & (reject_code != REJ_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load && input_valid) begin
      decode_data <= input_data;
      decode_code <= reject_code;
    end
  end

  // The order FIFO cannot fill while a request waits here, because only
  // dispatch pushes into it, so a raised valid never falls without a transfer.
  assign bank_req_valid = order_full ? '0 : decode_target;
  assign bank_req_data = decode_data;
  assign bank_req_target = decode_target;

  // REJECT ACK
  ack_t reject_ack;
  cancel_req_t decode_cancel;
  logic decode_is_cancel;

  assign decode_cancel = cancel_req_t'(decode_data);
  assign decode_is_cancel = decode_cancel.opcode == OP_CANCEL;

  always_comb begin
    reject_ack.ack_type = ACK_REJECT;
    reject_ack.code = decode_code;
    reject_ack.handle = decode_is_cancel ? decode_cancel.handle : '0;
    reject_ack.generation = decode_is_cancel ? decode_cancel.generation : '0;
    reject_ack.client_tag = decode_cancel.client_tag[18:0];
  end

  assign reject_valid = decode_reject & !order_full;
  assign reject_data = reject_ack;

  // ORDER FIFO
  logic [3:0] dispatch_source;

  always_comb begin
    dispatch_source = SOURCE_INGRESS;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (decode_target[b]) begin
        dispatch_source = 4'(b);
      end
    end
  end

  crs_fifo #(
    .WIDTH (4),
    .DEPTH (64)
  ) u_order_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (dispatch),
    .push_data  (dispatch_source),
    .full       (order_full),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_data  (order_source)
  );

endmodule
