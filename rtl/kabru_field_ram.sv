// Vector field of one pyramid level, one 256 x 64 macro behind registered inputs.
module kabru_field_ram (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read,
  input  logic [7:0] read_address,
  input  logic       write,
  input  logic [7:0] write_address,
  input  logic [8:0] write_x,
  input  logic [8:0] write_y,
  output logic [8:0] read_x,
  output logic [8:0] read_y
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [8:0]  x_q;
  logic [8:0]  y_q;
  logic [63:0] ram_data;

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
    x_q       <= write_x;
    y_q       <= write_y;
  end

  // MACRO
  // Vector x sits in bits 8:0 and vector y in bits 24:16 of a word.
  fakeram_256x64 u_ram (
    .rd_out  (ram_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   ({39'd0, y_q, 7'd0, x_q}),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  assign read_x = ram_data[8:0];
  assign read_y = ram_data[24:16];

endmodule
