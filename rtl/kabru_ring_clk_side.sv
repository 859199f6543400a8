// Clock-domain half of the ring node, which pulses start and samples the status word.
module kabru_ring_clk_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,         // ring_clk domain
  input  logic        start_request_n,    // ring_clk domain
  output logic        start_ack,
  output logic        start,
  input  logic        status_request_n,   // ring_clk domain
  output logic        status_ack,
  input  logic [31:0] status,
  output logic [31:0] status_sample
);

  logic ring_running;
  logic start_request_n_sync;
  logic status_request_n_sync;
  logic start_seen;
  logic status_seen;
  logic start_ready;
  logic start_take;
  logic status_take;

  // SYNCHRONISERS
  kabru_sync_bit u_sync_ring_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  kabru_sync_bit u_sync_start_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_request_n),
    .data_out (start_request_n_sync)
  );

  kabru_sync_bit u_sync_status_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_request_n),
    .data_out (status_request_n_sync)
  );

  // Requests are seen only while the ring is seen out of reset. All three
  // synchronisers clear with rst_n and refill on the same edges, so the clear
  // value of a request, which reads as raised, never yields an acknowledge
  // that the ring could take for the answer to a request it raises next.
  assign start_seen = !start_request_n_sync & ring_running;
  assign status_seen = !status_request_n_sync & ring_running;
  assign status_take = status_seen & !status_ack;

  // A start request found up before the ring has been seen idle since rst_n
  // may predate the reset. It is acknowledged without a pulse, so that it is
  // lost rather than run late.
  assign start_take = start_seen & start_ready;

  // HANDSHAKES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      start_ack <= 1'b0;
      start <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      start_ready <= start_request_n_sync | (start_ready & !start_take);
      start_ack <= start_seen;
      start <= start_take;
      status_ack <= status_seen;
    end
  end

  // Load enable instead of a clock gate. A gate is held open during rst_n and
  // would overwrite a sample that the ring side may still be reading.
  always_ff @(posedge clk) begin
    if (status_take) begin
      status_sample <= status;
    end
  end

endmodule
