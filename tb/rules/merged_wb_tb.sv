// A merged writeback frees its entry at its CmpWb, wherever it stands in its chain.
`timescale 1ns/1ps
module merged_wb_tb;

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  logic uclk = 1'b0;
  logic rclk = 1'b0;
  logic urst_n = 1'b0;
  logic rrst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) uclk = ~uclk;
  end

  initial forever #0.5 rclk = ~rclk;

  // PORTS
  logic         fab_req_valid;
  logic [3:0]   fab_req_op;
  logic [1:0]   fab_req_socket;
  logic [7:0]   fab_req_agent;
  logic [11:0]  fab_req_txn;
  logic [39:0]  fab_req_addr;
  logic [31:0]  fab_req_cfg_data;
  logic         fab_req_ready_rd;
  logic         fab_req_ready_wb;
  logic         fab_wdat_valid;
  logic [255:0] fab_wdat_data;
  logic         fab_wdat_ready;
  logic         fab_rsp_valid;
  logic [2:0]   fab_rsp_op;
  logic [1:0]   fab_rsp_socket;
  logic [7:0]   fab_rsp_agent;
  logic [11:0]  fab_rsp_txn;
  logic [31:0]  fab_rsp_cfg_data;
  logic         fab_rsp_ready;
  logic         fab_rdat_valid;
  logic [1:0]   fab_rdat_state;
  logic [1:0]   fab_rdat_socket;
  logic [7:0]   fab_rdat_agent;
  logic [11:0]  fab_rdat_txn;
  logic         fab_rdat_beat;
  logic [255:0] fab_rdat_data;
  logic         fab_rdat_ready;
  logic         mc_cmd_valid;
  logic         mc_cmd_write;
  logic [39:0]  mc_cmd_addr;
  logic [6:0]   mc_cmd_tag;
  logic [5:0]   mc_cmd_dir;
  logic         mc_cmd_ready;
  logic         mc_wdat_valid;
  logic [255:0] mc_wdat_data;
  logic         mc_wdat_ready;
  logic         mc_rdat_valid;
  logic [6:0]   mc_rdat_tag;
  logic         mc_rdat_beat;
  logic [5:0]   mc_rdat_dir;
  logic [255:0] mc_rdat_data;
  logic         mc_rdat_ready;
  logic         snp_req_valid;
  logic [1:0]   snp_req_op;
  logic [1:0]   snp_req_socket;
  logic [1:0]   snp_req_state;
  logic [6:0]   snp_req_tag;
  logic [39:0]  snp_req_addr;
  logic         snp_req_ready;
  logic         snp_rsp_valid;
  logic [2:0]   snp_rsp_op;
  logic [1:0]   snp_rsp_socket;
  logic [6:0]   snp_rsp_tag;
  logic         snp_rsp_beat;
  logic [255:0] snp_rsp_data;
  logic         snp_rsp_ready;
  logic         ring_in_valid;
  logic [319:0] ring_in_data;
  logic         ring_out_valid;
  logic [319:0] ring_out_data;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  home_agent dut (.*);

  // ENCODINGS
  localparam int WB_RESERVE = 8;
  localparam int LATENCY    = 24;   // memory round trip in cycles

  // request against the CmpWb, in cycles, around the retire pick
  localparam int LINK_OFFSET_FIRST = -3;
  localparam int LINK_OFFSET_LAST  = 1;

  localparam logic [3:0] REQ_RD_SHARED = 4'h0;
  localparam logic [3:0] REQ_RD_OWN    = 4'h1;
  localparam logic [3:0] REQ_WB_M_TO_I = 4'h2;
  localparam logic [3:0] REQ_WB_O_TO_I = 4'h3;
  localparam logic [3:0] REQ_CFG_RD    = 4'h8;

  localparam logic [2:0] RSP_CMP_WB     = 3'd0;
  localparam logic [2:0] RSP_CFG_RD_ACK = 3'd2;

  localparam logic [2:0] SNP_RSP_FWD_I = 3'd3;
  localparam logic [2:0] SNP_RSP_I_WB  = 3'd4;

  localparam logic       SNP_SHARED = 1'b0;
  localparam logic       SNP_INV    = 1'b1;

  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd2;
  localparam logic [1:0] STATE_O = 2'd3;

  function automatic logic [5:0] dir_modified(input logic [1:0] owner);
    return {4'b0010, owner};
  endfunction

  function automatic logic [5:0] dir_owned_alone(input logic [1:0] owner);
    return {1'b1, owner, 3'b000};
  endfunction

  function automatic logic [5:0] dir_shared(input logic [3:0] sockets);
    return {2'b01, sockets};
  endfunction

  function automatic logic [511:0] line_data(input logic [39:0] addr, input logic [7:0] source);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[word * 32 +: 32] = (addr[31:0] * 32'h9e37_79b1) ^ {source, 8'(word), 16'h5a3c};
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
    bit           line;        // a line on fab_rdat, else a response
    logic [1:0]   state;
    logic [511:0] data;
    logic [2:0]   op;
    logic [7:0]   cfg_low;     // CfgRd data bits 7:0
    bit           done;
    bit           beat0_seen;
    logic [255:0] beat0;
    string        what;
  } expect_t;

  typedef struct {
    logic         op;
    logic [1:0]   socket;
    logic [1:0]   state;
    logic [6:0]   tag;
    logic [39:0]  addr;
  } snoop_t;

  typedef struct {
    logic [2:0]   op;
    logic [1:0]   socket;
    logic [6:0]   tag;
    logic         beat;
    logic [255:0] data;
  } snoop_beat_t;

  int           entries = 48;
  longint       cycle = 0;
  bit           running = 1'b0;
  bit           timed_out = 1'b0;
  longint       deadline = 0;
  event         sampled;

  request_t     req_queue [$];
  bit           ready_rd_last = 1'b0;
  bit           ready_wb_last = 1'b0;
  bit           accepted [int];
  int           accepted_count = 0;   // entry requests only
  int           completed_count = 0;
  longint       last_accept = 0;
  logic [11:0]  next_txn = '0;

  logic [255:0] wdat_queue [$];
  snoop_beat_t  snp_rsp_queue [$];
  snoop_t       snoops [$];
  expect_t      expected [int];

  bit           cmd_hold = 1'b0;
  bit           rdat_hold = 1'b0;
  bit           rsp_hold = 1'b0;

  string        case_name = "";
  string        case_error = "";
  int           case_errors = 0;
  int           cases_failed = 0;
  string        first_failure = "";

  function automatic void fail(input string reason);
    if (case_errors < 4) $display("  %s: %s", case_name, reason);
    if (case_errors == 0) case_error = reason;
    case_errors++;
  endfunction

  // MEMORY MODEL
  // Commands to one line keep their order: a read sees every earlier write
  // to its line, and reads of one line return in order.
  typedef struct {
    logic [6:0]   tag;
    logic [39:0]  addr;
    longint       due;
    longint       after;       // last earlier write to the line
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

  function automatic void preload(input logic [39:0] addr, input logic [5:0] dir, input logic [511:0] data);
    mem_dir[addr] = dir;
    mem_data[addr] = data;
  endfunction

  function automatic void memory_clear();
    mem_reads.delete();
    mem_writes.delete();
    mem_beats.delete();
    mem_last_write.delete();
    mem_return = -1;
    mem_second = 1'b0;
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

  function automatic int memory_pick();
    for (int i = 0; i < mem_reads.size(); i++) begin
      bit older;
      older = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (mem_reads[j].addr == mem_reads[i].addr) older = 1'b1;
      end
      if (!older && mem_reads[i].taken && mem_reads[i].due <= cycle) return i;
    end
    return -1;
  endfunction

  function automatic void memory_drive();
    mc_cmd_ready = running && !cmd_hold;
    mc_wdat_ready = running;
    if (running && mem_return < 0) mem_return = memory_pick();
    mc_rdat_valid = running && (mem_return >= 0);
    if (mc_rdat_valid) begin
      mc_rdat_tag = mem_reads[mem_return].tag;
      mc_rdat_beat = mem_second;
      mc_rdat_dir = mem_reads[mem_return].dir;
      mc_rdat_data = mem_second ? mem_reads[mem_return].data[511:256] : mem_reads[mem_return].data[255:0];
    end
  endfunction

  // FABRIC AND LINK SIDE
  function automatic bit class_open(input logic [3:0] op);
    if (op == REQ_WB_M_TO_I || op == REQ_WB_O_TO_I) return fab_req_ready_wb || ready_wb_last;
    return fab_req_ready_rd || ready_rd_last;
  endfunction

  function automatic void take_response();
    int key;
    key = key_of(fab_rsp_socket, fab_rsp_agent, fab_rsp_txn);
    if (!expected.exists(key) || expected[key].line || expected[key].done) begin
      fail($sformatf("unexpected response %0d to socket %0d txn %0d", fab_rsp_op, fab_rsp_socket, fab_rsp_txn));
      return;
    end
    if (fab_rsp_op !== expected[key].op) begin
      fail($sformatf("%s answered with %0d, expected %0d", expected[key].what, fab_rsp_op, expected[key].op));
    end else if (fab_rsp_op == RSP_CFG_RD_ACK && fab_rsp_cfg_data[7:0] !== expected[key].cfg_low) begin
      fail($sformatf("%s read %08h, N_ENTRIES %0d expected", expected[key].what, fab_rsp_cfg_data, expected[key].cfg_low));
    end
    expected[key].done = 1'b1;
    if (fab_rsp_op != RSP_CFG_RD_ACK) completed_count++;
  endfunction

  function automatic void take_line_beat();
    int key;
    key = key_of(fab_rdat_socket, fab_rdat_agent, fab_rdat_txn);
    if (!expected.exists(key) || !expected[key].line || expected[key].done) begin
      fail($sformatf("unexpected line beat to socket %0d txn %0d", fab_rdat_socket, fab_rdat_txn));
      return;
    end
    if (fab_rdat_state !== expected[key].state) begin
      fail($sformatf("%s granted state %0d, expected %0d", expected[key].what, fab_rdat_state, expected[key].state));
    end
    if (!fab_rdat_beat) begin
      if (expected[key].beat0_seen) fail($sformatf("%s: beat 0 twice", expected[key].what));
      expected[key].beat0_seen = 1'b1;
      expected[key].beat0 = fab_rdat_data;
    end else begin
      if (!expected[key].beat0_seen) fail($sformatf("%s: beat 1 before beat 0", expected[key].what));
      if ({fab_rdat_data, expected[key].beat0} !== expected[key].data) begin
        fail($sformatf("%s got the wrong line data", expected[key].what));
      end
      expected[key].done = 1'b1;
      completed_count++;
    end
  endfunction

  // EDGE MONITOR
  always @(posedge uclk) begin
    cycle++;
    if (running) begin
      if (fab_req_valid && class_open(fab_req_op)) begin
        int key;
        key = key_of(fab_req_socket, fab_req_agent, fab_req_txn);
        accepted[key] = 1'b1;
        if (fab_req_op[3:2] == 2'b00) accepted_count++;
        last_accept = cycle;
        void'(req_queue.pop_front());
      end
      if (fab_wdat_valid && fab_wdat_ready) void'(wdat_queue.pop_front());
      if (fab_rsp_valid && fab_rsp_ready) take_response();
      if (fab_rdat_valid && fab_rdat_ready) take_line_beat();
      if (snp_req_valid && snp_req_ready) begin
        snoops.push_back('{op: snp_req_op[0], socket: snp_req_socket, state: snp_req_state,
                           tag: snp_req_tag, addr: snp_req_addr});
      end
      if (snp_rsp_valid && snp_rsp_ready) void'(snp_rsp_queue.pop_front());
      memory_edge();
      ready_rd_last = fab_req_ready_rd;
      ready_wb_last = fab_req_ready_wb;
      if (cycle >= deadline) timed_out = 1'b1;
    end
    -> sampled;
  end

  // DRIVERS
  always @(negedge uclk) begin
    fab_req_valid = running && (req_queue.size() > 0) && class_open(req_queue[0].op);
    if (fab_req_valid) begin
      fab_req_op = req_queue[0].op;
      fab_req_socket = req_queue[0].socket;
      fab_req_agent = req_queue[0].agent;
      fab_req_txn = req_queue[0].txn;
      fab_req_addr = req_queue[0].addr;
    end
    fab_wdat_valid = running && (wdat_queue.size() > 0);
    if (fab_wdat_valid) fab_wdat_data = wdat_queue[0];
    snp_rsp_valid = running && (snp_rsp_queue.size() > 0);
    if (snp_rsp_valid) begin
      snp_rsp_op = snp_rsp_queue[0].op;
      snp_rsp_socket = snp_rsp_queue[0].socket;
      snp_rsp_tag = snp_rsp_queue[0].tag;
      snp_rsp_beat = snp_rsp_queue[0].beat;
      snp_rsp_data = snp_rsp_queue[0].data;
    end
    fab_rsp_ready = running && !rsp_hold;
    fab_rdat_ready = running && !rdat_hold;
    snp_req_ready = running;
    memory_drive();
  end

  initial begin
    fab_req_valid = 1'b0;
    fab_req_op = '0;
    fab_req_socket = '0;
    fab_req_agent = '0;
    fab_req_txn = '0;
    fab_req_addr = '0;
    fab_req_cfg_data = '0;
    fab_wdat_valid = 1'b0;
    fab_wdat_data = '0;
    fab_rsp_ready = 1'b0;
    fab_rdat_ready = 1'b0;
    mc_cmd_ready = 1'b0;
    mc_wdat_ready = 1'b0;
    mc_rdat_valid = 1'b0;
    mc_rdat_tag = '0;
    mc_rdat_beat = 1'b0;
    mc_rdat_dir = '0;
    mc_rdat_data = '0;
    snp_req_ready = 1'b0;
    snp_rsp_valid = 1'b0;
    snp_rsp_op = '0;
    snp_rsp_socket = '0;
    snp_rsp_tag = '0;
    snp_rsp_beat = 1'b0;
    snp_rsp_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) begin
      if (timed_out) return;
      @(sampled);
    end
  endtask

  task automatic wait_accepted(input int key);
    while (!accepted.exists(key) && !timed_out) @(sampled);
  endtask

  task automatic wait_done(input int key);
    while (!expected[key].done && !timed_out) @(sampled);
  endtask

  function automatic int open_requests();
    int count;
    count = 0;
    foreach (expected[key]) begin
      if (!expected[key].done) count++;
    end
    return count;
  endfunction

  function automatic int open_reads();
    int count;
    count = 0;
    foreach (expected[key]) begin
      if (!expected[key].done && expected[key].line) count++;
    end
    return count;
  endfunction

  task automatic wait_all_done();
    while (open_requests() > 0 && !timed_out) @(sampled);
  endtask

  function automatic int request(input logic [3:0] op, input logic [1:0] socket, input logic [39:0] addr);
    request_t r;
    r.op = op;
    r.socket = socket;
    r.agent = 8'h20 + 8'(socket);
    r.txn = next_txn;
    r.addr = addr;
    next_txn++;
    req_queue.push_back(r);
    return key_of(r.socket, r.agent, r.txn);
  endfunction

  function automatic void expect_line(input int key, input logic [1:0] state, input logic [511:0] data, input string what);
    expect_t e;
    e.line = 1'b1;
    e.state = state;
    e.data = data;
    e.op = '0;
    e.cfg_low = '0;
    e.done = 1'b0;
    e.beat0_seen = 1'b0;
    e.beat0 = '0;
    e.what = what;
    expected[key] = e;
  endfunction

  function automatic void expect_response(input int key, input logic [2:0] op, input string what);
    expect_t e;
    e.line = 1'b0;
    e.state = '0;
    e.data = '0;
    e.op = op;
    e.cfg_low = '0;
    e.done = 1'b0;
    e.beat0_seen = 1'b0;
    e.beat0 = '0;
    e.what = what;
    expected[key] = e;
  endfunction

  function automatic void send_line(input logic [511:0] data);
    wdat_queue.push_back(data[255:0]);
    wdat_queue.push_back(data[511:256]);
  endfunction

  function automatic void answer(input logic [2:0] op, input logic [1:0] socket, input logic [6:0] tag);
    snp_rsp_queue.push_back('{op: op, socket: socket, tag: tag, beat: 1'b0, data: '0});
  endfunction

  function automatic void answer_with_line(input logic [2:0] op, input logic [1:0] socket, input logic [6:0] tag,
                                           input logic [511:0] data);
    snp_rsp_queue.push_back('{op: op, socket: socket, tag: tag, beat: 1'b0, data: data[255:0]});
    snp_rsp_queue.push_back('{op: op, socket: socket, tag: tag, beat: 1'b1, data: data[511:256]});
  endfunction

  task automatic wait_snoop(input logic [39:0] addr, input logic [1:0] socket, output snoop_t found);
    found = '{op: 1'b0, socket: '0, state: '0, tag: '0, addr: '0};
    forever begin
      foreach (snoops[i]) begin
        if (snoops[i].addr == addr && snoops[i].socket == socket) begin
          found = snoops[i];
          snoops.delete(i);
          return;
        end
      end
      if (timed_out) begin
        fail($sformatf("no snoop of line %010h to socket %0d", addr, socket));
        return;
      end
      @(sampled);
    end
  endtask

  function automatic void check_snoop(input snoop_t snoop, input logic op, input logic [1:0] state, input string what);
    if (snoop.op !== op || snoop.state !== state) begin
      fail($sformatf("%s: snoop op %0d state %0d, expected op %0d state %0d", what, snoop.op, snoop.state, op, state));
    end
  endfunction

  function automatic void check_memory(input logic [39:0] addr, input logic [5:0] dir, input logic [511:0] data,
                                       input string what);
    if (!mem_dir.exists(addr) || mem_dir[addr] !== dir) begin
      fail($sformatf("%s: directory %06b in memory, expected %06b", what, mem_dir.exists(addr) ? mem_dir[addr] : 6'h3f, dir));
    end else if (mem_data[addr] !== data) begin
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
    wdat_queue.delete();
    snp_rsp_queue.delete();
    snoops.delete();
    expected.delete();
    accepted.delete();
    memory_clear();
    accepted_count = 0;
    completed_count = 0;
    ready_rd_last = 1'b0;
    ready_wb_last = 1'b0;
    cmd_hold = 1'b0;
    rdat_hold = 1'b0;
    rsp_hold = 1'b0;
    next_txn = '0;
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
    deadline = cycle + limit + 64;
    reset_block();
  endtask

  task automatic end_case();
    if (timed_out) begin
      fail($sformatf("time-out, %0d of %0d requests never completed (%0d reads, %0d writebacks)", open_requests(),
                     expected.num(), open_reads(), open_requests() - open_reads()));
    end else if (snoops.size() > 0) begin
      fail($sformatf("%0d snoops never answered, first to socket %0d on line %010h", snoops.size(),
                     snoops[0].socket, snoops[0].addr));
    end
    if (case_errors == 0) begin
      $display("CASE PASS %s", case_name);
    end else begin
      $display("CASE FAIL %s: %s", case_name, case_error);
      if (cases_failed == 0) first_failure = $sformatf("%s: %s", case_name, case_error);
      cases_failed++;
    end
  endtask

  // A LINE WITH A MERGED WRITEBACK BEHIND A READ
  // RdOwn from socket 0, then RdShared from socket 1 and socket 3's
  // writeback of the line, which the RdOwn merges after socket 3's RspIWb.
  // The writeback reaches the block before that answer (found by the
  // search) or after it (merged at its allocation). With behind set, a
  // RdShared from socket 2 follows the writeback. Ends when the RdShared
  // from socket 1 snoops socket 0, and returns that snoop unanswered.
  task automatic merge_behind_read(input logic [39:0] addr, input bit owned, input bit late_wb, input bit behind,
                                   input bit hold_cmp, output snoop_t shared_snoop);
    logic [511:0] dirty;
    snoop_t       owner_snoop;
    int           own_key;
    int           shared_key;
    int           wb_key;
    int           behind_key;
    string        line;

    line = $sformatf("line %010h", addr);
    dirty = line_data(addr, 8'd3);
    preload(addr, owned ? dir_owned_alone(2'd3) : dir_modified(2'd3), line_data(addr, 8'hee));
    own_key = request(REQ_RD_OWN, 2'd0, addr);
    expect_line(own_key, STATE_M, dirty, {"RdOwn of ", line});
    shared_key = request(REQ_RD_SHARED, 2'd1, addr);
    expect_line(shared_key, STATE_S, line_data(addr, 8'd0), {"RdShared of ", line});
    wb_key = 0;
    if (!late_wb) begin
      wb_key = request(owned ? REQ_WB_O_TO_I : REQ_WB_M_TO_I, 2'd3, addr);
      expect_response(wb_key, RSP_CMP_WB, {"writeback of ", line});
      send_line(dirty);
      wait_accepted(wb_key);
      wait_cycles(4);
    end

    wait_snoop(addr, 2'd3, owner_snoop);
    check_snoop(owner_snoop, SNP_INV, owned ? STATE_O : STATE_M, {"RdOwn of ", line});
    if (hold_cmp) rsp_hold = 1'b1;
    answer(SNP_RSP_I_WB, 2'd3, owner_snoop.tag);
    if (late_wb) begin
      while (snp_rsp_queue.size() > 0 && !timed_out) @(sampled);
      wait_cycles(8);
      wb_key = request(owned ? REQ_WB_O_TO_I : REQ_WB_M_TO_I, 2'd3, addr);
      expect_response(wb_key, RSP_CMP_WB, {"writeback of ", line});
      send_line(dirty);
      wait_accepted(wb_key);
    end
    if (behind) begin
      behind_key = request(REQ_RD_SHARED, 2'd2, addr);
      expect_line(behind_key, STATE_S, line_data(addr, 8'd0), {"RdShared behind the writeback of ", line});
      wait_accepted(behind_key);
    end

    wait_done(own_key);
    if (!hold_cmp) begin
      wait_done(wb_key);
      wait_snoop(addr, 2'd0, shared_snoop);
      check_snoop(shared_snoop, SNP_SHARED, STATE_M, {"RdShared of ", line});
    end
  endtask

  // INPUT 1: FILL THE TABLE BEHIND A HELD READ
  // Socket 1's RdShared is held (no memory command, no line to the fabric),
  // then WbOtoI to other lines go in until the block stops taking them. The
  // block must take one for each entry that no open request holds.
  task automatic fill_case(input string name, input int base, input bit owned, input bit late_wb, input bit behind);
    logic [39:0] addr;
    snoop_t      shared_snoop;
    int          in_use;
    int          fill_keys [$];
    int          taken;
    int          first;

    start_case(name, 8000 + 40 * entries);
    addr = 40'(base);
    merge_behind_read(addr, owned, late_wb, behind, 1'b0, shared_snoop);

    cmd_hold = 1'b1;
    rdat_hold = 1'b1;
    answer_with_line(SNP_RSP_FWD_I, 2'd0, shared_snoop.tag, line_data(addr, 8'd0));
    wait_cycles(48);
    in_use = accepted_count - completed_count;

    for (int j = 0; j < entries; j++) begin
      logic [39:0] fill_addr;
      fill_addr = 40'(base + 'h100 + j);
      preload(fill_addr, dir_owned_alone(2'd3), line_data(fill_addr, 8'hee));
      fill_keys.push_back(request(REQ_WB_O_TO_I, 2'd3, fill_addr));
    end
    first = accepted_count;
    last_accept = cycle;
    while (cycle - last_accept < 64 && !timed_out) @(sampled);
    req_queue.delete();
    taken = accepted_count - first;
    if (taken != entries - in_use) begin
      fail($sformatf("block took %0d WbOtoI with %0d of %0d entries free", taken, entries - in_use, entries));
    end

    for (int j = 0; j < taken; j++) begin
      logic [39:0] fill_addr;
      fill_addr = 40'(base + 'h100 + j);
      expect_response(fill_keys[j], RSP_CMP_WB, $sformatf("WbOtoI of line %010h", fill_addr));
      send_line(line_data(fill_addr, 8'd3));
    end
    cmd_hold = 1'b0;
    rdat_hold = 1'b0;
    wait_all_done();
    wait_cycles(16);

    if (!timed_out) begin
      check_memory(addr, dir_shared(behind ? 4'b0110 : 4'b0010), line_data(addr, 8'd0), "line of the merge");
      for (int j = 0; j < taken; j++) begin
        logic [39:0] fill_addr;
        fill_addr = 40'(base + 'h100 + j);
        check_memory(fill_addr, 6'b000000, line_data(fill_addr, 8'd3), $sformatf("line %010h", fill_addr));
      end
    end
    end_case();
  endtask

  // CHAIN EDITS AROUND THE RETIREMENT
  // Socket 2's RdShared reaches the line at a set offset from the transfer
  // of the merged writeback's CmpWb, so that it links behind the writeback
  // as it is picked, as it retires, or behind the read once it has gone.
  // A second chain for the line would snoop socket 0 twice. A RdShared from
  // socket 3 then finds the chain's one tail. The sweep is repeated with
  // more and more entries parked below the chain (RdShared left on their
  // snoops), so that the chain's entries take indices with other bits set.
  task automatic offset_case(input string name, input int base);
    int     park_levels [$];
    snoop_t park_snoops [$];
    int     parked;

    park_levels = '{0, 1, 5, 13, 29, entries - WB_RESERVE - 5};
    start_case(name, 8000 + 300 * 12 * park_levels.size());
    parked = 0;
    foreach (park_levels[level]) begin
      while (parked < park_levels[level]) begin
        logic [39:0] park_addr;
        snoop_t      park_snoop;
        int          park_key;
        park_addr = 40'(base + 'h800 + parked);
        preload(park_addr, dir_modified(2'd0), line_data(park_addr, 8'hee));
        park_key = request(REQ_RD_SHARED, 2'd2, park_addr);
        expect_line(park_key, STATE_S, line_data(park_addr, 8'd0), $sformatf("parked RdShared of line %010h", park_addr));
        wait_snoop(park_addr, 2'd0, park_snoop);
        park_snoops.push_back(park_snoop);
        parked++;
      end

      for (int offset = -3; offset <= 8; offset++) begin
        logic [39:0] addr;
        snoop_t      shared_snoop;
        int          late_key;
        int          last_key;
        bit          owned;

        addr = 40'(base + 16 * level + offset + 3);
        owned = offset[0];
        merge_behind_read(addr, owned, offset > 2, 1'b0, 1'b1, shared_snoop);
        while (!(fab_rsp_valid && fab_rsp_socket == 2'd3) && !timed_out) @(sampled);
        if (offset < 0) begin
          late_key = request(REQ_RD_SHARED, 2'd2, addr);
          wait_cycles(-offset);
          rsp_hold = 1'b0;
        end else begin
          rsp_hold = 1'b0;
          wait_cycles(offset);
          late_key = request(REQ_RD_SHARED, 2'd2, addr);
        end
        expect_line(late_key, STATE_S, line_data(addr, 8'd0), $sformatf("RdShared at offset %0d", offset));
        wait_cycles(12);
        last_key = request(REQ_RD_SHARED, 2'd3, addr);
        expect_line(last_key, STATE_S, line_data(addr, 8'd0), $sformatf("RdShared after offset %0d", offset));

        wait_snoop(addr, 2'd0, shared_snoop);
        check_snoop(shared_snoop, SNP_SHARED, STATE_M, $sformatf("RdShared of line %010h", addr));
        answer_with_line(SNP_RSP_FWD_I, 2'd0, shared_snoop.tag, line_data(addr, 8'd0));
        while (open_requests() > parked && !timed_out) @(sampled);
        wait_cycles(16);
        if (timed_out) break;
        check_memory(addr, dir_shared(4'b1110), line_data(addr, 8'd0),
                     $sformatf("line at offset %0d with %0d parked", offset, parked));
      end
      if (timed_out) break;
    end

    foreach (park_snoops[k]) begin
      answer_with_line(SNP_RSP_FWD_I, 2'd0, park_snoops[k].tag, line_data(40'(base + 'h800 + k), 8'd0));
    end
    wait_all_done();
    wait_cycles(16);
    if (!timed_out) begin
      foreach (park_snoops[k]) begin
        logic [39:0] park_addr;
        park_addr = 40'(base + 'h800 + k);
        check_memory(park_addr, dir_shared(4'b0100), line_data(park_addr, 8'd0), $sformatf("line %010h", park_addr));
      end
    end
    end_case();
  endtask

  // HEAD AND MERGED WRITEBACK DONE TOGETHER
  // RdOwn from socket 0, socket 3's writeback merged right behind it and a
  // RdShared from socket 2 behind that. The line and the CmpWb are held,
  // then let go at offsets around the same cycle, so that each of the two
  // can be ready to retire while the other retires. A RdShared to another
  // line takes entry 0 first when the writeback is to sit below the read.
  task automatic neighbour_case(input string name, input int base);
    start_case(name, 4000 + 400 * 12);
    for (int offset = -2; offset <= 3; offset++) begin
      for (int below = 0; below < 2; below++) begin
        logic [39:0] addr;
        logic [39:0] other;
        logic [511:0] dirty;
        snoop_t      owner_snoop;
        snoop_t      shared_snoop;
        int          own_key;
        int          other_key;
        int          wb_key;
        int          behind_key;
        bit          owned;

        addr = 40'(base + 2 * (offset + 2) + below);
        other = addr + 40'h100;
        owned = below[0];
        dirty = line_data(addr, 8'd3);
        preload(addr, owned ? dir_owned_alone(2'd3) : dir_modified(2'd3), line_data(addr, 8'hee));
        if (below) begin
          preload(other, 6'b000000, line_data(other, 8'hee));
          other_key = request(REQ_RD_SHARED, 2'd2, other);
          expect_line(other_key, STATE_S, line_data(other, 8'hee), $sformatf("RdShared of line %010h", other));
          wait_accepted(other_key);
        end
        own_key = request(REQ_RD_OWN, 2'd0, addr);
        expect_line(own_key, STATE_M, dirty, $sformatf("RdOwn of line %010h", addr));
        if (below) begin
          wait_done(other_key);
          wait_cycles(8);
        end

        wait_snoop(addr, 2'd3, owner_snoop);
        check_snoop(owner_snoop, SNP_INV, owned ? STATE_O : STATE_M, $sformatf("RdOwn of line %010h", addr));
        rsp_hold = 1'b1;
        rdat_hold = 1'b1;
        answer(SNP_RSP_I_WB, 2'd3, owner_snoop.tag);
        wb_key = request(owned ? REQ_WB_O_TO_I : REQ_WB_M_TO_I, 2'd3, addr);
        expect_response(wb_key, RSP_CMP_WB, $sformatf("writeback of line %010h", addr));
        send_line(dirty);
        wait_accepted(wb_key);
        behind_key = request(REQ_RD_SHARED, 2'd2, addr);
        expect_line(behind_key, STATE_S, line_data(addr, 8'd0), $sformatf("RdShared of line %010h", addr));
        while (!(fab_rsp_valid && fab_rdat_valid) && !timed_out) @(sampled);
        wait_cycles(8);

        if (offset < 0) begin
          rsp_hold = 1'b0;
          wait_cycles(-offset);
          rdat_hold = 1'b0;
        end else begin
          rdat_hold = 1'b0;
          wait_cycles(offset);
          rsp_hold = 1'b0;
        end
        wait_snoop(addr, 2'd0, shared_snoop);
        check_snoop(shared_snoop, SNP_SHARED, STATE_M, $sformatf("RdShared of line %010h", addr));
        answer_with_line(SNP_RSP_FWD_I, 2'd0, shared_snoop.tag, line_data(addr, 8'd0));
        wait_all_done();
        wait_cycles(16);
        if (timed_out) break;
        check_memory(addr, dir_shared(4'b0100), line_data(addr, 8'd0), $sformatf("line %010h", addr));
        if (below) check_memory(other, dir_shared(4'b0100), line_data(other, 8'hee), $sformatf("line %010h", other));
      end
      if (timed_out) break;
    end
    end_case();
  endtask

  // PARKED LINES
  // A parked line is a RdShared from socket 2 of a line that socket 0 holds
  // in M, left on its snoop, with socket 0's WbMtoI of the line behind it or
  // not. Parked lines fill the entries below the one that a run is after,
  // in the order they are requested. Letting a line go frees its entries:
  // socket 0 answers RspFwdI, or RspIWb when its writeback is there.
  typedef struct {
    logic [39:0] addr;
    int          read_key;
    bit          wb;
    bit          let_go;
    bit          seen;
    snoop_t      snoop;
    logic [3:0]  sharers;      // holders at the end
  } parked_t;

  parked_t parked [$];

  function automatic void park_read(input logic [39:0] addr);
    parked_t line;
    preload(addr, dir_modified(2'd0), line_data(addr, 8'hee));
    line.addr = addr;
    line.read_key = request(REQ_RD_SHARED, 2'd2, addr);
    line.wb = 1'b0;
    line.let_go = 1'b0;
    line.seen = 1'b0;
    line.snoop = '{op: 1'b0, socket: '0, state: '0, tag: '0, addr: '0};
    line.sharers = 4'b0100;
    expect_line(line.read_key, STATE_S, line_data(addr, 8'd0), $sformatf("parked RdShared of line %010h", addr));
    parked.push_back(line);
  endfunction

  function automatic void park_writeback(input int k);
    int key;
    key = request(REQ_WB_M_TO_I, 2'd0, parked[k].addr);
    expect_response(key, RSP_CMP_WB, $sformatf("parked WbMtoI of line %010h", parked[k].addr));
    send_line(line_data(parked[k].addr, 8'd0));
    parked[k].wb = 1'b1;
  endfunction

  // Reads of lines from base on while reads are left, then writebacks
  // behind this call's reads.
  function automatic void park(input int count, input int reads, input logic [39:0] base);
    int first;
    first = parked.size();
    if (reads > count) reads = count;
    if (count - reads > reads) begin
      fail($sformatf("%0d parked entries need more than %0d reads", count, reads));
      reads = (count + 1) / 2;
    end
    for (int j = 0; j < count; j++) begin
      if (j < reads) park_read(base + 40'(j));
      else park_writeback(first + j - reads);
    end
  endfunction

  task automatic parked_snoop(input int k);
    snoop_t snoop;
    if (!parked[k].seen) begin
      wait_snoop(parked[k].addr, 2'd0, snoop);
      parked[k].snoop = snoop;
      parked[k].seen = 1'b1;
    end
  endtask

  task automatic let_go(input int k);
    parked_snoop(k);
    if (parked[k].wb) begin
      answer(SNP_RSP_I_WB, 2'd0, parked[k].snoop.tag);
    end else begin
      answer_with_line(SNP_RSP_FWD_I, 2'd0, parked[k].snoop.tag, line_data(parked[k].addr, 8'd0));
    end
    parked[k].let_go = 1'b1;
  endtask

  task automatic let_all_go();
    foreach (parked[k]) begin
      if (!parked[k].let_go) let_go(k);
    end
  endtask

  // Parked reads go, lowest first and never the one kept, until the table
  // has the free entries and read places asked for. The caller counts the
  // entries and reads that are not parked.
  task automatic make_room(input int free_entries, input int free_reads, input int other_entries,
                           input int other_reads, input int kept);
    int used_entries;
    int used_reads;
    used_entries = other_entries;
    used_reads = other_reads;
    foreach (parked[k]) begin
      if (!parked[k].let_go) begin
        used_entries += parked[k].wb ? 2 : 1;
        used_reads++;
      end
    end
    foreach (parked[k]) begin
      if (entries - used_entries >= free_entries && entries - WB_RESERVE - used_reads >= free_reads) break;
      if (!parked[k].let_go && !parked[k].wb && k != kept) begin
        let_go(k);
        wait_done(parked[k].read_key);
        used_entries--;
        used_reads--;
      end
    end
    wait_cycles(6);
  endtask

  function automatic void check_parked();
    foreach (parked[k]) begin
      check_memory(parked[k].addr, dir_shared(parked[k].sharers), line_data(parked[k].addr, 8'd0),
                   $sformatf("parked line %010h", parked[k].addr));
    end
  endfunction

  // Per run: a time limit, and every snoop answered at the end.
  string run_name = "";

  task automatic start_run(input string name, input int limit);
    run_name = name;
    timed_out = 1'b0;
    deadline = cycle + limit;
    reset_block();
    parked.delete();
  endtask

  function automatic bit end_run();
    if (timed_out) begin
      fail($sformatf("%s: time-out, %0d of %0d requests never completed", run_name, open_requests(), expected.num()));
    end else if (snoops.size() > 0) begin
      fail($sformatf("%s: %0d snoops never answered, first to socket %0d on line %010h", run_name, snoops.size(),
                     snoops[0].socket, snoops[0].addr));
    end
    return case_errors == 0;
  endfunction

  // RETIREMENT AGAINST A NEW LINK, WITH THE WRITEBACK IN EVERY ENTRY
  // As in the offsets case, a request reaches the block at a set offset
  // from the CmpWb of a merged writeback that retires as its chain's tail:
  // a RdShared of the same line from socket 2, which links behind the
  // writeback, or a RdShared of another line from socket 1, which links
  // behind that line's tail two entries above the writeback. For half
  // the entries the two indices then differ in bit 1 alone. A RdShared
  // from socket 3 must find the chain's one tail afterwards. The writeback
  // is put in every entry in turn: the RdOwn and the first RdShared take
  // entries 0 and 1 and parked lines the entries between. For entries 0
  // and 1, four parked reads come first and the one in the writeback's
  // entry is let go. Two parked reads follow the writeback, the second for
  // the other line.
  task automatic link_run(input int target, input bit other, input int offset, input logic [39:0] base);
    logic [39:0]  addr;
    logic [511:0] dirty;
    snoop_t       owner_snoop;
    snoop_t       shared_snoop;
    int           own_key;
    int           shared_key;
    int           wb_key;
    int           sweep_key;
    int           last_key;
    int           near;
    string        where;

    where = $sformatf("writeback in entry %0d, %s line at offset %0d", target, other ? "other" : "same", offset);
    start_run(where, 2000 + 12 * entries);
    addr = base;
    dirty = line_data(addr, 8'd3);
    preload(addr, dir_modified(2'd3), line_data(addr, 8'hee));
    near = -1;

    if (target < 2) park(4, 4, base + 40'h10);
    own_key = request(REQ_RD_OWN, 2'd0, addr);
    expect_line(own_key, STATE_M, dirty, $sformatf("RdOwn of line %010h", addr));
    shared_key = request(REQ_RD_SHARED, 2'd1, addr);
    expect_line(shared_key, STATE_S, line_data(addr, 8'd0), $sformatf("RdShared of line %010h", addr));
    if (target < 2) begin
      wait_accepted(shared_key);
      let_go(target);
      wait_done(parked[target].read_key);
      wait_cycles(6);
      near = target + 2;
    end else begin
      park(target - 2, entries - WB_RESERVE - 5, base + 40'h10);
    end
    wb_key = request(REQ_WB_M_TO_I, 2'd3, addr);
    expect_response(wb_key, RSP_CMP_WB, $sformatf("writeback of line %010h", addr));
    send_line(dirty);
    if (other && target >= 2) begin
      park_read(base + 40'h8);
      park_read(base + 40'h9);
      near = parked.size() - 1;
    end
    wait_accepted(wb_key);

    // entries seen in the snoop tags
    wait_snoop(addr, 2'd3, owner_snoop);
    check_snoop(owner_snoop, SNP_INV, STATE_M, $sformatf("RdOwn of line %010h", addr));
    if (owner_snoop.tag != 7'(target < 2 ? 4 : 0)) fail($sformatf("%s: RdOwn in entry %0d", where, owner_snoop.tag));
    if (other) begin
      parked_snoop(near);
      if (parked[near].snoop.tag != 7'(target + 2)) begin
        fail($sformatf("%s: other line in entry %0d", where, parked[near].snoop.tag));
      end
    end

    // room for two more requests beside the RdOwn, RdShared and writeback
    make_room(3, 3, 3, 2, near);
    rsp_hold = 1'b1;
    answer(SNP_RSP_I_WB, 2'd3, owner_snoop.tag);
    wait_done(own_key);
    while (!(fab_rsp_valid && fab_rsp_socket == 2'd3) && !timed_out) @(sampled);

    if (offset < 0) begin
      sweep_key = other ? request(REQ_RD_SHARED, 2'd1, parked[near].addr) : request(REQ_RD_SHARED, 2'd2, addr);
      wait_cycles(-offset);
      rsp_hold = 1'b0;
    end else begin
      rsp_hold = 1'b0;
      wait_cycles(offset);
      sweep_key = other ? request(REQ_RD_SHARED, 2'd1, parked[near].addr) : request(REQ_RD_SHARED, 2'd2, addr);
    end
    if (other) begin
      expect_line(sweep_key, STATE_S, line_data(parked[near].addr, 8'd0), $sformatf("%s: RdShared of the other line", where));
      parked[near].sharers |= 4'b0010;
    end else begin
      expect_line(sweep_key, STATE_S, line_data(addr, 8'd0), $sformatf("%s: RdShared", where));
    end
    wait_cycles(12);
    last_key = request(REQ_RD_SHARED, 2'd3, addr);
    expect_line(last_key, STATE_S, line_data(addr, 8'd0), $sformatf("%s: RdShared after it", where));

    wait_snoop(addr, 2'd0, shared_snoop);
    check_snoop(shared_snoop, SNP_SHARED, STATE_M, $sformatf("RdShared of line %010h", addr));
    answer_with_line(SNP_RSP_FWD_I, 2'd0, shared_snoop.tag, line_data(addr, 8'd0));
    let_all_go();
    wait_all_done();
    wait_cycles(16);
    if (!timed_out) begin
      check_memory(addr, dir_shared(other ? 4'b1010 : 4'b1110), line_data(addr, 8'd0), where);
      check_parked();
    end
  endtask

  task automatic link_case(input string name, input logic [39:0] base);
    int runs;
    runs = 0;
    start_case(name, 0);
    for (int target = 0; target < entries; target++) begin
      for (int other = 0; other < 2; other++) begin
        if (other && target + 2 >= entries) continue;
        for (int offset = LINK_OFFSET_FIRST; offset <= LINK_OFFSET_LAST; offset++) begin
          link_run(target, other[0], offset, base + 40'(runs * 'h100));
          runs++;
          if (!end_run()) break;
        end
        if (case_errors > 0) break;
      end
      if (case_errors > 0) break;
    end
    timed_out = 1'b0;
    end_case();
  endtask

  // A MERGED READ WRITTEN BEHIND A HELD COMMAND, IN EVERY ENTRY
  // Socket 3 answers RdOwn's snoop with RspIWb and sends its writeback
  // while a RdShared's read command waits on the held command port, so
  // that the RdOwn's write cannot take the command register from the
  // resolver and waits for the issue pick. The line for socket 0 and the
  // memory write must still carry the writeback's data. Parked lines put
  // the RdOwn in every entry in turn, and since they hold read-return
  // slots and write-data slots in other numbers, the RdOwn's read-return
  // slot differs from the writeback's data slot. The writeback comes
  // before the RspIWb in odd entries and after it in even ones.
  task automatic held_write_run(input int target, input logic [39:0] base);
    logic [39:0]  addr;
    logic [39:0]  held;
    logic [511:0] dirty;
    snoop_t       owner_snoop;
    int           own_key;
    int           held_key;
    int           wb_key;
    int           reads;
    string        where;

    where = $sformatf("RdOwn in entry %0d", target);
    start_run(where, 2000 + 12 * entries);
    addr = base;
    held = base + 40'h1;
    dirty = line_data(addr, 8'd3);
    preload(addr, dir_modified(2'd3), line_data(addr, 8'hee));
    preload(held, 6'b000000, line_data(held, 8'hee));

    reads = (target < entries - WB_RESERVE - 4) ? target : entries - WB_RESERVE - 4;
    park(target, reads, base + 40'h10);
    own_key = request(REQ_RD_OWN, 2'd0, addr);
    expect_line(own_key, STATE_M, dirty, $sformatf("%s: line", where));
    wait_snoop(addr, 2'd3, owner_snoop);
    check_snoop(owner_snoop, SNP_INV, STATE_M, where);
    if (owner_snoop.tag != 7'(target)) fail($sformatf("%s: RdOwn in entry %0d", where, owner_snoop.tag));
    // A data slot number has six bits. One more parked writeback moves the
    // writeback's slot off the RdOwn's read-return slot.
    if (reads % 64 == target - reads) park(2, 1, base + 40'h8);
    foreach (parked[k]) parked_snoop(k);
    make_room(3, 2, 1, 1, -1);

    cmd_hold = 1'b1;
    held_key = request(REQ_RD_SHARED, 2'd1, held);
    expect_line(held_key, STATE_S, line_data(held, 8'hee), $sformatf("%s: RdShared of line %010h", where, held));
    while (!(mc_cmd_valid && mc_cmd_addr == held) && !timed_out) @(sampled);
    if (!target[0]) answer(SNP_RSP_I_WB, 2'd3, owner_snoop.tag);
    wb_key = request(REQ_WB_M_TO_I, 2'd3, addr);
    expect_response(wb_key, RSP_CMP_WB, $sformatf("%s: writeback", where));
    send_line(dirty);
    wait_accepted(wb_key);
    if (target[0]) answer(SNP_RSP_I_WB, 2'd3, owner_snoop.tag);
    while (wdat_queue.size() > 0 && !timed_out) @(sampled);
    wait_cycles(48);
    cmd_hold = 1'b0;

    let_all_go();
    wait_all_done();
    wait_cycles(16);
    if (!timed_out) begin
      check_memory(addr, dir_modified(2'd0), dirty, where);
      check_memory(held, dir_shared(4'b0010), line_data(held, 8'hee), $sformatf("%s: line %010h", where, held));
      check_parked();
    end
  endtask

  task automatic held_write_case(input string name, input logic [39:0] base);
    start_case(name, 0);
    for (int target = 0; target < entries; target++) begin
      held_write_run(target, base + 40'(target * 'h100));
      if (!end_run()) break;
    end
    timed_out = 1'b0;
    end_case();
  endtask

  // INPUT 2: WRITEBACKS THAT READS WAIT FOR
  // Eight lines as above, each RdShared left on its snoop of socket 0, then
  // RdOwn from socket 1 fills the read share. Every snooped owner answers
  // RspIWb and then sends its writeback, which needs a reserved entry.
  task automatic full_table_case(input string name, input int base);
    int          owned_lines;
    snoop_t      shared_snoops [8];
    snoop_t      owner_snoops [$];
    int          last_key;

    start_case(name, 20000 + 200 * entries);
    owned_lines = entries - WB_RESERVE - 8;

    for (int k = 0; k < 8; k++) begin
      merge_behind_read(40'(base + k), k[0], k >= 4, 1'b0, 1'b0, shared_snoops[k]);
    end

    for (int j = 0; j < owned_lines; j++) begin
      logic [39:0] addr;
      addr = 40'(base + 'h100 + j);
      preload(addr, j[0] ? dir_owned_alone(2'd2) : dir_modified(2'd2), line_data(addr, 8'hee));
      last_key = request(REQ_RD_OWN, 2'd1, addr);
      expect_line(last_key, STATE_M, line_data(addr, 8'd2), $sformatf("RdOwn of line %010h", addr));
    end
    wait_accepted(last_key);
    for (int j = 0; j < owned_lines; j++) begin
      snoop_t snoop;
      wait_snoop(40'(base + 'h100 + j), 2'd2, snoop);
      check_snoop(snoop, SNP_INV, j[0] ? STATE_O : STATE_M, $sformatf("RdOwn of line %010h", base + 'h100 + j));
      owner_snoops.push_back(snoop);
    end

    for (int k = 0; k < 8; k++) begin
      logic [39:0] addr;
      int          key;
      addr = 40'(base + k);
      answer(SNP_RSP_I_WB, 2'd0, shared_snoops[k].tag);
      key = request(REQ_WB_M_TO_I, 2'd0, addr);
      expect_response(key, RSP_CMP_WB, $sformatf("WbMtoI from socket 0 of line %010h", addr));
      send_line(line_data(addr, 8'd0));
    end
    for (int j = 0; j < owned_lines; j++) begin
      logic [39:0] addr;
      int          key;
      addr = 40'(base + 'h100 + j);
      answer(SNP_RSP_I_WB, 2'd2, owner_snoops[j].tag);
      key = request(j[0] ? REQ_WB_O_TO_I : REQ_WB_M_TO_I, 2'd2, addr);
      expect_response(key, RSP_CMP_WB, $sformatf("writeback from socket 2 of line %010h", addr));
      send_line(line_data(addr, 8'd2));
    end
    wait_all_done();
    wait_cycles(16);

    if (!timed_out) begin
      for (int k = 0; k < 8; k++) begin
        logic [39:0] addr;
        addr = 40'(base + k);
        check_memory(addr, dir_shared(4'b0010), line_data(addr, 8'd0), $sformatf("line %010h", addr));
      end
      for (int j = 0; j < owned_lines; j++) begin
        logic [39:0] addr;
        addr = 40'(base + 'h100 + j);
        check_memory(addr, dir_modified(2'd1), line_data(addr, 8'd2), $sformatf("line %010h", addr));
      end
    end
    end_case();
  endtask

  // RUN
  initial begin
    int key;
    if (!$value$plusargs("entries=%d", entries)) entries = 48;

    repeat (4) @(negedge uclk);
    start_case("id", 200);
    key = int'({2'd0, 8'h20, 12'hfff});
    req_queue.push_back('{op: REQ_CFG_RD, socket: 2'd0, agent: 8'h20, txn: 12'hfff, addr: 40'h0});
    expect_response(key, RSP_CFG_RD_ACK, "CfgRd of ID");
    expected[key].cfg_low = 8'(entries);
    wait_all_done();
    end_case();

    fill_case("fill_mtoi_search", 'h10000, 1'b0, 1'b0, 1'b0);
    fill_case("fill_mtoi_alloc", 'h20000, 1'b0, 1'b1, 1'b0);
    fill_case("fill_otoi_search", 'h30000, 1'b1, 1'b0, 1'b0);
    fill_case("fill_otoi_alloc", 'h40000, 1'b1, 1'b1, 1'b0);
    fill_case("fill_mtoi_behind", 'h50000, 1'b0, 1'b0, 1'b1);
    fill_case("fill_otoi_alloc_behind", 'h60000, 1'b1, 1'b1, 1'b1);
    offset_case("offsets", 'h70000);
    neighbour_case("neighbours", 'h78000);
    full_table_case("full_table", 'h80000);
    link_case("link_every_entry", 'h100000);
    held_write_case("held_write_every_entry", 'h400000);

    running = 1'b0;
    if (cases_failed == 0) begin
      $display("TEST PASS merged_wb");
    end else begin
      $display("TEST FAIL merged_wb: %0d cases failed, first %s", cases_failed, first_failure);
    end
    $finish;
  end

  // A hang outside every case time-out
  initial begin
    #(1ms);
    $display("TEST FAIL merged_wb: bench time-out in %s", case_name);
    $finish;
  end

endmodule
