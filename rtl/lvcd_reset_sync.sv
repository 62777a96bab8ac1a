module lvcd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic synced_n;
  logic delayed;

  lvcd_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    delayed <= ~synced_n;
  end

  // the tester drives reset straight from the pin in test mode
  assign reset = test_mode ? ~reset_n : delayed;

  // port handshakes fall one cycle ahead of the logic and rise one cycle after it, so that
  // no transfer completes in a cycle where the logic behind the port is in reset
  assign port_reset = test_mode ? ~reset_n : (delayed | ~synced_n);

endmodule
