// Four-state check that the engine's control outputs are known after reset.
`timescale 1ns / 1ps

// Icarus 13 gets $isunknown wrong on a concatenation, so an X or Z is found
// by the reduction XOR instead.
`define UNKNOWN(value) ((^(value)) === 1'bx)

module four_state_tb;

  localparam int CLK_RESET_CYCLES = 32;          // minimum rst_n low time
  localparam int RING_RESET_CYCLES = 4;          // minimum ring_rst_n low time
  localparam int PHASE_RING_CYCLES = 100;
  localparam int REPLY_RING_CYCLES = 50;
  localparam int REQUEST_CLK_CYCLES = 500;
  localparam int REPORTS = 10;
  localparam real RING_PHASE_NS = 2.25;          // keeps ring_clk edges off clk edges

  // REGISTER MAP
  localparam logic [5:0] NODE = 6'h01;
  localparam logic [5:0] OTHER_NODE = 6'h02;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME = 8'h08;
  localparam logic [7:0] PENALTY = 8'h14;
  localparam logic [7:0] IDENT = 8'h18;
  localparam logic [31:0] IDENT_VALUE = 32'h4B4D_0008;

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
  logic req_ready = 1'b0;
  logic vec_valid;
  logic [63:0] vec_data;
  logic vec_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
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
  always #0.5 clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #5 ring_clk = ~ring_clk;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock. A data
  // output may be unknown only while its valid is low.
  bit clk_checking = 1'b0;
  bit ring_checking = 1'b0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  int unknowns = 0;
  string first_unknown = "";
  int req_data_unknown = 0;
  int vec_data_unknown = 0;
  int ring_data_unknown = 0;
  int requests = 0;

  function automatic void unknown(string name, string clock, int cycle);
    string text = $sformatf("%s at %s cycle %0d after its reset", name, clock, cycle);
    unknowns++;
    if (first_unknown == "") first_unknown = text;
    if (unknowns <= REPORTS) $display("unknown: %s (%0t)", text, $realtime);
  endfunction

  function automatic void fail(string reason);
    $display("FOUR STATE FAIL: %s (%0t)", reason, $realtime);
    $finish;
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_cycles++;
      if (`UNKNOWN(win_tready)) unknown("win_tready", "clk", clk_cycles);
      if (`UNKNOWN(req_valid)) unknown("req_valid", "clk", clk_cycles);
      if (`UNKNOWN(vec_valid)) unknown("vec_valid", "clk", clk_cycles);
      if (`UNKNOWN(scan_out)) unknown($sformatf("scan_out %b", scan_out), "clk", clk_cycles);
      if (`UNKNOWN(req_data)) begin
        if (req_valid === 1'b0) req_data_unknown++;
        else unknown("req_data while req_valid is not low", "clk", clk_cycles);
      end
      if (`UNKNOWN(vec_data)) begin
        if (vec_valid === 1'b0) vec_data_unknown++;
        else unknown("vec_data while vec_valid is not low", "clk", clk_cycles);
      end
      if (req_valid === 1'b1 && req_ready) requests++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      if (`UNKNOWN(ring_in_ready)) unknown("ring_in_ready", "ring_clk", ring_cycles);
      if (`UNKNOWN(ring_out_valid)) unknown("ring_out_valid", "ring_clk", ring_cycles);
      if (`UNKNOWN({ring_out_write, ring_out_addr, ring_out_data})) begin
        if (ring_out_valid === 1'b0) ring_data_unknown++;
        else unknown("ring_out packet while ring_out_valid is not low", "ring_clk", ring_cycles);
      end
    end
  end

  // RING ACCESS
  // Inputs change at falling edges. A ready seen at a falling edge holds
  // through the next rising edge, which then takes the packet.
  logic [48:0] replies [64];
  int reply_count = 0;
  int accesses = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready && reply_count < 64) begin
      replies[reply_count] = {ring_out_write, ring_out_addr, ring_out_data};
      reply_count++;
    end
  end

  task automatic ring_access(input logic write, input logic [5:0] node, input logic [7:0] offset,
                             input logic [31:0] data, output logic [48:0] reply);
    int waited = 0;
    int earlier = reply_count;
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data} = {1'b1, write, 2'b00, node, offset, data};
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
      waited++;
      if (waited > REPLY_RING_CYCLES) fail($sformatf("packet %h never accepted", ring_in_addr));
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (reply_count == earlier) begin
      @(negedge ring_clk);
      waited++;
      if (waited > REPLY_RING_CYCLES) fail($sformatf("no packet left after %h", {2'b00, node, offset}));
    end
    reply = replies[earlier];
    accesses++;
  endtask

  task automatic register_access(input logic write, input logic [7:0] offset, input logic [31:0] data,
                                 output logic [31:0] value);
    logic [48:0] reply;
    ring_access(write, NODE, offset, data, reply);
    if (reply[48] !== write || reply[47:32] !== {2'b10, NODE, offset})
      fail($sformatf("reply %h to access %b of register %h", reply, write, offset));
    value = reply[31:0];
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [48:0] passed;

  initial begin
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    // IDLE, READY INPUTS LOW
    repeat (PHASE_RING_CYCLES) @(negedge ring_clk);

    // IDLE, READY INPUTS HIGH
    @(negedge clk);
    {req_ready, vec_ready} = 2'b11;
    @(negedge ring_clk);
    ring_out_ready = 1'b1;
    repeat (PHASE_RING_CYCLES) @(negedge ring_clk);

    // RING TRAFFIC
    register_access(1'b0, IDENT, 32'h0, value);
    if (value !== IDENT_VALUE) fail($sformatf("IDENT reads %h", value));
    register_access(1'b1, PENALTY, 32'h40, value);
    register_access(1'b0, PENALTY, 32'h0, value);
    if (value !== 32'h40) fail($sformatf("PENALTY reads %h after a write of 40", value));
    ring_access(1'b0, OTHER_NODE, 8'h10, 32'h1234_5678, passed);
    if (passed !== {1'b0, 2'b00, OTHER_NODE, 8'h10, 32'h1234_5678}) fail($sformatf("passed packet came back as %h", passed));
    register_access(1'b0, STATUS, 32'h0, value);
    register_access(1'b1, FRAME, 32'h0, value);
    register_access(1'b1, CONTROL, 32'h1, value);
    register_access(1'b0, STATUS, 32'h0, value);
    repeat (PHASE_RING_CYCLES) @(negedge ring_clk);
    if (requests == 0) fail("the start issued no window request");

    if (unknowns) begin
      $display("FOUR STATE FAIL: %0d unknown samples, first %s", unknowns, first_unknown);
    end else begin
      $display("FOUR STATE PASS: win_tready, req_valid, vec_valid and scan_out known for %0d clk cycles, ring_in_ready and ring_out_valid for %0d ring_clk cycles, %0d ring accesses answered, %0d window requests taken, data unknown with valid low in %0d (req_data), %0d (vec_data) and %0d (ring_out) samples",
               clk_cycles, ring_cycles, accesses, requests, req_data_unknown, vec_data_unknown, ring_data_unknown);
    end
    $finish;
  end

endmodule
