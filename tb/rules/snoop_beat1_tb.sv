// Beat 1 of a two-beat input is taken in the cycle after beat 0 while read returns stream past snoop data.
`timescale 1ns/1ps
module snoop_beat1_tb;

  localparam int REQUESTS      = 2400;
  localparam int EARLY_LINES   = 72;    // writebacks whose data comes first, to fill the write-data buffer
  localparam int MEMORY_CYCLES = 24;    // read command to beat 0
  localparam int GAP_PCT       = 8;     // idle cycle ahead of a read return
  localparam int ANSWER_MIN    = 1;
  localparam int ANSWER_MAX    = 6;
  localparam int STALL_LIMIT   = 4000;
  localparam int MAX_CYCLES    = 60000;
  localparam int SHOWN_FAULTS  = 8;

  localparam logic [3:0] OP_RD_SHARED = 4'h0;
  localparam logic [3:0] OP_RD_OWN    = 4'h1;
  localparam logic [3:0] OP_WB_M_TO_I = 4'h2;
  localparam logic [3:0] OP_CFG_RD    = 4'h8;

  localparam logic [2:0] RSP_CMP_WB     = 3'd0;
  localparam logic [2:0] RSP_CFG_RD_ACK = 3'd2;

  localparam logic [2:0] SNOOP_I     = 3'd0;
  localparam logic [2:0] SNOOP_S     = 3'd1;
  localparam logic [2:0] SNOOP_FWD_O = 3'd2;
  localparam logic [2:0] SNOOP_FWD_I = 3'd3;

  localparam logic [7:0] REG_ID     = 8'h00;
  localparam logic [7:0] REG_ERRORS = 8'h14;
  localparam logic [7:0] CFG_AGENT  = 8'hFF;

  // request kinds
  localparam int KIND_READ_I  = 0;   // RdShared of I
  localparam int KIND_READ_S  = 1;   // RdShared of S
  localparam int KIND_FWD_O   = 2;   // RdShared of M or O, the owner answers RspFwdO
  localparam int KIND_FWD_I   = 3;   // RdShared of M or O, the owner answers RspFwdI
  localparam int KIND_SHARE   = 4;   // RdShared of M or O, the owner answers RspS
  localparam int KIND_INV     = 5;   // RdOwn of S, every other sharer answers RspI
  localparam int KIND_OWN_FWD = 6;   // RdOwn of M, the owner answers RspFwdI
  localparam int KIND_WB      = 7;   // WbMtoI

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
  real period_ns = 1.25;
  int  entries = 48;
  int  seed = 1;
  bit  promise_check = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) uclk = ~uclk;
  end

  initial forever #0.5 rclk = ~rclk;

  // DIRECTORY CODES
  function automatic logic [1:0] rotated(logic [1:0] owner, int k);
    return 2'((int'(owner) + 1 + k) % 4);
  endfunction

  function automatic logic [5:0] dir_shared(logic [3:0] holders);
    return (holders == 4'd0) ? 6'd0 : {2'b01, holders};
  endfunction

  function automatic logic [5:0] dir_modified(logic [1:0] owner);
    return {4'b0010, owner};
  endfunction

  function automatic logic [5:0] dir_owned(logic [1:0] owner, logic [3:0] holders);
    logic [2:0] vector;
    for (int k = 0; k < 3; k++) vector[k] = holders[rotated(owner, k)];
    return {1'b1, owner, vector};
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] addr, int version);
    logic [511:0] data;
    logic [31:0]  x;
    x = addr[31:0] ^ (32'(version) * 32'h9E37_79B1) ^ 32'h5AC3_9600;
    for (int k = 0; k < 16; k++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      data[32*k +: 32] = x + 32'(k);
    end
    return data;
  endfunction

  // FAULTS
  longint cycle = 0;
  int     faults = 0;
  string  first_fault = "";

  function automatic void fault(string message);
    if (faults == 0) first_fault = message;
    faults++;
    if (faults <= SHOWN_FAULTS) $display("snoop_beat1_tb: %s (uclk edge %0d)", message, cycle);
  endfunction

  // REQUESTS
  logic [3:0]   req_op [REQUESTS];
  logic [1:0]   req_socket [REQUESTS];
  logic [39:0]  req_addr [REQUESTS];
  int           req_kind [REQUESTS];
  logic [3:0]   req_targets [REQUESTS];
  logic [1:0]   req_owner [REQUESTS];
  logic [1:0]   req_owner_state [REQUESTS];
  logic [3:0]   req_snooped [REQUESTS];
  logic [511:0] req_wb_data [REQUESTS];
  logic [511:0] snoop_data [REQUESTS];
  logic [511:0] expect_data [REQUESTS];
  logic [1:0]   expect_state [REQUESTS];
  logic [5:0]   expect_dir [REQUESTS];
  logic [511:0] expect_memory [REQUESTS];
  bit           req_done [REQUESTS];
  int           rdat_beats [REQUESTS];
  int           index_of [logic [39:0]];

  logic [511:0] memory_data [logic [39:0]];
  logic [5:0]   memory_dir [logic [39:0]];

  function automatic int pick_kind();
    int roll = $urandom_range(99, 0);
    if (roll < 15) return KIND_READ_I;
    if (roll < 40) return KIND_READ_S;
    if (roll < 62) return KIND_FWD_O;
    if (roll < 76) return KIND_FWD_I;
    if (roll < 80) return KIND_SHARE;
    if (roll < 87) return KIND_INV;
    if (roll < 93) return KIND_OWN_FWD;
    return KIND_WB;
  endfunction

  function automatic void make_request(int i);
    logic [1:0]   requester;
    logic [1:0]   owner;
    logic [3:0]   holders;
    logic [5:0]   start_dir;
    logic [39:0]  addr;
    logic [511:0] data;
    bit           dirty;
    int           kind;

    kind      = (i < EARLY_LINES) ? KIND_WB : pick_kind();
    requester = 2'($urandom_range(3, 0));
    owner     = rotated(requester, $urandom_range(2, 0));
    holders   = 4'($urandom_range(15, 0));
    addr      = 40'h10_0000_0000 + 40'(i);
    data      = line_data(addr, 0);
    dirty     = 1'b0;

    req_kind[i]        = kind;
    req_socket[i]      = requester;
    req_addr[i]        = addr;
    req_op[i]          = OP_RD_SHARED;
    req_targets[i]     = 4'd0;
    req_owner[i]       = owner;
    req_owner_state[i] = 2'd0;
    req_snooped[i]     = 4'd0;
    req_wb_data[i]     = '0;
    snoop_data[i]      = line_data(addr, 1);
    expect_data[i]     = data;
    expect_state[i]    = 2'd1;
    req_done[i]        = 1'b0;
    rdat_beats[i]      = 0;

    case (kind)
      KIND_READ_I: begin
        start_dir     = 6'd0;
        expect_dir[i] = dir_shared(4'd1 << requester);
      end
      KIND_READ_S: begin
        if (holders == 4'd0) holders = 4'd1 << owner;
        start_dir     = dir_shared(holders);
        expect_dir[i] = dir_shared(holders | (4'd1 << requester));
      end
      KIND_FWD_O, KIND_FWD_I, KIND_SHARE: begin
        holders[owner] = 1'b1;
        if ($urandom_range(1, 0) == 1) begin
          start_dir          = dir_modified(owner);
          holders            = 4'd1 << owner;
          req_owner_state[i] = 2'd2;
        end else begin
          start_dir          = dir_owned(owner, holders);
          req_owner_state[i] = 2'd3;
        end
        req_targets[i] = 4'd1 << owner;
        holders[requester] = 1'b1;
        if (kind == KIND_FWD_O) begin
          expect_data[i] = snoop_data[i];
          expect_dir[i]  = dir_owned(owner, holders);
        end else if (kind == KIND_FWD_I) begin
          expect_data[i] = snoop_data[i];
          holders[owner] = 1'b0;
          expect_dir[i]  = dir_shared(holders);
          dirty          = 1'b1;
        end else begin
          expect_dir[i] = dir_shared(holders);
        end
      end
      KIND_INV: begin
        holders[owner]  = 1'b1;
        start_dir       = dir_shared(holders);
        req_op[i]       = OP_RD_OWN;
        req_targets[i]  = holders & ~(4'd1 << requester);
        expect_state[i] = 2'd2;
        expect_dir[i]   = dir_modified(requester);
      end
      KIND_OWN_FWD: begin
        start_dir          = dir_modified(owner);
        req_op[i]          = OP_RD_OWN;
        req_targets[i]     = 4'd1 << owner;
        req_owner_state[i] = 2'd2;
        expect_data[i]     = snoop_data[i];
        expect_state[i]    = 2'd2;
        expect_dir[i]      = dir_modified(requester);
        dirty              = 1'b1;
      end
      default: begin
        start_dir      = dir_modified(requester);
        req_op[i]      = OP_WB_M_TO_I;
        req_wb_data[i] = line_data(addr, 2);
        expect_data[i] = req_wb_data[i];
        expect_dir[i]  = 6'd0;
        dirty          = 1'b1;
      end
    endcase

    // a line goes to memory when its directory changes or its data is dirty
    expect_memory[i] = (dirty || expect_dir[i] != start_dir) ? expect_data[i] : data;
    memory_data[addr] = data;
    memory_dir[addr]  = start_dir;
    index_of[addr]    = i;
  endfunction

  function automatic logic [2:0] answer_of(int i, int socket);
    if (req_owner_state[i] == 2'd0 || socket != int'(req_owner[i])) return SNOOP_I;
    case (req_kind[i])
      KIND_FWD_O: return SNOOP_FWD_O;
      KIND_SHARE: return SNOOP_S;
      default:    return SNOOP_FWD_I;
    endcase
  endfunction

  function automatic bit is_two_beat(logic [2:0] op);
    return op == SNOOP_FWD_O || op == SNOOP_FWD_I;
  endfunction

  // STATE OF THE PORT MODELS
  typedef struct {
    logic [6:0]   tag;
    logic [5:0]   dir;
    logic [511:0] data;
    longint       due;
  } memory_read_t;

  typedef struct {
    int         index;
    int         socket;
    logic [2:0] op;
    logic [6:0] tag;
    longint     due;
  } answer_t;

  memory_read_t reads [$];
  memory_read_t memory_current;
  logic [39:0]  write_addr [$];
  logic [5:0]   write_dir [$];
  logic [255:0] write_beats [$];
  bit           memory_busy = 1'b0;
  bit           memory_beat1 = 1'b0;

  answer_t      answers [$];
  answer_t      link_current;
  bit           link_busy = 1'b0;
  bit           link_beat1 = 1'b0;

  int           wb_queue [$];
  bit           wdat_beat1 = 1'b0;
  bit           early_data = 1'b1;     // requests wait while the early data fills the buffer
  bit           wdat_full = 1'b0;

  int           sent = 0;
  int           done_count = 0;
  bit           started = 1'b0;
  bit           config_phase = 1'b0;
  logic [7:0]   config_index = REG_ID;
  bit           config_sent = 1'b0;
  bit           config_waiting = 1'b0;
  logic [31:0]  config_value;
  longint       last_progress = 0;
  longint       last_done = 0;

  // counts for the summary
  int data_responses = 0;
  int single_responses = 0;
  int behind_memory = 0;
  int memory_lines = 0;
  int wdat_lines = 0;
  int breaks_snp_rsp = 0;
  int breaks_mc_rdat = 0;
  int breaks_fab_wdat = 0;
  bit memory_taken_last = 1'b0;

  // DRIVERS
  always @(negedge uclk) begin
    if (started) begin
      // fabric requests, each presented while its class is ready
      fab_req_valid = 1'b0;
      if (!config_phase && !early_data && sent < REQUESTS) begin
        if ((req_op[sent] == OP_WB_M_TO_I) ? fab_req_ready_wb : fab_req_ready_rd) begin
          fab_req_valid  = 1'b1;
          fab_req_op     = req_op[sent];
          fab_req_socket = req_socket[sent];
          fab_req_agent  = 8'(sent >> 12);
          fab_req_txn    = 12'(sent);
          fab_req_addr   = req_addr[sent];
        end
      end else if (config_phase && !config_sent && fab_req_ready_rd) begin
        fab_req_valid  = 1'b1;
        fab_req_op     = OP_CFG_RD;
        fab_req_socket = 2'd0;
        fab_req_agent  = CFG_AGENT;
        fab_req_txn    = 12'(config_index);
        fab_req_addr   = 40'(config_index);
      end

      // writeback data in request order, beat 1 sent once on the promise
      fab_wdat_valid = 1'b0;
      if (wdat_beat1) begin
        fab_wdat_valid = 1'b1;
        fab_wdat_data  = req_wb_data[wb_queue[0]][511:256];
      end else if (wb_queue.size() > 0) begin
        fab_wdat_valid = 1'b1;
        fab_wdat_data  = req_wb_data[wb_queue[0]][255:0];
      end

      // read returns, back to back apart from random gaps
      mc_rdat_valid = 1'b0;
      if (!memory_busy && reads.size() > 0 && reads[0].due <= cycle && $urandom_range(99, 0) >= GAP_PCT) begin
        memory_current = reads.pop_front();
        memory_busy = 1'b1;
      end
      if (memory_busy) begin
        mc_rdat_valid = 1'b1;
        mc_rdat_tag   = memory_current.tag;
        mc_rdat_beat  = memory_beat1;
        mc_rdat_dir   = memory_current.dir;
        mc_rdat_data  = memory_beat1 ? memory_current.data[511:256] : memory_current.data[255:0];
      end

      // snoop answers in the order they fall due
      snp_rsp_valid = 1'b0;
      if (!link_busy) begin
        for (int k = 0; k < answers.size(); k++) begin
          if (answers[k].due <= cycle) begin
            link_current = answers[k];
            answers.delete(k);
            link_busy = 1'b1;
            break;
          end
        end
      end
      if (link_busy) begin
        snp_rsp_valid  = 1'b1;
        snp_rsp_op     = link_current.op;
        snp_rsp_socket = 2'(link_current.socket);
        snp_rsp_tag    = link_current.tag;
        snp_rsp_beat   = link_beat1;
        snp_rsp_data   = link_beat1 ? snoop_data[link_current.index][511:256] : snoop_data[link_current.index][255:0];
      end
    end
  end

  // MONITORS
  // Port values are read at the rising edge, before the block's registers move.
  function automatic void answer_sent(answer_t answer);
    req_snooped[answer.index][answer.socket] = 1'b1;
  endfunction

  function automatic void complete(int i);
    req_done[i] = 1'b1;
    done_count++;
    last_progress = cycle;
    last_done = cycle;
  endfunction

  always @(posedge uclk) begin
    bit   memory_taken;
    int   i;
    cycle++;

    if (started) begin
      // REQUESTS TAKEN
      if (fab_req_valid) begin
        if (config_phase) config_sent = 1'b1;
        else begin
          if (req_op[sent] == OP_WB_M_TO_I && sent >= EARLY_LINES) wb_queue.push_back(sent);
          sent++;
        end
      end

      // WRITEBACK DATA
      if (wdat_beat1) begin
        if (fab_wdat_ready !== 1'b1) begin
          breaks_fab_wdat++;
          if (promise_check) fault($sformatf("fab_wdat_ready is 0 in the cycle after beat 0 of request %0d", wb_queue[0]));
        end
        wdat_beat1 = 1'b0;
        void'(wb_queue.pop_front());
        wdat_lines++;
      end else if (fab_wdat_valid && fab_wdat_ready) begin
        wdat_beat1 = 1'b1;
      end
      if (fab_wdat_ready !== 1'b1) wdat_full = 1'b1;
      if (early_data && (wdat_full || wb_queue.size() == 0)) begin
        early_data = 1'b0;
        last_progress = cycle;
      end

      // READ RETURNS
      memory_taken = mc_rdat_valid && mc_rdat_ready;
      if (memory_beat1) begin
        if (mc_rdat_ready !== 1'b1) begin
          breaks_mc_rdat++;
          if (promise_check) fault($sformatf("mc_rdat_ready is 0 in the cycle after beat 0 of entry %0d", memory_current.tag));
        end
        memory_beat1 = 1'b0;
        memory_busy = 1'b0;
        memory_lines++;
      end else if (memory_taken) begin
        memory_beat1 = 1'b1;
      end

      // SNOOP RESPONSES
      if (link_beat1) begin
        if (snp_rsp_ready !== 1'b1) begin
          breaks_snp_rsp++;
          if (promise_check) fault($sformatf("snp_rsp_ready is 0 in the cycle after beat 0 of an %s for entry %0d",
                                             link_current.op == SNOOP_FWD_O ? "RspFwdO" : "RspFwdI", link_current.tag));
        end
        link_beat1 = 1'b0;
        link_busy = 1'b0;
        answer_sent(link_current);
      end else if (snp_rsp_valid && snp_rsp_ready) begin
        if (is_two_beat(link_current.op)) begin
          link_beat1 = 1'b1;
          data_responses++;
          if (memory_taken_last) behind_memory++;
        end else begin
          link_busy = 1'b0;
          single_responses++;
          answer_sent(link_current);
        end
      end
      memory_taken_last = memory_taken;

      // SNOOPS
      if (snp_req_valid && snp_req_ready) begin
        if (!index_of.exists(snp_req_addr)) fault($sformatf("snoop of line %h that no request reads", snp_req_addr));
        else begin
          answer_t answer;
          i = index_of[snp_req_addr];
          if (!req_targets[i][snp_req_socket] || req_snooped[i][snp_req_socket])
            fault($sformatf("snoop of request %0d to socket %0d, targets %b", i, snp_req_socket, req_targets[i]));
          if (snp_req_op !== ((req_op[i] == OP_RD_OWN) ? 2'd1 : 2'd0))
            fault($sformatf("snoop of request %0d has opcode %0d", i, snp_req_op));
          if (snp_req_state !== ((int'(snp_req_socket) == int'(req_owner[i]) && req_owner_state[i] != 2'd0) ? req_owner_state[i] : 2'd1))
            fault($sformatf("snoop of request %0d to socket %0d has state %0d", i, snp_req_socket, snp_req_state));
          answer.index  = i;
          answer.socket = snp_req_socket;
          answer.op     = answer_of(i, snp_req_socket);
          answer.tag    = snp_req_tag;
          answer.due    = cycle + $urandom_range(ANSWER_MAX, ANSWER_MIN);
          answers.push_back(answer);
        end
      end

      // MEMORY COMMANDS AND WRITE DATA
      if (mc_cmd_valid && mc_cmd_ready) begin
        if (!memory_dir.exists(mc_cmd_addr)) fault($sformatf("memory command to line %h that no request uses", mc_cmd_addr));
        else if (mc_cmd_write) begin
          write_addr.push_back(mc_cmd_addr);
          write_dir.push_back(mc_cmd_dir);
        end else begin
          memory_read_t pending;
          pending.tag  = mc_cmd_tag;
          pending.dir  = memory_dir[mc_cmd_addr];
          pending.data = memory_data[mc_cmd_addr];
          pending.due  = cycle + MEMORY_CYCLES;
          reads.push_back(pending);
        end
      end
      if (mc_wdat_valid && mc_wdat_ready) write_beats.push_back(mc_wdat_data);
      while (write_addr.size() > 0 && write_beats.size() >= 2) begin
        memory_data[write_addr[0]] = {write_beats[1], write_beats[0]};
        memory_dir[write_addr[0]]  = write_dir[0];
        void'(write_addr.pop_front());
        void'(write_dir.pop_front());
        void'(write_beats.pop_front());
        void'(write_beats.pop_front());
      end

      // LINES TO THE REQUESTERS
      if (fab_rdat_valid && fab_rdat_ready) begin
        i = (int'(fab_rdat_agent) << 12) | int'(fab_rdat_txn);
        if (i >= sent || req_op[i] == OP_WB_M_TO_I || req_done[i]) fault($sformatf("line for request %0d, which waits for none", i));
        else begin
          if (fab_rdat_socket !== req_socket[i]) fault($sformatf("line for request %0d goes to socket %0d", i, fab_rdat_socket));
          if (fab_rdat_state !== expect_state[i]) fault($sformatf("line for request %0d granted in state %0d", i, fab_rdat_state));
          if (fab_rdat_beat !== 1'(rdat_beats[i])) fault($sformatf("beat %0d of request %0d out of order", fab_rdat_beat, i));
          else if (fab_rdat_data !== expect_data[i][256*rdat_beats[i] +: 256])
            fault($sformatf("beat %0d of the line for request %0d carries other data", fab_rdat_beat, i));
          rdat_beats[i]++;
          if (rdat_beats[i] == 2) complete(i);
        end
      end

      // COMPLETIONS
      if (fab_rsp_valid && fab_rsp_ready) begin
        i = (int'(fab_rsp_agent) << 12) | int'(fab_rsp_txn);
        if (fab_rsp_agent == CFG_AGENT) begin
          if (!config_waiting || fab_rsp_op !== RSP_CFG_RD_ACK) fault($sformatf("config response %0d out of turn", fab_rsp_op));
          config_value = fab_rsp_cfg_data;
          config_waiting = 1'b0;
        end else if (i >= sent || req_op[i] != OP_WB_M_TO_I || req_done[i] || fab_rsp_op !== RSP_CMP_WB) begin
          fault($sformatf("completion %0d for request %0d", fab_rsp_op, i));
        end else begin
          complete(i);
        end
      end
      if (config_sent) begin
        config_sent = 1'b0;
        config_waiting = 1'b1;
        config_phase = 1'b0;
      end
    end
  end

  // RESULTS
  function automatic void summary();
    $display("snoop_beat1_tb: %0d requests sent, %0d done by uclk edge %0d, %0d memory lines, %0d writeback lines",
             sent, done_count, last_done, memory_lines, wdat_lines);
    $display("snoop_beat1_tb: %0d data responses (%0d taken right after a memory beat), %0d single-beat responses",
             data_responses, behind_memory, single_responses);
    $display("snoop_beat1_tb: write-data buffer %s", wdat_full ? "filled up" : "never full");
    $display("snoop_beat1_tb: beat 1 refused on snp_rsp %0d, mc_rdat %0d, fab_wdat %0d times%s",
             breaks_snp_rsp, breaks_mc_rdat, breaks_fab_wdat, promise_check ? "" : " (not checked)");
  endfunction

  function automatic void finish_test();
    summary();
    if (faults > 0) $display("TEST FAIL snoop_beat1_tb: %s (%0d faults)", first_fault, faults);
    else $display("TEST PASS snoop_beat1_tb");
    $finish;
  endfunction

  task automatic read_register(logic [7:0] index);
    config_index = index;
    config_phase = 1'b1;
    while (config_phase || config_waiting) begin
      @(posedge uclk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fault($sformatf("time-out: no response to the read of register %0h", index));
        finish_test();
      end
    end
    last_progress = cycle;
  endtask

  // Ends the run if nothing completes for too long.
  always @(posedge uclk) begin
    if (started && (cycle - last_progress > STALL_LIMIT || cycle > MAX_CYCLES)) begin
      fault($sformatf("time-out: %0d of %0d requests done", done_count, REQUESTS));
      finish_test();
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("entries=%d", entries));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("no_promise_check")) promise_check = 1'b0;
    void'($urandom(seed));
    for (int i = 0; i < REQUESTS; i++) make_request(i);
    for (int i = 0; i < EARLY_LINES; i++) wb_queue.push_back(i);

    repeat (8) @(posedge uclk);
    #0.2;
    urst_n = 1'b1;
    rrst_n = 1'b1;
    wait (fab_req_ready_rd === 1'b1);
    @(posedge uclk);
    last_progress = cycle;
    started = 1'b1;

    wait (done_count == REQUESTS);
    wait (reads.size() == 0 && write_addr.size() == 0 && !memory_busy && answers.size() == 0 && !link_busy);
    repeat (20) @(posedge uclk);

    read_register(REG_ID);
    if (config_value[7:0] !== 8'(entries)) fault($sformatf("ID reads %h, not %0d entries", config_value, entries));
    read_register(REG_ERRORS);
    if (config_value !== 32'd0) fault($sformatf("ERRORS reads %0d", config_value));

    for (int i = 0; i < REQUESTS; i++) begin
      if (req_snooped[i] != req_targets[i])
        fault($sformatf("request %0d answered by sockets %b, not %b", i, req_snooped[i], req_targets[i]));
      if (memory_dir[req_addr[i]] !== expect_dir[i])
        fault($sformatf("line of request %0d holds directory %h, not %h", i, memory_dir[req_addr[i]], expect_dir[i]));
      else if (memory_data[req_addr[i]] !== expect_memory[i])
        fault($sformatf("line of request %0d holds other data in memory", i));
    end
    finish_test();
  end

endmodule
