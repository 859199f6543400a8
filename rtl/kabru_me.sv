// Top level of the motion-estimation engine.
module kabru_me
  import kabru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // WINDOW STREAM
  input  logic [511:0]           win_tdata,
  input  logic                   win_tvalid,
  input  logic                   win_tlast,
  output logic                   win_tready,

  // WINDOW REQUESTS
  output logic                   req_valid,
  output logic [63:0]            req_data,
  input  logic                   req_ready,

  // VECTORS
  output logic                   vec_valid,
  output logic [63:0]            vec_data,
  input  logic                   vec_ready,

  // REGISTER RING
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_write,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic                   ring_out_write,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  // TEST
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic logic_rst_n;
  logic port_rst_n;
  logic ring_logic_rst_n;
  logic ring_port_rst_n;

  kabru_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .logic_rst_n (logic_rst_n),
    .port_rst_n  (port_rst_n)
  );

  kabru_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .scan_mode   (scan_mode),
    .logic_rst_n (ring_logic_rst_n),
    .port_rst_n  (ring_port_rst_n)
  );

  // RING NODE
  logic        start;
  logic [5:0]  start_width_m1;
  logic [5:0]  start_height_m1;
  logic [11:0] start_reference_white;
  logic [3:0]  start_reference_shift;
  logic [11:0] start_bracket_white;
  logic [3:0]  start_bracket_shift;
  logic [11:0] start_penalty;
  logic [31:0] status;

  kabru_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_logic_rst_n),
    .ring_port_rst_n (ring_port_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .start           (start),
    .frame_width_m1  (start_width_m1),
    .frame_height_m1 (start_height_m1),
    .ref_white       (start_reference_white),
    .ref_shift       (start_reference_shift),
    .bracket_white   (start_bracket_white),
    .bracket_shift   (start_bracket_shift),
    .penalty         (start_penalty),
    .status          (status),
    .scan_en         (scan_en)
  );

  // STATUS AND SETTINGS
  logic        start_accepted;
  logic [5:0]  frame_width_m1;
  logic [5:0]  frame_height_m1;
  logic [11:0] reference_white;
  logic [3:0]  reference_shift;
  logic [11:0] bracket_white;
  logic [3:0]  bracket_shift;
  logic [11:0] penalty;
  logic [1:0]  level;
  logic        sequencer_done;
  logic        blocks_idle;
  logic        vectors_idle;
  logic [15:0] vectors_sent;
  logic        block_closed;
  logic        block_error;

  kabru_status u_status (
    .clk                   (clk),
    .rst_n                 (logic_rst_n),
    .start                 (start),
    .start_width_m1        (start_width_m1),
    .start_height_m1       (start_height_m1),
    .start_reference_white (start_reference_white),
    .start_reference_shift (start_reference_shift),
    .start_bracket_white   (start_bracket_white),
    .start_bracket_shift   (start_bracket_shift),
    .start_penalty         (start_penalty),
    .status                (status),
    .start_accepted        (start_accepted),
    .frame_width_m1        (frame_width_m1),
    .frame_height_m1       (frame_height_m1),
    .reference_white       (reference_white),
    .reference_shift       (reference_shift),
    .bracket_white         (bracket_white),
    .bracket_shift         (bracket_shift),
    .penalty               (penalty),
    .level                 (level),
    .sequencer_done        (sequencer_done),
    .blocks_idle           (blocks_idle),
    .vectors_idle          (vectors_idle),
    .framing_error         (block_closed && block_error),
    .vectors_sent          (vectors_sent)
  );

  // SEQUENCER AND VECTOR FIELDS
  logic        push;
  logic [27:0] push_tag;
  logic        queue_room;
  logic        best_valid;
  logic [1:0]  vector_level;
  logic [8:0]  vector_x;
  logic [8:0]  vector_y;
  logic        field_2_read;
  logic        field_1_read;
  logic [7:0]  field_read_address;
  logic        field_2_write;
  logic        field_1_write;
  logic [7:0]  field_write_address;
  logic [8:0]  field_2_x;
  logic [8:0]  field_2_y;
  logic [8:0]  field_1_x;
  logic [8:0]  field_1_y;

  kabru_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .start               (start_accepted),
    .frame_width_m1      (frame_width_m1),
    .frame_height_m1     (frame_height_m1),
    .level               (level),
    .done                (sequencer_done),
    .blocks_idle         (blocks_idle),
    .queue_room          (queue_room),
    .push                (push),
    .push_tag            (push_tag),
    .vector_valid        (best_valid),
    .vector_level        (vector_level),
    .field_2_read        (field_2_read),
    .field_1_read        (field_1_read),
    .field_read_address  (field_read_address),
    .field_2_write       (field_2_write),
    .field_1_write       (field_1_write),
    .field_write_address (field_write_address),
    .field_2_x           (field_2_x),
    .field_2_y           (field_2_y),
    .field_1_x           (field_1_x),
    .field_1_y           (field_1_y)
  );

  kabru_field_ram u_field_2 (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .read          (field_2_read),
    .read_address  (field_read_address),
    .write         (field_2_write),
    .write_address (field_write_address),
    .write_x       (vector_x),
    .write_y       (vector_y),
    .read_x        (field_2_x),
    .read_y        (field_2_y)
  );

  kabru_field_ram u_field_1 (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .read          (field_1_read),
    .read_address  (field_read_address),
    .write         (field_1_write),
    .write_address (field_write_address),
    .write_x       (vector_x),
    .write_y       (vector_y),
    .read_x        (field_1_x),
    .read_y        (field_1_y)
  );

  // IN-FLIGHT QUEUE AND REQUEST PORT
  logic [27:0] head_tag;
  logic        request_taken;

  kabru_inflight_queue u_inflight_queue (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_tag      (push_tag),
    .room          (queue_room),
    .pop           (block_closed),
    .head_tag      (head_tag),
    .request_taken (request_taken),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready)
  );

  // WINDOW WRITER
  logic                 late_ok;
  logic [1:0]           release_set;
  logic                 vector_popped;
  logic                 block_set;
  logic [3:0]           block_slot;
  logic [1:0]           reference_write;
  logic [7:0]           reference_write_address;
  logic [2*BANKS-1:0]   bank_write;
  logic [5:0]           bank_write_address;
  logic [8*WINDOW-1:0]  write_data;

  kabru_window_writer u_window_writer (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .start             (start_accepted),
    .reference_white   (reference_white),
    .reference_shift   (reference_shift),
    .bracket_white     (bracket_white),
    .bracket_shift     (bracket_shift),
    .win_tdata         (win_tdata),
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
    .reference_write   (reference_write),
    .reference_address (reference_write_address),
    .bank_write        (bank_write),
    .bank_address      (bank_write_address),
    .write_data        (write_data)
  );

  // SEARCH CONTROL
  logic                 read_enable;
  logic                 read_set;
  logic [BANKS*6-1:0]   bank_read_address;
  logic [7:0]           reference_read_address;
  logic                 cut_valid;
  logic [1:0]           cut_select;
  logic [3:0]           cut_row;
  logic [27:0]          result_tag;
  logic                 result_error;

  kabru_search_control u_search_control (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .block_closed      (block_closed),
    .block_tag         (head_tag),
    .block_set         (block_set),
    .block_slot        (block_slot),
    .block_error       (block_error),
    .late_ok           (late_ok),
    .release_set       (release_set),
    .read_enable       (read_enable),
    .read_set          (read_set),
    .bank_address      (bank_read_address),
    .reference_address (reference_read_address),
    .cut_valid         (cut_valid),
    .cut_select        (cut_select),
    .cut_row           (cut_row),
    .result_tag        (result_tag),
    .result_error      (result_error)
  );

  // WINDOW BANKS AND REFERENCE BUFFERS
  logic [1:0][BANKS-1:0][8*WINDOW-1:0] bank_data;
  logic [1:0][8*BLOCK-1:0]             reference_data;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                           set_read;
    logic [BANKS-1:0][8*WINDOW-1:0] set_data;
    logic [8*BLOCK-1:0]             set_reference;

    assign set_read = read_enable && read_set == s;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      kabru_bank_ram u_bank (
        .clk           (clk),
        .rst_n         (logic_rst_n),
        .read          (set_read),
        .read_address  (bank_read_address[6*b +: 6]),
        .write         (bank_write[BANKS*s+b]),
        .write_address (bank_write_address),
        .write_data    (write_data),
        .read_data     (set_data[b])
      );
    end

    kabru_reference_ram u_reference (
      .clk           (clk),
      .rst_n         (logic_rst_n),
      .read          (set_read),
      .read_address  (reference_read_address),
      .write         (reference_write[s]),
      .write_address (reference_write_address),
      .write_data    (write_data[8*BLOCK-1:0]),
      .read_data     (set_reference)
    );

    assign bank_data[s] = set_data;
    assign reference_data[s] = set_reference;
  end

  // READ PATH AND ROTATOR
  logic [BANKS-1:0][8*SEGMENT-1:0] read_register;
  logic [8*BLOCK-1:0]              reference_register;
  logic                            tile_valid;
  logic                            tile_first;
  logic                            tile_last;
  logic [TILES-1:0][8*SEGMENT-1:0] tile_window;

  kabru_read_path u_read_path (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .scan_en            (scan_en),
    .cut_valid          (cut_valid),
    .cut_select         (cut_select),
    .bank_data          (bank_data),
    .reference_data     (reference_data),
    .read_register      (read_register),
    .reference_register (reference_register)
  );

  kabru_rotator u_rotator (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .cut_valid     (cut_valid),
    .cut_row       (cut_row),
    .read_register (read_register),
    .tile_valid    (tile_valid),
    .tile_first    (tile_first),
    .tile_last     (tile_last),
    .tile_window   (tile_window)
  );

  // TILES
  logic [TILES-1:0]                 out_valid;
  logic [TILES-1:0][COST_BITS-1:0]  out_cost;
  logic [TILES-1:0][LANE_BITS-1:0]  out_lane;

  kabru_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[0]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[0]),
    .out_cost     (out_cost[0]),
    .out_lane     (out_lane[0])
  );

  kabru_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[1]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[1]),
    .out_cost     (out_cost[1]),
    .out_lane     (out_lane[1])
  );

  kabru_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[2]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[2]),
    .out_cost     (out_cost[2]),
    .out_lane     (out_lane[2])
  );

  kabru_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[3]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[3]),
    .out_cost     (out_cost[3]),
    .out_lane     (out_lane[3])
  );

  kabru_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[4]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[4]),
    .out_cost     (out_cost[4]),
    .out_lane     (out_lane[4])
  );

  kabru_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[5]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[5]),
    .out_cost     (out_cost[5]),
    .out_lane     (out_lane[5])
  );

  kabru_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[6]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[6]),
    .out_cost     (out_cost[6]),
    .out_lane     (out_lane[6])
  );

  kabru_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .in_valid     (tile_valid),
    .in_first     (tile_first),
    .in_last      (tile_last),
    .in_window    (tile_window[7]),
    .in_reference (reference_register),
    .penalty      (penalty),
    .out_valid    (out_valid[7]),
    .out_cost     (out_cost[7]),
    .out_lane     (out_lane[7])
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // REDUCTION AND VECTORS
  logic [COST_BITS-1:0]  best_cost;
  logic [INDEX_BITS-1:0] best_index;

  kabru_reduction u_reduction (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .scan_en    (scan_en),
    .tile_valid (out_valid[0]),
    .tile_cost  (out_cost),
    .tile_lane  (out_lane),
    .best_valid (best_valid),
    .best_cost  (best_cost),
    .best_index (best_index)
  );

  kabru_vector_queue u_vector_queue (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .start           (start_accepted),
    .best_valid      (best_valid),
    .best_cost       (best_cost),
    .best_index      (best_index),
    .result_tag      (result_tag),
    .result_error    (result_error),
    .vector_level    (vector_level),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .vector_popped   (vector_popped),
    .vectors_idle    (vectors_idle),
    .vectors_sent    (vectors_sent),
    .vec_valid       (vec_valid),
    .vec_data        (vec_data),
    .vec_ready       (vec_ready)
  );

endmodule
