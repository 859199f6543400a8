// The window writer and the search control with free inputs, for the proof that one block waits at most.
module kabru_schedule_proof
  import kabru_pkg::*;
(
  input logic clk,
  input logic reset_n_in,
  input logic scan_mode,
  input logic start,
  input logic win_tvalid,
  input logic win_tlast,
  input logic request_taken,
  input logic vector_popped
);

  logic       rst_n;
  logic       port_rst_n;
  logic       late_ok;
  logic [1:0] release_set;
  logic       block_closed;
  logic       block_set;
  logic [3:0] block_slot;
  logic       block_error;
  logic       win_tready;

  // STATE OF THE TWO MODULES
  // These have no driver here. The proof script connects them to the
  // modules' own registers after flattening.
  logic       second_waiting;
  logic [1:0] waiting_valid;
  logic       search_active;
  logic [5:0] beat;
  logic [4:0] windows_owed;

  kabru_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_n_in  (reset_n_in),
    .scan_mode   (scan_mode),
    .logic_rst_n (rst_n),
    .port_rst_n  (port_rst_n)
  );

  kabru_window_writer u_window_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .reference_white   ('0),
    .reference_shift   ('0),
    .bracket_white     ('0),
    .bracket_shift     ('0),
    .win_tdata         ('0),
    .win_tvalid        (win_tvalid),
    .win_tlast         (win_tlast),
    .win_tready        (win_tready),
    .request_taken     (request_taken),
    .vector_popped     (vector_popped),
    .late_ok           (late_ok),
    .release_set       (release_set),
    .block_closed      (block_closed),
    .block_set         (block_set),
    .block_slot        (block_slot),
    .block_error       (block_error),
    .reference_write   (),
    .reference_address (),
    .bank_write        (),
    .bank_address      (),
    .write_data        ()
  );

  kabru_search_control u_search_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .block_closed      (block_closed),
    .block_tag         ('0),
    .block_set         (block_set),
    .block_slot        (block_slot),
    .block_error       (block_error),
    .late_ok           (late_ok),
    .release_set       (release_set),
    .read_enable       (),
    .read_set          (),
    .bank_address      (),
    .reference_address (),
    .cut_valid         (),
    .cut_select        (),
    .cut_row           (),
    .result_tag        (),
    .result_error      ()
  );

  // ENVIRONMENT
  // The raw reset is low until the logic has been reset, and it and
  // scan_mode are free after that. A start is accepted only while busy is
  // low, when every issued request has its vector, so no block is open,
  // waiting or being searched. Requests, vector pops and window beats are
  // free.
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  always @(*) begin
    if (!reset_done) assume (!reset_n_in);
    if (start) assume (waiting_valid == 2'b00 && !search_active && beat == 6'd0 && windows_owed == 5'd0);
  end

  // PROPERTY
  always @(*) begin
    if (reset_done) assert (!second_waiting);

    // the first entry is used, and blocks close while a search runs
    if (reset_done) cover (waiting_valid[0] && search_active);
    if (reset_done) cover (block_closed && search_active);
  end

endmodule
