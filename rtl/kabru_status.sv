// Bracket settings, busy and sticky flags, and the status word.
module kabru_status (
  input  logic        clk,
  input  logic        rst_n,

  // RING NODE
  input  logic        start,
  input  logic [5:0]  start_width_m1,
  input  logic [5:0]  start_height_m1,
  input  logic [11:0] start_reference_white,
  input  logic [3:0]  start_reference_shift,
  input  logic [11:0] start_bracket_white,
  input  logic [3:0]  start_bracket_shift,
  input  logic [11:0] start_penalty,
  output logic [31:0] status,

  // BRACKET SETTINGS
  output logic        start_accepted,
  output logic [5:0]  frame_width_m1,
  output logic [5:0]  frame_height_m1,
  output logic [11:0] reference_white,
  output logic [3:0]  reference_shift,
  output logic [11:0] bracket_white,
  output logic [3:0]  bracket_shift,
  output logic [11:0] penalty,

  // PROGRESS
  input  logic [1:0]  level,
  input  logic        sequencer_done,
  input  logic        blocks_idle,
  input  logic        vectors_idle,
  input  logic        framing_error,
  input  logic [15:0] vectors_sent
);

  logic busy;
  logic start_refused;
  logic framing_error_seen;

  assign start_accepted = start && !busy;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (start_accepted) begin
      frame_width_m1  <= start_width_m1;
      frame_height_m1 <= start_height_m1;
      reference_white <= start_reference_white;
      reference_shift <= start_reference_shift;
      bracket_white   <= start_bracket_white;
      bracket_shift   <= start_bracket_shift;
      penalty         <= start_penalty;
    end
  end

  // BUSY AND STICKY FLAGS
  logic ending;     // the last vector of the bracket has been counted as sent

  assign ending = sequencer_done && blocks_idle && vectors_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      start_refused      <= 1'b0;
      framing_error_seen <= 1'b0;
    end else if (start_accepted) begin
      busy               <= 1'b1;
      start_refused      <= 1'b0;
      framing_error_seen <= 1'b0;
    end else begin
      busy               <= busy && !ending;
      start_refused      <= start_refused || start;
      framing_error_seen <= framing_error_seen || framing_error;
    end
  end

  // STATUS WORD
  // busy is taken as it falls, so that the word never counts the last vector
  // while it still shows the bracket running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 32'd0;
    end else begin
      status <= {vectors_sent, 10'd0, level, 1'd0, framing_error_seen, start_refused, busy && !ending};
    end
  end

endmodule
