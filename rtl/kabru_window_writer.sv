// Window port, framing and pixel conversion into the bank sets.
module kabru_window_writer
  import kabru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // SETTINGS
  input  logic                    start,
  input  logic [11:0]             reference_white,
  input  logic [3:0]              reference_shift,
  input  logic [11:0]             bracket_white,
  input  logic [3:0]              bracket_shift,

  // WINDOW PORT
  input  logic [511:0]            win_tdata,
  input  logic                    win_tvalid,
  input  logic                    win_tlast,
  output logic                    win_tready,

  // HOLD-OFF CONDITIONS
  // Each comes from a register in the east of the spine, so that it has the
  // whole cycle to reach the writer.
  input  logic                    request_taken,    // a request left on req_ in the cycle before
  input  logic                    vector_popped,    // a vector entered the vec_ port register in the cycle before
  input  logic                    late_ok,          // a 47th beat may be taken next cycle
  input  logic [1:0]              release_set,

  // BLOCKS
  output logic                    block_closed,
  output logic                    block_set,
  output logic [3:0]              block_slot,
  output logic                    block_error,

  // WRITES
  output logic [1:0]              reference_write,
  output logic [7:0]              reference_address,
  output logic [2*BANKS-1:0]      bank_write,       // bank b of set s at bit 8 s + b
  output logic [5:0]              bank_address,
  output logic [8*WINDOW-1:0]     write_data
);

  localparam int LAST_BEAT = BEATS - 1;
  localparam int VECTOR_DEPTH = 4;      // entries of the vector queue

  // BEAT STATE
  logic [5:0] beat;             // index of the next beat in its block
  logic       dropping;         // discarding the tail of a long window
  logic       set_select;       // set of the next block
  logic [3:0] slot [2];
  logic [1:0] set_busy;         // set holds a block whose search has not issued its last read
  logic       open_set;
  logic [3:0] open_slot;

  logic       accept;
  logic       first_beat;
  logic       last_beat;
  logic       current_set;
  logic [3:0] current_slot;

  assign accept = win_tvalid && win_tready;
  assign first_beat = beat == 6'd0;
  assign last_beat = beat == 6'(LAST_BEAT);
  assign current_set = first_beat ? set_select : open_set;
  assign current_slot = first_beat ? slot[set_select] : open_slot;

  // NEXT STATE FOR AN ACCEPTED BEAT
  // win_tvalid and win_tlast arrive late from the west edge, so every
  // next-state term is formed for each of their values from registered state
  // alone, and the two inputs only select among them at the end.
  logic       capture;
  logic       opening;
  logic       closing;
  logic       closing_last;       // closing if win_tlast is high
  logic       closing_plain;      // closing if it is low
  logic [5:0] next_beat;
  logic       next_dropping;

  assign capture = accept && !dropping;
  assign opening = capture && first_beat;
  assign closing_last = !dropping;
  assign closing_plain = !dropping && last_beat;
  assign closing = accept && (win_tlast ? closing_last : closing_plain);

  always_comb begin
    next_beat = beat;
    next_dropping = dropping;
    if (accept) begin
      if (dropping) begin
        next_dropping = !win_tlast;
      end else if (win_tlast || last_beat) begin
        next_beat = 6'd0;
        next_dropping = !win_tlast;
      end else begin
        next_beat = beat + 6'd1;
      end
    end
  end

  // REFERENCE ROWS
  // Whether the next beat is a reference row is kept in a register of its own,
  // formed like the beat count, since the input register's selects fanned out
  // from the far beat counter at placement.
  logic reference_beat;         // beat < REFERENCE_ROWS
  logic reference_plain;        // the same after an accepted beat without win_tlast
  logic next_reference;

  assign reference_plain = last_beat || (reference_beat && beat != 6'(REFERENCE_ROWS - 1));
  assign next_reference = capture ? (win_tlast || reference_plain) : reference_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_beat <= 1'b1;
    end else begin
      reference_beat <= next_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= 6'd0;
      dropping   <= 1'b0;
      set_select <= 1'b0;
      slot[0]    <= 4'd0;
      slot[1]    <= 4'd0;
      set_busy   <= 2'b00;
      open_set   <= 1'b0;
      open_slot  <= 4'd0;
    end else begin
      beat     <= next_beat;
      dropping <= next_dropping;
      set_busy <= (set_busy & ~release_set) | ({opening && set_select, opening && !set_select});
      if (opening) begin
        set_select       <= !set_select;
        slot[set_select] <= slot[set_select] + 4'd1;
        open_set         <= set_select;
        open_slot        <= slot[set_select];
      end else if (start) begin
        set_select <= 1'b0;
      end
    end
  end

  // CLOSED BLOCKS
  // A closed block is reported a cycle late from registers, so that the window
  // port's inputs stop at the writer. The in-flight queue pops and the search
  // control queues the block in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_closed <= 1'b0;
    end else begin
      block_closed <= closing;
    end
  end

  always_ff @(posedge clk) begin
    block_set   <= current_set;
    block_slot  <= current_slot;
    block_error <= !(last_beat && win_tlast);
  end

  // OUTSTANDING REQUESTS AND VECTORS
  // The writer counts the issued requests that have no window yet and the
  // accepted blocks whose vector has not entered the vec_ port register. Both
  // counts learn of the far port a cycle late, which only holds win_tready
  // low a cycle longer.
  logic [4:0] windows_owed;
  logic [2:0] vectors_owed;
  logic       waiting_one;
  logic       waiting_many;
  logic       vector_room;
  logic       vector_room_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_owed <= 5'd0;
      vectors_owed <= 3'd0;
    end else begin
      windows_owed <= windows_owed + {4'd0, request_taken} - {4'd0, closing};
      vectors_owed <= vectors_owed + {2'd0, opening} - {2'd0, vector_popped};
    end
  end

  assign waiting_one = windows_owed == 5'd1;
  assign waiting_many = windows_owed > 5'd1;
  assign vector_room = vectors_owed < 3'(VECTOR_DEPTH);
  assign vector_room_two = vectors_owed < 3'(VECTOR_DEPTH - 1);

  // READY
  // win_tready is a register, so every rule is applied to the state that the
  // next cycle will have. Requests taken this cycle are left out on purpose,
  // because req_ready may only steer its own port. The rule is formed for an
  // idle cycle and for an accepted beat with and without win_tlast.
  logic waiting_ok;
  logic waiting_ok_closed;
  logic first_ok;
  logic first_ok_opened;
  logic ready_idle;
  logic ready_last;
  logic ready_plain;
  logic ready_next;

  assign waiting_ok = waiting_many || waiting_one;
  assign waiting_ok_closed = waiting_many;
  assign first_ok = !set_busy[set_select] && vector_room;
  assign first_ok_opened = !set_busy[!set_select] && vector_room_two;

  // Idle: the state stays.
  assign ready_idle = waiting_ok
                   && (dropping
                       || ((!first_beat || first_ok)
                           && (!last_beat || late_ok)));

  // Accepted with win_tlast: a dropped tail ends, or the block closes.
  assign ready_last = dropping
                    ? waiting_ok && first_ok
                    : waiting_ok_closed && (first_beat ? first_ok_opened : first_ok);

  // Accepted without win_tlast: dropping goes on, a 47th beat closes the
  // block and starts dropping, any other beat advances.
  always_comb begin
    if (dropping || last_beat) begin
      ready_plain = dropping ? waiting_ok : waiting_ok_closed;
    end else if (beat == 6'(LAST_BEAT - 1)) begin
      ready_plain = waiting_ok && late_ok;
    end else begin
      ready_plain = waiting_ok;
    end
  end

  assign ready_next = accept ? (win_tlast ? ready_last : ready_plain) : ready_idle;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      win_tready <= 1'b0;
    end else begin
      win_tready <= ready_next;
    end
  end

  // SETTINGS COPY
  // The bracket's settings are copied next to the input register a cycle
  // after a start loads them, because they come from the far end of the
  // spine. No beat can arrive that early, since every window answers a
  // request that the bracket has issued and the port has taken.
  logic        copy_load;
  logic [11:0] copy_reference_white;
  logic [3:0]  copy_reference_shift;
  logic [11:0] copy_bracket_white;
  logic [3:0]  copy_bracket_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy_reference_white <= reference_white;
      copy_reference_shift <= reference_shift;
      copy_bracket_white   <= bracket_white;
      copy_bracket_shift   <= bracket_shift;
    end
  end

  // INPUT REGISTER
  logic                 beat_valid;
  logic                 beat_reference;
  logic [4:0]           beat_row;
  logic                 beat_set;
  logic [3:0]           beat_slot;
  logic [11:0]          beat_white;
  logic [3:0]           beat_shift;
  logic [12*WINDOW-1:0] beat_samples;
  logic                 input_clk;

  // The input register loads whenever the port is ready, since win_tvalid is
  // too late for a clock-gate enable. beat_valid marks the beats that count.
  kabru_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (win_tready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture;
    end
  end

  always_ff @(posedge input_clk) begin
    beat_reference <= reference_beat;
    beat_row       <= reference_beat ? beat[4:0] : 5'(beat - 6'(REFERENCE_ROWS));
    beat_set       <= current_set;
    beat_slot      <= current_slot;
    beat_white     <= reference_beat ? copy_reference_white : copy_bracket_white;
    beat_shift     <= reference_beat ? copy_reference_shift : copy_bracket_shift;
    for (int lane = 0; lane < WINDOW; lane++) begin
      beat_samples[12*lane +: 12] <= win_tdata[16*lane +: 12];
    end
  end

  // CONVERSION
  // The conversion takes two cycles, with the exclusion flag and the scaled
  // value registered between them. The last window row's write still reaches
  // its bank a cycle before the first search read.
  logic                stage_valid;
  logic                stage_reference;
  logic [4:0]          stage_row;
  logic                stage_set;
  logic [3:0]          stage_slot;
  logic                stage_clk;
  logic [8*WINDOW-1:0] codes;

  kabru_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_reference <= beat_reference;
    stage_row       <= beat_row;
    stage_set       <= beat_set;
    stage_slot      <= beat_slot;
  end

  for (genvar lane = 0; lane < WINDOW; lane++) begin : g_lane
    kabru_pixel_convert u_convert (
      .clk    (stage_clk),
      .sample (beat_samples[12*lane +: 12]),
      .white  (beat_white),
      .shift  (beat_shift),
      .code   (codes[8*lane +: 8])
    );
  end

  // WRITE REGISTER AND COMMANDS
  // The register drives the write data of all eighteen macros. The commands go
  // to the macro wrappers' own input registers in the same cycle.
  logic write_clk;

  kabru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= codes;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      reference_write[s] = stage_valid && stage_reference && stage_set == s[0];
      for (int b = 0; b < BANKS; b++) begin
        bank_write[BANKS*s+b] = stage_valid && !stage_reference && stage_set == s[0] && stage_row[2:0] == b[2:0];
      end
    end
  end

  assign reference_address = {stage_slot, stage_row[3:0]};
  assign bank_address = {stage_slot, stage_row[4:3]};

endmodule
