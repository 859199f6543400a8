// Register ring node with the shadow registers and their crossings to clk.
module kabru_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // ring logic reset (synchroniser stage 3)
  input  logic        ring_port_rst_n,   // ring port handshake reset
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,             // clk logic reset (synchroniser stage 3)
  output logic        start,             // clk domain, one-cycle pulse
  output logic [5:0]  frame_width_m1,    // held data, stable while start pulses and after
  output logic [5:0]  frame_height_m1,
  output logic [11:0] ref_white,
  output logic [3:0]  ref_shift,
  output logic [11:0] bracket_white,
  output logic [3:0]  bracket_shift,
  output logic [11:0] penalty,
  input  logic [31:0] status,            // clk domain status word, sampled when a read crosses
  input  logic        scan_en
);

  import kabru_pkg::*;

  // REGISTER MAP
  localparam logic [5:0] NODE = 6'h01;
  localparam logic [7:0] CONTROL_ADDR = 8'h00;
  localparam logic [7:0] STATUS_ADDR = 8'h04;
  localparam logic [7:0] FRAME_ADDR = 8'h08;
  localparam logic [7:0] REF_CONV_ADDR = 8'h0C;
  localparam logic [7:0] BRACKET_CONV_ADDR = 8'h10;
  localparam logic [7:0] PENALTY_ADDR = 8'h14;
  localparam logic [7:0] IDENT_ADDR = 8'h18;
  localparam logic [31:0] IDENT_VALUE = {16'h4B4D, 8'h00, 8'(LANES)};

  // RESET VALUES
  localparam logic [5:0] FRAME_SIZE_RESET = 6'h3F;
  localparam logic [11:0] WHITE_RESET = 12'hFFF;
  localparam logic [3:0] SHIFT_RESET = 4'h0;
  localparam logic [11:0] PENALTY_RESET = 12'h0FF;

  logic        accept;
  logic        node_match;
  logic        served;
  logic        readable;
  logic        writable;
  logic        access_error;
  logic        clk_access;
  logic        load_now;
  logic [31:0] read_value;
  logic [31:0] reply_data;

  logic        clk_running;
  logic        start_ack;
  logic        start_ack_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic [31:0] status_sample;

  logic        held_start;
  logic        held_status;
  logic        held_start_next;
  logic        held_status_next;
  logic        start_request_n;
  logic        status_request_n;
  logic        start_free;
  logic        status_free;
  logic        start_raise;
  logic        status_raise;
  logic        start_finish;
  logic        status_finish;
  logic        finish;
  logic        out_valid_next;

  logic        out_reply;
  logic        out_error;
  logic [13:0] out_address;

  logic [5:0]  shadow_width;
  logic [5:0]  shadow_height;
  logic [11:0] shadow_ref_white;
  logic [3:0]  shadow_ref_shift;
  logic [11:0] shadow_bracket_white;
  logic [3:0]  shadow_bracket_shift;
  logic [11:0] shadow_penalty;

  logic        frame_write;
  logic        ref_conv_write;
  logic        bracket_conv_write;
  logic        penalty_write;
  logic        frame_clk;
  logic        ref_conv_clk;
  logic        bracket_conv_clk;
  logic        penalty_clk;
  logic        header_clk;
  logic        data_clk;

  // PACKET DECODE
  assign accept = ring_in_valid & ring_in_ready;
  assign node_match = ring_in_addr[13:8] == NODE;
  assign served = !ring_in_addr[15] & node_match;

  always_comb begin
    read_value = '0;
    writable = 1'b0;
    case (ring_in_addr[7:0])
      CONTROL_ADDR: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      STATUS_ADDR: begin
        readable = 1'b1;
      end
      FRAME_ADDR: begin
        read_value = {18'b0, shadow_height, 2'b0, shadow_width};
        readable = 1'b1;
        writable = 1'b1;
      end
      REF_CONV_ADDR: begin
        read_value = {12'b0, shadow_ref_shift, 4'b0, shadow_ref_white};
        readable = 1'b1;
        writable = 1'b1;
      end
      BRACKET_CONV_ADDR: begin
        read_value = {12'b0, shadow_bracket_shift, 4'b0, shadow_bracket_white};
        readable = 1'b1;
        writable = 1'b1;
      end
      PENALTY_ADDR: begin
        read_value = {20'b0, shadow_penalty};
        readable = 1'b1;
        writable = 1'b1;
      end
      IDENT_ADDR: begin
        read_value = IDENT_VALUE;
        readable = 1'b1;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  assign access_error = ring_in_write ? !writable : !readable;

  // A STATUS read and a write of START need the clk domain and are held in
  // the node. Every other served access is answered in the next cycle.
  assign clk_access = served & (ring_in_write ? (ring_in_addr[7:0] == CONTROL_ADDR) & ring_in_data[0]
                                              : (ring_in_addr[7:0] == STATUS_ADDR));
  assign load_now = accept & !clk_access;

  assign reply_data = (served & !ring_in_write) ? read_value : ring_in_data;

  // SYNCHRONISERS
  kabru_sync_bit u_sync_clk_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rst_n),
    .data_out (clk_running)
  );

  kabru_sync_bit u_sync_start_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (start_ack),
    .data_out (start_ack_sync)
  );

  kabru_sync_bit u_sync_status_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  // CLK SIDE
  kabru_ring_clk_side u_clk_side (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .start_request_n  (start_request_n),
    .start_ack        (start_ack),
    .start            (start),
    .status_request_n (status_request_n),
    .status_ack       (status_ack),
    .status           (status),
    .status_sample    (status_sample)
  );

  // HELD ACCESSES
  assign start_free = start_request_n & !start_ack_sync;
  assign status_free = status_request_n & !status_ack_sync;

  assign start_raise = held_start & start_free & clk_running;
  assign status_raise = held_status & status_free & clk_running;

  // Seeing the clk reset flag ends a held access with the error reply.
  assign start_finish = held_start & (start_free | !clk_running);
  assign status_finish = held_status & (!clk_running | (!status_request_n & status_ack_sync));
  assign finish = start_finish | status_finish;

  assign held_start_next = (accept & clk_access & ring_in_write) | (held_start & !start_finish);
  assign held_status_next = (accept & clk_access & !ring_in_write) | (held_status & !status_finish);

  // A start request is dropped on its acknowledge, which the clk side also
  // gives to a request it abandons. The status request lasts until the held
  // read ends.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_start <= 1'b0;
      held_status <= 1'b0;
      start_request_n <= 1'b1;
      status_request_n <= 1'b1;
    end else begin
      held_start <= held_start_next;
      held_status <= held_status_next;
      start_request_n <= !start_raise & (start_request_n | start_ack_sync);
      status_request_n <= !status_raise & (status_request_n | status_finish);
    end
  end

  // PORT HANDSHAKE
  assign out_valid_next = load_now | finish | (ring_out_valid & !ring_out_ready);

  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_in_ready <= !(out_valid_next | held_start_next | held_status_next);
    end
  end

  // OUTPUT PACKET
  kabru_clock_gate u_gate_header (
    .clk         (ring_clk),
    .enable      (accept | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    ring_out_write <= ring_in_write;
    out_reply <= ring_in_addr[15] | node_match;
    out_address <= ring_in_addr[13:0];
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      out_error <= served ? access_error : ring_in_addr[14];
    end else if (finish) begin
      out_error <= !clk_running;
    end
  end

  assign ring_out_addr = {out_reply, out_error, out_address};

  kabru_clock_gate u_gate_data (
    .clk         (ring_clk),
    .enable      (accept | status_finish | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The status sample is stable here, since the clk side loads it only before
  // raising its acknowledge and this load follows the synchronised acknowledge.
  always_ff @(posedge data_clk) begin
    if (status_finish) begin
      ring_out_data <= status_sample & {32{clk_running}};
    end else begin
      ring_out_data <= reply_data;
    end
  end

  // SHADOW REGISTERS
  assign frame_write = accept & served & ring_in_write & (ring_in_addr[7:0] == FRAME_ADDR);
  assign ref_conv_write = accept & served & ring_in_write & (ring_in_addr[7:0] == REF_CONV_ADDR);
  assign bracket_conv_write = accept & served & ring_in_write & (ring_in_addr[7:0] == BRACKET_CONV_ADDR);
  assign penalty_write = accept & served & ring_in_write & (ring_in_addr[7:0] == PENALTY_ADDR);

  kabru_clock_gate u_gate_frame (
    .clk         (ring_clk),
    .enable      (frame_write | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!ring_rst_n) begin
      shadow_width <= FRAME_SIZE_RESET;
      shadow_height <= FRAME_SIZE_RESET;
    end else begin
      shadow_width <= ring_in_data[5:0];
      shadow_height <= ring_in_data[13:8];
    end
  end

  kabru_clock_gate u_gate_ref_conv (
    .clk         (ring_clk),
    .enable      (ref_conv_write | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ref_conv_clk)
  );

  always_ff @(posedge ref_conv_clk) begin
    if (!ring_rst_n) begin
      shadow_ref_white <= WHITE_RESET;
      shadow_ref_shift <= SHIFT_RESET;
    end else begin
      shadow_ref_white <= ring_in_data[11:0];
      shadow_ref_shift <= ring_in_data[19:16];
    end
  end

  kabru_clock_gate u_gate_bracket_conv (
    .clk         (ring_clk),
    .enable      (bracket_conv_write | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bracket_conv_clk)
  );

  always_ff @(posedge bracket_conv_clk) begin
    if (!ring_rst_n) begin
      shadow_bracket_white <= WHITE_RESET;
      shadow_bracket_shift <= SHIFT_RESET;
    end else begin
      shadow_bracket_white <= ring_in_data[11:0];
      shadow_bracket_shift <= ring_in_data[19:16];
    end
  end

  kabru_clock_gate u_gate_penalty (
    .clk         (ring_clk),
    .enable      (penalty_write | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (penalty_clk)
  );

  always_ff @(posedge penalty_clk) begin
    if (!ring_rst_n) begin
      shadow_penalty <= PENALTY_RESET;
    end else begin
      shadow_penalty <= ring_in_data[11:0];
    end
  end

  // SETTINGS TRANSFER
  // Load enable instead of a clock gate, and no reset. The copy must not move
  // while the clk side may still take a start, and a gate is held open during
  // ring_rst_n. A start held in the node raises nothing once reset arrives.
  always_ff @(posedge ring_clk) begin
    if (start_raise & ring_rst_n) begin
      frame_width_m1 <= shadow_width;
      frame_height_m1 <= shadow_height;
      ref_white <= shadow_ref_white;
      ref_shift <= shadow_ref_shift;
      bracket_white <= shadow_bracket_white;
      bracket_shift <= shadow_bracket_shift;
      penalty <= shadow_penalty;
    end
  end

endmodule
