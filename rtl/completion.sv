// Read data and responses to the fabric with the requester IDs restored.
module completion #(
  parameter int N_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic                        fab_rdat_valid,
  output logic [1:0]                  fab_rdat_state,
  output logic [1:0]                  fab_rdat_socket,
  output logic [7:0]                  fab_rdat_agent,
  output logic [11:0]                 fab_rdat_txn,
  output logic                        fab_rdat_beat,
  output logic [255:0]                fab_rdat_data,
  input  logic                        fab_rdat_ready,

  output logic                        fab_rsp_valid,
  output logic [2:0]                  fab_rsp_op,
  output logic [1:0]                  fab_rsp_socket,
  output logic [7:0]                  fab_rsp_agent,
  output logic [11:0]                 fab_rsp_txn,
  output logic [31:0]                 fab_rsp_cfg_data,
  input  logic                        fab_rsp_ready,

  input  logic [N_ENTRIES-1:0][1:0]   entry_op,
  input  logic [N_ENTRIES-1:0][1:0]   entry_socket,
  input  logic [N_ENTRIES-1:0][7:0]   entry_agent,
  input  logic [N_ENTRIES-1:0][11:0]  entry_txn,
  input  logic [N_ENTRIES-1:0][5:0]   entry_slot,
  input  logic [N_ENTRIES-1:0]        fab_pending,
  input  logic [N_ENTRIES-1:0]        rsp_ready,
  input  logic [N_ENTRIES-1:0]        rsp_err,

  output logic                        fjob_valid,
  output logic [6:0]                  fjob_entry,
  output logic [5:0]                  fjob_slot,
  input  logic                        fjob_done,
  output logic                        fab_taken_valid,
  output logic [6:0]                  fab_taken_entry,

  input  logic                        fbeat_valid,
  input  logic [6:0]                  fbeat_entry,
  input  logic                        fbeat_beat,
  input  logic [255:0]                fbeat_data,
  output logic                        rdat_done_valid,
  output logic [6:0]                  rdat_done_entry,

  output logic                        rsp_taken_valid,
  output logic [6:0]                  rsp_taken_entry,
  output logic                        rsp_sent_valid,
  output logic [6:0]                  rsp_sent_entry,

  input  logic                        cfg_rsp_valid,
  input  logic [2:0]                  cfg_rsp_op,
  input  logic [31:0]                 cfg_rsp_data,
  input  logic [1:0]                  cfg_rsp_socket,
  input  logic [7:0]                  cfg_rsp_agent,
  input  logic [11:0]                 cfg_rsp_txn,
  output logic                        cfg_rsp_pop,

  output logic [1:0]                  count_reads,
  output logic                        count_writebacks
);

  localparam int N  = N_ENTRIES;
  localparam int IW = $clog2(N_ENTRIES);
  localparam int OUT_DEPTH = 3;

  localparam logic [2:0] RSP_CMP_WB  = 3'd0;
  localparam logic [2:0] RSP_CMP_OWN = 3'd1;
  localparam logic [2:0] RSP_ERR     = 3'd4;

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

  // READ DATA JOB PICK
  logic [N-1:0] fjob_onehot;
  logic [N-1:0] fjob_after;
  logic [N-1:0] fjob_last;
  logic [N-1:0] fjob_request;
  logic [N-1:0] fjob_next;
  logic         fjob_load;

  always_comb begin
    fjob_request = fab_pending & ~(fjob_valid ? fjob_onehot : '0);
    fjob_next    = ((fjob_request & fjob_after) != '0) ? lowest(fjob_request & fjob_after) : lowest(fjob_request);
    fjob_load    = !fjob_valid || fjob_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fjob_valid <= 1'b0;
      fjob_last  <= '0;
      fjob_after <= '0;
    end else begin
      if (fjob_load) begin
        fjob_valid <= fjob_request != '0;
        if (fjob_request != '0) begin
          fjob_last <= fjob_next;
        end
      end
      fjob_after <= above(fjob_last);
    end
  end

  always_ff @(posedge clk) begin
    if (fjob_load) begin
      fjob_onehot <= fjob_next;
      fjob_entry  <= encode(fjob_next);
    end
  end

  assign fjob_slot       = entry_slot[IW'(fjob_entry)];
  assign fab_taken_valid = fjob_done;
  assign fab_taken_entry = fjob_entry;

  // READ DATA OUTPUT QUEUE
  // Shift queue with the head register driving fab_rdat; room is kept by credits in the buffers.
  logic [OUT_DEPTH-1:0]          out_valid;
  logic [OUT_DEPTH-1:0][255:0]   out_data;
  logic [OUT_DEPTH-1:0][6:0]     out_entry;
  logic [OUT_DEPTH-1:0]          out_beat;
  logic [OUT_DEPTH-1:0][1:0]     out_state;
  logic [OUT_DEPTH-1:0][1:0]     out_socket;
  logic [OUT_DEPTH-1:0][7:0]     out_agent;
  logic [OUT_DEPTH-1:0][11:0]    out_txn;
  logic                          pop;
  logic [1:0]                    out_count;
  logic [1:0]                    out_slot;
  logic [OUT_DEPTH-1:0]          out_load;
  logic [1:0]                    in_state;

  assign pop       = fab_rdat_valid && fab_rdat_ready;
  assign out_count = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);
  assign out_slot  = out_count - 2'(pop);
  assign in_state  = entry_op[IW'(fbeat_entry)][0] ? 2'd2 : 2'd1;

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_load[i] = (fbeat_valid && (out_slot == 2'(i))) || (pop && (i + 1 < OUT_DEPTH) && out_valid[(i + 1) % OUT_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int i = 0; i < OUT_DEPTH; i++) begin
        out_valid[i] <= (out_count + 2'(fbeat_valid) - 2'(pop)) > 2'(i);
      end
    end
  end

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic out_clk;

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load[i]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (fbeat_valid && (out_slot == 2'(i))) begin
        out_data[i] <= fbeat_data;
      end else begin
        out_data[i] <= out_data[(i + 1) % OUT_DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (fbeat_valid && (out_slot == 2'(i))) begin
        out_entry[i]  <= fbeat_entry;
        out_state[i]  <= in_state;
        out_socket[i] <= entry_socket[IW'(fbeat_entry)];
        out_agent[i]  <= entry_agent[IW'(fbeat_entry)];
        out_txn[i]    <= entry_txn[IW'(fbeat_entry)];
      end else if (out_load[i]) begin
        out_entry[i]  <= out_entry[(i + 1) % OUT_DEPTH];
        out_state[i]  <= out_state[(i + 1) % OUT_DEPTH];
        out_socket[i] <= out_socket[(i + 1) % OUT_DEPTH];
        out_agent[i]  <= out_agent[(i + 1) % OUT_DEPTH];
        out_txn[i]    <= out_txn[(i + 1) % OUT_DEPTH];
      end
    end

    // beat number is reset, so the port is known while idle
    always_ff @(posedge clk) begin
      if (rst) begin
        out_beat[i] <= 1'b0;
      end else if (fbeat_valid && (out_slot == 2'(i))) begin
        out_beat[i] <= fbeat_beat;
      end else if (out_load[i]) begin
        out_beat[i] <= out_beat[(i + 1) % OUT_DEPTH];
      end
    end
  end

  assign fab_rdat_valid  = out_valid[0];
  assign fab_rdat_state  = out_state[0];
  assign fab_rdat_socket = out_socket[0];
  assign fab_rdat_agent  = out_agent[0];
  assign fab_rdat_txn    = out_txn[0];
  assign fab_rdat_beat   = out_beat[0];
  assign fab_rdat_data   = out_data[0];
  assign rdat_done_valid = pop && out_beat[0];
  assign rdat_done_entry = out_entry[0];

  // RESPONSE PICK
  logic               rsp_pick_valid;
  logic [N-1:0]       rsp_pick_onehot;
  logic [6:0]         rsp_pick_entry;
  logic [N-1:0]       rsp_after;
  logic [N-1:0]       rsp_last;
  logic [N-1:0]       rsp_request;
  logic [N-1:0]       rsp_next;
  logic               rsp_pick_load;

  always_comb begin
    rsp_request = rsp_ready & ~(rsp_pick_valid ? rsp_pick_onehot : '0);
    rsp_next    = ((rsp_request & rsp_after) != '0) ? lowest(rsp_request & rsp_after) : lowest(rsp_request);
  end

  // RESPONSE REGISTER
  // Entry completions and config answers alternate when both wait.
  logic         rsp_loadable;
  logic         prefer_cfg;
  logic         take_entry;
  logic         take_cfg;
  logic         rsp_is_read;
  logic         rsp_is_wb;
  logic [6:0]   rsp_entry;

  assign rsp_loadable  = !fab_rsp_valid || fab_rsp_ready;
  assign take_cfg      = rsp_loadable && cfg_rsp_valid && (prefer_cfg || !rsp_pick_valid);
  assign take_entry    = rsp_loadable && rsp_pick_valid && !take_cfg;
  assign rsp_pick_load = !rsp_pick_valid || take_entry;
  assign cfg_rsp_pop   = take_cfg;

  assign rsp_taken_valid = take_entry;
  assign rsp_taken_entry = rsp_pick_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_pick_valid <= 1'b0;
      rsp_last       <= '0;
      rsp_after      <= '0;
      fab_rsp_valid  <= 1'b0;
      prefer_cfg     <= 1'b0;
    end else begin
      if (rsp_pick_load) begin
        rsp_pick_valid <= rsp_request != '0;
        if (rsp_request != '0) begin
          rsp_last <= rsp_next;
        end
      end
      rsp_after <= above(rsp_last);
      if (rsp_loadable) begin
        fab_rsp_valid <= take_cfg || take_entry;
      end
      if (take_cfg || take_entry) begin
        prefer_cfg <= take_entry;
      end
    end
  end

  // response opcode is reset, so the port is known while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rsp_op <= '0;
    end else if (take_cfg) begin
      fab_rsp_op <= cfg_rsp_op;
    end else if (take_entry) begin
      fab_rsp_op <= rsp_err[IW'(rsp_pick_entry)] ? RSP_ERR : (entry_op[IW'(rsp_pick_entry)][1] ? RSP_CMP_WB : RSP_CMP_OWN);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pick_load) begin
      rsp_pick_onehot <= rsp_next;
      rsp_pick_entry  <= encode(rsp_next);
    end
    if (take_cfg) begin
      fab_rsp_socket   <= cfg_rsp_socket;
      fab_rsp_agent    <= cfg_rsp_agent;
      fab_rsp_txn      <= cfg_rsp_txn;
      fab_rsp_cfg_data <= cfg_rsp_data;
      rsp_is_read      <= 1'b0;
      rsp_is_wb        <= 1'b0;
    end else if (take_entry) begin
      fab_rsp_socket   <= entry_socket[IW'(rsp_pick_entry)];
      fab_rsp_agent    <= entry_agent[IW'(rsp_pick_entry)];
      fab_rsp_txn      <= entry_txn[IW'(rsp_pick_entry)];
      fab_rsp_cfg_data <= '0;
      rsp_is_read      <= !entry_op[IW'(rsp_pick_entry)][1];
      rsp_is_wb        <= entry_op[IW'(rsp_pick_entry)][1];
      rsp_entry        <= rsp_pick_entry;
    end
  end

  // COUNTER EVENTS
  logic rsp_transfer;

  // The entry is released only once its completion has transferred.
  assign rsp_transfer     = fab_rsp_valid && fab_rsp_ready;
  assign rsp_sent_valid   = rsp_transfer && (rsp_is_read || rsp_is_wb);
  assign rsp_sent_entry   = rsp_entry;
  assign count_reads      = 2'(rdat_done_valid) + 2'(rsp_transfer && rsp_is_read);
  assign count_writebacks = rsp_transfer && rsp_is_wb;

endmodule
