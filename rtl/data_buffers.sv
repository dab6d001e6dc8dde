// Read-return and write-data line buffers, their free lists and port arbitration.
module data_buffers #(
  parameter int N_ENTRIES = 64,
  parameter int RR_SLOTS  = 64,
  parameter int WD_SLOTS  = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          mc_rdat_valid,
  input  logic [6:0]    mc_rdat_tag,
  input  logic          mc_rdat_beat,
  input  logic [5:0]    mc_rdat_dir,
  input  logic [255:0]  mc_rdat_data,
  output logic          mc_rdat_ready,

  output logic          rdat_valid,
  output logic [6:0]    rdat_entry,
  output logic [5:0]    rdat_dir,
  output logic [5:0]    rdat_slot,

  input  logic          sdata_valid,
  input  logic [5:0]    sdata_slot,
  input  logic          sdata_beat,
  input  logic [255:0]  sdata_data,
  output logic          sdata_grant,

  input  logic          wdat_valid,
  input  logic          wdat_beat,
  input  logic [255:0]  wdat_data,

  input  logic          wb_order_valid,
  input  logic [6:0]    wb_order_entry,
  output logic          bind_valid,
  output logic [6:0]    bind_entry,
  output logic [5:0]    bind_slot,

  input  logic          r3_free_rr,
  input  logic [5:0]    r3_rr_slot,
  input  logic          r3_free_wd,
  input  logic [5:0]    r3_wd_slot,
  input  logic          merge_free_rr,
  input  logic [5:0]    merge_rr_slot,
  output logic [2:0]    rr_freed,
  output logic [1:0]    wd_freed,

  input  logic          wjob_valid,
  input  logic [6:0]    wjob_entry,
  input  logic          wjob_wd,
  input  logic [5:0]    wjob_slot,
  input  logic          wjob_to_fab,
  output logic          wjob_done,

  input  logic          fjob_valid,
  input  logic [6:0]    fjob_entry,
  input  logic [5:0]    fjob_slot,
  output logic          fjob_done,

  output logic          wbeat_valid,
  output logic [6:0]    wbeat_entry,
  output logic          wbeat_last,
  output logic [255:0]  wbeat_data,

  output logic          fbeat_valid,
  output logic [6:0]    fbeat_entry,
  output logic          fbeat_beat,
  output logic [255:0]  fbeat_data,

  input  logic          mc_wdat_pop,
  input  logic          fab_rdat_pop
);

  localparam int OUT_DEPTH = 3;
  localparam int OW        = $clog2(N_ENTRIES);

  function automatic logic [63:0] lowest(input logic [63:0] request);
    logic [63:0] below;
    below = request << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [63:0] slot_bit(input logic enable, input logic [5:0] slot);
    return enable ? (64'd1 << slot) : 64'd0;
  endfunction

  // READ-RETURN INPUT REGISTER (R0)
  logic          r0_valid;
  logic [6:0]    r0_tag;
  logic          r0_beat;
  logic [5:0]    r0_dir;
  logic [255:0]  r0_data;
  logic          r0_clk;
  logic [5:0]    r0_slot;
  logic [5:0]    r0_slot_held;
  logic          rdat_ready_q;
  logic          rdat_take;
  logic          rdat_beat1_due;

  assign mc_rdat_ready = rdat_ready_q & ~rst;
  assign rdat_take     = mc_rdat_valid && mc_rdat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= rdat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rdat_take) begin
      r0_tag  <= mc_rdat_tag;
      r0_beat <= mc_rdat_beat;
      r0_dir  <= mc_rdat_dir;
    end
  end

  clock_gate u_r0_gate (
    .clk       (clk),
    .enable    (rdat_take),
    .scan_en   (scan_en),
    .gated_clk (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_data <= mc_rdat_data;
  end

  // READ-RETURN FREE LIST
  logic [63:0]   rr_free;
  logic [63:0]   rr_pick;
  logic [6:0]    rr_free_count;
  logic          rr_alloc;
  logic          w_free_rr;
  logic          w_free_wd;
  logic          f_free_rr;
  logic [5:0]    w_free_slot;
  logic [5:0]    f_free_slot;
  logic [63:0]   rr_release;
  logic [2:0]    rr_release_count;
  logic [6:0]    rr_free_count_next;

  assign rr_alloc = r0_valid && !r0_beat;
  assign r0_slot  = r0_beat ? r0_slot_held : encode(rr_pick);

  always_comb begin
    rr_release = slot_bit(r3_free_rr, r3_rr_slot) | slot_bit(w_free_rr, w_free_slot) | slot_bit(f_free_rr, f_free_slot)
                 | slot_bit(merge_free_rr, merge_rr_slot);
    rr_release_count = 3'(r3_free_rr) + 3'(w_free_rr) + 3'(f_free_rr) + 3'(merge_free_rr);
    rr_free_count_next = rr_free_count - 7'(rr_alloc) + 7'(rr_release_count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_free        <= {{(64 - RR_SLOTS){1'b0}}, {RR_SLOTS{1'b1}}};
      rr_free_count  <= 7'(RR_SLOTS);
      rdat_ready_q   <= 1'b0;
      rdat_beat1_due <= 1'b0;
      rr_freed       <= '0;
    end else begin
      rr_free        <= (rr_free & ~(rr_alloc ? rr_pick : 64'd0)) | rr_release;
      rr_free_count  <= rr_free_count_next;
      rdat_beat1_due <= rdat_take ? !mc_rdat_beat : rdat_beat1_due;
      rdat_ready_q   <= (rdat_take ? !mc_rdat_beat : rdat_beat1_due) || (rr_free_count_next != '0);
      rr_freed       <= rr_release_count;
    end
  end

  // Picked a cycle ahead; the slot taken this cycle is masked
  always_ff @(posedge clk) begin
    rr_pick <= lowest(rr_free & ~(rr_alloc ? rr_pick : 64'd0));
  end

  always_ff @(posedge clk) begin
    if (rr_alloc) begin
      r0_slot_held <= r0_slot;
    end
  end

  assign rdat_valid = r0_valid && !r0_beat;
  assign rdat_entry = r0_tag;
  assign rdat_dir   = r0_dir;
  assign rdat_slot  = r0_slot;

  // READ-RETURN WRITE PORT
  // Memory beats always win; snoop data waits in its queue.
  logic          rr_write;
  logic [6:0]    rr_write_addr;
  logic [255:0]  rr_write_data;

  assign sdata_grant   = !r0_valid;
  assign rr_write      = r0_valid || sdata_valid;
  assign rr_write_addr = r0_valid ? {r0_slot, r0_beat} : {sdata_slot, sdata_beat};
  assign rr_write_data = r0_valid ? r0_data : sdata_data;

  // WRITE-DATA FREE LIST
  logic [63:0]   wd_free;
  logic [63:0]   wd_pick;
  logic          wd_alloc;
  logic [5:0]    wd_slot;
  logic [5:0]    wd_slot_held;
  logic [63:0]   wd_release;

  assign wd_alloc = wdat_valid && !wdat_beat;
  assign wd_slot  = wdat_beat ? wd_slot_held : encode(wd_pick);

  always_comb begin
    wd_release = slot_bit(r3_free_wd, r3_wd_slot) | slot_bit(w_free_wd, w_free_slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wd_free  <= {{(64 - WD_SLOTS){1'b0}}, {WD_SLOTS{1'b1}}};
      wd_freed <= '0;
    end else begin
      wd_free  <= (wd_free & ~(wd_alloc ? wd_pick : 64'd0)) | wd_release;
      wd_freed <= 2'(r3_free_wd) + 2'(w_free_wd);
    end
  end

  always_ff @(posedge clk) begin
    wd_pick <= lowest(wd_free & ~(wd_alloc ? wd_pick : 64'd0));
    if (wd_alloc) begin
      wd_slot_held <= wd_slot;
    end
  end

  // WRITEBACK DATA BINDING
  // The n-th complete line on fab_wdat belongs to the n-th writeback request.
  logic [WD_SLOTS-1:0][5:0]    line_queue;
  logic [5:0]                  line_head;
  logic [5:0]                  line_tail;
  logic [6:0]                  line_count;
  logic [N_ENTRIES-1:0][6:0]   order_queue;
  logic [OW-1:0]               order_head;
  logic [OW-1:0]               order_tail;
  logic [7:0]                  order_count;
  logic                        line_push;
  logic                        bind_now;

  assign line_push = wdat_valid && wdat_beat;
  assign bind_now  = (line_count != '0) && (order_count != '0);

  function automatic logic [OW-1:0] order_next(input logic [OW-1:0] index);
    return (index == OW'(N_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      line_head   <= '0;
      line_tail   <= '0;
      line_count  <= '0;
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
      bind_valid  <= 1'b0;
    end else begin
      if (line_push) begin
        line_tail <= line_tail + 6'd1;
      end
      if (wb_order_valid) begin
        order_tail <= order_next(order_tail);
      end
      if (bind_now) begin
        line_head  <= line_head + 6'd1;
        order_head <= order_next(order_head);
      end
      line_count  <= line_count + 7'(line_push) - 7'(bind_now);
      order_count <= order_count + 8'(wb_order_valid) - 8'(bind_now);
      bind_valid  <= bind_now;
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_queue[line_tail] <= wd_slot;
    end
    if (wb_order_valid) begin
      order_queue[order_tail] <= wb_order_entry;
    end
    bind_entry <= order_queue[order_head];
    bind_slot  <= line_queue[line_head];
  end

  // READ PORT ARBITRATION
  // The write stream feeds mc_wdat, and fab_rdat too when the line also goes to the requester.
  logic [1:0]    mc_credit;
  logic [1:0]    fab_credit;
  logic          w_beat;
  logic          f_beat;
  logic          fab_lock_w;
  logic          fab_lock_f;
  logic          w_can;
  logic          f_can;
  logic          conflict;
  logic          w_issue;
  logic          f_issue;
  logic          w_to_fab;

  always_comb begin
    w_can    = wjob_valid && (mc_credit != '0) && (!wjob_to_fab || ((fab_credit != '0) && !fab_lock_f));
    // A read line starts only in a cycle that the write stream leaves unused, and not while
    // the next rewrite wants fab_rdat, because a line held open there would stall that
    // rewrite and leave the memory bus idle.
    f_can    = fjob_valid && (fab_credit != '0) && !fab_lock_w
               && (fab_lock_f || (!w_can && !(wjob_valid && wjob_to_fab)));
    conflict = wjob_to_fab || !wjob_wd;
    // Memory write data goes first, even against the second beat of a read line, so
    // mc_wdat never waits for the requester's stream.
    w_issue  = w_can;
    f_issue  = f_can && !(w_issue && conflict);
    w_to_fab = w_issue && wjob_to_fab;

    wjob_done   = w_issue && w_beat;
    fjob_done   = f_issue && f_beat;
    w_free_rr   = wjob_done && !wjob_wd;
    w_free_wd   = wjob_done && wjob_wd;
    w_free_slot = wjob_slot;
    f_free_rr   = fjob_done;
    f_free_slot = fjob_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_credit  <= 2'(OUT_DEPTH);
      fab_credit <= 2'(OUT_DEPTH);
      w_beat     <= 1'b0;
      f_beat     <= 1'b0;
      fab_lock_w <= 1'b0;
      fab_lock_f <= 1'b0;
    end else begin
      mc_credit  <= mc_credit - 2'(w_issue) + 2'(mc_wdat_pop);
      fab_credit <= fab_credit - 2'(w_to_fab || f_issue) + 2'(fab_rdat_pop);
      if (w_issue) begin
        w_beat <= !w_beat;
      end
      if (f_issue) begin
        f_beat <= !f_beat;
      end
      if (w_to_fab) begin
        fab_lock_w <= !w_beat;
      end
      if (f_issue) begin
        fab_lock_f <= !f_beat;
      end
    end
  end

  // MACROS
  logic          rr_read;
  logic [6:0]    rr_read_addr;
  logic [255:0]  rr_read_data;
  logic          wd_read;
  logic [6:0]    wd_read_addr;
  logic [255:0]  wd_read_data;

  assign rr_read      = (w_issue && !wjob_wd) || f_issue;
  assign rr_read_addr = (w_issue && !wjob_wd) ? {wjob_slot, w_beat} : {fjob_slot, f_beat};
  assign wd_read      = w_issue && wjob_wd;
  assign wd_read_addr = {wjob_slot, w_beat};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1r1w_128x64 u_rr (
      .clk           (clk),
      .read_enable   (rr_read),
      .read_address  (rr_read_addr),
      .read_data     (rr_read_data[64*m +: 64]),
      .write_enable  (rr_write),
      .write_address (rr_write_addr),
      .write_data    (rr_write_data[64*m +: 64])
    );

    sram_1r1w_128x64 u_wd (
      .clk           (clk),
      .read_enable   (wd_read),
      .read_address  (wd_read_addr),
      .read_data     (wd_read_data[64*m +: 64]),
      .write_enable  (wdat_valid),
      .write_address ({wd_slot, wdat_beat}),
      .write_data    (wdat_data[64*m +: 64])
    );
  end

  // READ DATA ROUTING
  logic w_source_wd;
  logic f_source_wd;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbeat_valid <= 1'b0;
      fbeat_valid <= 1'b0;
    end else begin
      wbeat_valid <= w_issue;
      fbeat_valid <= w_to_fab || f_issue;
    end
  end

  always_ff @(posedge clk) begin
    wbeat_entry <= wjob_entry;
    wbeat_last  <= w_beat;
    w_source_wd <= wjob_wd;
    fbeat_entry <= w_to_fab ? wjob_entry : fjob_entry;
    fbeat_beat  <= w_to_fab ? w_beat : f_beat;
    f_source_wd <= w_to_fab && wjob_wd;
  end

  assign wbeat_data = w_source_wd ? wd_read_data : rr_read_data;
  assign fbeat_data = f_source_wd ? wd_read_data : rr_read_data;

endmodule
