// Reset conditioning

module cls_reset_cond (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic pin_synced;

  // Synchronize the pin
  cls_sync #(
    .WIDTH(1)
  ) u_pin_sync (
    .clk(clk),
    .d(rst_pin_n),
    .q(pin_synced)
  );

  // The pin itself releases at once, because it is deasserted synchronously and timed as an input.
  // Assertion waits for the synchronized copy and takes effect at the third edge with the pin low.
  assign rst_n = rst_pin_n | pin_synced;

endmodule
