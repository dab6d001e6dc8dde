// Snoop issue, response counting and merging for every entry.
module snoop_unit #(
  parameter int N_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [7:0]                  socket_map,

  input  logic                        r2_snoop,
  input  logic                        r2_snoop_op,
  input  logic [1:0]                  r2_snoop_socket,
  input  logic [1:0]                  r2_snoop_state,
  input  logic [6:0]                  r2_entry,
  input  logic [39:0]                 r2_addr,
  output logic                        r2_snoop_loaded,

  input  logic                        r3_valid,
  input  logic [6:0]                  r3_entry,
  input  logic                        r3_snooping,
  input  logic [3:0]                  r3_targets,
  input  logic                        r3_first_sent,
  input  logic [1:0]                  r3_first_socket,
  input  logic                        r3_snoop_op,
  input  logic [1:0]                  r3_owner,
  input  logic                        r3_owner_snooped,
  input  logic                        r3_owner_m,

  input  logic [N_ENTRIES-1:0][39:0]  entry_addr,
  input  logic [N_ENTRIES-1:0][5:0]   entry_slot,

  output logic                        snp_req_valid,
  output logic [1:0]                  snp_req_op,
  output logic [1:0]                  snp_req_socket,
  output logic [1:0]                  snp_req_state,
  output logic [6:0]                  snp_req_tag,
  output logic [39:0]                 snp_req_addr,
  input  logic                        snp_req_ready,

  input  logic                        snp_rsp_valid,
  input  logic [2:0]                  snp_rsp_op,
  input  logic [1:0]                  snp_rsp_socket,
  input  logic [6:0]                  snp_rsp_tag,
  input  logic                        snp_rsp_beat,
  input  logic [255:0]                snp_rsp_data,
  output logic                        snp_rsp_ready,

  output logic [N_ENTRIES-1:0]        snoops_pending,
  output logic [N_ENTRIES-1:0][1:0]   snoop_owner,
  output logic                        merge_valid,
  output logic [6:0]                  merge_entry,
  output logic [1:0]                  merge_socket,

  output logic [N_ENTRIES-1:0][1:0]   snoop_outcome,
  output logic [N_ENTRIES-1:0]        snoop_dirty,

  output logic                        sdata_valid,
  output logic [5:0]                  sdata_slot,
  output logic                        sdata_beat,
  output logic [255:0]                sdata_data,
  input  logic                        sdata_grant,

  output logic                        count_snoop,
  output logic                        count_error
);

  localparam int N  = N_ENTRIES;
  localparam int IW = $clog2(N_ENTRIES);

  localparam logic [2:0] RSP_S      = 3'd1;
  localparam logic [2:0] RSP_FWD_O  = 3'd2;
  localparam logic [2:0] RSP_FWD_I  = 3'd3;
  localparam logic [2:0] RSP_I_WB   = 3'd4;

  localparam logic [1:0] SNOOP_STATE_S = 2'd1;
  localparam logic [1:0] SNOOP_STATE_M = 2'd2;
  localparam logic [1:0] SNOOP_STATE_O = 2'd3;

  localparam logic [1:0] OUTCOME_REMOVED = 2'd0;
  localparam logic [1:0] OUTCOME_SHARER  = 2'd1;
  localparam logic [1:0] OUTCOME_OWNER   = 2'd2;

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

  function automatic logic [1:0] lowest_socket(input logic [2:0] sockets);
    if (sockets[0]) begin
      return 2'd0;
    end else if (sockets[1]) begin
      return 2'd1;
    end else if (sockets[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // PER-ENTRY STATE
  logic [N-1:0][3:0]  to_send;
  logic [N-1:0][3:0]  outstanding;
  logic [N-1:0][7:0]  link_map;     // socket map at resolution
  logic [N-1:0]       snoop_inv;
  logic [N-1:0]       owner_snooped;
  logic [N-1:0]       owner_m;      // owner recorded in M, else O

  logic [7:0]         r3_map;

  always_ff @(posedge clk) begin
    r3_map <= socket_map;
  end

  // SNOOP PICK
  logic [N-1:0]       send_request;
  logic               pick_valid;
  logic [N-1:0]       pick_onehot;
  logic [6:0]         pick_index;
  logic [N-1:0]       pick_after;
  logic [N-1:0]       pick_last;
  logic [N-1:0]       pick_next;
  logic               pick_load;
  logic [3:0]         pick_to_send;
  logic [7:0]         pick_map;
  logic               pick_inv;
  logic [39:0]        pick_addr;
  logic [1:0]         pick_socket;
  logic [1:0]         pick_owner;
  logic               pick_owner_snooped;
  logic               pick_owner_m;
  logic [1:0]         pick_state;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      send_request[i] = to_send[i] != 4'b0000;
    end
    send_request = send_request & ~(pick_valid ? pick_onehot : '0);
    pick_next = ((send_request & pick_after) != '0) ? lowest(send_request & pick_after) : lowest(send_request);

    pick_to_send = '0;
    pick_map     = '0;
    pick_inv     = 1'b0;
    pick_addr    = '0;
    pick_owner   = '0;
    pick_owner_snooped = 1'b0;
    pick_owner_m = 1'b0;
    for (int i = 0; i < N; i++) begin
      pick_to_send = pick_to_send | (to_send[i] & {4{pick_onehot[i]}});
      pick_map     = pick_map | (link_map[i] & {8{pick_onehot[i]}});
      pick_inv     = pick_inv | (snoop_inv[i] & pick_onehot[i]);
      pick_addr    = pick_addr | (entry_addr[i] & {40{pick_onehot[i]}});
      pick_owner   = pick_owner | (snoop_owner[i] & {2{pick_onehot[i]}});
      pick_owner_snooped = pick_owner_snooped | (owner_snooped[i] & pick_onehot[i]);
      pick_owner_m = pick_owner_m | (owner_m[i] & pick_onehot[i]);
    end
    pick_socket = lowest_socket(pick_to_send[2:0]);
    pick_state  = !(pick_owner_snooped && (pick_socket == pick_owner)) ? SNOOP_STATE_S
                  : (pick_owner_m ? SNOOP_STATE_M : SNOOP_STATE_O);
  end

  // SNOOP REQUEST REGISTER
  // The first snoop of a resolution has priority, by a flag registered in R2.
  logic snp_loadable;
  logic pick_send;

  assign snp_loadable    = !snp_req_valid || snp_req_ready;
  assign r2_snoop_loaded = r2_snoop && snp_loadable;
  assign pick_send       = !r2_snoop && snp_loadable && pick_valid && (pick_to_send != 4'b0000);
  assign pick_load       = !pick_valid || pick_send;
  assign count_snoop     = snp_req_valid && snp_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_req_valid <= 1'b0;
      pick_valid    <= 1'b0;
      pick_last     <= '0;
      pick_after    <= '0;
    end else begin
      if (snp_loadable) begin
        snp_req_valid <= r2_snoop || pick_send;
      end
      if (pick_load) begin
        pick_valid <= send_request != '0;
        if (send_request != '0) begin
          pick_last <= pick_next;
        end
      end
      pick_after <= above(pick_last);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_onehot <= pick_next;
      pick_index  <= encode(pick_next);
    end
    if (r2_snoop_loaded) begin
      snp_req_socket <= socket_map[2 * r2_snoop_socket +: 2];
      snp_req_tag    <= r2_entry;
      snp_req_addr   <= r2_addr;
    end else if (pick_send) begin
      snp_req_socket <= pick_map[2 * pick_socket +: 2];
      snp_req_tag    <= pick_index;
      snp_req_addr   <= pick_addr;
    end
  end

  // snoop opcode and state are reset, so the port is known while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      snp_req_op    <= '0;
      snp_req_state <= '0;
    end else if (r2_snoop_loaded) begin
      snp_req_op    <= {1'b0, r2_snoop_op};
      snp_req_state <= r2_snoop_state;
    end else if (pick_send) begin
      snp_req_op    <= {1'b0, pick_inv};
      snp_req_state <= pick_state;
    end
  end

  // RESPONSE INPUT QUEUE
  logic [1:0]         queue_valid;
  logic [1:0][2:0]    queue_op;
  logic [1:0][1:0]    queue_link;
  logic [1:0][6:0]    queue_tag;
  logic [1:0]         queue_beat;
  logic [1:0][255:0]  queue_data;
  logic               ready_q;
  logic               push;
  logic               pop;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic               write_slot;
  logic               next_beat;    // beat number at the head in the next cycle

  assign snp_rsp_ready = ready_q & ~rst;
  assign push          = snp_rsp_valid && snp_rsp_ready;
  assign count         = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign count_next    = count + 2'(push) - 2'(pop);
  assign write_slot    = (count - 2'(pop)) == 2'd1;
  assign next_beat     = push ? snp_rsp_beat : (pop ? queue_beat[1] : queue_beat[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      ready_q     <= 1'b0;
    end else begin
      queue_valid[0] <= count_next != 2'd0;
      queue_valid[1] <= count_next == 2'd2;
      // Ready only while the queue holds at most one beat 0. A response
      // without data then leaves in the next cycle, and beat 0 of a data
      // response keeps the other place for its beat 1. A beat 1 can wait
      // for the write port, which memory beats take first.
      ready_q        <= (count_next == 2'd0) || ((count_next == 2'd1) && !next_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_valid[1]) begin
      queue_op[0]   <= queue_op[1];
      queue_link[0] <= queue_link[1];
      queue_tag[0]  <= queue_tag[1];
      queue_beat[0] <= queue_beat[1];
    end else if (push && !write_slot) begin
      queue_op[0]   <= snp_rsp_op;
      queue_link[0] <= snp_rsp_socket;
      queue_tag[0]  <= snp_rsp_tag;
      queue_beat[0] <= snp_rsp_beat;
    end
    if (push && write_slot) begin
      queue_op[1]   <= snp_rsp_op;
      queue_link[1] <= snp_rsp_socket;
      queue_tag[1]  <= snp_rsp_tag;
      queue_beat[1] <= snp_rsp_beat;
    end
  end

  // Data slots are gated, each on its own load.
  logic data0_load;
  logic data1_load;
  logic data0_clk;
  logic data1_clk;

  assign data0_load = (pop && queue_valid[1]) || (push && !write_slot);
  assign data1_load = push && write_slot;

  clock_gate u_data0_gate (
    .clk       (clk),
    .enable    (data0_load),
    .scan_en   (scan_en),
    .gated_clk (data0_clk)
  );

  clock_gate u_data1_gate (
    .clk       (clk),
    .enable    (data1_load),
    .scan_en   (scan_en),
    .gated_clk (data1_clk)
  );

  always_ff @(posedge data0_clk) begin
    queue_data[0] <= (pop && queue_valid[1]) ? queue_data[1] : snp_rsp_data;
  end

  always_ff @(posedge data1_clk) begin
    queue_data[1] <= snp_rsp_data;
  end

  // RESPONSE PROCESSING
  // Beat 0 decides; beat 1 of a data response completes it.
  logic               cur_active;
  logic [6:0]         cur_entry;
  logic [1:0]         cur_socket;
  logic               cur_expected;
  logic               cur_accept;
  logic               cur_owner_kept;
  logic [5:0]         cur_slot;

  logic [2:0]         h_op;
  logic [6:0]         h_tag;
  logic [3:0]         s_outstanding;
  logic [7:0]         s_map;
  logic               s_inv;
  logic [1:0]         s_owner;
  logic               s_owner_snooped;
  logic [5:0]         s_slot;
  logic [3:0]         socket_match;
  logic               expected;
  logic [1:0]         responder;
  logic               is_data;
  logic               allowed;
  logic               from_owner;
  logic               accept;
  logic               error;
  logic               needs_port;
  logic               stray;

  always_comb begin
    h_op  = queue_op[0];
    h_tag = queue_tag[0];
    s_outstanding   = (32'(h_tag) < N) ? outstanding[IW'(h_tag)] : 4'b0000;
    s_map           = link_map[IW'(h_tag)];
    s_inv           = snoop_inv[IW'(h_tag)];
    s_owner         = snoop_owner[IW'(h_tag)];
    s_owner_snooped = owner_snooped[IW'(h_tag)];
    s_slot          = entry_slot[IW'(h_tag)];

    // a link ID mapped from several sockets answers for the lowest one still waiting
    for (int k = 0; k < 4; k++) begin
      socket_match[k] = s_outstanding[k] && (s_map[2 * k +: 2] == queue_link[0]);
    end
    expected   = socket_match != 4'b0000;
    responder  = lowest_socket(socket_match[2:0]);
    is_data    = (h_op == RSP_FWD_O) || (h_op == RSP_FWD_I);
    allowed    = (h_op <= RSP_I_WB) && !(s_inv && ((h_op == RSP_S) || (h_op == RSP_FWD_O)));
    from_owner = s_owner_snooped && (responder == s_owner);
    // a beat 1 with no response open is dropped as an error
    stray      = queue_beat[0];
    accept     = !stray && expected && is_data && allowed && from_owner;
    error      = stray || !expected || !allowed || (is_data && !from_owner);

    needs_port = cur_active ? cur_accept : accept;
    pop        = queue_valid[0] && (!needs_port || sdata_grant);
  end

  assign sdata_valid = queue_valid[0] && needs_port;
  assign sdata_slot  = cur_active ? cur_slot : s_slot;
  assign sdata_beat  = cur_active;
  assign sdata_data  = queue_data[0];
  assign count_error = pop && !cur_active && error;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active   <= 1'b0;
      cur_accept   <= 1'b0;
      cur_expected <= 1'b0;
      merge_valid  <= 1'b0;
    end else begin
      if (pop && !cur_active) begin
        cur_expected <= expected;
        cur_accept   <= accept;
      end
      if (pop) begin
        cur_active <= !cur_active && !stray && is_data;
      end
      merge_valid <= pop && !cur_active && !stray && expected && allowed && from_owner && (h_op == RSP_I_WB);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !cur_active) begin
      cur_entry      <= h_tag;
      cur_socket     <= responder;
      cur_owner_kept <= h_op == RSP_FWD_O;
      cur_slot       <= s_slot;
    end
    merge_entry  <= h_tag;
    merge_socket <= s_owner;
  end

  // PER-ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      to_send     <= '0;
      outstanding <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (pick_send && pick_onehot[i]) begin
          to_send[i][pick_socket] <= 1'b0;
        end

        // single-beat responses; an unknown opcode leaves the snoop open
        if (pop && !cur_active && !stray && !is_data && expected && (h_op <= RSP_I_WB) && (h_tag == 7'(i))) begin
          outstanding[i][responder] <= 1'b0;
          if (allowed && from_owner && (h_op == RSP_S)) begin
            snoop_outcome[i] <= OUTCOME_SHARER;
          end
        end

        // data responses on their last beat
        if (pop && cur_active && cur_expected && (cur_entry == 7'(i))) begin
          outstanding[i][cur_socket] <= 1'b0;
          if (cur_accept && cur_owner_kept) begin
            snoop_outcome[i] <= OUTCOME_OWNER;
          end
          if (cur_accept && !cur_owner_kept) begin
            snoop_dirty[i] <= 1'b1;
          end
        end

        // start of snooping
        if (r3_valid && r3_snooping && (r3_entry == 7'(i))) begin
          to_send[i]       <= r3_targets & ~(r3_first_sent ? (4'b0001 << r3_first_socket) : 4'b0000);
          outstanding[i]   <= r3_targets;
          link_map[i]      <= r3_map;
          snoop_inv[i]     <= r3_snoop_op;
          snoop_owner[i]         <= r3_owner;
          owner_snooped[i] <= r3_owner_snooped;
          owner_m[i]       <= r3_owner_m;
          snoop_outcome[i] <= OUTCOME_REMOVED;
          snoop_dirty[i]   <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      snoops_pending[i] = (to_send[i] != 4'b0000) || (outstanding[i] != 4'b0000)
                          || (merge_valid && (merge_entry == 7'(i)));
    end
  end

endmodule
