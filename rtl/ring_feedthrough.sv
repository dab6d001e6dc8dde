// Two-stage rclk pipeline carrying the ring bus across the block.
module ring_feedthrough #(
  parameter int WIDTH = 320
) (
  input  logic             rclk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             stage1_valid;
  logic             stage2_valid;
  logic [WIDTH-1:0] stage1_data;
  logic [WIDTH-1:0] stage2_data;
  logic             stage1_clk;
  logic             stage2_clk;

  // VALID STAGES
  always_ff @(posedge rclk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // DATA STAGES
  // Data moves only with a beat, so ring_out_data holds through a reset too.
  clock_gate u_stage1_gate (
    .clk       (rclk),
    .enable    (in_valid && !rst),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk       (rclk),
    .enable    (stage1_valid && !rst),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  // A beat still in flight when the reset rises is dropped at once.
  assign out_valid = stage2_valid & ~rst;
  assign out_data  = stage2_data;

endmodule
