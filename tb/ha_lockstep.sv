// Release 1.3's home agent run beside the bench's design, output for output.
`timescale 1ns/1ps
module ha_lockstep;

  // RELEASE 1.3'S OUTPUTS
  logic         fab_req_ready_rd;
  logic         fab_req_ready_wb;
  logic         fab_wdat_ready;
  logic         fab_rsp_valid;
  logic [2:0]   fab_rsp_op;
  logic [1:0]   fab_rsp_socket;
  logic [7:0]   fab_rsp_agent;
  logic [11:0]  fab_rsp_txn;
  logic [31:0]  fab_rsp_cfg_data;
  logic         fab_rdat_valid;
  logic [1:0]   fab_rdat_state;
  logic [1:0]   fab_rdat_socket;
  logic [7:0]   fab_rdat_agent;
  logic [11:0]  fab_rdat_txn;
  logic         fab_rdat_beat;
  logic [255:0] fab_rdat_data;
  logic         mc_cmd_valid;
  logic         mc_cmd_write;
  logic [39:0]  mc_cmd_addr;
  logic [6:0]   mc_cmd_tag;
  logic [5:0]   mc_cmd_dir;
  logic         mc_wdat_valid;
  logic [255:0] mc_wdat_data;
  logic         mc_rdat_ready;
  logic         snp_req_valid;
  logic [1:0]   snp_req_op;
  logic [1:0]   snp_req_socket;
  logic [1:0]   snp_req_state;
  logic [6:0]   snp_req_tag;
  logic [39:0]  snp_req_addr;
  logic         snp_rsp_ready;
  logic         ring_out_valid;
  logic [319:0] ring_out_data;
  logic [17:0]  scan_out;

  // RELEASE 1.3 ON THE BENCH'S INPUTS
  r13_home_agent u_release13 (
    .uclk             (home_agent_tb.dut.uclk),
    .urst_n           (home_agent_tb.dut.urst_n),
    .rclk             (home_agent_tb.dut.rclk),
    .rrst_n           (home_agent_tb.dut.rrst_n),
    .fab_req_valid    (home_agent_tb.dut.fab_req_valid),
    .fab_req_op       (home_agent_tb.dut.fab_req_op),
    .fab_req_socket   (home_agent_tb.dut.fab_req_socket),
    .fab_req_agent    (home_agent_tb.dut.fab_req_agent),
    .fab_req_txn      (home_agent_tb.dut.fab_req_txn),
    .fab_req_addr     (home_agent_tb.dut.fab_req_addr),
    .fab_req_cfg_data (home_agent_tb.dut.fab_req_cfg_data),
    .fab_req_ready_rd (fab_req_ready_rd),
    .fab_req_ready_wb (fab_req_ready_wb),
    .fab_wdat_valid   (home_agent_tb.dut.fab_wdat_valid),
    .fab_wdat_data    (home_agent_tb.dut.fab_wdat_data),
    .fab_wdat_ready   (fab_wdat_ready),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_op       (fab_rsp_op),
    .fab_rsp_socket   (fab_rsp_socket),
    .fab_rsp_agent    (fab_rsp_agent),
    .fab_rsp_txn      (fab_rsp_txn),
    .fab_rsp_cfg_data (fab_rsp_cfg_data),
    .fab_rsp_ready    (home_agent_tb.dut.fab_rsp_ready),
    .fab_rdat_valid   (fab_rdat_valid),
    .fab_rdat_state   (fab_rdat_state),
    .fab_rdat_socket  (fab_rdat_socket),
    .fab_rdat_agent   (fab_rdat_agent),
    .fab_rdat_txn     (fab_rdat_txn),
    .fab_rdat_beat    (fab_rdat_beat),
    .fab_rdat_data    (fab_rdat_data),
    .fab_rdat_ready   (home_agent_tb.dut.fab_rdat_ready),
    .mc_cmd_valid     (mc_cmd_valid),
    .mc_cmd_write     (mc_cmd_write),
    .mc_cmd_addr      (mc_cmd_addr),
    .mc_cmd_tag       (mc_cmd_tag),
    .mc_cmd_dir       (mc_cmd_dir),
    .mc_cmd_ready     (home_agent_tb.dut.mc_cmd_ready),
    .mc_wdat_valid    (mc_wdat_valid),
    .mc_wdat_data     (mc_wdat_data),
    .mc_wdat_ready    (home_agent_tb.dut.mc_wdat_ready),
    .mc_rdat_valid    (home_agent_tb.dut.mc_rdat_valid),
    .mc_rdat_tag      (home_agent_tb.dut.mc_rdat_tag),
    .mc_rdat_beat     (home_agent_tb.dut.mc_rdat_beat),
    .mc_rdat_dir      (home_agent_tb.dut.mc_rdat_dir),
    .mc_rdat_data     (home_agent_tb.dut.mc_rdat_data),
    .mc_rdat_ready    (mc_rdat_ready),
    .snp_req_valid    (snp_req_valid),
    .snp_req_op       (snp_req_op),
    .snp_req_socket   (snp_req_socket),
    .snp_req_state    (snp_req_state),
    .snp_req_tag      (snp_req_tag),
    .snp_req_addr     (snp_req_addr),
    .snp_req_ready    (home_agent_tb.dut.snp_req_ready),
    .snp_rsp_valid    (home_agent_tb.dut.snp_rsp_valid),
    .snp_rsp_op       (home_agent_tb.dut.snp_rsp_op),
    .snp_rsp_socket   (home_agent_tb.dut.snp_rsp_socket),
    .snp_rsp_tag      (home_agent_tb.dut.snp_rsp_tag),
    .snp_rsp_beat     (home_agent_tb.dut.snp_rsp_beat),
    .snp_rsp_data     (home_agent_tb.dut.snp_rsp_data),
    .snp_rsp_ready    (snp_rsp_ready),
    .ring_in_valid    (home_agent_tb.dut.ring_in_valid),
    .ring_in_data     (home_agent_tb.dut.ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (home_agent_tb.dut.scan_en),
    .scan_in          (home_agent_tb.dut.scan_in),
    .scan_out         (scan_out)
  );

  // COMPARISON
  // Outputs are compared as they stood just before each falling edge
  // ($sampled), because the bench drives new inputs on the falling edge of
  // uclk and a combinational output could otherwise be read half updated.
  localparam int N_OUTPUTS = 34;
  localparam int REPORTED  = 10;

  longint uclk_cycles = 0;
  longint rclk_cycles = 0;
  longint comparisons = 0;
  longint mismatches  = 0;

  function automatic void compare(string port, string clock, logic [319:0] release20, logic [319:0] release13);
    comparisons++;
    if (release20 !== release13) begin
      mismatches++;
      if (mismatches <= REPORTED) begin
        $error("LOCKSTEP: %s differs at %0.3f ns (%s fall): release 2.0 %0h, release 1.3 %0h",
               port, $realtime, clock, release20, release13);
      end
    end
  endfunction

`define LOCKSTEP_PORT(port) \
    compare(`"port`", clock, 320'($sampled(home_agent_tb.dut.port)), 320'($sampled(port)));

  function automatic void compare_outputs(string clock);
    `LOCKSTEP_PORT(fab_req_ready_rd)
    `LOCKSTEP_PORT(fab_req_ready_wb)
    `LOCKSTEP_PORT(fab_wdat_ready)
    `LOCKSTEP_PORT(fab_rsp_valid)
    `LOCKSTEP_PORT(fab_rsp_op)
    `LOCKSTEP_PORT(fab_rsp_socket)
    `LOCKSTEP_PORT(fab_rsp_agent)
    `LOCKSTEP_PORT(fab_rsp_txn)
    `LOCKSTEP_PORT(fab_rsp_cfg_data)
    `LOCKSTEP_PORT(fab_rdat_valid)
    `LOCKSTEP_PORT(fab_rdat_state)
    `LOCKSTEP_PORT(fab_rdat_socket)
    `LOCKSTEP_PORT(fab_rdat_agent)
    `LOCKSTEP_PORT(fab_rdat_txn)
    `LOCKSTEP_PORT(fab_rdat_beat)
    `LOCKSTEP_PORT(fab_rdat_data)
    `LOCKSTEP_PORT(mc_cmd_valid)
    `LOCKSTEP_PORT(mc_cmd_write)
    `LOCKSTEP_PORT(mc_cmd_addr)
    `LOCKSTEP_PORT(mc_cmd_tag)
    `LOCKSTEP_PORT(mc_cmd_dir)
    `LOCKSTEP_PORT(mc_wdat_valid)
    `LOCKSTEP_PORT(mc_wdat_data)
    `LOCKSTEP_PORT(mc_rdat_ready)
    `LOCKSTEP_PORT(snp_req_valid)
    `LOCKSTEP_PORT(snp_req_op)
    `LOCKSTEP_PORT(snp_req_socket)
    `LOCKSTEP_PORT(snp_req_state)
    `LOCKSTEP_PORT(snp_req_tag)
    `LOCKSTEP_PORT(snp_req_addr)
    `LOCKSTEP_PORT(snp_rsp_ready)
    `LOCKSTEP_PORT(ring_out_valid)
    `LOCKSTEP_PORT(ring_out_data)
    `LOCKSTEP_PORT(scan_out)
  endfunction

`undef LOCKSTEP_PORT

  always @(negedge home_agent_tb.uclk) begin
    uclk_cycles++;
    compare_outputs("uclk");
  end

  always @(negedge home_agent_tb.rclk) begin
    rclk_cycles++;
    compare_outputs("rclk");
  end

  // VERDICT
  final begin
    if (mismatches != 0) begin
      $error("LOCKSTEP FAIL: %0d of %0d comparisons differ over %0d uclk and %0d rclk cycles",
             mismatches, comparisons, uclk_cycles, rclk_cycles);
    end else if (uclk_cycles == 0 || rclk_cycles == 0) begin
      $error("LOCKSTEP FAIL: no clock ran (%0d uclk and %0d rclk cycles)", uclk_cycles, rclk_cycles);
    end else begin
      $display("LOCKSTEP PASS: %0d uclk and %0d rclk cycles, %0d comparisons of %0d outputs, none differ",
               uclk_cycles, rclk_cycles, comparisons, N_OUTPUTS);
    end
  end

endmodule
