// Two-flop reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Plain flops, because the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
