// Reset synchronizer: asserted at once, released on the second clk edge
module smap_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  smap_sync u_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the pin drives the tree, so that scan shift cannot reset it.
  assign rst_sync_n = test_mode ? rst_async_n : released;

endmodule
