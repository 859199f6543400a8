`timescale 1ns / 1ps

module kabru_me_tb;

  // SPECIFICATION FIGURES
  localparam int BEATS = 47;
  localparam int REFERENCE_ROWS = 16;
  localparam int WINDOW_EDGE = 31;
  localparam int SLOTS = 16;
  localparam int BLOCK_PERIOD = 64;
  localparam int SEARCH_DELAY = 4;
  localparam int VECTOR_LATENCY = 78;
  localparam int IN_FLIGHT_LIMIT = 16;
  localparam int CLK_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam logic [63:0] FRAMING_FLAG = 64'h4000;

  // REGISTER MAP
  localparam logic [5:0] NODE = 6'h01;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME = 8'h08;
  localparam logic [7:0] PENALTY = 8'h14;
  localparam logic [7:0] IDENT = 8'h18;
  localparam logic [31:0] IDENT_VALUE = 32'h4B4D_0008;

  // BENCH LIMITS
  localparam int LEVEL_PIXELS = 128 * 128;
  localparam int MAX_BLOCKS = 512;
  localparam int NO_PROGRESS_CYCLES = 6000;
  localparam int RING_REPLY_CYCLES = 3000;
  localparam real RING_HALF_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 2.25;          // keeps ring_clk edges off clk edges
  localparam real RING_ACCEPT_NS = 15.0;         // from a ring_clk falling edge to the accepting edge
  localparam real EDGE_MARGIN_NS = 0.05;         // an asynchronous reset moves no closer than this to an edge
  localparam int HANDSHAKE_FIRST = -30;          // reset sweeps, in clk cycles from the acceptance of an access
  localparam int HANDSHAKE_LAST = 80;            // the four-phase handshake ends six ring_clk cycles after acceptance
  localparam int RELEASE_FIRST = -10;            // release sweep, in clk cycles from the end of rst_n to acceptance
  localparam int RELEASE_LAST = 50;
  localparam int RELEASE_SETTLED = 40;           // a start accepted this long after rst_n ends must run

  // WINDOW SHAPES
  localparam int SHAPE_NORMAL = 0;               // 1 to 46 is a short window of that many beats
  localparam int SHAPE_NO_TLAST = 47;
  localparam int SHAPE_EXTRA_BEAT = 48;

  typedef enum int {WELL_FORMED, SHORT_BLOCK, LONG_BLOCK} block_kind_t;

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } packet_t;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [511:0] win_tdata = '0;
  logic win_tvalid = 1'b0;
  logic win_tlast = 1'b0;
  logic win_tready;
  logic req_valid;
  logic [63:0] req_data;
  logic req_ready = 1'b1;
  logic vec_valid;
  logic [63:0] vec_data;
  logic vec_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  kabru_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .win_tdata      (win_tdata),
    .win_tvalid     (win_tvalid),
    .win_tlast      (win_tlast),
    .win_tready     (win_tready),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_ready      (vec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_name = "";
  int seed = 1;
  real watchdog_ns = 400000.0;
  bit failed = 1'b0;
  longint cycle = 0;
  bit judging = 1'b0;
  bit ring_judging = 1'b0;
  string start_order = "";
  logic [63:0] start_signature;                  // never written, so it shows the simulator's register start

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
    $finish;
  endfunction

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) fail("watchdog expired");
    end
  end

  // CASE DATA
  logic [15:0] reference_level0 [LEVEL_PIXELS];
  logic [15:0] reference_level1 [LEVEL_PIXELS];
  logic [15:0] reference_level2 [LEVEL_PIXELS];
  logic [15:0] bracket_level0 [LEVEL_PIXELS];
  logic [15:0] bracket_level1 [LEVEL_PIXELS];
  logic [15:0] bracket_level2 [LEVEL_PIXELS];
  logic [63:0] expected_request [MAX_BLOCKS];
  logic [63:0] expected_vector [MAX_BLOCKS];
  logic [31:0] case_settings [4];
  logic [31:0] next_settings [4];
  logic [15:0] case_sizes [3];
  int level_width [3] = '{1, 1, 1};
  int level_height [3] = '{1, 1, 1};
  int block_total = 0;
  int level0_first = 0;

  function automatic string case_file(string name, string file);
    int descriptor;
    string path = {case_root, "/", name, "/", file};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail({"cannot read ", path});
    else $fclose(descriptor);
    return path;
  endfunction

  task automatic load_settings(string name);
    for (int i = 0; i < 4; i++) next_settings[i] = '1;
    $readmemh(case_file(name, "settings.hex"), next_settings);
    for (int i = 0; i < 4; i++) begin
      if (next_settings[i] === '1) fail({"short settings file in case ", name});
    end
  endtask

  task automatic load_case(string name);
    int pixels;
    load_settings(name);
    case_settings = next_settings;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      expected_request[i] = '1;
      expected_vector[i] = '1;
    end
    for (int i = 0; i < LEVEL_PIXELS; i++) begin
      reference_level0[i] = '1;
      reference_level1[i] = '1;
      reference_level2[i] = '1;
      bracket_level0[i] = '1;
      bracket_level1[i] = '1;
      bracket_level2[i] = '1;
    end
    $readmemh(case_file(name, "sizes.hex"), case_sizes);
    $readmemh(case_file(name, "ref_l0.hex"), reference_level0);
    $readmemh(case_file(name, "ref_l1.hex"), reference_level1);
    $readmemh(case_file(name, "ref_l2.hex"), reference_level2);
    $readmemh(case_file(name, "brk_l0.hex"), bracket_level0);
    $readmemh(case_file(name, "brk_l1.hex"), bracket_level1);
    $readmemh(case_file(name, "brk_l2.hex"), bracket_level2);
    $readmemh(case_file(name, "requests.hex"), expected_request);
    $readmemh(case_file(name, "vectors.hex"), expected_vector);

    block_total = 0;
    for (int level = 0; level < 3; level++) begin
      level_width[level] = int'(case_sizes[level][15:8]);
      level_height[level] = int'(case_sizes[level][7:0]);
      block_total += level_width[level] * level_height[level];
    end
    level0_first = block_total - level_width[0] * level_height[0];

    // file sanity
    if (level_width[0] != int'(case_settings[0][5:0]) + 1 || level_height[0] != int'(case_settings[0][13:8]) + 1)
      fail({"sizes and FRAME disagree in case ", name});
    for (int level = 1; level < 3; level++) begin
      if (level_width[level] != (level_width[level - 1] + 3) / 4 || level_height[level] != (level_height[level - 1] + 3) / 4)
        fail({"level sizes do not follow the pyramid in case ", name});
    end
    if (block_total >= MAX_BLOCKS || 16 * level_width[0] > 128 || 16 * level_height[0] > 128)
      fail({"case too large for the bench: ", name});
    if (expected_request[block_total - 1] === '1 || expected_request[block_total] !== '1)
      fail({"request count does not match the sizes in case ", name});
    if (expected_vector[block_total - 1] === '1 || expected_vector[block_total] !== '1)
      fail({"vector count does not match the sizes in case ", name});
    pixels = 256 * level_width[0] * level_height[0];
    if (reference_level0[pixels - 1] === '1 || bracket_level0[pixels - 1] === '1)
      fail({"short level-0 image in case ", name});
    pixels = 256 * level_width[2] * level_height[2];
    if (reference_level2[pixels - 1] === '1 || bracket_level2[pixels - 1] === '1 || reference_level2[pixels] !== '1)
      fail({"level-2 image size wrong in case ", name});
  endtask

  // WINDOW BEATS
  function automatic int clamp(int value, int size);
    if (value < 0) return 0;
    if (value >= size) return size - 1;
    return value;
  endfunction

  function automatic int origin(logic [13:0] field);
    return int'($signed(field));
  endfunction

  function automatic logic [11:0] pixel(bit bracket, int level, int x, int y);
    int width = 16 * level_width[level];
    int index = clamp(y, 16 * level_height[level]) * width + clamp(x, width);
    case ({bracket, 2'(level)})
      3'b000: return reference_level0[index][11:0];
      3'b001: return reference_level1[index][11:0];
      3'b010: return reference_level2[index][11:0];
      3'b100: return bracket_level0[index][11:0];
      3'b101: return bracket_level1[index][11:0];
      default: return bracket_level2[index][11:0];
    endcase
  endfunction

  function automatic logic [511:0] junk_beat();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [511:0] window_beat(logic [63:0] request, int beat, bit junk);
    logic [511:0] data = junk ? junk_beat() : '0;
    int level = request[1:0] == 2'd3 ? 0 : int'(request[1:0]);
    int block_x = int'(request[7:2]);
    int block_y = int'(request[13:8]);
    int origin_x = origin(request[29:16]);
    int origin_y = origin(request[45:32]);
    for (int lane = 0; lane < 32; lane++) begin
      if (beat < REFERENCE_ROWS && lane < 16)
        data[16 * lane +: 12] = pixel(1'b0, level, 16 * block_x + lane, 16 * block_y + beat);
      else if (beat >= REFERENCE_ROWS && beat < BEATS && lane < 31)
        data[16 * lane +: 12] = pixel(1'b1, level, origin_x + lane, origin_y + beat - REFERENCE_ROWS);
    end
    return data;
  endfunction

  // CLK DOMAIN STATE
  logic [7:0] clk_reset_samples = '1;            // bit i: rst_n as sampled i edges ago
  bit clk_port_closed = 1'b0;
  bit bracket_active = 1'b0;
  int request_count = 0;
  int vector_count = 0;
  int blocks_closed = 0;
  int beats_accepted = 0;
  int short_blocks = 0;
  int long_blocks = 0;
  int tracker_beats = 0;
  bit tracker_dropping = 1'b0;
  block_kind_t block_kind [MAX_BLOCKS];
  longint close_cycle [MAX_BLOCKS];
  longint search_start [MAX_BLOCKS];

  bit check_timing = 1'b1;
  bit vector_pending = 1'b0;
  longint vector_first_cycle = 0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_count = 0;
  int level0_vectors = 0;
  longint level0_first_cycle = 0;
  longint level0_last_cycle = 0;

  logic [63:0] fetch_queue [$];
  longint fetch_due [$];
  bit fetch_serving = 1'b0;
  int fetch_beat = 0;
  int fetch_length = BEATS;
  int fetch_tlast_beat = BEATS - 1;
  bit fetch_resend = 1'b0;                       // the next window goes out twice
  bit fetch_copy = 1'b0;                         // the window going out is the first of the two
  int windows_served = 0;
  bit presented_window_beat = 1'b0;
  int window_shape [MAX_BLOCKS];
  int window_hold [MAX_BLOCKS];                  // idle cycles before the window goes out
  longint fetch_rest_until = 0;
  int fetch_latency_max = 0;
  int gap_percent = 0;
  bit junk_lanes = 1'b0;
  bit probe_beats = 1'b0;
  bit scan_noise = 1'b0;                         // scan_in must be ignored while scan_en is low

  int request_ready_percent = 100;
  int vector_ready_percent = 100;
  bit long_stalls = 1'b0;
  int request_stall = 0;
  int vector_stall = 0;

  bit request_stalled = 1'b0;
  logic [63:0] stalled_request = '0;
  bit vector_stalled = 1'b0;
  logic [63:0] stalled_vector = '0;

  // STORAGE MODEL
  // The codes of every accepted beat are kept by set and slot, so that a short
  // block can be searched with whatever its slot held. The model is cleared at
  // each start and by rst_n, so only slots written in the running bracket count.
  logic [7:0] stored_reference [2][SLOTS][REFERENCE_ROWS][16];
  logic [7:0] stored_window [2][SLOTS][WINDOW_EDGE][WINDOW_EDGE];
  logic [REFERENCE_ROWS-1:0] reference_rows_known [2][SLOTS];
  logic [WINDOW_EDGE-1:0] window_rows_known [2][SLOTS];
  int set_fills [2] = '{0, 0};
  int open_set = 0;
  int open_slot = 0;
  logic [31:0] bracket_settings [4];
  logic [63:0] short_vector [MAX_BLOCKS];
  bit short_predicted [MAX_BLOCKS];
  int search_edge = 16;                          // a variable, so that Verilator keeps the search loops rolled

  function automatic logic [7:0] pixel_code(logic [11:0] sample, logic [31:0] conversion);
    int value;
    if (sample >= conversion[11:0]) return 8'd255;
    value = int'(sample) << conversion[19:16];
    if (value > 4095) value = 4095;
    value = (value + 8) >> 4;
    return 8'(value > 254 ? 254 : value);
  endfunction

  function automatic void clear_storage();
    set_fills = '{0, 0};
    for (int set = 0; set < 2; set++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        reference_rows_known[set][slot] = '0;
        window_rows_known[set][slot] = '0;
      end
    end
  endfunction

  function automatic void store_beat(int beat);
    int row = beat - REFERENCE_ROWS;
    if (beat == 0) begin
      open_set = blocks_closed % 2;
      open_slot = set_fills[open_set] % SLOTS;
      set_fills[open_set]++;
    end
    if (row < 0) begin
      for (int i = 0; i < 16; i++)
        stored_reference[open_set][open_slot][beat][i] = pixel_code(win_tdata[16 * i +: 12], bracket_settings[1]);
      reference_rows_known[open_set][open_slot][beat] = 1'b1;
    end else begin
      for (int i = 0; i < WINDOW_EDGE; i++)
        stored_window[open_set][open_slot][row][i] = pixel_code(win_tdata[16 * i +: 12], bracket_settings[2]);
      window_rows_known[open_set][open_slot][row] = 1'b1;
    end
  endfunction

  function automatic bit slot_known(int set, int slot);
    return &reference_rows_known[set][slot] && &window_rows_known[set][slot];
  endfunction

  function automatic logic [63:0] search_slot(int set, int slot, logic [63:0] request);
    int penalty = int'(bracket_settings[3][11:0]);
    int best_cost = 65536;
    int best_x = 0;
    int best_y = 0;
    int parent_x = origin(request[29:16]) - 16 * int'(request[7:2]) + 8;
    int parent_y = origin(request[45:32]) - 16 * int'(request[13:8]) + 8;
    logic [8:0] vector_x;
    logic [8:0] vector_y;

    // candidates in raster order, so a tie keeps the first
    for (int row_offset = 0; row_offset < search_edge; row_offset++) begin
      for (int column_offset = 0; column_offset < search_edge; column_offset++) begin
        int total = 0;
        for (int y = 0; y < search_edge; y++) begin
          for (int x = 0; x < search_edge; x++) begin
            int a = int'(stored_reference[set][slot][y][x]);
            int b = int'(stored_window[set][slot][y + row_offset][x + column_offset]);
            total += (a == 255 || b == 255) ? penalty : (a > b ? a - b : b - a);
          end
        end
        if (total > 65535) total = 65535;
        if (total < best_cost) begin
          best_cost = total;
          best_x = column_offset - 8;
          best_y = row_offset - 8;
        end
      end
    end

    vector_x = 9'(best_x + parent_x);
    vector_y = 9'(best_y + parent_y);
    return {16'(best_cost), 7'd0, vector_y, 7'd0, vector_x, 2'b01, request[13:0]};
  endfunction

  // CLK DOMAIN CHECKS
  function automatic void check_clk_ports();
    if (clk_port_closed && (win_tready || req_valid || vec_valid))
      fail($sformatf("port open while rst_n holds it closed (win_tready %b req_valid %b vec_valid %b)",
                     win_tready, req_valid, vec_valid));
    if (!judging || clk_port_closed) return;
    if (request_stalled && (!req_valid || req_data !== stalled_request))
      fail("request word dropped or changed before req_ready");
    if (vector_stalled && (!vec_valid || vec_data !== stalled_vector))
      fail("vector word dropped or changed before vec_ready");
  endfunction

  function automatic void take_request();
    if (!bracket_active) begin
      fail($sformatf("request %h outside a bracket", req_data));
      return;
    end
    if (request_count >= block_total) begin
      fail($sformatf("request %h beyond the %0d blocks of the bracket", req_data, block_total));
      return;
    end
    if (req_data !== expected_request[request_count])
      fail($sformatf("request %0d is %h, expected %h", request_count, req_data, expected_request[request_count]));
    request_count++;
    if (request_count - blocks_closed > IN_FLIGHT_LIMIT)
      fail($sformatf("%0d requests in flight", request_count - blocks_closed));
    if (rst_n) begin
      fetch_queue.push_back(req_data);
      fetch_due.push_back(cycle + longint'($urandom_range(0, fetch_latency_max)));
    end
  endfunction

  function automatic void close_block(bit last);
    int n = blocks_closed;
    block_kind_t kind = (last && tracker_beats == BEATS) ? WELL_FORMED : (last ? SHORT_BLOCK : LONG_BLOCK);
    longint start = cycle + SEARCH_DELAY;
    if (n >= MAX_BLOCKS) begin
      fail("more blocks than the bench can track");
      return;
    end
    if (n > 0 && search_start[n - 1] + BLOCK_PERIOD > start) start = search_start[n - 1] + BLOCK_PERIOD;
    block_kind[n] = kind;
    close_cycle[n] = cycle;
    search_start[n] = start;
    if (kind == SHORT_BLOCK) begin
      short_blocks++;
      short_predicted[n] = slot_known(open_set, open_slot);
      if (short_predicted[n]) short_vector[n] = search_slot(open_set, open_slot, expected_request[n]);
    end
    if (kind == LONG_BLOCK) begin
      long_blocks++;
      tracker_dropping = 1'b1;
    end
    blocks_closed++;
    tracker_beats = 0;
  endfunction

  // The engine's framing is followed from the accepted beats alone, so the
  // bench knows which block each vector belongs to whatever the fetch model sent.
  function automatic void take_beat();
    if (!presented_window_beat) begin
      fail("window beat accepted while no request was outstanding");
      return;
    end
    beats_accepted++;
    if (tracker_dropping) begin
      if (win_tlast) tracker_dropping = 1'b0;
      return;
    end
    if (request_count <= blocks_closed) fail("window beat accepted with every request already answered");
    store_beat(tracker_beats);
    tracker_beats++;
    if (win_tlast || tracker_beats == BEATS) close_block(win_tlast);
  endfunction

  function automatic void check_short_vector(int n);
    logic [63:0] word = vec_data;
    logic [63:0] expected = expected_vector[n];
    logic [63:0] request = expected_request[n];
    int parent_x = origin(request[29:16]) - 16 * int'(request[7:2]) + 8;
    int parent_y = origin(request[45:32]) - 16 * int'(request[13:8]) + 8;
    int vector_x = int'($signed(word[24:16]));
    int vector_y = int'($signed(word[40:32]));
    if (short_predicted[n]) begin
      if (word !== short_vector[n])
        fail($sformatf("short block %0d gave vector %h, its slot's contents give %h", n, word, short_vector[n]));
      return;
    end
    if (word[13:0] !== expected[13:0] || word[14] !== 1'b1 || word[15] || word[31:25] != 0 || word[47:41] != 0)
      fail($sformatf("short block %0d gave vector %h, expected block fields of %h with the framing flag", n, word, expected));
    if (vector_x < parent_x - 8 || vector_x > parent_x + 7 || vector_y < parent_y - 8 || vector_y > parent_y + 7)
      fail($sformatf("short block %0d vector (%0d, %0d) outside the search around (%0d, %0d)",
                     n, vector_x, vector_y, parent_x, parent_y));
  endfunction

  function automatic void check_vector();
    int n = vector_count;
    int latency;
    if (!bracket_active) begin
      fail($sformatf("vector %h outside a bracket", vec_data));
      return;
    end
    if (n >= block_total) begin
      fail($sformatf("vector %h beyond the %0d blocks of the bracket", vec_data, block_total));
      return;
    end
    if (n >= blocks_closed) begin
      fail($sformatf("vector %0d left before its window closed", n));
      return;
    end
    case (block_kind[n])
      WELL_FORMED: begin
        if (vec_data !== expected_vector[n])
          fail($sformatf("vector %0d is %h, expected %h", n, vec_data, expected_vector[n]));
      end
      LONG_BLOCK: begin
        if (vec_data !== (expected_vector[n] | FRAMING_FLAG))
          fail($sformatf("long block %0d gave vector %h, expected %h", n, vec_data, expected_vector[n] | FRAMING_FLAG));
      end
      default: check_short_vector(n);
    endcase

    if (check_timing && vector_first_cycle != search_start[n] + VECTOR_LATENCY - SEARCH_DELAY)
      fail($sformatf("vector %0d valid %0d cycles after its last beat, the schedule gives %0d",
                     n, vector_first_cycle - close_cycle[n], search_start[n] + VECTOR_LATENCY - SEARCH_DELAY - close_cycle[n]));
    if (block_kind[n] == WELL_FORMED) begin
      latency = int'(vector_first_cycle - close_cycle[n]);
      if (latency_count == 0 || latency < latency_min) latency_min = latency;
      if (latency_count == 0 || latency > latency_max) latency_max = latency;
      latency_count++;
    end
    if (expected_vector[n][1:0] == 2'd0) begin
      if (level0_vectors == 0) level0_first_cycle = vector_first_cycle;
      level0_last_cycle = vector_first_cycle;
      level0_vectors++;
    end
    vector_count++;
  endfunction

  function automatic void track_vector(bit fire);
    if (!vec_valid) begin
      vector_pending = 1'b0;
      return;
    end
    if (!vector_pending) begin
      vector_pending = 1'b1;
      vector_first_cycle = cycle;
    end
    if (fire) begin
      check_vector();
      vector_pending = 1'b0;
    end
  endfunction

  // FETCH MODEL
  function automatic void present_idle(bit junk);
    presented_window_beat = 1'b0;
    win_tvalid <= junk;
    win_tlast <= junk ? 1'($urandom) : 1'b0;
    win_tdata <= junk ? junk_beat() : '0;
  endfunction

  function automatic void start_window();
    int shape = SHAPE_NORMAL;
    fetch_serving = 1'b1;
    fetch_beat = 0;
    if (fetch_resend) begin
      fetch_resend = 1'b0;
      fetch_copy = 1'b1;
    end else if (windows_served < MAX_BLOCKS) begin
      shape = window_shape[windows_served];
    end
    case (shape)
      SHAPE_NORMAL: begin
        fetch_length = BEATS;
        fetch_tlast_beat = BEATS - 1;
      end
      SHAPE_NO_TLAST: begin
        fetch_length = BEATS;
        fetch_tlast_beat = -1;
      end
      SHAPE_EXTRA_BEAT: begin
        fetch_length = BEATS + 1;
        fetch_tlast_beat = BEATS;
      end
      default: begin
        fetch_length = shape;
        fetch_tlast_beat = shape - 1;
      end
    endcase
  endfunction

  // A window sent without win_tlast makes the engine drop the next window, so
  // that window goes out twice and every request still gets its own beats.
  function automatic void finish_window();
    fetch_serving = 1'b0;
    if (fetch_copy) begin
      fetch_copy = 1'b0;
      return;
    end
    void'(fetch_queue.pop_front());
    void'(fetch_due.pop_front());
    windows_served++;
    if (fetch_tlast_beat < 0) fetch_resend = 1'b1;
    if (windows_served < MAX_BLOCKS) fetch_rest_until = cycle + window_hold[windows_served];
  endfunction

  function automatic void drive_fetch(bit beat_fire);
    if (!rst_n) begin
      fetch_queue.delete();
      fetch_due.delete();
      fetch_serving = 1'b0;
      fetch_resend = 1'b0;
      fetch_copy = 1'b0;
      tracker_beats = 0;
      tracker_dropping = 1'b0;
      fetch_rest_until = 0;
      clear_storage();
      present_idle(probe_beats && !clk_reset_samples[2]);
      return;
    end
    if (beat_fire && presented_window_beat) begin
      fetch_beat++;
      if (fetch_beat == fetch_length) finish_window();
    end
    if (win_tvalid && presented_window_beat && !beat_fire) return;
    if (!fetch_serving && fetch_queue.size() > 0 && fetch_due[0] <= cycle && cycle >= fetch_rest_until) start_window();
    if (fetch_serving && int'($urandom_range(0, 99)) >= gap_percent) begin
      presented_window_beat = 1'b1;
      win_tvalid <= 1'b1;
      win_tdata <= window_beat(fetch_queue[0], fetch_beat, junk_lanes);
      win_tlast <= fetch_beat == fetch_tlast_beat;
    end else begin
      present_idle(probe_beats && !fetch_serving);
    end
  endfunction

  function automatic bit draw_ready(int percent, int stall);
    if (stall > 0) return 1'b0;
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  function automatic void drive_readies();
    if (!bracket_active || !rst_n) begin
      req_ready <= 1'b1;
      vec_ready <= 1'b1;
      return;
    end
    if (request_stall > 0) request_stall--;
    else if (long_stalls && $urandom_range(0, 299) == 0) request_stall = $urandom_range(40, 400);
    if (vector_stall > 0) vector_stall--;
    else if (long_stalls && $urandom_range(0, 299) == 0) vector_stall = $urandom_range(40, 400);
    req_ready <= draw_ready(request_ready_percent, request_stall);
    vec_ready <= draw_ready(vector_ready_percent, vector_stall);
  endfunction

  always @(posedge clk) begin
    bit request_fire;
    bit beat_fire;
    bit vector_fire;
    cycle = cycle + 1;
    clk_reset_samples = {clk_reset_samples[6:0], rst_n};

    // The handshake flops reset while synchroniser stage 2 or 4 is low, so a
    // port is shut at every edge 3 to 5 cycles after a low sample of rst_n.
    clk_port_closed = !clk_reset_samples[3] || !clk_reset_samples[5];
    request_fire = req_valid && req_ready;
    beat_fire = win_tvalid && win_tready;
    vector_fire = vec_valid && vec_ready;

    check_clk_ports();
    if (judging) begin
      if (request_fire) take_request();
      if (beat_fire) take_beat();
      track_vector(vector_fire);
    end
    request_stalled = req_valid && !req_ready;
    stalled_request = req_data;
    vector_stalled = vec_valid && !vec_ready;
    stalled_vector = vec_data;

    drive_fetch(beat_fire);
    drive_readies();
    if (scan_noise) scan_in <= {5'($urandom), 32'($urandom)};
  end

  // RING NEIGHBOURS
  longint ring_cycle = 0;
  logic [7:0] ring_reset_samples = '1;
  bit ring_port_closed = 1'b0;
  packet_t ring_send_queue [$];
  packet_t ring_receive_queue [$];
  realtime ring_receive_time [$];
  int ring_accepted = 0;
  int planned_accepts = 0;
  realtime ring_accept_time = 0.0;
  longint ring_accept_cycle = 0;
  int ring_ready_percent = 100;
  bit ring_out_stalled = 1'b0;
  packet_t ring_out_held = '0;

  always @(posedge ring_clk) begin
    bit in_fire;
    bit out_fire;
    packet_t leaving;
    ring_cycle = ring_cycle + 1;
    ring_reset_samples = {ring_reset_samples[6:0], ring_rst_n};
    ring_port_closed = !ring_reset_samples[3] || !ring_reset_samples[5];
    in_fire = ring_in_valid && ring_in_ready;
    out_fire = ring_out_valid && ring_out_ready;
    leaving = {ring_out_write, ring_out_addr, ring_out_data};

    if (ring_port_closed && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring port open while ring_rst_n holds it closed (ring_in_ready %b ring_out_valid %b)",
                     ring_in_ready, ring_out_valid));
    if (ring_judging) begin
      if (ring_out_stalled && !ring_port_closed && (!ring_out_valid || leaving !== ring_out_held))
        fail("ring packet dropped or changed before ring_out_ready");
      if (out_fire) begin
        ring_receive_queue.push_back(leaving);
        ring_receive_time.push_back($realtime);
      end
    end
    if (in_fire && ring_send_queue.size() > 0) begin
      void'(ring_send_queue.pop_front());
      ring_accepted++;
      ring_accept_time = $realtime;
      ring_accept_cycle = ring_cycle;
    end
    ring_out_stalled = ring_out_valid && !ring_out_ready;
    ring_out_held = leaving;

    if (ring_send_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      {ring_in_write, ring_in_addr, ring_in_data} <= ring_send_queue[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
    ring_out_ready <= int'($urandom_range(0, 99)) < ring_ready_percent;
  end

  // REGISTER ACCESS
  logic [31:0] shadow_model [4];
  bit refusal_expected = 1'b0;
  int status_level = 3;

  function automatic logic [31:0] shadow_reset(int index);
    case (index)
      0: return 32'h0000_3F3F;
      1: return 32'h0000_0FFF;
      2: return 32'h0000_0FFF;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] shadow_fields(int index);
    case (index)
      0: return 32'h0000_3F3F;
      1: return 32'h000F_0FFF;
      2: return 32'h000F_0FFF;
      default: return 32'h0000_0FFF;
    endcase
  endfunction

  function automatic void reset_shadow_model();
    for (int i = 0; i < 4; i++) shadow_model[i] = shadow_reset(i);
  endfunction

  function automatic logic [15:0] node_address(logic [7:0] offset);
    return {2'b00, NODE, offset};
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring_packet(output packet_t packet);
    int waited = 0;
    while (ring_receive_queue.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > RING_REPLY_CYCLES) begin
        fail("no packet left the ring node");
        packet = '0;
        return;
      end
    end
    packet = ring_receive_queue.pop_front();
    void'(ring_receive_time.pop_front());
  endtask

  task automatic wait_ring_accepted(int count);
    int waited = 0;
    while (ring_accepted < count) begin
      @(negedge clk);
      waited++;
      if (waited > RING_REPLY_CYCLES) begin
        fail("the ring node never accepted a packet");
        return;
      end
    end
  endtask

  // The packet goes out at a ring_clk falling edge so that an idle node takes
  // it on the second rising edge after, which lets a reset fall at a chosen
  // clk offset from the acceptance, before or after it.
  task automatic send_planned(packet_t packet, int offset, output realtime accept_ns);
    realtime push_ns;
    int periods = 4;
    while (2.0 * RING_HALF_PERIOD_NS * periods + RING_ACCEPT_NS + offset * period_ns < period_ns) periods++;
    @(negedge ring_clk);
    push_ns = $realtime + 2.0 * RING_HALF_PERIOD_NS * periods;
    accept_ns = push_ns + RING_ACCEPT_NS;
    planned_accepts = ring_accepted + 1;
    fork
      begin
        #(push_ns - $realtime);
        ring_send_queue.push_back(packet);
      end
    join_none
    #(accept_ns + offset * period_ns - $realtime);
    @(negedge clk);
  endtask

  task automatic check_planned(realtime accept_ns);
    wait_ring_accepted(planned_accepts);
    if (ring_accepted != planned_accepts || ring_accept_time != accept_ns)
      fail($sformatf("packet accepted at %0t, planned for %0t", ring_accept_time, accept_ns));
  endtask

  task automatic ring_access(logic write, logic [7:0] offset, logic [31:0] data, output packet_t reply);
    if (ring_receive_queue.size() != 0)
      fail($sformatf("ring packet %h that no access asked for", ring_receive_queue[0]));
    ring_send_queue.push_back({write, node_address(offset), data});
    wait_ring_packet(reply);
    if (reply.write !== write || reply.address[13:0] !== {NODE, offset} || reply.address[15] !== 1'b1)
      fail($sformatf("reply %h to access %b %h", reply, write, node_address(offset)));
  endtask

  task automatic register_read(logic [7:0] offset, output logic [31:0] value);
    packet_t reply;
    ring_access(1'b0, offset, $urandom, reply);
    if (reply.address[14]) fail($sformatf("read of register %h answered with an error", offset));
    value = reply.data;
  endtask

  task automatic register_write(logic [7:0] offset, logic [31:0] value);
    packet_t reply;
    ring_access(1'b1, offset, value, reply);
    if (reply.address[14]) fail($sformatf("write of %h to register %h answered with an error", value, offset));
    if (reply.data !== value) fail($sformatf("write reply of register %h carries %h, written %h", offset, reply.data, value));
    if (offset >= FRAME && offset <= PENALTY) shadow_model[(offset - FRAME) / 4] = value;
  endtask

  task automatic register_refused(logic write, logic [7:0] offset, logic [31:0] value);
    packet_t reply;
    ring_access(write, offset, value, reply);
    if (!reply.address[14]) fail($sformatf("access %b to register %h was not refused", write, offset));
    if (reply.data !== (write ? value : 32'h0))
      fail($sformatf("error reply of register %h carries %h", offset, reply.data));
  endtask

  task automatic expect_register(logic [7:0] offset, logic [31:0] expected);
    logic [31:0] value;
    register_read(offset, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", offset, value, expected));
  endtask

  task automatic check_shadows();
    for (int i = 0; i < 4; i++) expect_register(FRAME + 8'(4 * i), shadow_model[i]);
  endtask

  task automatic write_settings(logic [31:0] values [4]);
    for (int i = 0; i < 4; i++) register_write(FRAME + 8'(4 * i), values[i]);
  endtask

  // STATUS
  task automatic read_status(output logic [31:0] value, output int sent_before, output int sent_after);
    sent_before = vector_count;
    register_read(STATUS, value);
    sent_after = vector_count;
  endtask

  function automatic void check_status_fields(logic [31:0] value);
    if (value[3] || value[15:6] != 0) fail($sformatf("STATUS %h has reserved bits set", value));
    if (value[2] && short_blocks + long_blocks == 0) fail("framing_error set with no malformed block");
    if (value[1] && !refusal_expected) fail("start_refused set with no refused start");
  endfunction

  task automatic check_running_status();
    logic [31:0] value;
    int sent_before;
    int sent_after;
    int count;
    int level;
    read_status(value, sent_before, sent_after);
    count = int'(value[31:16]);
    level = int'(value[5:4]);
    check_status_fields(value);
    if (count < sent_before || count > sent_after)
      fail($sformatf("STATUS counts %0d vectors while %0d to %0d had left", count, sent_before, sent_after));
    if (value[0] != (count < block_total))
      fail($sformatf("STATUS %h: busy disagrees with %0d of %0d vectors sent", value, count, block_total));
    if (value[0]) begin
      if (level == 3) fail("STATUS level 3");
      if (count > 0 && level > int'(expected_vector[count - 1][1:0]))
        fail($sformatf("STATUS level %0d after a level-%0d vector left", level, expected_vector[count - 1][1:0]));
      if (level > status_level) fail($sformatf("STATUS level rose from %0d to %0d", status_level, level));
      status_level = level;
    end
  endtask

  task automatic check_final_status();
    logic [31:0] value;
    int sent_before;
    int sent_after;
    bit framing = short_blocks + long_blocks > 0;
    read_status(value, sent_before, sent_after);
    check_status_fields(value);
    if (value[0] || int'(value[31:16]) != block_total || value[2] != framing || value[1] != refusal_expected)
      fail($sformatf("STATUS %h after the bracket, expected idle, %0d vectors, framing_error %b, start_refused %b",
                     value, block_total, framing, refusal_expected));
  endtask

  task automatic check_idle_status();
    logic [31:0] value;
    register_read(STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after rst_n, expected 0", value));
  endtask

  // BRACKETS
  task automatic clear_shapes();
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      window_shape[i] = SHAPE_NORMAL;
      window_hold[i] = 0;
    end
  endtask

  task automatic begin_bracket();
    if (fetch_queue.size() != 0 || fetch_serving) fail("fetch model busy at the start of a bracket");
    request_count = 0;
    vector_count = 0;
    blocks_closed = 0;
    beats_accepted = 0;
    windows_served = 0;
    short_blocks = 0;
    long_blocks = 0;
    tracker_beats = 0;
    tracker_dropping = 1'b0;
    fetch_resend = 1'b0;
    fetch_copy = 1'b0;
    fetch_rest_until = 0;
    bracket_settings = shadow_model;
    clear_storage();
    latency_count = 0;
    level0_vectors = 0;
    status_level = 3;
    refusal_expected = 1'b0;
    probe_beats = 1'b0;
    bracket_active = 1'b1;
  endtask

  task automatic start_bracket();
    begin_bracket();
    register_write(CONTROL, 32'h1);
  endtask

  task automatic wait_requests(int count);
    int waited = 0;
    while (request_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > NO_PROGRESS_CYCLES) begin
        fail($sformatf("only %0d of %0d requests after %0d cycles", request_count, count, waited));
        return;
      end
    end
  endtask

  task automatic wait_blocks(int count);
    int waited = 0;
    while (blocks_closed < count) begin
      @(negedge clk);
      waited++;
      if (waited > NO_PROGRESS_CYCLES) begin
        fail($sformatf("only %0d of %0d windows closed after %0d cycles", blocks_closed, count, waited));
        return;
      end
    end
  endtask

  task automatic wait_vectors(int count);
    int last = -1;
    int quiet = 0;
    while (vector_count < count) begin
      @(negedge clk);
      quiet = vector_count == last ? quiet + 1 : 0;
      last = vector_count;
      if (quiet > NO_PROGRESS_CYCLES) begin
        fail($sformatf("no vector for %0d cycles, %0d of %0d sent", quiet, vector_count, block_total));
        return;
      end
    end
  endtask

  task automatic finish_bracket(int poll_cycles);
    int last = -1;
    int quiet = 0;
    int since_poll = 0;
    while (vector_count < block_total) begin
      @(negedge clk);
      quiet = vector_count == last ? quiet + 1 : 0;
      last = vector_count;
      if (quiet > NO_PROGRESS_CYCLES) begin
        fail($sformatf("no vector for %0d cycles, %0d of %0d sent", quiet, vector_count, block_total));
        return;
      end
      since_poll++;
      if (poll_cycles > 0 && since_poll >= poll_cycles && request_count > 0) begin
        since_poll = 0;
        check_running_status();
      end
    end
    if (request_count != block_total) fail($sformatf("%0d requests for %0d blocks", request_count, block_total));
    check_final_status();
    if (fetch_queue.size() != 0) fail("requests left unanswered at the end of the bracket");
    bracket_active = 1'b0;
  endtask

  task automatic full_rate();
    request_ready_percent = 100;
    vector_ready_percent = 100;
    long_stalls = 1'b0;
    request_stall = 0;
    vector_stall = 0;
    fetch_latency_max = 0;
    gap_percent = 0;
    check_timing = 1'b1;
  endtask

  // RESETS
  task automatic power_on();
    reset_shadow_model();
    clear_shapes();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(60);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_clk(150);
    judging = 1'b1;
    ring_judging = 1'b1;
  endtask

  // POWER-ON AT MINIMUM LENGTHS
  function automatic bit near_edge(realtime at);
    realtime clk_phase = at - $floor(at / (period_ns / 2.0)) * (period_ns / 2.0);
    realtime ring_phase = at - RING_PHASE_NS - $floor((at - RING_PHASE_NS) / RING_HALF_PERIOD_NS) * RING_HALF_PERIOD_NS;
    return clk_phase < EDGE_MARGIN_NS || clk_phase > period_ns / 2.0 - EDGE_MARGIN_NS
        || ring_phase < EDGE_MARGIN_NS || ring_phase > RING_HALF_PERIOD_NS - EDGE_MARGIN_NS;
  endfunction

  // The wait ends away from every clock edge, so that a reset input never
  // changes in the time step of an edge that samples it.
  task automatic wait_off_edges(int most_ns);
    realtime target;
    do target = $realtime + real'($urandom_range(100, 100 * most_ns)) / 100.0;
    while (near_edge(target));
    #(target - $realtime);
  endtask

  task automatic pulse_clk_reset(bit judge);
    rst_n = 1'b0;
    fork
      #(CLK_RESET_CYCLES * period_ns) rst_n = 1'b1;
      if (judge) begin
        while (!clk_port_closed) @(negedge clk);
        judging = 1'b1;
      end
    join
  endtask

  // A packet queued during ring_rst_n must be taken in the first cycle in
  // which the node is ready, six cycles after the last low sample.
  task automatic check_first_accept(longint first, int accepted, string what);
    wait_ring_accepted(accepted + 1);
    if (ring_accepted != accepted + 1 || ring_accept_cycle != first + RING_RESET_CYCLES + 6)
      fail($sformatf("%s waiting through ring_rst_n accepted %0d ring cycles after the reset, expected %0d",
                     what, ring_accept_cycle - first, RING_RESET_CYCLES + 6));
  endtask

  task automatic pulse_ring_reset();
    longint first = ring_cycle;
    int accepted = ring_accepted;
    packet_t reply;
    ring_rst_n = 1'b0;
    fork
      #(2.0 * RING_HALF_PERIOD_NS * RING_RESET_CYCLES) ring_rst_n = 1'b1;
      begin
        while (!ring_port_closed) @(negedge clk);
        ring_judging = 1'b1;
        ring_send_queue.push_back({1'b0, node_address(FRAME), 32'($urandom)});
      end
    join
    reset_shadow_model();
    check_first_accept(first, accepted, "FRAME read");
    wait_ring_packet(reply);
    if (reply !== {1'b0, 2'b10, NODE, FRAME, shadow_reset(0)})
      fail($sformatf("reply %h to the FRAME read waiting through ring_rst_n from the start", reply));
  endtask

  task automatic pulse_both_resets();
    longint first = ring_cycle;
    int accepted = ring_accepted;
    packet_t reply;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CLK_RESET_CYCLES * period_ns) rst_n = 1'b1;
      #(2.0 * RING_HALF_PERIOD_NS * RING_RESET_CYCLES) ring_rst_n = 1'b1;
      begin
        while (!clk_port_closed) @(negedge clk);
        judging = 1'b1;
      end
      begin
        while (!ring_port_closed) @(negedge clk);
        ring_judging = 1'b1;
        ring_send_queue.push_back({1'b0, node_address(FRAME), 32'($urandom)});
      end
    join
    reset_shadow_model();
    check_first_accept(first, accepted, "FRAME read");
    wait_ring_packet(reply);
    if (reply !== {1'b0, 2'b10, NODE, FRAME, shadow_reset(0)})
      fail($sformatf("reply %h to the FRAME read waiting through both resets from the start", reply));
  endtask

  // The log names the start, and a start of zeros fails, since the run then
  // lacks the simulator's random register start.
  task automatic report_start();
    string rest;
    string kind = start_signature === '1 ? "all-ones" : "random";
    if (!$value$plusargs($sformatf("verilator+seed+%0d%%s", seed), rest) || rest != "") begin
      fail($sformatf("+start needs +verilator+seed+%0d, the seed of +seed=%0d", seed, seed));
      return;
    end
    if (start_signature === '0) begin
      fail("registers started at zero, so +start needs +verilator+rand+reset+2");
      return;
    end
    $display("START %s from %s registers, signature %h, +verilator+seed+%0d given, req_data %h ring_out_data %h at %0t",
             start_order, kind, start_signature, seed, req_data, ring_out_data, $realtime);
  endtask

  // The inputs start high, so that the random state runs before the resets,
  // which are then applied at their minimum lengths at a random phase. The
  // clk checks are on from the last rst_n, with window beats offered from its
  // first cycle, and the ring checks from each ring_rst_n.
  task automatic power_on_at_minimum();
    reset_shadow_model();
    clear_shapes();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    report_start();
    probe_beats = 1'b1;
    wait_off_edges(20);
    case (start_order)
      "both": pulse_both_resets();
      "ring_first": begin
        pulse_ring_reset();
        wait_off_edges(200);
        pulse_clk_reset(1'b1);
      end
      // The ring domain can start a bracket from its random state until its
      // own reset, so a last rst_n follows that.
      "clk_first": begin
        pulse_clk_reset(1'b0);
        wait_off_edges(200);
        pulse_ring_reset();
        wait_off_edges(200);
        pulse_clk_reset(1'b1);
      end
      default: fail({"unknown start ", start_order});
    endcase
    @(negedge clk);
    wait_clk(150);
    probe_beats = 1'b0;
    check_idle_status();
    expect_register(IDENT, IDENT_VALUE);
    check_shadows();
  endtask

  task automatic hold_clk_reset();
    rst_n = 1'b0;
    wait_clk(CLK_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset();
    longint first = ring_cycle;
    ring_rst_n = 1'b0;
    while (ring_cycle < first + RING_RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;
    reset_shadow_model();
  endtask

  task automatic hold_both_resets();
    longint first = ring_cycle;
    int cycles = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    while (!rst_n || !ring_rst_n) begin
      @(negedge clk);
      cycles++;
      if (cycles == CLK_RESET_CYCLES) rst_n = 1'b1;
      if (ring_cycle >= first + RING_RESET_CYCLES) ring_rst_n = 1'b1;
    end
    reset_shadow_model();
  endtask

  // After rst_n the engine must be idle with cleared flags and the shadows kept.
  task automatic settle_after_clk_reset();
    bracket_active = 1'b0;
    wait_clk(150);
    check_idle_status();
    check_shadows();
    probe_beats = 1'b0;
  endtask

  // Packets that left before a reset are allowed, none may follow it.
  task automatic drain_ring(int allowed, realtime released, output packet_t packet, output int count);
    count = ring_receive_queue.size();
    packet = count > 0 ? ring_receive_queue[0] : '0;
    if (count > allowed) fail($sformatf("%0d ring packets for %0d accesses", count, allowed));
    for (int i = 0; i < count; i++) begin
      if (ring_receive_time[i] > released) fail("ring packet left after the ring reset of its access");
    end
    ring_receive_queue.delete();
    ring_receive_time.delete();
  endtask

  // Accesses queued during a reset, a STATUS read if asked, the settings and
  // a START, so that the START behind them runs the case and not the reset
  // shadows. The first is taken in the node's first ready cycle.
  task automatic reset_with_queued_start(bit both, bit with_status);
    longint first = ring_cycle;
    int accepted = ring_accepted;
    packet_t reply;
    if (ring_receive_queue.size() != 0) fail("ring packet that no access asked for");
    begin_bracket();
    bracket_settings = case_settings;
    probe_beats = both;
    fork
      if (both) hold_both_resets();
      else hold_ring_reset();
      begin
        while (ring_cycle < first + 3) @(negedge clk);
        if (with_status) ring_send_queue.push_back({1'b0, node_address(STATUS), 32'($urandom)});
        for (int i = 0; i < 4; i++) ring_send_queue.push_back({1'b1, node_address(FRAME + 8'(4 * i)), case_settings[i]});
        ring_send_queue.push_back({1'b1, node_address(CONTROL), 32'h1});
      end
    join
    probe_beats = 1'b0;
    check_first_accept(first, accepted, with_status ? "STATUS read" : "FRAME write");
    if (with_status) begin
      wait_ring_packet(reply);
      if (reply !== {1'b0, 2'b10, NODE, STATUS, 32'h0}) fail($sformatf("reply %h to the STATUS read waiting through the resets", reply));
    end
    for (int i = 0; i < 4; i++) begin
      wait_ring_packet(reply);
      if (reply !== {1'b1, 2'b10, NODE, FRAME + 8'(4 * i), case_settings[i]})
        fail($sformatf("reply %h to a settings write waiting through the resets", reply));
      shadow_model[i] = case_settings[i];
    end
    wait_ring_packet(reply);
    if (reply !== {1'b1, 2'b10, NODE, CONTROL, 32'h1}) fail($sformatf("reply %h to the START waiting through the resets", reply));
    finish_bracket(300);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    realtime start_ns;
    realtime end_ns;
    longint start_cycle;
    int block_cycles;
    string extra_cases [3] = '{"exclusions", "penalty0", "shifts"};
    load_case(case_name == "" ? "workload" : case_name);
    write_settings(case_settings);
    full_rate();
    start_ns = $realtime;
    start_cycle = cycle;
    start_bracket();
    finish_bracket(1000);
    end_ns = $realtime;
    if (level0_vectors < 2 || latency_count == 0) fail("workload too small for the figures");
    block_cycles = int'((level0_last_cycle - level0_first_cycle + level0_vectors - 2) / (level0_vectors - 1));
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE vector_latency %0d", latency_max);
    $display("FIGURE vector_latency_spread %0d", latency_max - latency_min);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE bracket_start_ns %0d", longint'(start_ns));
    $display("FIGURE bracket_end_ns %0d", longint'(end_ns));
    if (latency_min != VECTOR_LATENCY || latency_max != VECTOR_LATENCY)
      fail($sformatf("vector latency %0d to %0d, the specification gives %0d", latency_min, latency_max, VECTOR_LATENCY));
    if (block_cycles > BLOCK_PERIOD)
      fail($sformatf("%0d cycles per block, the specification gives %0d", block_cycles, BLOCK_PERIOD));

    // excluded pairs in every lane, penalties of all ones and all zeros, shifts of 4 and 6
    foreach (extra_cases[i]) begin
      load_case(extra_cases[i]);
      write_settings(case_settings);
      start_bracket();
      finish_bracket(1000);
    end
  endtask

  // TEST: RANDOM READY
  task automatic test_random_ready(bit stalls);
    load_case(case_name == "" ? "workload" : case_name);
    write_settings(case_settings);
    request_ready_percent = $urandom_range(30, 70);
    vector_ready_percent = $urandom_range(30, 70);
    long_stalls = stalls;
    fetch_latency_max = stalls ? 200 : 20;
    gap_percent = stalls ? 10 : 30;
    junk_lanes = 1'b1;
    check_timing = 1'b0;
    ring_ready_percent = 60;
    start_bracket();
    finish_bracket(300);
  endtask

  // TEST: SETTINGS AND SPECIAL CASES
  task automatic test_settings();
    string names [5] = '{"white0", "extremes", "flat", "ties", "lanes"};
    full_rate();
    junk_lanes = 1'b1;
    load_case(names[0]);
    write_settings(case_settings);
    foreach (names[i]) begin
      load_case(names[i]);
      start_bracket();

      // next settings while the start crosses
      if (i < $size(names) - 1) begin
        load_settings(names[i + 1]);
      end else begin
        for (int j = 0; j < 4; j++) next_settings[j] = $urandom & shadow_fields(j);
      end
      write_settings(next_settings);
      finish_bracket(400);
    end
    check_shadows();
  endtask

  // TEST: RST_N IN MID-TRAFFIC
  function automatic int event_count(int kind);
    case (kind)
      0: return beats_accepted;
      1: return request_count;
      2: return vector_count;
      default: return int'(cycle);
    endcase
  endfunction

  task automatic test_clk_reset();
    int kind;
    int target;
    int waited;
    load_case(case_name == "" ? "small" : case_name);
    write_settings(case_settings);
    junk_lanes = 1'b1;
    for (int i = 0; i < 28; i++) begin
      full_rate();
      if ($urandom_range(0, 1)) begin
        request_ready_percent = $urandom_range(40, 90);
        vector_ready_percent = $urandom_range(40, 90);
        check_timing = 1'b0;
      end
      fetch_latency_max = $urandom_range(0, 1) ? 0 : 40;
      gap_percent = $urandom_range(0, 1) ? 0 : 20;
      start_bracket();

      kind = i % 4;
      case (kind)
        0: target = $urandom_range(1, block_total * BEATS - 1);
        1: target = $urandom_range(1, block_total);
        2: target = $urandom_range(1, block_total - 1);
        default: target = int'(cycle) + $urandom_range(1, 1200);
      endcase
      if (kind == 2) begin
        wait_blocks(target + 1);

        // rst_n falls from four cycles before to the cycle the vector is due
        while (vector_count <= target && cycle < search_start[target] + VECTOR_LATENCY - SEARCH_DELAY - 1 - (i / 4) % 5)
          @(negedge clk);
      end else begin
        waited = 0;
        while (event_count(kind) < target && vector_count < block_total) begin
          @(negedge clk);
          waited++;
          if (waited > block_total * BLOCK_PERIOD * 8) begin
            fail("traffic stalled before the reset point");
            return;
          end
        end
        wait_clk($urandom_range(0, 3));
      end
      probe_beats = 1'b1;
      hold_clk_reset();
      settle_after_clk_reset();
    end
    full_rate();
    start_bracket();
    finish_bracket(400);
  endtask

  // TEST: RING_RST_N ALONE
  task automatic ring_reset_with_waiting_read(logic [31:0] expected);
    longint first = ring_cycle;
    packet_t reply;
    int accepted = ring_accepted;
    if (ring_receive_queue.size() != 0) fail("ring packet that no access asked for");
    ring_rst_n = 1'b0;
    while (ring_cycle < first + 3) @(negedge clk);
    ring_send_queue.push_back({1'b0, node_address(FRAME), 32'($urandom)});
    while (ring_cycle < first + RING_RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;
    reset_shadow_model();
    check_first_accept(first, accepted, "read");
    wait_ring_packet(reply);
    if (reply !== {1'b0, 2'b10, NODE, FRAME, expected})
      fail($sformatf("reply %h to the read waiting through ring_rst_n", reply));
  endtask

  task automatic test_ring_reset();
    packet_t packet;
    int count;
    bit taken_before = 1'b0;
    bit status_sent;
    realtime released;
    realtime accept_ns;
    logic [31:0] value;
    load_case(case_name == "" ? "small" : case_name);
    full_rate();
    junk_lanes = 1'b1;

    // a running bracket goes on
    write_settings(case_settings);
    start_bracket();
    for (int i = 0; i < 3; i++) begin
      wait_vectors(3 + 4 * i);
      wait_clk($urandom_range(0, 20));
      ring_reset_with_waiting_read(shadow_reset(0));
      check_shadows();
      check_running_status();
    end
    finish_bracket(300);

    // a START waiting through ring_rst_n behind the settings
    reset_with_queued_start(1'b0, 1'b0);

    // during a start crossing, from acceptance in the last open ring cycles on
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) begin
      write_settings(case_settings);
      begin_bracket();
      send_planned({1'b1, node_address(CONTROL), 32'h1}, offset, accept_ns);
      hold_ring_reset();
      released = $realtime;
      check_planned(accept_ns);
      wait_clk(300);
      drain_ring(1, released, packet, count);
      if (count == 1 && packet !== {1'b1, 2'b10, NODE, CONTROL, 32'h1})
        fail($sformatf("reply %h to a START cut by ring_rst_n", packet));
      if (request_count > 0) begin
        taken_before = 1'b1;
        finish_bracket(0);
      end else begin
        if (taken_before) fail($sformatf("START lost to a ring reset %0d cycles after it, taken at a shorter offset", offset));
        bracket_active = 1'b0;
        read_status(value, count, count);
        check_status_fields(value);
        if (value[0] || int'(value[31:16]) != block_total)
          fail($sformatf("STATUS %h after a START lost to ring_rst_n", value));
      end
    end

    // during a status read
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) begin
      if (!bracket_active) begin
        write_settings(case_settings);
        start_bracket();
        wait_requests(1);
      end
      send_planned({1'b0, node_address(STATUS), 32'($urandom)}, offset, accept_ns);
      hold_ring_reset();
      released = $realtime;
      check_planned(accept_ns);
      wait_clk(100);
      status_sent = ring_receive_queue.size() > 0;
      drain_ring(1, released, packet, count);
      if (status_sent) begin
        if (packet.write || packet.address !== {2'b10, NODE, STATUS}) fail($sformatf("reply %h to a STATUS read cut by ring_rst_n", packet));
        check_status_fields(packet.data);
      end
      check_running_status();
      check_shadows();
      if (vector_count == block_total) finish_bracket(0);
    end
    if (bracket_active) finish_bracket(0);

    write_settings(case_settings);
    start_bracket();
    finish_bracket(300);
  endtask

  // TEST: BOTH RESETS
  task automatic both_resets_and_settle(realtime accept_ns);
    packet_t packet;
    int count;
    realtime released;
    probe_beats = 1'b1;
    hold_both_resets();
    released = $realtime;
    check_planned(accept_ns);
    bracket_active = 1'b0;
    wait_clk(150);
    drain_ring(1, released, packet, count);
    if (count == 1 && packet.address[15] !== 1'b1) fail($sformatf("packet %h left the node after both resets", packet));
    check_idle_status();
    check_shadows();
    probe_beats = 1'b0;
  endtask

  task automatic test_both_resets();
    realtime accept_ns;
    load_case(case_name == "" ? "small" : case_name);
    junk_lanes = 1'b1;
    full_rate();

    // each cycle of a start crossing
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) begin
      write_settings(case_settings);
      begin_bracket();
      send_planned({1'b1, node_address(CONTROL), 32'h1}, offset, accept_ns);
      both_resets_and_settle(accept_ns);
    end

    // each cycle of a status crossing, from a running bracket
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) begin
      full_rate();
      if ($urandom_range(0, 1)) begin
        request_ready_percent = 60;
        vector_ready_percent = 60;
        check_timing = 1'b0;
      end
      write_settings(case_settings);
      start_bracket();
      wait_clk($urandom_range(0, 500));
      send_planned({1'b0, node_address(STATUS), 32'($urandom)}, offset, accept_ns);
      both_resets_and_settle(accept_ns);
    end

    // a STATUS read, the settings and a START waiting through both resets
    full_rate();
    reset_with_queued_start(1'b1, 1'b1);

    write_settings(case_settings);
    start_bracket();
    finish_bracket(300);
  endtask

  // TEST: FRAMING
  task automatic test_framing();
    load_case(case_name == "" ? "workload" : case_name);
    write_settings(case_settings);
    full_rate();
    junk_lanes = 1'b1;
    clear_shapes();
    window_shape[level0_first + 20] = BEATS - 1;
    window_shape[level0_first + 30] = SHAPE_EXTRA_BEAT;
    window_shape[level0_first + 40] = SHAPE_NO_TLAST;
    start_bracket();
    finish_bracket(500);
    if (short_blocks != 1 || long_blocks != 2)
      fail($sformatf("%0d short and %0d long blocks seen, 1 and 2 sent", short_blocks, long_blocks));

    // an accepted start clears framing_error
    clear_shapes();
    load_case("small");
    write_settings(case_settings);
    start_bracket();
    wait_requests(1);
    check_running_status();
    finish_bracket(0);
  endtask

  // TEST: EARLY TLAST
  task automatic test_early_tlast();
    int positions [11] = '{4, 10, 16, 22, 28, 34, 40, 41, 50, 51, 63};
    int lengths [11] = '{1, 2, 15, 16, 17, 30, 45, 46, 1, 1, 3};
    int held [4];
    int follower_lengths [4] = '{2, 2, 1, 1};
    int late_positions [4] = '{39, 42, 48, 53};
    int late_lengths [4] = '{14, 14, 19, 19};
    load_case(case_name == "" ? "workload" : case_name);
    write_settings(case_settings);
    full_rate();
    junk_lanes = 1'b1;
    clear_shapes();
    for (int i = 0; i < 11; i++) begin
      if (positions[i] < level_width[0] * level_height[0]) window_shape[level0_first + positions[i]] = lengths[i];
    end

    // Short windows right behind a window held back until the engine is idle.
    // They sit late in the bracket, where every slot has been written. Each
    // length comes at both parities, so that a slot index that the short block
    // shares with a neighbour in one pair differs in the other, whatever the
    // slot counters held at the start.
    held = '{block_total - 12, block_total - 9, block_total - 7, block_total - 4};
    foreach (held[i]) begin
      if (held[i] <= level0_first) continue;
      window_hold[held[i]] = 100;
      window_shape[held[i] + 1] = follower_lengths[i];
    end

    start_bracket();
    finish_bracket(500);
    if (short_blocks == 0 || long_blocks != 0)
      fail($sformatf("%0d short and %0d long blocks seen", short_blocks, long_blocks));
    foreach (held[i]) begin
      if (held[i] <= level0_first) continue;
      if (close_cycle[held[i] + 1] != close_cycle[held[i]] + follower_lengths[i])
        fail($sformatf("short block %0d closed %0d cycles after the idle engine's block, sent in %0d",
                       held[i] + 1, close_cycle[held[i] + 1] - close_cycle[held[i]], follower_lengths[i]));
      if (!short_predicted[held[i] + 1]) fail($sformatf("slot of short block %0d not written in the bracket", held[i] + 1));
    end
    clear_shapes();

    // One-beat windows under vector back-pressure. In each episode vec_ready
    // stays low from a vector on, and a held one-beat window comes one block
    // later than in the episode before, so that one episode finds the vector
    // queue a single block short of full, whatever its depth.
    if (level_width[0] * level_height[0] < 64) fail("early_tlast needs 64 level-0 blocks");
    check_timing = 1'b0;
    for (int i = 0; i < 6; i++) begin
      window_hold[level0_first + 11 * i + 2] = 150;
      window_shape[level0_first + 11 * i + 2] = 1;
    end

    // Windows that end within the reference rows or the first window rows,
    // at both parities, in slots written earlier in the bracket. Their
    // searches show any bank row written from a reference beat.
    foreach (late_lengths[i]) window_shape[level0_first + late_positions[i]] = late_lengths[i];
    start_bracket();
    for (int i = 0; i < 6; i++) begin
      wait_vectors(level0_first + 10 * i);
      vector_stall = 700;
    end
    finish_bracket(500);
    if (short_blocks != 10 || long_blocks != 0)
      fail($sformatf("%0d short and %0d long blocks seen, 10 and 0 sent", short_blocks, long_blocks));
    foreach (late_positions[i]) begin
      if (!short_predicted[level0_first + late_positions[i]])
        fail($sformatf("slot of short block %0d not written in the bracket", level0_first + late_positions[i]));
    end
    clear_shapes();
  endtask

  // TEST: RING
  task automatic sweep_status_against_clk_reset(int offset, inout bit ordinary_seen);
    packet_t reply;
    realtime accept_ns;
    realtime fall;
    if (!bracket_active) start_bracket();
    wait_vectors(2);
    if (ring_receive_queue.size() != 0) fail("ring packet that no access asked for");
    send_planned({1'b0, node_address(STATUS), 32'($urandom)}, offset, accept_ns);
    fall = $realtime;
    probe_beats = 1'b1;
    hold_clk_reset();
    bracket_active = 1'b0;
    check_planned(accept_ns);
    wait_ring_packet(reply);
    if (reply.write || reply.address[15] !== 1'b1 || reply.address[13:0] !== {NODE, STATUS})
      fail($sformatf("reply %h to a STATUS read cut by rst_n", reply));
    if (reply.address[14]) begin
      if (reply.data !== 0) fail($sformatf("error reply to STATUS carries %h", reply.data));
      if (ordinary_seen) fail($sformatf("STATUS read answered with an error at offset %0d, ordinarily at a shorter one", offset));
    end else begin
      if (fall <= ring_accept_time) fail($sformatf("STATUS read accepted while rst_n was low answered without error (offset %0d)", offset));
      check_status_fields(reply.data);
      if (!reply.data[0] || int'(reply.data[31:16]) > vector_count)
        fail($sformatf("STATUS %h from before rst_n does not match a running bracket", reply.data));
      ordinary_seen = 1'b1;
    end
    wait_clk(150);
    if (ring_receive_queue.size() != 0) fail("a second reply to one STATUS read");
    check_idle_status();
    probe_beats = 1'b0;
  endtask

  // An error reply starts nothing, and the outcomes follow the offset in
  // order: error replies, then ordinary ones, then starts that were taken.
  task automatic sweep_start_against_clk_reset(int offset, inout bit error_seen, inout bit ordinary_seen, inout bit taken_seen);
    packet_t reply;
    realtime accept_ns;
    begin_bracket();
    send_planned({1'b1, node_address(CONTROL), 32'h1}, offset, accept_ns);
    probe_beats = 1'b1;
    hold_clk_reset();
    check_planned(accept_ns);
    wait_ring_packet(reply);
    if (reply.write !== 1'b1 || reply.address[15] !== 1'b1 || reply.address[13:0] !== {NODE, CONTROL} || reply.data !== 32'h1)
      fail($sformatf("reply %h to a START cut by rst_n", reply));
    if (reply.address[14]) begin
      if (request_count > 0) fail($sformatf("START answered with an error at offset %0d issued requests", offset));
      if (ordinary_seen) fail($sformatf("START answered with an error at offset %0d, ordinarily at a shorter one", offset));
      error_seen = 1'b1;
    end else begin
      ordinary_seen = 1'b1;
    end
    if (request_count > 0) taken_seen = 1'b1;
    else if (taken_seen) fail($sformatf("START lost to rst_n %0d cycles after it, taken at a shorter offset", offset));
    settle_after_clk_reset();
    if (ring_receive_queue.size() != 0) fail("a second reply to one START");
  endtask

  task automatic wait_first_request(int cycles);
    while (request_count == 0 && cycles > 0) begin
      @(negedge clk);
      cycles--;
    end
  endtask

  // An access accepted lag cycles after rst_n ends. A STATUS read answers 0,
  // with an error only while the node may still see the reset. A START either
  // fails, or runs its whole bracket, or is lost while the release may hide it.
  task automatic access_across_clk_release(bit start, int lag, inout bit ordinary_seen, inout bit taken_seen);
    packet_t reply;
    realtime accept_ns;
    packet_t access = start ? {1'b1, node_address(CONTROL), 32'h1} : {1'b0, node_address(STATUS), 32'($urandom)};
    if (start) begin_bracket();
    send_planned(access, -lag - CLK_RESET_CYCLES, accept_ns);
    probe_beats = 1'b1;
    hold_clk_reset();
    check_planned(accept_ns);
    wait_ring_packet(reply);
    probe_beats = 1'b0;
    if (reply.write !== access.write || reply.address[15] !== 1'b1 || reply.address[13:0] !== access.address[13:0]
        || reply.data !== (start ? 32'h1 : 32'h0))
      fail($sformatf("reply %h to %s accepted %0d cycles after rst_n ended", reply, start ? "START" : "a STATUS read", lag));
    if (reply.address[14]) begin
      if (ordinary_seen) fail($sformatf("error reply %0d cycles after rst_n ended, ordinary at a shorter lag", lag));
      if (lag >= RELEASE_SETTLED) fail($sformatf("error reply %0d cycles after rst_n ended", lag));
    end else begin
      ordinary_seen = 1'b1;
    end
    if (start && !reply.address[14]) wait_first_request(300);
    if (start && request_count > 0) begin
      if (reply.address[14]) fail($sformatf("START answered with an error %0d cycles after rst_n issued requests", lag));
      taken_seen = 1'b1;
      finish_bracket(0);
    end else begin
      if (start && !reply.address[14] && (taken_seen || lag >= RELEASE_SETTLED))
        fail($sformatf("START lost %0d cycles after rst_n ended", lag));
      bracket_active = 1'b0;
      wait_clk(150);
      check_idle_status();
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    packet_t sent [$];
    packet_t expected [$];
    packet_t reply;
    logic [7:0] unmapped [8] = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    bit ordinary_seen = 1'b0;
    bit error_seen = 1'b0;
    bit taken_seen = 1'b0;
    int count;
    longint fall_cycle;

    // reset values
    expect_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_register(IDENT, IDENT_VALUE);
    check_shadows();

    // shadows
    for (int i = 0; i < 4; i++) begin
      register_write(FRAME + 8'(4 * i), shadow_fields(i));
      check_shadows();
      register_write(FRAME + 8'(4 * i), 32'h0);
      check_shadows();
      register_write(FRAME + 8'(4 * i), $urandom & shadow_fields(i));
    end
    check_shadows();

    // refused accesses
    register_refused(1'b1, STATUS, $urandom);
    register_refused(1'b1, IDENT, $urandom);
    foreach (unmapped[i]) begin
      register_refused(1'b0, unmapped[i], $urandom);
      register_refused(1'b1, unmapped[i], $urandom);
    end
    expect_register(IDENT, IDENT_VALUE);
    expect_register(STATUS, 32'h0);
    check_shadows();

    // CONTROL without START
    register_write(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0);
    wait_clk(300);

    // passing packets, in order and under back-pressure
    ring_ready_percent = 30;
    for (int i = 0; i < 40; i++) begin
      packet_t packet;
      packet_t answer;
      packet = {1'($urandom), 2'($urandom), 6'($urandom), 8'($urandom), 32'($urandom)};
      answer = packet;
      if (i % 2 == 0) begin
        packet.address = node_address({3'b000, 3'($urandom_range(0, 6)), 2'b00});
        if (packet.address[7:0] == CONTROL) packet.write = 1'b0;
        if (packet.write && packet.address[7:0] != STATUS && packet.address[7:0] != IDENT)
          packet.data = packet.data & shadow_fields((packet.address[7:0] - FRAME) / 4);
        answer = packet;
        answer.address[15] = 1'b1;
        if (packet.write && (packet.address[7:0] == STATUS || packet.address[7:0] == IDENT)) begin
          answer.address[14] = 1'b1;
        end else if (packet.write) begin
          shadow_model[(packet.address[7:0] - FRAME) / 4] = packet.data;
        end else begin
          case (packet.address[7:0])
            CONTROL, STATUS: answer.data = 32'h0;
            IDENT: answer.data = IDENT_VALUE;
            default: answer.data = shadow_model[(packet.address[7:0] - FRAME) / 4];
          endcase
        end
      end else if (i % 4 == 1) begin
        packet.address[15:8] = {1'b1, 1'($urandom), NODE};
        answer = packet;
      end else if (packet.address[15] == 1'b0 && packet.address[13:8] == NODE) begin
        packet.address[13:8] = 6'h02;
        answer = packet;
      end
      sent.push_back(packet);
      expected.push_back(answer);
    end
    foreach (sent[i]) ring_send_queue.push_back(sent[i]);
    foreach (expected[i]) begin
      wait_ring_packet(reply);
      if (reply !== expected[i]) fail($sformatf("ring packet %0d left as %h, expected %h", i, reply, expected[i]));
    end
    ring_ready_percent = 100;
    wait_clk(200);
    if (ring_receive_queue.size() != 0) fail("extra packets after the passing test");
    check_shadows();

    // START while a bracket runs
    load_case(case_name == "" ? "small" : case_name);
    full_rate();
    write_settings(case_settings);
    start_bracket();
    wait_vectors(3);
    register_write(CONTROL, 32'h1);
    refusal_expected = 1'b1;
    register_write(FRAME, 32'h0000_0101);
    register_write(PENALTY, 32'h0000_0ABC);
    check_running_status();
    finish_bracket(200);
    write_settings(case_settings);
    start_bracket();
    wait_requests(1);
    check_running_status();
    finish_bracket(0);

    // STATUS reads and STARTs across rst_n
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) sweep_status_against_clk_reset(offset, ordinary_seen);
    if (!ordinary_seen) fail("no STATUS read was answered before rst_n in the sweep");
    ordinary_seen = 1'b0;
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++)
      sweep_start_against_clk_reset(offset, error_seen, ordinary_seen, taken_seen);
    if (!error_seen || !taken_seen) fail("the START sweep across rst_n did not reach both an error reply and a taken start");

    // STATUS reads and STARTs across the end of rst_n
    for (int access = 0; access < 2; access++) begin
      ordinary_seen = 1'b0;
      taken_seen = 1'b0;
      for (int lag = RELEASE_FIRST; lag <= RELEASE_LAST; lag++) access_across_clk_release(access == 1, lag, ordinary_seen, taken_seen);
      if (!ordinary_seen) fail("no access across the end of rst_n was answered without error");
      if (access == 1 && !taken_seen) fail("no START across the end of rst_n ran");
    end

    // reads accepted while rst_n is low
    fall_cycle = cycle;
    rst_n = 1'b0;
    wait_clk(8);
    count = ring_accepted;
    ring_send_queue.push_back({1'b0, node_address(STATUS), 32'($urandom)});
    ring_send_queue.push_back({1'b0, node_address(FRAME), 32'($urandom)});
    wait_ring_accepted(count + 2);
    while (cycle < fall_cycle + CLK_RESET_CYCLES) @(negedge clk);
    if (ring_accept_time > $realtime) fail("reads not accepted during rst_n");
    rst_n = 1'b1;
    wait_ring_packet(reply);
    if (reply !== {1'b0, 2'b11, NODE, STATUS, 32'h0}) fail($sformatf("reply %h to a STATUS read accepted in rst_n", reply));
    wait_ring_packet(reply);
    if (reply !== {1'b0, 2'b10, NODE, FRAME, shadow_model[0]}) fail($sformatf("reply %h to a FRAME read in rst_n", reply));

    rst_n = 1'b0;
    wait_clk(60);
    register_refused(1'b0, STATUS, $urandom);
    check_shadows();
    wait_clk(20);
    rst_n = 1'b1;
    wait_clk(150);
    check_idle_status();

    start_bracket();
    finish_bracket(300);
  endtask

  // TEST: SMALL FRAME
  task automatic test_small();
    load_case(case_name == "" ? "small" : case_name);
    write_settings(case_settings);
    full_rate();
    junk_lanes = 1'b1;
    gap_percent = 10;
    fetch_latency_max = 150;
    start_bracket();
    finish_bracket(300);
    fetch_latency_max = 1500;
    start_bracket();
    finish_bracket(300);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("start=%s", start_order));
    scan_noise = test_name != "workload";
    if (start_order == "") power_on();
    else power_on_at_minimum();

    case (test_name)
      "workload": test_workload();
      "random_ready": test_random_ready(1'b0);
      "stalls": test_random_ready(1'b1);
      "settings": test_settings();
      "clk_reset": test_clk_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "framing": test_framing();
      "early_tlast": test_early_tlast();
      "ring": test_ring();
      "small": test_small();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(300);
    if (bracket_active) fail("bracket left open");
    if (ring_receive_queue.size() != 0) fail($sformatf("ring packet %h that no access asked for", ring_receive_queue[0]));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
