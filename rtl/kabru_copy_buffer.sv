// Buffer of the kit ahead of a register that copies another register, the only
// place it is named. Synthesis merges registers with the same input, and this
// instance gives each copy an input of its own, so that each copy stays next
// to the logic it drives.
module kabru_copy_buffer (
  input  logic in,
  output logic out
);

  BUFx2_ASAP7_75t_R u_buffer (
    .A (in),
    .Y (out)
  );

endmodule
