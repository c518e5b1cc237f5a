// Isolation register copy at a slice's clamps

module xsp_iso_copy (
  input  logic clk,
  input  logic iso_next,
  input  logic test_open,
  input  logic test_mode,
  input  logic pwr_ack,
  output logic enable
);

  logic iso_q;

  // The sequencer's next state is already set in reset, so the copy equals the
  // sequencer's isolation register in every cycle without a reset of its own.
  always_ff @(posedge clk) begin
    iso_q <= iso_next;
  end

  logic old_enable;

  assign old_enable = ~iso_q | test_open;

  // In test mode the clamps close whenever VDD_SW is down, whatever the copy
  // holds. The gate follows the old enable, so that with pwr_ack low no path
  // takes test_mode in both polarities.
  assign enable = old_enable & (pwr_ack | ~test_mode);

endmodule
