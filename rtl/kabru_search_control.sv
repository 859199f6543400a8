// Search scheduling, bank read addresses and the block hand-over to the reduction.
module kabru_search_control
  import kabru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CLOSED BLOCKS
  input  logic                 block_closed,
  input  logic [27:0]          block_tag,
  input  logic                 block_set,
  input  logic [3:0]           block_slot,
  input  logic                 block_error,

  // WINDOW WRITER
  output logic                 late_ok,
  output logic [1:0]           release_set,

  // BANK READS
  output logic                 read_enable,
  output logic                 read_set,
  output logic [BANKS*6-1:0]   bank_address,
  output logic [7:0]           reference_address,

  // READ PATH AND ROTATOR
  output logic                 cut_valid,
  output logic [1:0]           cut_select,     // {set, k} of the next cut, a cycle ahead of cut_valid
  output logic [3:0]           cut_row,

  // REDUCTION
  output logic [27:0]          result_tag,
  output logic                 result_error
);

  // WAITING BLOCKS
  // A short block can close while its predecessor still waits for the search
  // engine, so two closed blocks may wait at once.
  logic [1:0]  waiting_valid;
  logic [27:0] waiting_tag [2];
  logic        waiting_set [2];
  logic [3:0]  waiting_slot [2];
  logic        waiting_error [2];

  logic        active;
  logic [5:0]  count;           // {g, k, r} of the address being formed
  logic        launch;

  // The writer reports a block closed in cycle L during L + 1, so launching
  // in cycle L + 2 puts the first read in cycle L + 4.
  assign launch = waiting_valid[0] && (!active || count == 6'd63);

  logic [1:0] waiting_valid_next;

  always_comb begin
    if (launch) begin
      waiting_valid_next = {waiting_valid[1] && block_closed, waiting_valid[1] || block_closed};
    end else begin
      waiting_valid_next = {waiting_valid[1] || (waiting_valid[0] && block_closed), waiting_valid[0] || block_closed};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 2'b00;
    end else begin
      waiting_valid <= waiting_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && waiting_valid[1]) begin
      waiting_tag[0]   <= waiting_tag[1];
      waiting_set[0]   <= waiting_set[1];
      waiting_slot[0]  <= waiting_slot[1];
      waiting_error[0] <= waiting_error[1];
    end else if (block_closed && (launch || !waiting_valid[0])) begin
      waiting_tag[0]   <= block_tag;
      waiting_set[0]   <= block_set;
      waiting_slot[0]  <= block_slot;
      waiting_error[0] <= block_error;
    end
    if (block_closed) begin
      waiting_tag[1]   <= block_tag;
      waiting_set[1]   <= block_set;
      waiting_slot[1]  <= block_slot;
      waiting_error[1] <= block_error;
    end
  end

  // ADDRESS COUNTER
  logic        search_set;
  logic [3:0]  search_slot;
  logic [27:0] search_tag;
  logic        search_error;
  logic        active_next;
  logic [5:0]  count_next;
  logic        search_set_next;

  always_comb begin
    active_next = active;
    count_next = count;
    if (launch) begin
      active_next = 1'b1;
      count_next = 6'd0;
    end else if (active) begin
      active_next = count != 6'd63;
      count_next = count + 6'd1;
    end
  end

  assign search_set_next = launch ? waiting_set[0] : search_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= 6'd0;
    end else begin
      active <= active_next;
      count  <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      search_set   <= waiting_set[0];
      search_slot  <= waiting_slot[0];
      search_tag   <= waiting_tag[0];
      search_error <= waiting_error[0];
    end
    if (active && count == 6'd63) begin
      result_tag   <= search_tag;
      result_error <= search_error;
    end
  end

  // WRITER HOLD-OFFS
  // The counter runs one cycle ahead of the reads, so a count of 60 means the
  // read of S + 60 happens next cycle, and a count of 62 lets the next block
  // of the set in at S + 63. Both are registered from the next state, because
  // the writer sits at the far end of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_ok     <= 1'b1;
      release_set <= 2'b00;
    end else begin
      late_ok     <= !waiting_valid_next[0] && !(active_next && count_next < 6'd60);
      release_set <= {active_next && count_next == 6'd62 && search_set_next,
                      active_next && count_next == 6'd62 && !search_set_next};
    end
  end

  // BANK ADDRESSES
  // Bank b serves window row r + 8 g + ((b - r) mod 8), word 4 x + g + r[3] + (b < r mod 8).
  assign read_enable = active;
  assign read_set = search_set;
  assign reference_address = {search_slot, count[3:0]};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic wrap;

    assign wrap = 3'(b) < count[2:0];
    assign bank_address[6*b +: 6] = {search_slot, 2'({1'b0, count[5]} + {1'b0, count[3]} + {1'b0, wrap})};
  end

  // READ PIPELINE
  logic       read_valid;
  logic       read_stage_set;
  logic       read_segment;
  logic [3:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      cut_valid  <= 1'b0;
    end else begin
      read_valid <= active;
      cut_valid  <= read_valid;
    end
  end

  // The read path decodes its own copies of the set and segment select, one
  // for each bank, from these two registers.
  assign cut_select = {read_stage_set, read_segment};

  always_ff @(posedge clk) begin
    read_stage_set <= search_set;
    read_segment   <= count[4];
    read_row       <= count[3:0];
    cut_row        <= read_row;
  end

endmodule
