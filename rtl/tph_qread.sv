module tph_qread
  import tph_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     qr_req_valid,
  output logic                     qr_req_ready,
  input  logic [QLINE_W-1:0]       qr_req_line,
  output logic                     qr_rsp_valid,
  input  logic                     qr_rsp_ready,
  output logic [DATA_W-1:0]        qr_rsp_data,

  output logic [1:0]               bank_req,
  output logic [7:0]               bank_row,
  output logic [1:0]               bank_hold,
  input  logic [1:0]               bank_grant,
  input  logic [1:0][DATA_W-1:0]   bank_rdata,

  output logic                     ev_read,
  output logic                     ev_forced
);

  localparam int DEPTH = QREAD_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [3:0] FORCE_AGE = 4'(QREAD_FORCE_AGE);
  localparam int STORE = DEPTH - 1;
  localparam int STORE_PTR_W = (STORE > 1) ? $clog2(STORE) : 1;

  // request queue, entry 0 is the head
  logic [1:0] queue_valid;
  logic [1:0][QLINE_W-1:0] queue_line;
  logic [1:0][3:0] queue_age;
  logic [1:0] shifted_valid;
  logic [1:0][QLINE_W-1:0] shifted_line;
  logic [1:0][3:0] shifted_age;
  logic [1:0] next_valid;
  logic accept;
  logic grant;
  logic head_old;
  logic ready;

  // responses not yet taken, counting queued requests and reads on their way
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_next;

  // read pipeline
  logic read_valid;
  logic read_bank;
  logic data_valid;
  logic data_bank;
  logic [DATA_W-1:0] read_data;

  // response buffer
  logic [STORE-1:0][DATA_W-1:0] store;
  logic [STORE_PTR_W-1:0] write_ptr;
  logic [STORE_PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] stored;
  logic store_empty;
  logic store_push;
  logic store_pop;
  logic response_valid;
  logic response_taken;
  logic response_open;
  logic response_load;
  logic response_clk;
  logic [DATA_W-1:0] response_data;

  // head request
  assign head_old = queue_age[0] >= FORCE_AGE;
  assign bank_req[0] = queue_valid[0] & !queue_line[0][0];
  assign bank_req[1] = queue_valid[0] & queue_line[0][0];
  assign bank_row = queue_line[0][QLINE_W-1:1];
  assign bank_hold = bank_req & {2{head_old}};
  assign grant = |bank_grant;

  assign qr_req_ready = ready & !rst & !scan_en;
  assign accept = qr_req_valid & qr_req_ready;

  // request queue
  assign shifted_valid = grant ? {1'b0, queue_valid[1]} : queue_valid;
  assign shifted_line = grant ? {queue_line[0], queue_line[1]} : queue_line;
  assign shifted_age = grant ? {queue_age[0], queue_age[1]} : queue_age;

  assign next_valid[0] = shifted_valid[0] | accept;
  assign next_valid[1] = shifted_valid[1] | (accept & shifted_valid[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end
    else begin
      queue_valid <= next_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_queue
    logic load;

    if (i == 0) begin : gen_head
      assign load = accept & !shifted_valid[0];
    end
    else begin : gen_second
      assign load = accept & shifted_valid[0];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        queue_line[i] <= qr_req_line;
        queue_age[i] <= 4'd1;
      end
      else begin
        queue_line[i] <= shifted_line[i];
        queue_age[i] <= (shifted_age[i] == 4'hf) ? 4'hf : shifted_age[i] + 4'd1;
      end
    end
  end

  // admission
  assign response_taken = response_valid & qr_rsp_ready & !rst;
  assign outstanding_next = outstanding + COUNT_W'(accept) - COUNT_W'(response_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      ready <= 1'b1;
    end
    else begin
      outstanding <= outstanding_next;
      ready <= (outstanding_next < COUNT_W'(DEPTH)) & !next_valid[1];
    end
  end

  // grant, bank access, macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end
    else begin
      read_valid <= grant;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank_grant[1];
    data_bank <= read_bank;
  end

  // held at zero outside a response, so that the bank data that the merges
  // read does not ripple through the response path
  assign read_data = !data_valid ? '0 : data_bank ? bank_rdata[1] : bank_rdata[0];

  // response buffer
  // the output register loads from the store, or from the bank when the store
  // is empty, so qr_rsp_data comes straight from a flip-flop
  assign store_empty = stored == '0;
  assign response_open = !response_valid | response_taken;
  assign response_load = response_open & (!store_empty | data_valid);
  assign store_pop = response_open & !store_empty;
  assign store_push = data_valid & !(response_open & store_empty);

  // An entry takes the bank data whenever it arrives at the entry's slot. A
  // line that goes straight to the output register leaves the store empty,
  // so the slot holds nothing and writing it changes nothing. The clock gate
  // enable then has no path from qr_rsp_ready.
  for (genvar i = 0; i < STORE; i++) begin : gen_store
    logic entry_clk;
    logic [DATA_W-1:0] entry;

    tph_clock_gate u_entry_gate (
      .clk(clk),
      .en(data_valid & (write_ptr == STORE_PTR_W'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_data;
    end

    assign store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      response_valid <= 1'b0;
    end
    else begin
      if (store_push) begin
        write_ptr <= (write_ptr == STORE_PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_pop) begin
        read_ptr <= (read_ptr == STORE_PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + COUNT_W'(store_push) - COUNT_W'(store_pop);
      if (response_open) begin
        response_valid <= !store_empty | data_valid;
      end
    end
  end

  tph_clock_gate u_response_gate (
    .clk(clk),
    .en(response_load),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= store_empty ? read_data : store[read_ptr];
  end

  assign qr_rsp_valid = response_valid & !rst & !scan_en;
  assign qr_rsp_data = response_data;

  // events
  assign ev_read = accept;
  assign ev_forced = grant & head_old;

endmodule
