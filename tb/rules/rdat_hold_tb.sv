// Lines held on fab_rdat fill the read-return slots, and a uclk reset with a line half sent leaves fab_rdat free.
`timescale 1ns/1ps
module rdat_hold_tb;

  // CLOCKS
  real  period_ns = 1.25;
  logic uclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) uclk = ~uclk;
  end

  initial forever #0.5 rclk = ~rclk;

  // PORTS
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
  logic         fab_rsp_ready = 1'b0;
  logic         fab_rdat_valid;
  logic [1:0]   fab_rdat_state;
  logic [1:0]   fab_rdat_socket;
  logic [7:0]   fab_rdat_agent;
  logic [11:0]  fab_rdat_txn;
  logic         fab_rdat_beat;
  logic [255:0] fab_rdat_data;
  logic         fab_rdat_ready = 1'b0;
  logic         mc_cmd_valid;
  logic         mc_cmd_write;
  logic [39:0]  mc_cmd_addr;
  logic [6:0]   mc_cmd_tag;
  logic [5:0]   mc_cmd_dir;
  logic         mc_cmd_ready = 1'b0;
  logic         mc_wdat_valid;
  logic [255:0] mc_wdat_data;
  logic         mc_wdat_ready = 1'b0;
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
  logic         snp_req_ready = 1'b0;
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

  // ENCODINGS
  localparam int WB_RESERVE = 8;
  localparam int LATENCY    = 24;     // memory round trip in cycles
  localparam int LINE_LIMIT = 400;    // cycles for a line once nothing holds it

  localparam logic [3:0] REQ_RD_SHARED = 4'h0;
  localparam logic [3:0] REQ_RD_OWN    = 4'h1;

  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd2;

  function automatic logic [5:0] dir_shared(input logic [3:0] sockets);
    return {2'b01, sockets};
  endfunction

  function automatic logic [5:0] dir_modified(input logic [1:0] owner);
    return {4'b0010, owner};
  endfunction

  function automatic logic [511:0] line_data(input logic [39:0] addr);
    logic [511:0] data;
    logic [31:0]  x;
    x = addr[31:0] ^ 32'h6b2f_51c3;
    for (int word = 0; word < 16; word++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      data[word * 32 +: 32] = x;
    end
    return data;
  endfunction

  function automatic int key_of(input logic [1:0] socket, input logic [7:0] agent, input logic [11:0] txn);
    return int'({socket, agent, txn});
  endfunction

  // BENCH STATE
  typedef struct {
    logic [3:0]  op;
    logic [1:0]  socket;
    logic [7:0]  agent;
    logic [11:0] txn;
    logic [39:0] addr;
  } request_t;

  typedef struct {
    logic [1:0]   state;
    logic [511:0] data;
    bit           done;
    bit           beat0_seen;
    logic [255:0] beat0;
    string        what;
  } expect_t;

  int           entries = 48;
  longint       cycle = 0;
  bit           running = 1'b0;
  bit           timed_out = 1'b0;
  longint       deadline = 0;
  event         sampled;

  request_t     req_queue [$];
  bit           ready_rd_last = 1'b0;
  logic [11:0]  next_txn = '0;
  expect_t      expected [int];
  int           beats_taken = 0;
  int           hold_after = -1;      // fab_rdat stops after this many beats, -1 never
  bit           rdat_hold = 1'b0;

  string        case_name = "";
  int           case_errors = 0;
  int           cases_failed = 0;
  string        first_failure = "";
  string        case_error = "";

  function automatic void fail(input string reason);
    if (case_errors < 4) $display("  %s: %s", case_name, reason);
    if (case_errors == 0) case_error = reason;
    case_errors++;
  endfunction

  // MEMORY MODEL
  // Commands to one line keep their order: a read sees every earlier write
  // to its line. Everything in flight is dropped at a reset.
  typedef struct {
    logic [6:0]   tag;
    logic [39:0]  addr;
    longint       due;
    longint       after;
    bit           taken;
    logic [511:0] data;
    logic [5:0]   dir;
  } mem_read_t;

  typedef struct {
    logic [39:0] addr;
    logic [5:0]  dir;
    longint      seq;
  } mem_write_t;

  logic [511:0] mem_data [logic [39:0]];
  logic [5:0]   mem_dir [logic [39:0]];
  longint       mem_last_write [logic [39:0]];
  mem_read_t    mem_reads [$];
  mem_write_t   mem_writes [$];
  logic [255:0] mem_beats [$];
  longint       mem_write_seq = 0;
  longint       mem_writes_done = 0;
  int           mem_return = -1;
  bit           mem_second = 1'b0;
  int           mem_read_count = 0;

  function automatic void preload(input logic [39:0] addr, input logic [5:0] dir);
    mem_dir[addr] = dir;
    mem_data[addr] = line_data(addr);
  endfunction

  function automatic void memory_clear();
    mem_reads.delete();
    mem_writes.delete();
    mem_beats.delete();
    mem_last_write.delete();
    mem_write_seq = 0;
    mem_writes_done = 0;
    mem_return = -1;
    mem_second = 1'b0;
    mem_read_count = 0;
  endfunction

  function automatic void memory_edge();
    if (mc_cmd_valid && mc_cmd_ready) begin
      if (mc_cmd_write) begin
        mem_writes.push_back('{addr: mc_cmd_addr, dir: mc_cmd_dir, seq: mem_write_seq});
        mem_last_write[mc_cmd_addr] = mem_write_seq;
        mem_write_seq++;
      end else begin
        mem_read_t read;
        read.tag = mc_cmd_tag;
        read.addr = mc_cmd_addr;
        read.due = cycle + LATENCY;
        read.after = mem_last_write.exists(mc_cmd_addr) ? mem_last_write[mc_cmd_addr] : -1;
        read.taken = 1'b0;
        mem_reads.push_back(read);
        mem_read_count++;
      end
    end
    if (mc_wdat_valid && mc_wdat_ready) mem_beats.push_back(mc_wdat_data);
    while (mem_writes.size() > 0 && mem_beats.size() >= 2) begin
      mem_dir[mem_writes[0].addr] = mem_writes[0].dir;
      mem_data[mem_writes[0].addr] = {mem_beats[1], mem_beats[0]};
      mem_writes_done = mem_writes[0].seq + 1;
      void'(mem_writes.pop_front());
      void'(mem_beats.pop_front());
      void'(mem_beats.pop_front());
    end
    foreach (mem_reads[i]) begin
      if (!mem_reads[i].taken && mem_reads[i].after < mem_writes_done) begin
        mem_reads[i].taken = 1'b1;
        mem_reads[i].data = mem_data.exists(mem_reads[i].addr) ? mem_data[mem_reads[i].addr] : '0;
        mem_reads[i].dir = mem_dir.exists(mem_reads[i].addr) ? mem_dir[mem_reads[i].addr] : '0;
      end
    end
    if (mc_rdat_valid && mc_rdat_ready) begin
      if (!mem_second) begin
        mem_second = 1'b1;
      end else begin
        mem_reads.delete(mem_return);
        mem_return = -1;
        mem_second = 1'b0;
      end
    end
  endfunction

  function automatic void memory_drive();
    if (running && mem_return < 0) begin
      foreach (mem_reads[i]) begin
        if (mem_reads[i].taken && mem_reads[i].due <= cycle) begin
          mem_return = i;
          break;
        end
      end
    end
    mc_rdat_valid = running && (mem_return >= 0);
    if (mc_rdat_valid) begin
      mc_rdat_tag = mem_reads[mem_return].tag;
      mc_rdat_beat = mem_second;
      mc_rdat_dir = mem_reads[mem_return].dir;
      mc_rdat_data = mem_second ? mem_reads[mem_return].data[511:256] : mem_reads[mem_return].data[255:0];
    end
  endfunction

  // FABRIC SIDE
  function automatic bit class_open();
    return fab_req_ready_rd || ready_rd_last;
  endfunction

  function automatic void take_line_beat();
    int key;
    key = key_of(fab_rdat_socket, fab_rdat_agent, fab_rdat_txn);
    beats_taken++;
    if (!expected.exists(key) || expected[key].done) begin
      fail($sformatf("unexpected line beat to socket %0d txn %0d", fab_rdat_socket, fab_rdat_txn));
      return;
    end
    if (fab_rdat_state !== expected[key].state) begin
      fail($sformatf("%s granted state %0d, expected %0d", expected[key].what, fab_rdat_state, expected[key].state));
    end
    if (fab_rdat_beat === 1'b0) begin
      if (expected[key].beat0_seen) fail($sformatf("%s: beat 0 twice", expected[key].what));
      expected[key].beat0_seen = 1'b1;
      expected[key].beat0 = fab_rdat_data;
    end else begin
      if (!expected[key].beat0_seen) fail($sformatf("%s: beat 1 before beat 0", expected[key].what));
      if ({fab_rdat_data, expected[key].beat0} !== expected[key].data) begin
        fail($sformatf("%s got the wrong line data", expected[key].what));
      end
      expected[key].done = 1'b1;
    end
  endfunction

  // EDGE MONITOR
  always @(posedge uclk) begin
    cycle++;
    if (running) begin
      if (fab_req_valid && class_open()) void'(req_queue.pop_front());
      if (fab_rdat_valid && fab_rdat_ready) begin
        take_line_beat();
        if (beats_taken == hold_after) rdat_hold = 1'b1;
      end
      if (fab_rsp_valid === 1'b1) fail($sformatf("response %0d to socket %0d txn %0d", fab_rsp_op, fab_rsp_socket, fab_rsp_txn));
      if (snp_req_valid === 1'b1) fail($sformatf("snoop of line %010h", snp_req_addr));
      memory_edge();
      ready_rd_last = fab_req_ready_rd;
      if (cycle >= deadline) timed_out = 1'b1;
    end
    -> sampled;
  end

  // DRIVERS
  always @(negedge uclk) begin
    fab_req_valid = running && (req_queue.size() > 0) && class_open();
    if (fab_req_valid) begin
      fab_req_op = req_queue[0].op;
      fab_req_socket = req_queue[0].socket;
      fab_req_agent = req_queue[0].agent;
      fab_req_txn = req_queue[0].txn;
      fab_req_addr = req_queue[0].addr;
    end
    fab_rsp_ready = running;
    fab_rdat_ready = running && !rdat_hold;
    mc_cmd_ready = running;
    mc_wdat_ready = running;
    snp_req_ready = running;
    memory_drive();
  end

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) begin
      if (timed_out) return;
      @(sampled);
    end
  endtask

  function automatic int open_lines();
    int count;
    count = 0;
    foreach (expected[key]) begin
      if (!expected[key].done) count++;
    end
    return count;
  endfunction

  task automatic wait_all_done();
    while (open_lines() > 0 && !timed_out) @(sampled);
  endtask

  // RdShared of I and RdOwn of I or of S{R} are rewritten to memory as they
  // go to the requester; RdShared from a sharer goes from the buffer alone.
  function automatic int read(input logic [3:0] op, input logic [1:0] socket, input logic [39:0] addr,
                              input logic [5:0] dir);
    request_t r;
    expect_t  e;
    int       key;
    preload(addr, dir);
    r = '{op: op, socket: socket, agent: 8'h40 + 8'(socket), txn: next_txn, addr: addr};
    next_txn++;
    req_queue.push_back(r);
    key = key_of(r.socket, r.agent, r.txn);
    e.state = (op == REQ_RD_OWN) ? STATE_M : STATE_S;
    e.data = line_data(addr);
    e.done = 1'b0;
    e.beat0_seen = 1'b0;
    e.beat0 = '0;
    e.what = $sformatf("%s of line %010h", (op == REQ_RD_OWN) ? "RdOwn" : "RdShared", addr);
    expected[key] = e;
    return key;
  endfunction

  function automatic logic [5:0] dir_after(input logic [3:0] op, input logic [1:0] socket, input logic [5:0] dir);
    if (op == REQ_RD_OWN) return dir_modified(socket);
    if (dir == 6'b000000) return dir_shared(4'b0001 << socket);
    return dir | {2'b00, 4'b0001 << socket};
  endfunction

  function automatic void check_memory(input logic [39:0] addr, input logic [5:0] dir, input string what);
    if (mem_dir[addr] !== dir) begin
      fail($sformatf("%s: directory %06b in memory, expected %06b", what, mem_dir[addr], dir));
    end else if (mem_data[addr] !== line_data(addr)) begin
      fail($sformatf("%s: wrong data in memory", what));
    end
  endfunction

  // RESET AND CASE FRAME
  task automatic reset_block();
    running = 1'b0;
    @(negedge uclk);
    urst_n = 1'b0;
    repeat (8) @(negedge uclk);
    req_queue.delete();
    expected.delete();
    memory_clear();
    ready_rd_last = 1'b0;
    next_txn = '0;
    beats_taken = 0;
    hold_after = -1;
    rdat_hold = 1'b0;
    urst_n = 1'b1;
    rrst_n = 1'b1;
    running = 1'b1;
    while (!(fab_req_ready_rd && fab_req_ready_wb)) @(sampled);
  endtask

  task automatic start_case(input string name, input int limit);
    case_name = name;
    case_error = "";
    case_errors = 0;
    timed_out = 1'b0;
    deadline = cycle + limit;
    reset_block();
  endtask

  task automatic end_case();
    if (timed_out) begin
      fail($sformatf("time-out, %0d of %0d lines never arrived", open_lines(), expected.num()));
    end
    if (case_errors == 0) begin
      $display("CASE PASS %s", case_name);
    end else begin
      $display("CASE FAIL %s: %s", case_name, case_error);
      if (cases_failed == 0) first_failure = $sformatf("%s: %s", case_name, case_error);
      cases_failed++;
    end
  endtask

  // EVERY READ-RETURN SLOT HELD
  // fab_rdat is held while as many reads as the table takes read their
  // lines, so each line waits in a read-return slot of its own, then every
  // line goes out. Past 64 reads (release 3.0) the lines lie in the second
  // bank. The reads mix rewritten lines and lines sent from the buffer.
  task automatic fill_case(input string name, input logic [39:0] base);
    logic [3:0]  ops [$];
    logic [1:0]  sockets [$];
    logic [5:0]  dirs [$];
    int          reads;

    reads = entries - WB_RESERVE;
    start_case(name, 4000 + 40 * reads);
    rdat_hold = 1'b1;
    for (int k = 0; k < reads; k++) begin
      logic [3:0] op;
      logic [1:0] socket;
      logic [5:0] dir;
      socket = 2'(k);
      case (k % 3)
        0: begin op = REQ_RD_SHARED; dir = 6'b000000; end
        1: begin op = REQ_RD_OWN; dir = (k % 2) ? 6'b000000 : dir_shared(4'b0001 << socket); end
        default: begin op = REQ_RD_SHARED; dir = dir_shared((4'b0001 << socket) | 4'b1000); end
      endcase
      void'(read(op, socket, base + 40'(k), dir));
      ops.push_back(op);
      sockets.push_back(socket);
      dirs.push_back(dir);
    end
    while ((mem_read_count < reads || mem_reads.size() > 0) && !timed_out) @(sampled);
    wait_cycles(64);
    if (beats_taken != 0) fail($sformatf("%0d beats went out while fab_rdat was held", beats_taken));
    rdat_hold = 1'b0;
    deadline = cycle + LINE_LIMIT + 16 * reads;
    wait_all_done();
    wait_cycles(32);
    if (!timed_out) begin
      for (int k = 0; k < reads; k++) begin
        check_memory(base + 40'(k), dir_after(ops[k], sockets[k], dirs[k]), $sformatf("line %010h", base + 40'(k)));
      end
    end
    end_case();
  endtask

  // A RESET WITH A LINE HALF SENT
  // Three rewritten lines go to the requester and to memory together.
  // fab_rdat stops after a set number of beats, so the write stream stops
  // between two beats or between two lines, and then the block is reset.
  // A line that goes from the buffer alone must then come out, and after
  // it a rewritten one.
  task automatic reset_case(input string name, input logic [39:0] base, input int stop_after);
    int key;

    start_case(name, 2000);
    hold_after = stop_after;
    rdat_hold = stop_after == 0;
    for (int k = 0; k < 3; k++) begin
      void'(read(REQ_RD_SHARED, 2'(k), base + 40'(k), 6'b000000));
    end
    while (!rdat_hold && !timed_out) @(sampled);
    wait_cycles(64);

    // the models drop everything with the block
    reset_block();
    deadline = cycle + LINE_LIMIT;
    key = read(REQ_RD_SHARED, 2'd1, base + 40'h10, dir_shared(4'b0011));
    while (!expected[key].done && !timed_out) @(sampled);
    if (timed_out) fail($sformatf("after the reset, RdShared from a sharer got no line in %0d cycles", LINE_LIMIT));
    deadline = cycle + LINE_LIMIT;
    void'(read(REQ_RD_SHARED, 2'd2, base + 40'h11, 6'b000000));
    wait_all_done();
    wait_cycles(16);
    if (!timed_out) begin
      check_memory(base + 40'h10, dir_shared(4'b0011), "line read from the buffer");
      check_memory(base + 40'h11, dir_shared(4'b0100), "rewritten line");
    end
    end_case();
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("entries=%d", entries)) entries = 48;
    repeat (4) @(negedge uclk);
    for (int stop = 0; stop < 4; stop++) begin
      reset_case($sformatf("reset_after_%0d_beats", stop), 40'h1000 + 40'(stop * 'h100), stop);
    end
    fill_case("fill", 40'h10000);

    running = 1'b0;
    if (cases_failed == 0) begin
      $display("TEST PASS rdat_hold");
    end else begin
      $display("TEST FAIL rdat_hold: %0d cases failed, first %s", cases_failed, first_failure);
    end
    $finish;
  end

  // A hang outside every case time-out
  initial begin
    #(400us);
    $display("TEST FAIL rdat_hold: bench time-out in %s", case_name);
    $finish;
  end

endmodule
