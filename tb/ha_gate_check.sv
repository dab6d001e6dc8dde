// Register-file macro model that checks its clock gates at every access.
`timescale 1ns/1ps
module ha_gate_check (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  // UNGATED CLOCK
  // A copy of the bench's uclk, from the same +period_ns and the same start,
  // because the model may not name the bench or the design.
  real  period_ns = 1.25;
  logic uclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) uclk = ~uclk;
  end

  int unsigned read_ticks = 0;
  int unsigned write_ticks = 0;
  int unsigned read_mark = 0;
  int unsigned write_mark = 0;
  logic        read_due = 1'b0;
  logic        write_due = 1'b0;

  always @(posedge rclk) read_ticks <= read_ticks + 1;
  always @(posedge wclk) write_ticks <= write_ticks + 1;

  // ENABLES AT THE UNGATED EDGE
  // An unknown enable, as before the first reset, is not an access.
  always @(posedge uclk) begin
    read_due   <= (ren_in === 1'b1);
    write_due  <= (wen_in === 1'b1);
    read_mark  <= read_ticks;
    write_mark <= write_ticks;
  end

  always @(negedge uclk) begin
    if (read_due && read_ticks == read_mark) begin
      $error("GATE CHECK: %m read at %0t with its read clock gated off", $time);
    end
    if (write_due && write_ticks == write_mark) begin
      $error("GATE CHECK: %m write at %0t with its write clock gated off", $time);
    end
  end

endmodule

// The macro's behaviour at its Liberty pins, as in rtl/macro, with the check
// on its four clock and enable pins. A port whose enable is 1 at a rising
// edge of uclk must see its own clock rise at that edge.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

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
