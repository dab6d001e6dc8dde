// Four-state check that no control output of the home agent is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;

  localparam int RESET_CYCLES   = 16;
  localparam int IDLE_CYCLES    = 300;
  localparam int DRAIN_CYCLES   = 300;

  // PORTS
  logic         uclk = 1'b0;
  logic         rclk = 1'b0;
  logic         urst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic         fab_req_valid = 1'b0;
  logic [3:0]   fab_req_op = '0;
  logic [1:0]   fab_req_socket = '0;
  logic [7:0]   fab_req_agent = '0;
  logic [11:0]  fab_req_txn = '0;
  logic [39:0]  fab_req_addr = '0;
  logic [31:0]  fab_req_cfg_data = '0;
  logic         fab_req_ready_rd;
  logic         fab_req_ready_wb;
  logic         fab_wdat_valid = 1'b0;
  logic [255:0] fab_wdat_data = '0;
  logic         fab_wdat_ready;
  logic         fab_rsp_valid;
  logic [2:0]   fab_rsp_op;
  logic [1:0]   fab_rsp_socket;
  logic [7:0]   fab_rsp_agent;
  logic [11:0]  fab_rsp_txn;
  logic [31:0]  fab_rsp_cfg_data;
  logic         fab_rsp_ready = 1'b1;
  logic         fab_rdat_valid;
  logic [1:0]   fab_rdat_state;
  logic [1:0]   fab_rdat_socket;
  logic [7:0]   fab_rdat_agent;
  logic [11:0]  fab_rdat_txn;
  logic         fab_rdat_beat;
  logic [255:0] fab_rdat_data;
  logic         fab_rdat_ready = 1'b1;
  logic         mc_cmd_valid;
  logic         mc_cmd_write;
  logic [39:0]  mc_cmd_addr;
  logic [6:0]   mc_cmd_tag;
  logic [5:0]   mc_cmd_dir;
  logic         mc_cmd_ready = 1'b1;
  logic         mc_wdat_valid;
  logic [255:0] mc_wdat_data;
  logic         mc_wdat_ready = 1'b1;
  logic         mc_rdat_valid = 1'b0;
  logic [6:0]   mc_rdat_tag = '0;
  logic         mc_rdat_beat = 1'b0;
  logic [5:0]   mc_rdat_dir = '0;
  logic [255:0] mc_rdat_data = '0;
  logic         mc_rdat_ready;
  logic         snp_req_valid;
  logic [1:0]   snp_req_op;
  logic [1:0]   snp_req_socket;
  logic [1:0]   snp_req_state;
  logic [6:0]   snp_req_tag;
  logic [39:0]  snp_req_addr;
  logic         snp_req_ready = 1'b1;
  logic         snp_rsp_valid = 1'b0;
  logic [2:0]   snp_rsp_op = '0;
  logic [1:0]   snp_rsp_socket = '0;
  logic [6:0]   snp_rsp_tag = '0;
  logic         snp_rsp_beat = 1'b0;
  logic [255:0] snp_rsp_data = '0;
  logic         snp_rsp_ready;
  logic         ring_in_valid = 1'b0;
  logic [319:0] ring_in_data = '0;
  logic         ring_out_valid;
  logic [319:0] ring_out_data;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  home_agent dut (.*);

  // CLOCKS
  always #0.625 uclk = ~uclk;
  always #0.5 rclk = ~rclk;

  // MEMORY CONTROLLER
  // Reads return both beats a few cycles after the command, with the
  // directory last written to the line (I for a line never written).
  typedef struct {
    logic [6:0]  tag;
    logic [39:0] addr;
    longint      due;
  } read_t;

  read_t      reads [$];
  logic [5:0] directory [logic [39:0]];
  longint     cycle = 0;
  int         mc_commands = 0;
  int         mc_beats = 0;

  always @(posedge uclk) begin
    cycle <= cycle + 1;
    if (mc_cmd_valid === 1'b1 && mc_cmd_ready) begin
      mc_commands++;
      if (mc_cmd_write) begin
        directory[mc_cmd_addr] = mc_cmd_dir;
      end else begin
        reads.push_back('{tag: mc_cmd_tag, addr: mc_cmd_addr, due: cycle + 6});
      end
    end
    if (mc_wdat_valid === 1'b1 && mc_wdat_ready) begin
      mc_beats++;
    end

    if (mc_rdat_valid && mc_rdat_ready === 1'b1) begin
      if (mc_rdat_beat) begin
        mc_rdat_valid <= 1'b0;
        void'(reads.pop_front());
      end else begin
        mc_rdat_beat <= 1'b1;
        mc_rdat_data <= {8{reads[0].addr[31:0]}} ^ {256{1'b1}};
      end
    end else if (!mc_rdat_valid && reads.size() > 0 && reads[0].due <= cycle) begin
      mc_rdat_valid <= 1'b1;
      mc_rdat_beat  <= 1'b0;
      mc_rdat_tag   <= reads[0].tag;
      mc_rdat_dir   <= directory.exists(reads[0].addr) ? directory[reads[0].addr] : 6'b000000;
      mc_rdat_data  <= {8{reads[0].addr[31:0]}};
    end
  end

  // SNOOP LINK
  // Every snoop is answered with RspI, one beat, three cycles later.
  typedef struct {
    logic [6:0] tag;
    logic [1:0] socket;
    longint     due;
  } snoop_t;

  snoop_t snoops [$];
  int     snoop_count = 0;

  always @(posedge uclk) begin
    if (snp_req_valid === 1'b1 && snp_req_ready) begin
      snoop_count++;
      snoops.push_back('{tag: snp_req_tag, socket: snp_req_socket, due: cycle + 3});
    end
    if (snp_rsp_valid && snp_rsp_ready === 1'b1) begin
      snp_rsp_valid <= 1'b0;
      void'(snoops.pop_front());
    end else if (!snp_rsp_valid && snoops.size() > 0 && snoops[0].due <= cycle) begin
      snp_rsp_valid  <= 1'b1;
      snp_rsp_op     <= 3'd0;
      snp_rsp_socket <= snoops[0].socket;
      snp_rsp_tag    <= snoops[0].tag;
      snp_rsp_beat   <= 1'b0;
    end
  end

  // FABRIC
  int responses = 0;
  int data_beats = 0;

  always @(posedge uclk) begin
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready) begin
      responses++;
    end
    if (fab_rdat_valid === 1'b1 && fab_rdat_ready) begin
      data_beats++;
    end
  end

  task automatic request(input logic [3:0] op, input logic [1:0] socket,
                         input logic [39:0] addr, input logic [11:0] txn);
    fab_req_valid  <= 1'b1;
    fab_req_op     <= op;
    fab_req_socket <= socket;
    fab_req_agent  <= 8'(txn);
    fab_req_txn    <= txn;
    fab_req_addr   <= addr;
    do @(posedge uclk);
    while (!((op == 4'h2 || op == 4'h3) ? fab_req_ready_wb : fab_req_ready_rd));
    fab_req_valid <= 1'b0;
  endtask

  task automatic writeback_data(input logic [255:0] data);
    fab_wdat_valid <= 1'b1;
    fab_wdat_data  <= data;
    do @(posedge uclk);
    while (fab_wdat_ready !== 1'b1);
    fab_wdat_data <= ~data;
    do @(posedge uclk);
    while (fab_wdat_ready !== 1'b1);
    fab_wdat_valid <= 1'b0;
  endtask

  // RING
  int ring_sent = 0;
  int ring_seen = 0;
  bit ring_traffic = 1'b0;

  always @(posedge rclk) begin
    ring_in_valid <= 1'b0;
    if (ring_traffic && ($urandom_range(0, 2) != 0)) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= {10{$urandom()}};
      ring_sent++;
    end
    if (ring_out_valid === 1'b1) begin
      ring_seen++;
    end
  end

  // UNKNOWN OUTPUTS
  bit     checking = 1'b0;
  int     unknown = 0;
  int     checked = 0;
  int     unknown_cycles [string];
  longint first_unknown [string];
  longint last_unknown [string];

  function automatic void flag(string name);
    unknown++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = cycle;
      $error("cycle %0d: %s is unknown", cycle, name);
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
  endfunction

  `define EXPECT_KNOWN(signal) if ($isunknown(signal)) flag(`"signal`");
  `define EXPECT_KNOWN_WHEN(valid, signal) if (valid === 1'b1 && $isunknown(signal)) flag(`"signal`");

  // Outputs are sampled at the falling edge, after the registers settle.
  always @(negedge uclk) begin
    if (checking) begin
      checked++;
      `EXPECT_KNOWN(fab_req_ready_rd)
      `EXPECT_KNOWN(fab_req_ready_wb)
      `EXPECT_KNOWN(fab_wdat_ready)
      `EXPECT_KNOWN(fab_rsp_valid)
      `EXPECT_KNOWN(fab_rsp_op)
      `EXPECT_KNOWN(fab_rdat_valid)
      `EXPECT_KNOWN(fab_rdat_beat)
      `EXPECT_KNOWN(mc_cmd_valid)
      `EXPECT_KNOWN(mc_cmd_write)
      `EXPECT_KNOWN(mc_wdat_valid)
      `EXPECT_KNOWN(mc_rdat_ready)
      `EXPECT_KNOWN(snp_req_valid)
      `EXPECT_KNOWN(snp_req_op)
      `EXPECT_KNOWN(snp_req_state)
      `EXPECT_KNOWN(snp_rsp_ready)
      `EXPECT_KNOWN(scan_out)
      `EXPECT_KNOWN_WHEN(fab_rsp_valid, {fab_rsp_socket, fab_rsp_agent, fab_rsp_txn, fab_rsp_cfg_data})
      `EXPECT_KNOWN_WHEN(fab_rdat_valid, {fab_rdat_state, fab_rdat_socket, fab_rdat_agent, fab_rdat_txn})
      `EXPECT_KNOWN_WHEN(fab_rdat_valid, fab_rdat_data)
      `EXPECT_KNOWN_WHEN(mc_cmd_valid, {mc_cmd_addr, mc_cmd_tag, mc_cmd_dir})
      `EXPECT_KNOWN_WHEN(mc_wdat_valid, mc_wdat_data)
      `EXPECT_KNOWN_WHEN(snp_req_valid, {snp_req_socket, snp_req_tag, snp_req_addr})
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      `EXPECT_KNOWN(ring_out_valid)
      `EXPECT_KNOWN_WHEN(ring_out_valid, ring_out_data)
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge uclk);
    urst_n <= 1'b1;
    rrst_n <= 1'b1;
    @(negedge uclk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge uclk);
    ring_traffic = 1'b1;

    request(4'h8, 2'd0, 40'h00, 12'h001);                      // CfgRd of ID
    request(4'h0, 2'd1, 40'h12_3456_7800, 12'h002);            // RdShared
    request(4'h0, 2'd2, 40'h00_0000_0440, 12'h003);            // RdShared, other line
    repeat (40) @(posedge uclk);
    request(4'h1, 2'd3, 40'h12_3456_7800, 12'h004);            // RdOwn, snoops socket 1
    fork
      request(4'h2, 2'd2, 40'h00_00ab_cd00, 12'h005);          // WbMtoI
      writeback_data({8{32'h5a5a_0001}});
    join
    request(4'h5, 2'd0, 40'h00_0000_0001, 12'h006);            // unknown opcode
    request(4'h8, 2'd1, 40'h10, 12'h007);                      // CfgRd of READS

    ring_traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge uclk);

    // SUMMARY
    // Four requests answer on fab_rsp_ (two CfgRdAck, CmpWb, Err) and three
    // reads on fab_rdat_ with two beats each, so a stalled block fails here too.
    $display("xcheck: %0d cycles checked, %0d unknown outputs", checked, unknown);
    foreach (unknown_cycles[name]) begin
      $display("xcheck: %-40s unknown in %4d cycles, first %4d, last %4d",
               name, unknown_cycles[name], first_unknown[name], last_unknown[name]);
    end
    $display("xcheck: %0d responses, %0d read beats, %0d memory commands, %0d write beats, %0d snoops, ring %0d sent %0d out",
             responses, data_beats, mc_commands, mc_beats, snoop_count, ring_sent, ring_seen);
    if (responses != 4 || data_beats != 6 || ring_seen != ring_sent || snoop_count == 0) begin
      $error("xcheck: the traffic did not complete");
      unknown++;
    end
    if (unknown != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
