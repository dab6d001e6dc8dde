// Pending-request table with the line-address CAM and same-line chains.
module tracker #(
  parameter int N_ENTRIES   = 64,
  parameter int RR_SLOTS    = 64,
  parameter int ADDR_COPIES = (N_ENTRIES + 15) / 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           req_valid,
  input  logic [1:0]                     req_op,
  input  logic [1:0]                     req_socket,
  input  logic [7:0]                     req_agent,
  input  logic [11:0]                    req_txn,
  input  logic [ADDR_COPIES-1:0][39:0]   req_addr,

  output logic                           retire_valid,
  output logic                           retire_read,

  output logic                           wb_order_valid,
  output logic [6:0]                     wb_order_entry,
  input  logic                           bind_valid,
  input  logic [6:0]                     bind_entry,
  input  logic [5:0]                     bind_slot,

  input  logic [2:0]                     rr_freed,

  output logic                           c3_valid,
  output logic                           c3_write,
  output logic [6:0]                     c3_entry,
  output logic [39:0]                    c3_addr,
  output logic [5:0]                     c3_dir,
  output logic                           c3_data_wd,
  output logic [5:0]                     c3_slot,
  output logic                           c3_to_fab,
  input  logic                           c3_taken,
  input  logic                           write_pick_ok,

  output logic                           resolve_valid,
  output logic [6:0]                     resolve_entry,
  input  logic                           resolve_taken,

  input  logic                           r3_valid,
  input  logic [6:0]                     r3_entry,
  input  logic                           r3_initial,
  input  logic                           r3_final,
  input  logic                           r3_snooping,
  input  logic                           r3_write,
  input  logic                           r3_write_loaded,
  input  logic [5:0]                     r3_dir,
  input  logic [5:0]                     r3_rr_slot,
  input  logic [5:0]                     r3_wd_slot,
  input  logic                           r3_to_fab,
  input  logic                           r3_data_wd,
  input  logic                           r3_rsp_now,
  input  logic                           r3_owe_rsp,
  input  logic                           r3_err,

  input  logic [N_ENTRIES-1:0]           snoops_pending,
  input  logic [N_ENTRIES-1:0][1:0]      snoop_owner,
  input  logic                           merge_valid,
  input  logic [6:0]                     merge_entry,
  input  logic [1:0]                     merge_socket,

  input  logic                           data_done_valid,
  input  logic [6:0]                     data_done_entry,
  input  logic                           rdat_done_valid,
  input  logic [6:0]                     rdat_done_entry,
  input  logic                           rsp_taken_valid,
  input  logic [6:0]                     rsp_taken_entry,
  input  logic                           rsp_sent_valid,
  input  logic [6:0]                     rsp_sent_entry,
  input  logic                           fab_taken_valid,
  input  logic [6:0]                     fab_taken_entry,

  output logic [N_ENTRIES-1:0][39:0]     entry_addr,
  output logic [N_ENTRIES-1:0][1:0]      entry_op,
  output logic [N_ENTRIES-1:0][1:0]      entry_socket,
  output logic [N_ENTRIES-1:0][7:0]      entry_agent,
  output logic [N_ENTRIES-1:0][11:0]     entry_txn,
  output logic [N_ENTRIES-1:0][5:0]      entry_dir,
  output logic [N_ENTRIES-1:0][5:0]      entry_slot,
  output logic [N_ENTRIES-1:0][6:0]      entry_link,
  output logic [N_ENTRIES-1:0]           entry_wait_wb,
  output logic [N_ENTRIES-1:0]           entry_wd_bound,
  output logic [N_ENTRIES-1:0]           fab_pending,
  output logic [N_ENTRIES-1:0]           rsp_ready,
  output logic [N_ENTRIES-1:0]           rsp_err
);

  localparam int N  = N_ENTRIES;
  localparam int IW = $clog2(N_ENTRIES);

  localparam logic [1:0] OP_WB_M_TO_I = 2'd2;
  localparam logic [1:0] OP_WB_O_TO_I = 2'd3;

  // PICK FUNCTIONS
  function automatic logic [N-1:0] lowest(input logic [N-1:0] request);
    logic [N-1:0] below;
    below = request << 1;
    for (int step = 1; step < N; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  function automatic logic [N-1:0] above(input logic [N-1:0] onehot);
    logic [N-1:0] mask;
    mask = onehot << 1;
    for (int step = 1; step < N; step = step * 2) begin
      mask = mask | (mask << step);
    end
    return mask;
  endfunction

  function automatic logic [N-1:0] round_robin(input logic [N-1:0] request, input logic [N-1:0] after_last);
    logic [N-1:0] upper;
    upper = request & after_last;
    return (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic [6:0] encode(input logic [N-1:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [6:0] index);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = index == 7'(i);
    end
    return onehot;
  endfunction

  // ENTRY STATE
  logic [N-1:0]        valid;
  logic [N-1:0]        head;
  logic [N-1:0]        tail;
  logic [N-1:0][6:0]   prev;
  logic [N-1:0]        read_issued;
  logic [N-1:0]        write_pending;
  logic [N-1:0]        snooping;
  logic [N-1:0]        resolving;
  logic [N-1:0]        final_done;
  logic [N-1:0]        owe_rdat;
  logic [N-1:0]        owe_wdat;
  logic [N-1:0]        owe_rsp;
  logic [N-1:0]        merged;
  logic [N-1:0]        partner_bound;
  logic [N-1:0]        entry_data_wd;
  logic [N-1:0]        entry_fab_on_write;
  logic [N-1:0]        entry_partner_valid;

  // RETIRE STAGE
  logic                retire_q;
  logic [N-1:0]        retire_onehot;
  logic [6:0]          retire_index;
  logic                retire_was_head;
  logic                retire_was_tail;
  logic [6:0]          retire_prev;
  logic [N-1:0]        retire_prev_onehot;
  logic [N-1:0]        retiring;
  logic                retire_head;
  logic                retire_inner;      // a merged writeback leaves from inside its chain
  logic [N-1:0]        inner_new_tail;

  assign retiring       = retire_q ? retire_onehot : '0;
  assign retire_head    = retire_q && retire_was_head;
  assign retire_inner   = retire_q && !retire_was_head;
  assign inner_new_tail = (retire_inner && retire_was_tail) ? retire_prev_onehot : '0;

  // C1: CAM MATCH AND ALLOCATE
  logic                c1_valid;
  logic [6:0]          c1_index;
  logic [N-1:0]        c1_onehot;
  logic                c1_hit;
  logic [6:0]          c1_prev;
  logic [1:0]          c1_op;
  logic [1:0]          c1_socket;
  logic [7:0]          c1_agent;
  logic [11:0]         c1_txn;
  logic [39:0]         c1_addr;
  logic [39:0]         c1_addr_compare;   // copy that only feeds the back-to-back compare
  logic [6:0]          c1_head_ptr;

  logic [N-1:0]        free_onehot;
  logic [6:0]          free_index;

  logic [N-1:0]        addr_equal;
  logic [N-1:0]        head_match;
  logic [N-1:0]        tail_match;
  logic [6:0]          cam_head_ptr;
  logic [6:0]          write_head_ptr;
  logic [6:0]          new_head_index;
  logic                prev_match;
  logic                cam_hit;
  logic [6:0]          cam_prev;

  // The request allocated last cycle is not in the CAM yet, so it is compared here.
  // A merged writeback that retires as a tail hands the tail to the entry ahead
  // of it a cycle before that entry's tail bit is written.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      addr_equal[i] = entry_addr[i] == req_addr[i / 16];
    end
    tail_match = addr_equal & valid & (tail | inner_new_tail) & ~retiring;
    head_match = addr_equal & valid & head & ~retiring;
    prev_match = c1_valid && (c1_addr_compare == req_addr[0]);
    cam_hit    = prev_match || (tail_match != '0);
    cam_prev   = prev_match ? c1_index : encode(tail_match);

    // chain head, for the merge search of writebacks
    if (head_match != '0) begin
      cam_head_ptr = encode(head_match);
    end else if (prev_match) begin
      cam_head_ptr = write_head_ptr;
    end else if (tail_match != '0) begin
      cam_head_ptr = new_head_index;
    end else begin
      cam_head_ptr = free_index;
    end
  end

  // Free entry picked a cycle ahead, masking the entries in allocation
  always_ff @(posedge clk) begin
    logic [N-1:0] free_candidates;
    free_candidates = ~valid & ~(c1_valid ? c1_onehot : '0) & ~(req_valid ? free_onehot : '0);
    free_onehot <= lowest(free_candidates);
    free_index  <= encode(lowest(free_candidates));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_index  <= free_index;
    c1_onehot <= free_onehot;
    c1_hit    <= cam_hit;
    c1_prev   <= cam_prev;
    c1_op     <= req_op;
    c1_socket <= req_socket;
    c1_agent  <= req_agent;
    c1_txn    <= req_txn;
    c1_addr   <= req_addr[0];
    c1_addr_compare <= req_addr[ADDR_COPIES - 1];
    c1_head_ptr     <= cam_head_ptr;
  end

  // C2: ENTRY WRITE
  logic [N-1:0]        behind_retiring;
  logic [N-1:0]        follower;
  logic [N-1:0]        close_up;
  logic                c1_behind_retiring;
  logic                c1_follows;
  logic                c1_new_head;
  logic [6:0]          c1_link_prev;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      behind_retiring[i] = retire_q && valid[i] && !head[i] && (prev[i] == retire_index);
    end
    follower           = retire_head ? behind_retiring : '0;
    close_up           = retire_inner ? behind_retiring : '0;
    c1_behind_retiring = retire_q && c1_valid && c1_hit && (c1_prev == retire_index);
    c1_follows         = retire_head && c1_behind_retiring;
    c1_link_prev       = (retire_inner && c1_behind_retiring) ? retire_prev : c1_prev;
    new_head_index     = c1_follows ? c1_index : encode(follower);
    c1_new_head        = !c1_hit || c1_follows;
    write_head_ptr     = (retire_head && (c1_head_ptr == retire_index)) ? new_head_index : c1_head_ptr;
  end

  assign wb_order_valid = c1_valid && c1_op[1];
  assign wb_order_entry = c1_index;

  // Address and requester registers, written once per allocation
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] addr_q;
    logic [1:0]  op_q;
    logic [1:0]  socket_q;
    logic [7:0]  agent_q;
    logic [11:0] txn_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (c1_valid && c1_onehot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q   <= c1_addr;
      op_q     <= c1_op;
      socket_q <= c1_socket;
      agent_q  <= c1_agent;
      txn_q    <= c1_txn;
    end

    assign entry_addr[i]   = addr_q;
    assign entry_op[i]     = op_q;
    assign entry_socket[i] = socket_q;
    assign entry_agent[i]  = agent_q;
    assign entry_txn[i]    = txn_q;
  end

  // A3: WRITEBACK MEETS A WAITING HEAD
  logic                a3_valid;
  logic [6:0]          a3_index;
  logic [6:0]          a3_head_ptr;
  logic [1:0]          a3_socket;
  logic [N-1:0]        a3_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= c1_valid && c1_op[1];
    end
  end

  always_ff @(posedge clk) begin
    a3_index    <= c1_index;
    a3_head_ptr <= write_head_ptr;
    a3_socket   <= c1_socket;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      a3_match[i] = a3_valid && valid[i] && entry_wait_wb[i] && !entry_partner_valid[i]
                    && (snoop_owner[i] == a3_socket) && (a3_head_ptr == 7'(i));
    end
  end

  // MERGE SEARCH
  // The owner answered RspIWb: look for its writeback among the head's followers.
  logic [N-1:0]        search_match;
  logic [N-1:0]        search_onehot;
  logic                search_found;
  logic [6:0]          search_index;
  logic                search_bound;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      search_match[i] = merge_valid && valid[i] && entry_op[i][1] && !merged[i]
                        && (entry_link[i] == merge_entry) && (entry_socket[i] == merge_socket);
    end
    search_onehot = lowest(search_match);
    search_found  = search_match != '0;
    search_index  = encode(search_onehot);
    search_bound  = (search_onehot & entry_wd_bound) != '0;
  end

  // C2: ISSUE ARBITRATION
  logic [N-1:0]        c3_onehot;
  logic [N-1:0]        c3_mask;
  logic [N-1:0]        read_after;
  logic [N-1:0]        read_last;
  logic [N-1:0]        need_read;
  logic [N-1:0]        read_candidates;
  logic [N-1:0]        write_candidates;
  logic [N-1:0]        read_pick;
  logic [N-1:0]        write_pick;
  logic                c3_load;
  logic                pick_write;
  logic                pick_read;
  logic [7:0]          rr_credit;
  logic [7:0]          rr_credit_plus;

  // The late pick only selects between two finished sums.
  assign rr_credit_plus = rr_credit + 8'(rr_freed);

  assign c3_mask = c3_valid ? c3_onehot : '0;
  assign c3_load = !c3_valid || c3_taken;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      need_read[i] = valid[i] && head[i] && !read_issued[i] && !merged[i]
                     && (!entry_op[i][1] || (entry_op[i] == OP_WB_O_TO_I));
    end
    // a plain miss joins the pick while its entry is written
    read_candidates = (need_read | ((c1_valid && !c1_hit && (c1_op != OP_WB_M_TO_I)) ? c1_onehot : '0)) & ~c3_mask;
    write_candidates = write_pending & ~c3_mask;
    write_pick = lowest(write_candidates);
    read_pick  = round_robin(read_candidates, read_after);
    pick_write = c3_load && (write_candidates != '0) && write_pick_ok;
    pick_read  = c3_load && !pick_write && (read_candidates != '0) && (rr_credit != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid   <= 1'b0;
      read_last  <= '0;
      read_after <= '0;
      rr_credit  <= 8'(RR_SLOTS);
    end else begin
      if (c3_load) begin
        c3_valid <= pick_write || pick_read;
      end
      // the round-robin mask follows the last pick a cycle late
      if (pick_read) begin
        read_last <= read_pick;
      end
      read_after <= above(read_last);
      rr_credit  <= pick_read ? (rr_credit_plus - 8'd1) : rr_credit_plus;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_load) begin
      c3_write  <= pick_write;
      c3_onehot <= pick_write ? write_pick : read_pick;
      c3_entry  <= encode(pick_write ? write_pick : read_pick);
    end
  end

  // C3: ADDRESS, DIRECTORY AND DATA SOURCE OF THE PICK
  always_comb begin
    c3_addr    = '0;
    c3_dir     = '0;
    c3_data_wd = 1'b0;
    c3_slot    = '0;
    c3_to_fab  = 1'b0;
    for (int i = 0; i < N; i++) begin
      c3_addr    = c3_addr | (entry_addr[i] & {40{c3_onehot[i]}});
      c3_dir     = c3_dir | (entry_dir[i] & {6{c3_onehot[i] && c3_write}});
      c3_data_wd = c3_data_wd | (entry_data_wd[i] && c3_onehot[i]);
      c3_slot    = c3_slot | (entry_slot[i] & {6{c3_onehot[i]}});
      c3_to_fab  = c3_to_fab | (entry_fab_on_write[i] && c3_onehot[i]);
    end
  end

  // RESOLVE PICK
  logic [N-1:0]        resolve_onehot;
  logic [N-1:0]        resolve_candidates;
  logic [N-1:0]        resolve_after;
  logic [N-1:0]        resolve_last;
  logic [N-1:0]        resolve_pick;
  logic                resolve_load;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      resolve_candidates[i] = valid[i] && !resolving[i]
        && ((snooping[i] && !snoops_pending[i] && (!entry_wait_wb[i] || partner_bound[i])
             && (!entry_op[i][1] || entry_wd_bound[i]))
            || (head[i] && (entry_op[i] == OP_WB_M_TO_I) && entry_wd_bound[i] && !merged[i]));
    end
    resolve_candidates = resolve_candidates & ~(resolve_valid ? resolve_onehot : '0);
    resolve_pick = round_robin(resolve_candidates, resolve_after);
    resolve_load = !resolve_valid || resolve_taken;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      resolve_last  <= '0;
      resolve_after <= '0;
    end else begin
      if (resolve_load) begin
        resolve_valid <= resolve_candidates != '0;
        if (resolve_candidates != '0) begin
          resolve_last <= resolve_pick;
        end
      end
      resolve_after <= above(resolve_last);
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_load) begin
      resolve_onehot <= resolve_pick;
      resolve_entry  <= encode(resolve_pick);
    end
  end

  // RETIRE PICK
  // A merged writeback retires once its CmpWb has gone, wherever it stands. The
  // neighbours of the entry retiring now wait a cycle, so the head, tail and
  // prev of the pick do not change at the edge that registers them.
  logic [N-1:0]        done;
  logic [N-1:0]        retire_candidates;
  logic [N-1:0]        retire_pick;
  logic [N-1:0]        c1_link_onehot;
  logic [6:0]          pick_prev;

  always_comb begin
    done              = valid & final_done & ~owe_rdat & ~owe_wdat & ~owe_rsp & ~write_pending;
    retire_candidates = done & (head | merged) & ~retiring & ~behind_retiring
                        & ~(retire_inner ? retire_prev_onehot : '0);
    retire_pick       = lowest(retire_candidates);
    c1_link_onehot    = (c1_valid && c1_hit) ? decode(c1_prev) : '0;
    pick_prev         = '0;
    for (int i = 0; i < N; i++) begin
      pick_prev = pick_prev | (prev[i] & {7{retire_pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire_pick != '0;
    end
  end

  // a request linking behind the pick at this edge ends its tail
  always_ff @(posedge clk) begin
    retire_onehot      <= retire_pick;
    retire_index       <= encode(retire_pick);
    retire_was_head    <= (retire_pick & head) != '0;
    retire_was_tail    <= (retire_pick & tail & ~c1_link_onehot) != '0;
    retire_prev        <= pick_prev;
    retire_prev_onehot <= decode(pick_prev);
  end

  assign retire_valid = retire_q;

  always_comb begin
    retire_read = 1'b0;
    for (int i = 0; i < N; i++) begin
      retire_read = retire_read | (retire_onehot[i] && !entry_op[i][1]);
    end
  end

  // EVENT DECODE
  logic [N-1:0]        r3_onehot;
  logic [N-1:0]        data_done_onehot;
  logic [N-1:0]        rdat_done_onehot;
  logic [N-1:0]        rsp_taken_onehot;
  logic [N-1:0]        rsp_sent_onehot;
  logic [N-1:0]        fab_taken_onehot;
  logic [N-1:0]        bind_onehot;
  logic [N-1:0]        merge_onehot;
  logic [N-1:0]        c3_take_onehot;
  logic [N-1:0]        resolve_take_onehot;
  logic [N-1:0]        cmp_wb_onehot;
  logic [6:0]          done_partner;
  logic                done_partner_valid;

  always_comb begin
    r3_onehot           = r3_valid ? decode(r3_entry) : '0;
    data_done_onehot    = data_done_valid ? decode(data_done_entry) : '0;
    rdat_done_onehot    = rdat_done_valid ? decode(rdat_done_entry) : '0;
    rsp_taken_onehot    = rsp_taken_valid ? decode(rsp_taken_entry) : '0;
    rsp_sent_onehot     = rsp_sent_valid ? decode(rsp_sent_entry) : '0;
    fab_taken_onehot    = fab_taken_valid ? decode(fab_taken_entry) : '0;
    bind_onehot         = bind_valid ? decode(bind_entry) : '0;
    merge_onehot        = merge_valid ? decode(merge_entry) : '0;
    c3_take_onehot      = (c3_valid && c3_taken) ? c3_onehot : '0;
    resolve_take_onehot = (resolve_valid && resolve_taken) ? resolve_onehot : '0;
    done_partner        = entry_link[IW'(data_done_entry)];
    done_partner_valid  = data_done_valid && entry_partner_valid[IW'(data_done_entry)];
    cmp_wb_onehot       = done_partner_valid ? decode(done_partner) : '0;
  end

  // ENTRY STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid               <= '0;
      head                <= '0;
      tail                <= '0;
      read_issued         <= '0;
      write_pending       <= '0;
      snooping            <= '0;
      resolving           <= '0;
      final_done          <= '0;
      owe_rdat            <= '0;
      owe_wdat            <= '0;
      owe_rsp             <= '0;
      rsp_ready           <= '0;
      rsp_err             <= '0;
      fab_pending         <= '0;
      entry_fab_on_write  <= '0;
      entry_data_wd       <= '0;
      entry_wd_bound            <= '0;
      merged              <= '0;
      entry_wait_wb       <= '0;
      entry_partner_valid <= '0;
      partner_bound       <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        // retirement and relink
        if (retiring[i]) begin
          valid[i] <= 1'b0;
        end
        if (follower[i]) begin
          head[i] <= 1'b1;
        end
        if (retire_head && entry_op[i][1] && (entry_link[i] == retire_index)) begin
          entry_link[i] <= new_head_index;
        end
        if (close_up[i]) begin
          prev[i] <= retire_prev;
        end
        if (inner_new_tail[i] && !c1_behind_retiring) begin
          tail[i] <= 1'b1;
        end

        // issue
        if (c3_take_onehot[i]) begin
          if (c3_write) begin
            write_pending[i] <= 1'b0;
          end else begin
            read_issued[i] <= 1'b1;
          end
        end
        if (resolve_take_onehot[i]) begin
          resolving[i] <= 1'b1;
        end

        // resolution results
        if (r3_onehot[i]) begin
          // line to send: the read return, or after a merge the writeback
          if (r3_initial && !entry_op[i][1]) begin
            entry_slot[i] <= r3_rr_slot;
          end
          if (!r3_initial && r3_data_wd && !entry_op[i][1]) begin
            entry_slot[i] <= r3_wd_slot;
          end
          entry_dir[i]          <= r3_dir;
          snooping[i]           <= r3_snooping;
          final_done[i]         <= r3_final;
          write_pending[i]      <= r3_write && !r3_write_loaded;
          owe_wdat[i]           <= r3_write;
          owe_rdat[i]           <= r3_to_fab;
          fab_pending[i]        <= r3_to_fab && !r3_write;
          entry_fab_on_write[i] <= r3_to_fab && r3_write;
          entry_data_wd[i]      <= r3_data_wd;
          owe_rsp[i]            <= r3_owe_rsp;
          rsp_ready[i]          <= r3_rsp_now;
          rsp_err[i]            <= r3_err;
        end

        // writeback data bound
        if (bind_onehot[i]) begin
          entry_wd_bound[i]   <= 1'b1;
          entry_slot[i] <= bind_slot;
        end
        if (bind_valid && entry_partner_valid[i] && (entry_link[i] == bind_entry)) begin
          partner_bound[i] <= 1'b1;
        end

        // merge by search
        if (merge_onehot[i]) begin
          entry_wait_wb[i] <= 1'b1;
          if (search_found) begin
            entry_link[i]                <= search_index;
            entry_partner_valid[i] <= 1'b1;
            partner_bound[i]       <= search_bound || (bind_valid && (bind_entry == search_index));
          end
        end
        if (search_found && search_onehot[i]) begin
          merged[i]     <= 1'b1;
          final_done[i] <= 1'b1;
          owe_rsp[i]    <= 1'b1;
        end

        // merge at writeback allocation
        if (a3_match[i]) begin
          entry_link[i]                <= a3_index;
          entry_partner_valid[i] <= 1'b1;
          if (bind_valid && (bind_entry == a3_index)) begin
            partner_bound[i] <= 1'b1;
          end
        end
        if ((a3_match != '0) && (a3_index == 7'(i))) begin
          merged[i]     <= 1'b1;
          final_done[i] <= 1'b1;
          owe_rsp[i]    <= 1'b1;
        end

        // completion events
        if (data_done_onehot[i]) begin
          owe_wdat[i] <= 1'b0;
          if (entry_op[i][1]) begin
            rsp_ready[i] <= 1'b1;
          end
        end
        if (cmp_wb_onehot[i]) begin
          rsp_ready[i] <= 1'b1;
        end
        if (rdat_done_onehot[i]) begin
          owe_rdat[i] <= 1'b0;
        end
        if (fab_taken_onehot[i]) begin
          fab_pending[i] <= 1'b0;
        end
        if (rsp_taken_onehot[i]) begin
          rsp_ready[i] <= 1'b0;
        end
        if (rsp_sent_onehot[i]) begin
          owe_rsp[i] <= 1'b0;
        end

        // allocation
        if (c1_valid && c1_onehot[i]) begin
          valid[i]               <= 1'b1;
          head[i]                <= c1_new_head;
          tail[i]                <= 1'b1;
          prev[i]                <= c1_link_prev;
          entry_link[i]                <= write_head_ptr;
          read_issued[i]         <= 1'b0;
          write_pending[i]       <= 1'b0;
          snooping[i]            <= 1'b0;
          resolving[i]           <= 1'b0;
          final_done[i]          <= 1'b0;
          owe_rdat[i]            <= 1'b0;
          owe_wdat[i]            <= 1'b0;
          owe_rsp[i]             <= 1'b0;
          rsp_ready[i]           <= 1'b0;
          rsp_err[i]             <= 1'b0;
          fab_pending[i]         <= 1'b0;
          entry_fab_on_write[i]  <= 1'b0;
          entry_data_wd[i]       <= 1'b0;
          entry_wd_bound[i]            <= 1'b0;
          merged[i]              <= 1'b0;
          entry_wait_wb[i]       <= 1'b0;
          entry_partner_valid[i] <= 1'b0;
          partner_bound[i]       <= 1'b0;
        end
        if (c1_valid && c1_hit && (c1_prev == 7'(i))) begin
          tail[i] <= 1'b0;
        end
      end
    end
  end

endmodule
