// The 64x64 register-file macro at its Liberty pins, with the clock-gate
// check of tb/ha_gate_check.sv (module ha_gate_check, compiled with it) on
// its four clock and enable pins. Release 3.0's second read-return bank.
`timescale 1ns/1ps
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  ha_gate_check u_gate_check (
    .rclk   (rclk),
    .ren_in (ren_in),
    .wclk   (wclk),
    .wen_in (wen_in)
  );

endmodule
