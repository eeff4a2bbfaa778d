// One register stage between the synchronized core reset and a reset tree
module smap_reset_branch (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // scan test bypass
  assign rst_out_n = test_mode ? rst_pin_n : released;

endmodule
