// Checks inside kabru_me that its ports cannot show, bound beside the top-level bench.

// FAILURE LOG
package kabru_internal_checks_pkg;

  int unsigned seen [string];
  int unsigned fired [string];

  function automatic void look(string name);
    if (!seen.exists(name)) seen[name] = 0;
    seen[name] = seen[name] + 1;
  endfunction

  // Print the first few failures of each check only, since one fault
  // usually fires in every cycle of a run.
  function automatic void fail(string name, string place, string text);
    if (!fired.exists(name)) fired[name] = 0;
    fired[name] = fired[name] + 1;
    if (fired[name] <= 3) $display("CHECK FAIL %s at %0.3f ns in %s: %s", name, $realtime, place, text);
  endfunction

  function automatic void open_in_reset(string name, string place, logic enable);
    look(name);
    if (enable !== 1'b1) fail(name, place, "closed while its domain is in reset");
  endfunction

endpackage

// MACRO ENABLE
// An idle macro is not clocked, by the statement of work's implementation section (clock gating throughout).
module kabru_macro_enable_check
  import kabru_internal_checks_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic write,
  input logic macro_enable
);

  // Nothing is judged before the clk domain's reset has acted, since the
  // bench starts every register at a random value.
  logic reset_seen = 1'b0;
  logic access_q;

  always @(posedge clk) begin
    if (reset_seen) begin
      look("macro_enable");
      if (macro_enable && !access_q) fail("macro_enable", $sformatf("%m"), "enabled without a read or write in the cycle before");
      if (!macro_enable && access_q) fail("macro_enable", $sformatf("%m"), "not enabled after a read or write");
    end
    if (!rst_n) reset_seen <= 1'b1;
    access_q <= rst_n && (read || write);
  end

endmodule

// READ PATH GATES AND REGISTERS
// Gates are open in reset (the specification's section on resets) and load only the cut rows (its section on storage).
module kabru_read_path_check
  import kabru_internal_checks_pkg::*;
  import kabru_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic                            cut_valid,
  input logic [BANKS-1:0][8*SEGMENT-1:0] read_register,
  input logic [8*BLOCK-1:0]              reference_register
);

  string                           place;
  logic                            reset_seen = 1'b0;
  logic                            hold_q;
  logic [BANKS-1:0][8*SEGMENT-1:0] read_register_q;
  logic [8*BLOCK-1:0]              reference_register_q;

  // Gate enables as they reach the kit's cell
  logic [BANKS:0] gate_enable;

  for (genvar b = 0; b < BANKS; b++) begin : g_gate
    assign gate_enable[b] = g_bank[b].u_gate.u_icg.ENA;
  end

  assign gate_enable[BANKS] = u_reference_gate.u_icg.ENA;

  initial place = $sformatf("%m");

  function automatic string gate_name(int gate);
    return gate == BANKS ? {place, ", gate u_reference_gate"} : $sformatf("%s, gate g_bank[%0d].u_gate", place, gate);
  endfunction

  always @(posedge clk) begin
    for (int gate = 0; gate <= BANKS; gate++) begin
      if (!rst_n) begin
        look("gate_open_in_reset");
        if (!gate_enable[gate]) fail("gate_open_in_reset", gate_name(gate), "closed while the clk domain is in reset");
      end else if (reset_seen && !cut_valid) begin
        look("gate_closed_when_idle");
        if (gate_enable[gate]) fail("gate_closed_when_idle", gate_name(gate), "open out of reset with cut_valid low");
      end else if (reset_seen) begin
        look("gate_open_on_cut");
        if (!gate_enable[gate]) fail("gate_open_on_cut", gate_name(gate), "closed with cut_valid high");
      end
    end
  end

  // Hold across an idle edge
  // The register values seen at this edge were loaded at the previous one.
  always @(posedge clk) begin
    if (reset_seen && hold_q) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        look("register_hold");
        if (read_register[bank] !== read_register_q[bank]) fail("register_hold", $sformatf("%s, register g_bank[%0d].segment_q", place, bank), "read register changed across an edge with cut_valid low");
      end
      look("register_hold");
      if (reference_register !== reference_register_q) fail("register_hold", {place, ", register reference_register"}, "reference register changed across an edge with cut_valid low");
    end
    if (!rst_n) reset_seen <= 1'b1;
    hold_q <= rst_n && !cut_valid;
    read_register_q <= read_register;
    reference_register_q <= reference_register;
  end

