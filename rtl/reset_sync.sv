module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  sync_cell u_sync (
    .clk  (clk),
    .rst_n(rst_async_n),
    .d    (1'b1),
    .q    (released)
  );

  // the raw port in test mode, so a shifted 0 can never reset the domain
  assign rst_n = test_mode ? rst_async_n : released;

endmodule
