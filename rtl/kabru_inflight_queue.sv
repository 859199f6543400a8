// In-flight request queue and the request port.
module kabru_inflight_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  // SEQUENCER
  input  logic                push,
  input  logic [27:0]         push_tag,
  output logic                room,

  // WINDOW WRITER
  input  logic                pop,          // the window of the oldest issued request closed
  output logic [27:0]         head_tag,
  output logic                request_taken,  // registered req_ handshake

  // REQUEST PORT
  output logic                req_valid,
  output logic [63:0]         req_data,
  input  logic                req_ready
);

  localparam int DEPTH = 16;

  // A tag is {parent y, parent x, block y, block x, level} in bits 27:21, 20:14,
  // 13:8, 7:2 and 1:0. Parents come from levels 2 and 1, whose vectors fit
  // seven bits.
  logic [27:0] entry [DEPTH];
  logic [4:0]  tail;            // next free entry
  logic [4:0]  offer;           // next entry for the request register
  logic [4:0]  head;            // oldest entry whose window has not closed
  logic [4:0]  occupancy;
  logic        available;
  logic        load;

  assign occupancy = tail - head;
  assign room = occupancy != 5'(DEPTH);
  assign available = offer != tail;
  assign load = available && (!req_valid || req_ready);
  assign head_tag = entry[head[3:0]];


  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail  <= 5'd0;
      offer <= 5'd0;
      head  <= 5'd0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
      end
      if (load) begin
        offer <= offer + 5'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [27:0] tag;

    assign entry_write = push && tail[3:0] == i;

    kabru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= push_tag;
    end

    assign entry[i] = tag;
  end

  // REQUEST WORD
  // The window origin is 16 b + 4 p - 8 on each axis.
  logic [27:0] next_tag;
  logic [13:0] origin_x;
  logic [13:0] origin_y;

  assign next_tag = entry[offer[3:0]];
  assign origin_x = {4'd0, next_tag[7:2], 4'd0} + {{5{next_tag[20]}}, next_tag[20:14], 2'd0} - 14'd8;
  assign origin_y = {4'd0, next_tag[13:8], 4'd0} + {{5{next_tag[27]}}, next_tag[27:21], 2'd0} - 14'd8;

  logic        request_clk;
  logic [13:0] request_block;
  logic [13:0] request_x;
  logic [13:0] request_y;

  kabru_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_block <= next_tag[13:0];
    request_x     <= origin_x;
    request_y     <= origin_y;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= load || (req_valid && !req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= req_valid && req_ready;
    end
  end

  assign req_data = {18'd0, request_y, 2'd0, request_x, 2'd0, request_block};

endmodule
