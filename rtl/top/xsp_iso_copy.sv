// Isolation register copy at a slice's clamps

module xsp_iso_copy (
  input  logic clk,
  input  logic iso_next,
  input  logic test_open,
  output logic enable
);

  logic iso_q;

  // The sequencer's next state is already set in reset, so the copy equals the
  // sequencer's isolation register in every cycle without a reset of its own.
  always_ff @(posedge clk) begin
    iso_q <= iso_next;
  end

  assign enable = ~iso_q | test_open;

endmodule
