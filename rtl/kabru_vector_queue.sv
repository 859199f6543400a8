// Vector sum, vector queue and the vector port.
module kabru_vector_queue
  import kabru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  start,

  // REDUCTION
  input  logic                  best_valid,
  input  logic [COST_BITS-1:0]  best_cost,
  input  logic [INDEX_BITS-1:0] best_index,
  input  logic [27:0]           result_tag,
  input  logic                  result_error,

  // FIELD WRITES
  output logic [1:0]            vector_level,
  output logic [8:0]            vector_x,
  output logic [8:0]            vector_y,

  // CREDITS
  output logic                  vector_popped,
  output logic                  vectors_idle,
  output logic [15:0]           vectors_sent,

  // VECTOR PORT
  output logic                  vec_valid,
  output logic [63:0]           vec_data,
  input  logic                  vec_ready
);

  localparam int DEPTH = 4;
  localparam int WORD_BITS = 49;

  // VECTOR SUM
  // The offset d is the raster index less 8 on each axis, and the vector is d + 4 p.
  logic [8:0]           offset_x;
  logic [8:0]           offset_y;
  logic [WORD_BITS-1:0] fresh;

  assign offset_x = {{6{~best_index[3]}}, best_index[2:0]};
  assign offset_y = {{6{~best_index[7]}}, best_index[6:4]};
  assign vector_x = offset_x + {result_tag[20:14], 2'd0};
  assign vector_y = offset_y + {result_tag[27:21], 2'd0};
  assign vector_level = result_tag[1:0];

  // {cost, vector y, vector x, framing error, block y, block x, level}
  assign fresh = {best_cost, vector_y, vector_x, result_error, result_tag[13:0]};

  // QUEUE
  // Every vector is written into the queue. When the queue was empty and the
  // port register is free, it is popped in the same cycle straight from the sum.
  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic                 vector_taken;
  logic                 load;

  assign load = (count != 3'd0 || best_valid) && (!vec_valid || vec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      vector_popped <= 1'b0;
    end else begin
      if (best_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count         <= count + {2'd0, best_valid} - {2'd0, load};
      vector_popped <= load;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_write;
    logic [WORD_BITS-1:0] stored;

    assign entry_write = best_valid && write_pointer == i;

    kabru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= fresh;
    end

    assign entry[i] = stored;
  end

  assign vectors_idle = count == 3'd0 && !vec_valid && !vector_taken;

  // SENT COUNT
  // The handshake is registered before it is counted, to keep vec_ready off
  // the wide incrementer.
  logic [15:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_taken <= 1'b0;
      sent         <= 16'd0;
    end else begin
      vector_taken <= vec_valid && vec_ready;
      if (start) begin
        sent <= 16'd0;
      end else if (vector_taken) begin
        sent <= sent + 16'd1;
      end
    end
  end

  assign vectors_sent = sent;

  // PORT REGISTER
  logic                 port_clk;
  logic [WORD_BITS-1:0] word;

  kabru_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    word <= count != 3'd0 ? entry[read_pointer] : fresh;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= load || (vec_valid && !vec_ready);
    end
  end

  assign vec_data = {word[48:33], 7'd0, word[32:24], 7'd0, word[23:15], 1'b0, word[14:0]};

endmodule
