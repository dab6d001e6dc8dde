// Memory command register, write-data order and the write-data output queue.
module mem_cmd #(
  parameter int WQ_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic                        mc_cmd_valid,
  output logic                        mc_cmd_write,
  output logic [39:0]                 mc_cmd_addr,
  output logic [6:0]                  mc_cmd_tag,
  output logic [5:0]                  mc_cmd_dir,
  input  logic                        mc_cmd_ready,

  output logic                        mc_wdat_valid,
  output logic [255:0]                mc_wdat_data,
  input  logic                        mc_wdat_ready,

  input  logic                        r2_write_claim,
  input  logic                        r2_write,
  input  logic [39:0]                 r2_addr,
  input  logic [6:0]                  r2_entry,
  input  logic [5:0]                  r2_write_dir,
  input  logic                        r2_data_wd,
  input  logic [5:0]                  r2_slot,
  input  logic                        r2_to_fab,
  output logic                        r2_write_loaded,

  input  logic                        c3_valid,
  input  logic                        c3_write,
  input  logic [6:0]                  c3_entry,
  input  logic [39:0]                 c3_addr,
  input  logic [5:0]                  c3_dir,
  input  logic                        c3_data_wd,
  input  logic [5:0]                  c3_slot,
  input  logic                        c3_to_fab,
  output logic                        c3_taken,
  output logic                        write_pick_ok,

  output logic                        wjob_valid,
  output logic [6:0]                  wjob_entry,
  output logic                        wjob_wd,
  output logic [5:0]                  wjob_slot,
  output logic                        wjob_to_fab,
  input  logic                        wjob_done,

  input  logic                        wbeat_valid,
  input  logic [6:0]                  wbeat_entry,
  input  logic                        wbeat_last,
  input  logic [255:0]                wbeat_data,

  output logic                        data_done_valid,
  output logic [6:0]                  data_done_entry,
  output logic                        count_mem_write
);

  localparam int WQ_W   = $clog2(WQ_DEPTH);
  localparam int OUT_DEPTH = 3;

  // COMMAND REGISTER
  // R3 writes win over the C3 pick, which then holds in C3. The last place of the
  // write queue is kept for a picked write, so a write in C3 never blocks the reads.
  logic loadable;
  logic load;
  logic push;

  logic [WQ_W:0] wq_count;

  assign loadable        = !mc_cmd_valid || mc_cmd_ready;
  assign r2_write_loaded = r2_write && loadable && (wq_count < (WQ_W + 1)'(WQ_DEPTH - 1));
  assign c3_taken        = !r2_write_claim && c3_valid && loadable && (!c3_write || (wq_count < (WQ_W + 1)'(WQ_DEPTH)));
  assign load            = r2_write_loaded || c3_taken;
  assign push            = r2_write_loaded || (c3_taken && c3_write);
  assign count_mem_write = mc_cmd_valid && mc_cmd_ready && mc_cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_cmd_valid <= 1'b0;
    end else if (loadable) begin
      mc_cmd_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_write_loaded) begin
      mc_cmd_addr  <= r2_addr;
      mc_cmd_tag   <= r2_entry;
      mc_cmd_dir   <= r2_write_dir;
    end else if (c3_taken) begin
      mc_cmd_addr  <= c3_addr;
      mc_cmd_tag   <= c3_entry;
      mc_cmd_dir   <= c3_dir;
    end
  end

  // command kind is reset, so the port is known while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      mc_cmd_write <= 1'b0;
    end else if (r2_write_loaded) begin
      mc_cmd_write <= 1'b1;
    end else if (c3_taken) begin
      mc_cmd_write <= c3_write;
    end
  end

  // WRITE ORDER QUEUE
  // Write data is read ahead into the output queue, and a beat is offered only once its command has gone.
  typedef struct packed {
    logic [6:0] entry;
    logic       wd;
    logic [5:0] slot;
    logic       to_fab;
  } write_job_t;

  write_job_t [WQ_DEPTH-1:0] wq_job;
  logic [WQ_W-1:0]           wq_head;
  logic [WQ_W-1:0]           wq_tail;
  logic [WQ_W:0]             sent_lines;   // commands taken, data not yet fully out
  logic                      sent_now;
  logic                      line_out;

  assign sent_now = mc_cmd_valid && mc_cmd_ready && mc_cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_head    <= '0;
      wq_tail    <= '0;
      wq_count   <= '0;
      sent_lines <= '0;
      write_pick_ok <= 1'b0;
    end else begin
      if (push) begin
        wq_tail <= wq_tail + 1'b1;
      end
      if (wjob_done) begin
        wq_head <= wq_head + 1'b1;
      end
      wq_count   <= wq_count + (WQ_W + 1)'(push) - (WQ_W + 1)'(wjob_done);
      write_pick_ok <= (wq_count + (WQ_W + 1)'(push)) < (WQ_W + 1)'(WQ_DEPTH - 2);
      sent_lines <= sent_lines + (WQ_W + 1)'(sent_now) - (WQ_W + 1)'(line_out);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      if (r2_write_loaded) begin
        wq_job[wq_tail] <= '{entry: r2_entry, wd: r2_data_wd, slot: r2_slot, to_fab: r2_to_fab};
      end else begin
        wq_job[wq_tail] <= '{entry: c3_entry, wd: c3_data_wd, slot: c3_slot, to_fab: c3_to_fab};
      end
    end
  end

  assign wjob_valid  = wq_count != '0;
  assign wjob_entry  = wq_job[wq_head].entry;
  assign wjob_wd     = wq_job[wq_head].wd;
  assign wjob_slot   = wq_job[wq_head].slot;
  assign wjob_to_fab = wq_job[wq_head].to_fab;

  // WRITE DATA OUTPUT QUEUE
  // Shift queue with the head register driving mc_wdat; room is kept by credits in the buffers.
  logic [OUT_DEPTH-1:0]          out_valid;
  logic [OUT_DEPTH-1:0][255:0]   out_data;
  logic [OUT_DEPTH-1:0][6:0]     out_entry;
  logic [OUT_DEPTH-1:0]          out_last;
  logic                          pop;
  logic [1:0]                    out_count;
  logic [1:0]                    out_slot;
  logic [OUT_DEPTH-1:0]          out_load;

  assign pop       = mc_wdat_valid && mc_wdat_ready;
  assign line_out  = pop && out_last[0];
  assign out_count = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);
  assign out_slot  = out_count - 2'(pop);

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_load[i] = (wbeat_valid && (out_slot == 2'(i))) || (pop && (i + 1 < OUT_DEPTH) && out_valid[(i + 1) % OUT_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int i = 0; i < OUT_DEPTH; i++) begin
        out_valid[i] <= (out_count + 2'(wbeat_valid) - 2'(pop)) > 2'(i);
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
      if (wbeat_valid && (out_slot == 2'(i))) begin
        out_data[i] <= wbeat_data;
      end else begin
        out_data[i] <= out_data[(i + 1) % OUT_DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (wbeat_valid && (out_slot == 2'(i))) begin
        out_entry[i] <= wbeat_entry;
        out_last[i]  <= wbeat_last;
      end else if (out_load[i]) begin
        out_entry[i] <= out_entry[(i + 1) % OUT_DEPTH];
        out_last[i]  <= out_last[(i + 1) % OUT_DEPTH];
      end
    end
  end

  assign mc_wdat_valid   = out_valid[0] && (sent_lines != '0);
  assign mc_wdat_data    = out_data[0];
  assign data_done_valid = pop && out_last[0];
  assign data_done_entry = out_entry[0];

endmodule