endmodule

// WAITING BLOCKS
// A first beat waits for its set's last read (the specification's block schedule), so one block waits at most.
module kabru_search_control_check
  import kabru_internal_checks_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] waiting_valid
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      look("one_waiting_block");
      if (waiting_valid[1]) fail("one_waiting_block", $sformatf("%m"), "a second closed block waits for the search");
    end
  end

endmodule

// GATES IN RESET
// Every clock gate is held open while its domain is in reset (the specification's section on resets),
// so that the registers behind it see every reset edge.
module kabru_writer_gate_check
  import kabru_internal_checks_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  string place;

  initial place = $sformatf("%m");

  always @(posedge clk) begin
    if (!rst_n) begin
      open_in_reset("writer_gates_in_reset", {place, ", gate u_input_gate"}, u_input_gate.u_icg.ENA);
      open_in_reset("writer_gates_in_reset", {place, ", gate u_stage_gate"}, u_stage_gate.u_icg.ENA);
      open_in_reset("writer_gates_in_reset", {place, ", gate u_write_gate"}, u_write_gate.u_icg.ENA);
    end
  end

endmodule

// The in-flight and vector queues have a gate per entry and one for the port register.
module kabru_queue_gate_check
  import kabru_internal_checks_pkg::*;
#(
  parameter string CHECK = "",
  parameter string PORT_GATE = "",
  parameter int    ENTRIES = 1
) (
  input logic clk,
  input logic rst_n,
  input logic port_gate_enable
);

  string              place;
  logic [ENTRIES-1:0] entry_enable;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_gate
    assign entry_enable[i] = g_entry[i].u_gate.u_icg.ENA;
  end

  initial place = $sformatf("%m");

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) open_in_reset(CHECK, $sformatf("%s, gate g_entry[%0d].u_gate", place, i), entry_enable[i]);
      open_in_reset(CHECK, {place, ", gate ", PORT_GATE}, port_gate_enable);
    end
  end

endmodule

module kabru_reduction_gate_check
  import kabru_internal_checks_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  string place;

  initial place = $sformatf("%m");

  always @(posedge clk) begin
    if (!rst_n) begin
      open_in_reset("reduction_gates_in_reset", {place, ", gate u_pair_gate"}, u_pair_gate.u_icg.ENA);
      open_in_reset("reduction_gates_in_reset", {place, ", gate u_best_gate"}, u_best_gate.u_icg.ENA);
    end
  end

endmodule

// The ring node's gates are in the ring_clk domain and follow its own reset.
module kabru_ring_gate_check
  import kabru_internal_checks_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst_n
);

  string place;

  initial place = $sformatf("%m");

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_header"}, u_gate_header.u_icg.ENA);
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_data"}, u_gate_data.u_icg.ENA);
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_frame"}, u_gate_frame.u_icg.ENA);
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_ref_conv"}, u_gate_ref_conv.u_icg.ENA);
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_bracket_conv"}, u_gate_bracket_conv.u_icg.ENA);
      open_in_reset("ring_gates_in_reset", {place, ", gate u_gate_penalty"}, u_gate_penalty.u_icg.ENA);
    end
  end

endmodule

