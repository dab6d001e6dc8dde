// Resolution pipeline from the directory and the request to the next state, snoops and writes.
module dir_resolver #(
  parameter int N_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        rdat_valid,
  input  logic [6:0]                  rdat_entry,
  input  logic [5:0]                  rdat_dir,
  input  logic [5:0]                  rdat_slot,

  input  logic                        resolve_valid,
  input  logic [6:0]                  resolve_entry,
  output logic                        resolve_taken,

  input  logic [N_ENTRIES-1:0][39:0]  entry_addr,
  input  logic [N_ENTRIES-1:0][1:0]   entry_op,
  input  logic [N_ENTRIES-1:0][1:0]   entry_socket,
  input  logic [N_ENTRIES-1:0][5:0]   entry_dir,
  input  logic [N_ENTRIES-1:0][5:0]   entry_slot,
  input  logic [N_ENTRIES-1:0][6:0]   entry_link,
  input  logic [N_ENTRIES-1:0]        entry_wait_wb,
  input  logic [N_ENTRIES-1:0]        entry_wd_bound,
  input  logic [N_ENTRIES-1:0][1:0]   snoop_outcome,
  input  logic [N_ENTRIES-1:0]        snoop_dirty,
  input  logic [3:0]                  snoop_en,

  output logic                        r2_write_claim,
  output logic                        r2_write,
  output logic [39:0]                 r2_addr,
  output logic [6:0]                  r2_entry,
  output logic [5:0]                  r2_write_dir,
  output logic                        r2_data_wd,
  output logic [5:0]                  r2_slot,
  output logic                        r2_to_fab,
  input  logic                        r2_write_loaded,

  output logic                        r2_snoop,
  output logic                        r2_snoop_op,
  output logic [1:0]                  r2_snoop_socket,
  output logic [1:0]                  r2_snoop_state,
  input  logic                        r2_snoop_loaded,

  output logic                        r3_valid,
  output logic [6:0]                  r3_entry,
  output logic                        r3_initial,
  output logic                        r3_final,
  output logic                        r3_snooping,
  output logic                        r3_write,
  output logic                        r3_write_loaded,
  output logic [5:0]                  r3_dir,
  output logic [5:0]                  r3_rr_slot,
  output logic [5:0]                  r3_wd_slot,
  output logic                        r3_to_fab,
  output logic                        r3_data_wd,
  output logic                        r3_rsp_now,
  output logic                        r3_owe_rsp,
  output logic                        r3_err,
  output logic                        r3_free_rr,
  output logic                        r3_free_wd,
  output logic [3:0]                  r3_targets,
  output logic                        r3_first_sent,
  output logic [1:0]                  r3_first_socket,
  output logic                        r3_snoop_op,
  output logic [1:0]                  r3_owner,
  output logic                        r3_owner_snooped,
  output logic                        r3_owner_m,
  output logic [1:0]                  r3_errors
);

  localparam int IW = $clog2(N_ENTRIES);

  localparam logic [1:0] OP_RD_SHARED  = 2'd0;
  localparam logic [1:0] OP_RD_OWN     = 2'd1;
  localparam logic [1:0] OP_WB_M_TO_I  = 2'd2;
  localparam logic [1:0] OP_WB_O_TO_I  = 2'd3;

  localparam logic [1:0] SNOOP_STATE_S = 2'd1;
  localparam logic [1:0] SNOOP_STATE_M = 2'd2;
  localparam logic [1:0] SNOOP_STATE_O = 2'd3;

  localparam logic [1:0] OUTCOME_REMOVED = 2'd0;
  localparam logic [1:0] OUTCOME_SHARER  = 2'd1;
  localparam logic [1:0] OUTCOME_OWNER   = 2'd2;

  function automatic logic [3:0] socket_bit(input logic [1:0] socket);
    return 4'b0001 << socket;
  endfunction

  // O-state vector bit k stands for socket (owner + 1 + k) mod 4
  function automatic logic [3:0] unrotate(input logic [2:0] vector, input logic [1:0] owner);
    logic [3:0] sockets;
    sockets = '0;
    for (int k = 0; k < 3; k++) begin
      sockets[2'(owner + 2'(k + 1))] = vector[k];
    end
    return sockets;
  endfunction

  function automatic logic [2:0] rotate(input logic [3:0] sockets, input logic [1:0] owner);
    logic [2:0] vector;
    for (int k = 0; k < 3; k++) begin
      vector[k] = sockets[2'(owner + 2'(k + 1))];
    end
    return vector;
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

  // R1 INPUT
  // Read returns take R1 first; a final resolution waits for a free cycle.
  logic       r1_valid;
  logic       r1_initial;
  logic [6:0] r1_entry;
  logic [5:0] r1_dir_in;
  logic [5:0] r1_slot_in;

  assign resolve_taken = resolve_valid && !rdat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rdat_valid || resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_initial <= rdat_valid;
    r1_entry   <= rdat_valid ? rdat_entry : resolve_entry;
    r1_dir_in  <= rdat_dir;
    r1_slot_in <= rdat_slot;
  end

  // R1: ENTRY LOOKUP AND DIRECTORY DECODE
  logic [1:0]  l_op;
  logic [1:0]  l_socket;
  logic [39:0] l_addr;
  logic [5:0]  l_dir;
  logic [5:0]  l_rr_slot;
  logic [5:0]  l_own_slot;
  logic [IW-1:0] l_partner;
  logic        l_wait_wb;
  logic        l_wd_bound;
  logic [1:0]  l_outcome;
  logic        l_dirty;

  logic        d_state_i;
  logic        d_state_s;
  logic        d_state_m;
  logic        d_state_o;
  logic        d_bad;
  logic        d_has_owner;
  logic [1:0]  d_owner;
  logic [3:0]  d_others;
  logic [3:0]  d_holders;
  logic        d_owner_is_req;
  logic        d_err;
  logic [3:0]  d_targets;

  always_comb begin
    l_op      = entry_op[IW'(r1_entry)];
    l_socket  = entry_socket[IW'(r1_entry)];
    l_addr    = entry_addr[IW'(r1_entry)];
    l_dir     = r1_initial ? r1_dir_in : entry_dir[IW'(r1_entry)];
    l_own_slot = entry_slot[IW'(r1_entry)];
    l_rr_slot  = r1_initial ? r1_slot_in : l_own_slot;
    l_partner  = IW'(entry_link[IW'(r1_entry)]);
    l_wait_wb = entry_wait_wb[IW'(r1_entry)];
    l_wd_bound = entry_wd_bound[IW'(r1_entry)];
    l_outcome = snoop_outcome[IW'(r1_entry)];
    l_dirty   = snoop_dirty[IW'(r1_entry)];

    d_state_i   = l_dir == 6'b000000;
    d_state_s   = (l_dir[5:4] == 2'b01) && (l_dir[3:0] != 4'b0000);
    d_state_m   = l_dir[5:2] == 4'b0010;
    d_state_o   = l_dir[5];
    d_bad       = !(d_state_i || d_state_s || d_state_m || d_state_o);
    d_has_owner = d_state_m || d_state_o;
    d_owner     = d_state_m ? l_dir[1:0] : l_dir[4:3];
    d_others    = d_state_s ? l_dir[3:0] : (d_state_o ? unrotate(l_dir[2:0], d_owner) : 4'b0000);
    d_holders   = d_others | (d_has_owner ? socket_bit(d_owner) : 4'b0000);
    d_owner_is_req = d_has_owner && (d_owner == l_socket);

    // read error rows apply only to the first resolution, WbOtoI's to both
    case (l_op)
      OP_RD_SHARED: d_err = r1_initial && d_owner_is_req;
      OP_RD_OWN:    d_err = r1_initial && d_state_m && d_owner_is_req;
      OP_WB_O_TO_I: d_err = !(d_state_o && d_owner_is_req);
      default:      d_err = 1'b0;
    endcase

    case (l_op)
      OP_RD_SHARED: d_targets = d_has_owner ? socket_bit(d_owner) : 4'b0000;
      OP_RD_OWN:    d_targets = d_holders & ~socket_bit(l_socket);
      default:      d_targets = 4'b0000;
    endcase
    d_targets = (r1_initial && !d_err) ? (d_targets & snoop_en) : 4'b0000;
  end

  // R2 REGISTERS
  logic        r2_valid;
  logic        r2_initial;
  logic [1:0]  r2_op;
  logic [1:0]  r2_socket;
  logic [5:0]  r2_dir;
  logic        r2_bad;
  logic        r2_err;
  logic [3:0]  r2_targets;
  logic        r2_has_owner;
  logic        r2_owner_m;
  logic [1:0]  r2_owner;
  logic [3:0]  r2_others;
  logic        r2_owner_is_req;
  logic [5:0]  r2_rr_slot;
  logic [5:0]  r2_own_slot;
  logic [IW-1:0] r2_partner;
  logic [5:0]  r2_wd_slot;
  logic        r2_wait_wb;
  logic        r2_wait_data;
  logic [1:0]  r2_outcome;
  logic        r2_dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid       <= 1'b0;
      r2_write_claim <= 1'b0;
      r2_snoop       <= 1'b0;
    end else begin
      r2_valid       <= r1_valid;
      // R3 takes the command register on this registered claim, with no late select
      r2_write_claim <= r1_valid && (!r1_initial || (!d_err && (d_targets == 4'b0000)));
      r2_snoop       <= r1_valid && (d_targets != 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    r2_initial      <= r1_initial;
    r2_entry        <= r1_entry;
    r2_op           <= l_op;
    r2_socket       <= l_socket;
    r2_addr         <= l_addr;
    r2_dir          <= l_dir;
    r2_bad          <= d_bad && r1_initial;
    r2_err          <= d_err;
    r2_targets      <= d_targets;
    r2_has_owner    <= d_has_owner;
    r2_owner_m      <= d_state_m;
    r2_owner        <= d_owner;
    r2_others       <= d_others;
    r2_owner_is_req <= d_owner_is_req;
    r2_rr_slot      <= l_rr_slot;
    r2_own_slot     <= l_own_slot;
    r2_partner      <= l_partner;
    r2_wait_wb      <= l_wait_wb;
    // WbOtoI reads memory ahead of its data; the write then waits for a final pass
    r2_wait_data    <= r1_initial && (l_op == OP_WB_O_TO_I) && !l_wd_bound;
    r2_outcome      <= r1_initial ? OUTCOME_REMOVED : l_outcome;
    r2_dirty        <= !r1_initial && l_dirty;
  end

  // R2: NEXT STATE
  logic       n_final;
  logic [3:0] n_sharers;
  logic [5:0] n_dir;
  logic       n_write;
  logic       n_to_fab;
  logic       n_cmp_own;
  logic       n_is_wb;

  always_comb begin
    n_is_wb   = r2_op[1];
    n_final   = (!r2_initial || (r2_targets == 4'b0000) || r2_err) && !r2_wait_data;
    n_sharers = r2_others | socket_bit(r2_socket);

    case (r2_op)
      OP_RD_SHARED: begin
        if (r2_has_owner && (r2_outcome == OUTCOME_OWNER)) begin
          n_dir = {1'b1, r2_owner, rotate(n_sharers, r2_owner)};
        end else if (r2_has_owner && (r2_outcome == OUTCOME_SHARER)) begin
          n_dir = {2'b01, n_sharers | socket_bit(r2_owner)};
        end else begin
          n_dir = {2'b01, n_sharers};
        end
      end
      OP_RD_OWN:    n_dir = {4'b0010, r2_socket};
      OP_WB_M_TO_I: n_dir = 6'b000000;
      default:      n_dir = (r2_others == 4'b0000) ? 6'b000000 : {2'b01, r2_others};
    endcase

    n_cmp_own = (r2_op == OP_RD_OWN) && r2_owner_is_req;
    n_write   = n_final && !r2_err && ((n_dir != r2_dir) || r2_dirty || n_is_wb);
    n_to_fab  = n_final && !r2_err && !n_is_wb && !n_cmp_own;
  end

  // the merge partner's slot is looked up a stage later than the entry's own
  assign r2_wd_slot      = (!r2_initial && r2_wait_wb) ? entry_slot[r2_partner] : r2_own_slot;
  assign r2_write        = r2_write_claim && n_write;
  assign r2_write_dir    = n_dir;
  assign r2_data_wd      = n_is_wb || (!r2_initial && r2_wait_wb);
  assign r2_slot         = r2_data_wd ? r2_wd_slot : r2_rr_slot;
  assign r2_to_fab       = n_to_fab;
  assign r2_snoop_op     = r2_op == OP_RD_OWN;
  assign r2_snoop_socket = lowest_socket(r2_targets[2:0]);
  assign r2_snoop_state  = !(r2_has_owner && (r2_snoop_socket == r2_owner)) ? SNOOP_STATE_S
                           : (r2_owner_m ? SNOOP_STATE_M : SNOOP_STATE_O);

  // R3 BUNDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_entry         <= r2_entry;
    r3_initial       <= r2_initial;
    r3_final         <= n_final;
    r3_snooping      <= !n_final;
    r3_write         <= n_write;
    r3_write_loaded  <= r2_write_loaded;
    r3_dir           <= n_final ? n_dir : r2_dir;
    r3_rr_slot       <= r2_rr_slot;
    r3_wd_slot       <= r2_wd_slot;
    r3_to_fab        <= n_to_fab;
    r3_data_wd       <= r2_data_wd;
    r3_rsp_now       <= n_final && (r2_err || n_cmp_own);
    r3_owe_rsp       <= n_final && (r2_err || n_cmp_own || n_is_wb);
    r3_err           <= r2_err && n_final;
    r3_free_rr       <= r2_initial && (r2_err || (r2_op == OP_WB_O_TO_I));
    r3_free_wd       <= n_final && (r2_op == OP_WB_O_TO_I) && r2_err;
    r3_targets       <= r2_targets;
    r3_first_sent    <= r2_snoop_loaded;
    r3_first_socket  <= r2_snoop_socket;
    r3_snoop_op      <= r2_snoop_op;
    r3_owner         <= r2_owner;
    r3_owner_snooped <= r2_has_owner && r2_targets[r2_owner];
    r3_owner_m       <= r2_owner_m;
    r3_errors        <= r2_valid ? (2'(r2_bad) + 2'(r2_err && n_final)) : 2'd0;
  end

endmodule
