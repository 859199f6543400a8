// Reference buffer, one 256 x 128 macro behind registered controls.
module kabru_reference_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,      // already registered, shared with the banks
  output logic [127:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write ? write_address : read_address;
  end

  // MACRO
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
