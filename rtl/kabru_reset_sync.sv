// Reset synchroniser giving a logic reset and an earlier, longer port reset.
module kabru_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic logic_rst_n,
  output logic port_rst_n
);

  logic [4:1] stage;

  // Assertion goes down the chain like release, because no kit scan flop has an
  // asynchronous clear. Only the first stage sees the raw input, so that the
  // port reset leads the logic reset by one cycle on the way in as well.
  always_ff @(posedge clk) begin
    stage <= {stage[3:1], reset_n_in};
  end

  // SCAN BYPASS
  assign logic_rst_n = scan_mode ? reset_n_in : stage[3];
  assign port_rst_n = scan_mode ? reset_n_in : (stage[2] & stage[4]);

endmodule
