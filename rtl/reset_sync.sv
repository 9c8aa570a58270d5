// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  // Sample the raw reset like any asynchronous input, because no scan flop has an asynchronous reset
  sync_bit u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
