// Window bank, one 64 x 256 macro behind registered controls.
module kabru_bank_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic [5:0]   read_address,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [247:0] write_data,      // already registered, shared by the banks
  output logic [247:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [255:0] ram_data;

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
  // The top byte of a word is never read, so it is written as zero.
  fakeram7_64x256 u_ram (
    .rd_out  (ram_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   ({8'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  assign read_data = ram_data[247:0];

endmodule