// TILE GATES
// Out of reset a tile's gate opens exactly in the cycles in which its stage
// holds a row (terms, sums, costs) or a pass end (finalists, result). Both
// are counted here from the tile's own in_valid and in_last.
module kabru_tile_gate_check
  import kabru_internal_checks_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_last
);

  localparam int GATES = 5;

  string            place;
  string            gate_names [GATES] = '{"u_gate_terms", "u_gate_sums", "u_gate_costs", "u_gate_finalists", "u_gate_result"};
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] expected;
  logic [4:0]       row_q;                 // in_valid at the last five edges
  logic [4:0]       end_q;                 // in_valid && in_last at the last five edges
  logic [5:0]       out_of_reset = '0;     // rst_n at the last six edges
  logic             reset_seen = 1'b0;

  assign gate_enable = {u_gate_result.u_icg.ENA, u_gate_finalists.u_icg.ENA, u_gate_costs.u_icg.ENA,
                        u_gate_sums.u_icg.ENA, u_gate_terms.u_icg.ENA};
  assign expected = {end_q[4], end_q[3], row_q[2], row_q[1], row_q[0]};

  initial place = $sformatf("%m");

  // The pipeline's valid flags restart in reset, so a gate is judged on the
  // inputs only once six edges have passed out of reset.
  always @(posedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (!rst_n) begin
        open_in_reset("tile_gates_in_reset", {place, ", gate ", gate_names[gate]}, gate_enable[gate]);
      end else if (reset_seen && &out_of_reset) begin
        look("tile_gate_enable");
        if (gate_enable[gate] && !expected[gate]) fail("tile_gate_enable", {place, ", gate ", gate_names[gate]}, "open with nothing in its stage");
        if (!gate_enable[gate] && expected[gate]) fail("tile_gate_enable", {place, ", gate ", gate_names[gate]}, "closed with a row in its stage");
      end
    end
    if (!rst_n) reset_seen <= 1'b1;
    row_q <= {row_q[3:0], in_valid};
    end_q <= {end_q[3:0], in_valid && in_last};
    out_of_reset <= {out_of_reset[4:0], rst_n};
  end

endmodule

// SUMMARY
// Every run prints one line per check, so that a check that never looked
// is told apart from one that passed.
module kabru_internal_summary
  import kabru_internal_checks_pkg::*;
();

  initial $display("CHECK ARMED");

  final begin
    foreach (seen[name]) begin
      $display("CHECK SUMMARY %s seen %0d fired %0d", name, seen[name], fired.exists(name) ? fired[name] : 0);
    end
  end

endmodule

// BINDINGS
bind kabru_bank_ram kabru_macro_enable_check u_enable_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .read         (read),
  .write        (write),
  .macro_enable (u_ram.ce_in)
);

bind kabru_reference_ram kabru_macro_enable_check u_enable_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .read         (read),
  .write        (write),
  .macro_enable (u_ram.ce_in)
);

bind kabru_read_path kabru_read_path_check u_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .cut_valid          (cut_valid),
  .read_register      (read_register),
  .reference_register (reference_register)
);

bind kabru_search_control kabru_search_control_check u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .waiting_valid (waiting_valid)
);

bind kabru_window_writer kabru_writer_gate_check u_gate_check (
  .clk   (clk),
  .rst_n (rst_n)
);

bind kabru_inflight_queue kabru_queue_gate_check #(
  .CHECK     ("inflight_gates_in_reset"),
  .PORT_GATE ("u_request_gate"),
  .ENTRIES   (DEPTH)
) u_gate_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .port_gate_enable (u_request_gate.u_icg.ENA)
);

bind kabru_vector_queue kabru_queue_gate_check #(
  .CHECK     ("vector_gates_in_reset"),
  .PORT_GATE ("u_port_gate"),
  .ENTRIES   (DEPTH)
) u_gate_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .port_gate_enable (u_port_gate.u_icg.ENA)
);

bind kabru_reduction kabru_reduction_gate_check u_gate_check (
  .clk   (clk),
  .rst_n (rst_n)
);

bind kabru_tile kabru_tile_gate_check u_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .in_last  (in_last)
);

bind kabru_ring_node kabru_ring_gate_check u_gate_check (
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n)
);

bind kabru_me kabru_internal_summary u_internal_summary ();
