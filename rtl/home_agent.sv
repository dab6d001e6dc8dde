// Directory home agent tracker for one DDR5 subchannel.
module home_agent #(
  parameter int N_ENTRIES = 48
) (
  input  logic         uclk,
  input  logic         urst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         fab_req_valid,
  input  logic [3:0]   fab_req_op,
  input  logic [1:0]   fab_req_socket,
  input  logic [7:0]   fab_req_agent,
  input  logic [11:0]  fab_req_txn,
  input  logic [39:0]  fab_req_addr,
  input  logic [31:0]  fab_req_cfg_data,
  output logic         fab_req_ready_rd,
  output logic         fab_req_ready_wb,

  input  logic         fab_wdat_valid,
  input  logic [255:0] fab_wdat_data,
  output logic         fab_wdat_ready,

  output logic         fab_rsp_valid,
  output logic [2:0]   fab_rsp_op,
  output logic [1:0]   fab_rsp_socket,
  output logic [7:0]   fab_rsp_agent,
  output logic [11:0]  fab_rsp_txn,
  output logic [31:0]  fab_rsp_cfg_data,
  input  logic         fab_rsp_ready,

  output logic         fab_rdat_valid,
  output logic [1:0]   fab_rdat_state,
  output logic [1:0]   fab_rdat_socket,
  output logic [7:0]   fab_rdat_agent,
  output logic [11:0]  fab_rdat_txn,
  output logic         fab_rdat_beat,
  output logic [255:0] fab_rdat_data,
  input  logic         fab_rdat_ready,

  output logic         mc_cmd_valid,
  output logic         mc_cmd_write,
  output logic [39:0]  mc_cmd_addr,
  output logic [6:0]   mc_cmd_tag,
  output logic [5:0]   mc_cmd_dir,
  input  logic         mc_cmd_ready,

  output logic         mc_wdat_valid,
  output logic [255:0] mc_wdat_data,
  input  logic         mc_wdat_ready,

  input  logic         mc_rdat_valid,
  input  logic [6:0]   mc_rdat_tag,
  input  logic         mc_rdat_beat,
  input  logic [5:0]   mc_rdat_dir,
  input  logic [255:0] mc_rdat_data,
  output logic         mc_rdat_ready,

  output logic         snp_req_valid,
  output logic [1:0]   snp_req_op,
  output logic [1:0]   snp_req_socket,
  output logic [1:0]   snp_req_state,
  output logic [6:0]   snp_req_tag,
  output logic [39:0]  snp_req_addr,
  input  logic         snp_req_ready,

  input  logic         snp_rsp_valid,
  input  logic [2:0]   snp_rsp_op,
  input  logic [1:0]   snp_rsp_socket,
  input  logic [6:0]   snp_rsp_tag,
  input  logic         snp_rsp_beat,
  input  logic [255:0] snp_rsp_data,
  output logic         snp_rsp_ready,

  input  logic         ring_in_valid,
  input  logic [319:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [319:0] ring_out_data,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int WB_RESERVE  = 8;
  localparam int RR_SLOTS    = 64;
  localparam int WD_SLOTS    = 64;
  localparam int CFG_DEPTH   = 4;
  localparam int ADDR_COPIES = (N_ENTRIES + 15) / 16;
  localparam int N           = N_ENTRIES;
  localparam int ENTRY_BITS  = $clog2(N_ENTRIES);

  logic urst;
  logic rrst;

  // RESETS
  reset_sync u_ureset_sync (
    .clk         (uclk),
    .async_rst_n (urst_n),
    .rst         (urst)
  );

  reset_sync u_rreset_sync (
    .clk         (rclk),
    .async_rst_n (rrst_n),
    .rst         (rrst)
  );

  // RING FEED-THROUGH
  ring_feedthrough #(
    .WIDTH (320)
  ) u_ring_feedthrough (
    .rclk      (rclk),
    .rst       (rrst),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // INTERNAL SIGNALS
  logic                         req_valid;
  logic                         cfg_valid;
  logic [3:0]                   req_op;
  logic [1:0]                   req_socket;
  logic [7:0]                   req_agent;
  logic [11:0]                  req_txn;
  logic [ADDR_COPIES-1:0][39:0] req_addr;
  logic [31:0]                  req_cfg_data;
  logic                         wdat_valid;
  logic                         wdat_beat;
  logic [255:0]                 wdat_data;

  logic                         retire_valid;
  logic                         retire_read;
  logic                         wb_order_valid;
  logic [6:0]                   wb_order_entry;
  logic                         bind_valid;
  logic [6:0]                   bind_entry;
  logic [5:0]                   bind_slot;
  logic [2:0]                   rr_freed;
  logic [1:0]                   wd_freed;

  logic                         c3_valid;
  logic                         c3_write;
  logic [6:0]                   c3_entry;
  logic [39:0]                  c3_addr;
  logic [5:0]                   c3_dir;
  logic                         c3_data_wd;
  logic [5:0]                   c3_slot;
  logic                         c3_to_fab;
  logic                         c3_taken;
  logic                         write_pick_ok;

  logic                         resolve_valid;
  logic [6:0]                   resolve_entry;
  logic                         resolve_taken;

  logic                         rdat_valid;
  logic [6:0]                   rdat_entry;
  logic [5:0]                   rdat_dir;
  logic [5:0]                   rdat_slot;

  logic                         r2_write_claim;
  logic                         r2_write;
  logic [39:0]                  r2_addr;
  logic [6:0]                   r2_entry;
  logic [5:0]                   r2_write_dir;
  logic                         r2_data_wd;
  logic [5:0]                   r2_slot;
  logic                         r2_to_fab;
  logic                         r2_write_loaded;
  logic                         r2_snoop;
  logic                         r2_snoop_op;
  logic [1:0]                   r2_snoop_socket;
  logic [1:0]                   r2_snoop_state;
  logic                         r2_snoop_loaded;

  logic                         r3_valid;
  logic [6:0]                   r3_entry;
  logic                         r3_initial;
  logic                         r3_final;
  logic                         r3_snooping;
  logic                         r3_write;
  logic                         r3_write_loaded;
  logic [5:0]                   r3_dir;
  logic [5:0]                   r3_rr_slot;
  logic [5:0]                   r3_wd_slot;
  logic                         r3_to_fab;
  logic                         r3_data_wd;
  logic                         r3_rsp_now;
  logic                         r3_owe_rsp;
  logic                         r3_err;
  logic                         r3_free_rr;
  logic                         r3_free_wd;
  logic [3:0]                   r3_targets;
  logic                         r3_first_sent;
  logic [1:0]                   r3_first_socket;
  logic                         r3_snoop_op;
  logic [1:0]                   r3_owner;
  logic                         r3_owner_snooped;
  logic                         r3_owner_m;
  logic [1:0]                   r3_errors;

  logic [N-1:0]                 snoops_pending;
  logic [N-1:0][1:0]            snoop_owner;
  logic                         merge_valid;
  logic [6:0]                   merge_entry;
  logic [1:0]                   merge_socket;
  logic [N-1:0][1:0]            snoop_outcome;
  logic [N-1:0]                 snoop_dirty;
  logic                         sdata_valid;
  logic [5:0]                   sdata_slot;
  logic                         sdata_beat;
  logic [255:0]                 sdata_data;
  logic                         sdata_grant;

  logic                         wjob_valid;
  logic [6:0]                   wjob_entry;
  logic                         wjob_wd;
  logic [5:0]                   wjob_slot;
  logic                         wjob_to_fab;
  logic                         wjob_done;
  logic                         fjob_valid;
  logic [6:0]                   fjob_entry;
  logic [5:0]                   fjob_slot;
  logic                         fjob_done;
  logic                         wbeat_valid;
  logic [6:0]                   wbeat_entry;
  logic                         wbeat_last;
  logic [255:0]                 wbeat_data;
  logic                         fbeat_valid;
  logic [6:0]                   fbeat_entry;
  logic                         fbeat_beat;
  logic [255:0]                 fbeat_data;

  logic                         data_done_valid;
  logic [6:0]                   data_done_entry;
  logic                         rdat_done_valid;
  logic [6:0]                   rdat_done_entry;
  logic                         rsp_taken_valid;
  logic [6:0]                   rsp_taken_entry;
  logic                         rsp_sent_valid;
  logic [6:0]                   rsp_sent_entry;
  logic                         fab_taken_valid;
  logic [6:0]                   fab_taken_entry;

  logic [N-1:0][39:0]           entry_addr;
  logic [N-1:0][1:0]            entry_op;
  logic [N-1:0][1:0]            entry_socket;
  logic [N-1:0][7:0]            entry_agent;
  logic [N-1:0][11:0]           entry_txn;
  logic [N-1:0][5:0]            entry_dir;
  logic [N-1:0][5:0]            entry_slot;
  logic [N-1:0][6:0]            entry_link;
  logic [N-1:0]                 entry_wait_wb;
  logic [N-1:0]                 entry_wd_bound;
  logic [N-1:0]                 fab_pending;
  logic [N-1:0]                 rsp_ready;
  logic [N-1:0]                 rsp_err;

  logic [3:0]                   snoop_en;
  logic [7:0]                   socket_map;
  logic                         cfg_rsp_valid;
  logic [2:0]                   cfg_rsp_op;
  logic [31:0]                  cfg_rsp_data;
  logic [1:0]                   cfg_rsp_socket;
  logic [7:0]                   cfg_rsp_agent;
  logic [11:0]                  cfg_rsp_txn;
  logic                         cfg_rsp_pop;

  logic [1:0]                   count_reads;
  logic                         count_writebacks;
  logic                         count_snoop;
  logic                         count_mem_write;
  logic                         count_snoop_error;

  // Internal valids and readies; every one leaves through the reset gate below.
  logic                         ready_rd_int;
  logic                         ready_wb_int;
  logic                         wdat_ready_int;
  logic                         rsp_valid_int;
  logic                         rdat_valid_int;
  logic                         cmd_valid_int;
  logic                         wdat_out_valid_int;
  logic                         mc_rdat_ready_int;
  logic                         snp_req_valid_int;
  logic                         snp_rsp_ready_int;

  // INGRESS
  fab_ingress #(
    .N_ENTRIES   (N_ENTRIES),
    .WB_RESERVE  (WB_RESERVE),
    .WD_SLOTS    (WD_SLOTS),
    .CFG_DEPTH   (CFG_DEPTH),
    .ADDR_COPIES (ADDR_COPIES)
  ) u_fab_ingress (
    .clk              (uclk),
    .rst              (urst),
    .scan_en          (scan_en),
    .fab_req_valid    (fab_req_valid),
    .fab_req_op       (fab_req_op),
    .fab_req_socket   (fab_req_socket),
    .fab_req_agent    (fab_req_agent),
    .fab_req_txn      (fab_req_txn),
    .fab_req_addr     (fab_req_addr),
    .fab_req_cfg_data (fab_req_cfg_data),
    .fab_req_ready_rd (ready_rd_int),
    .fab_req_ready_wb (ready_wb_int),
    .fab_wdat_valid   (fab_wdat_valid),
    .fab_wdat_data    (fab_wdat_data),
    .fab_wdat_ready   (wdat_ready_int),
    .req_valid        (req_valid),
    .cfg_valid        (cfg_valid),
    .req_op           (req_op),
    .req_socket       (req_socket),
    .req_agent        (req_agent),
    .req_txn          (req_txn),
    .req_addr         (req_addr),
    .req_cfg_data     (req_cfg_data),
    .wdat_valid       (wdat_valid),
    .wdat_beat        (wdat_beat),
    .wdat_data        (wdat_data),
    .retire_valid     (retire_valid),
    .retire_read      (retire_read),
    .cfg_done         (cfg_rsp_pop),
    .wd_freed         (wd_freed)
  );

  // CONFIGURATION
  cfg_regs #(
    .N_ENTRIES (N_ENTRIES),
    .DEPTH     (CFG_DEPTH)
  ) u_cfg_regs (
    .clk              (uclk),
    .rst              (urst),
    .cfg_valid        (cfg_valid),
    .cfg_op           (req_op),
    .cfg_index        (req_addr[0][7:0]),
    .cfg_wdata        (req_cfg_data),
    .cfg_socket       (req_socket),
    .cfg_agent        (req_agent),
    .cfg_txn          (req_txn),
    .snoop_en         (snoop_en),
    .socket_map       (socket_map),
    .count_reads      (count_reads),
    .count_writebacks (count_writebacks),
    .count_snoops     (count_snoop),
    .count_mem_writes (count_mem_write),
    .count_errors     (3'(r3_errors) + 3'(count_snoop_error)),
    .rsp_valid        (cfg_rsp_valid),
    .rsp_op           (cfg_rsp_op),
    .rsp_data         (cfg_rsp_data),
    .rsp_socket       (cfg_rsp_socket),
    .rsp_agent        (cfg_rsp_agent),
    .rsp_txn          (cfg_rsp_txn),
    .rsp_pop          (cfg_rsp_pop)
  );

  // PENDING-REQUEST TABLE
  tracker #(
    .N_ENTRIES   (N_ENTRIES),
    .RR_SLOTS    (RR_SLOTS),
    .ADDR_COPIES (ADDR_COPIES)
  ) u_tracker (
    .clk                 (uclk),
    .rst                 (urst),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_op              (req_op[1:0]),
    .req_socket          (req_socket),
    .req_agent           (req_agent),
    .req_txn             (req_txn),
    .req_addr            (req_addr),
    .retire_valid        (retire_valid),
    .retire_read         (retire_read),
    .wb_order_valid      (wb_order_valid),
    .wb_order_entry      (wb_order_entry),
    .bind_valid          (bind_valid),
    .bind_entry          (bind_entry),
    .bind_slot           (bind_slot),
    .rr_freed            (rr_freed),
    .c3_valid            (c3_valid),
    .c3_write            (c3_write),
    .c3_entry            (c3_entry),
    .c3_addr             (c3_addr),
    .c3_dir              (c3_dir),
    .c3_data_wd          (c3_data_wd),
    .c3_slot             (c3_slot),
    .c3_to_fab           (c3_to_fab),
    .c3_taken            (c3_taken),
    .write_pick_ok       (write_pick_ok),
    .resolve_valid       (resolve_valid),
    .resolve_entry       (resolve_entry),
    .resolve_taken       (resolve_taken),
    .r3_valid            (r3_valid),
    .r3_entry            (r3_entry),
    .r3_initial          (r3_initial),
    .r3_final            (r3_final),
    .r3_snooping         (r3_snooping),
    .r3_write            (r3_write),
    .r3_write_loaded     (r3_write_loaded),
    .r3_dir              (r3_dir),
    .r3_rr_slot          (r3_rr_slot),
    .r3_wd_slot          (r3_wd_slot),
    .r3_to_fab           (r3_to_fab),
    .r3_data_wd          (r3_data_wd),
    .r3_rsp_now          (r3_rsp_now),
    .r3_owe_rsp          (r3_owe_rsp),
    .r3_err              (r3_err),
    .snoops_pending      (snoops_pending),
    .snoop_owner         (snoop_owner),
    .merge_valid         (merge_valid),
    .merge_entry         (merge_entry),
    .merge_socket        (merge_socket),
    .data_done_valid     (data_done_valid),
    .data_done_entry     (data_done_entry),
    .rdat_done_valid     (rdat_done_valid),
    .rdat_done_entry     (rdat_done_entry),
    .rsp_taken_valid     (rsp_taken_valid),
    .rsp_taken_entry     (rsp_taken_entry),
    .rsp_sent_valid      (rsp_sent_valid),
    .rsp_sent_entry      (rsp_sent_entry),
    .fab_taken_valid     (fab_taken_valid),
    .fab_taken_entry     (fab_taken_entry),
    .entry_addr          (entry_addr),
    .entry_op            (entry_op),
    .entry_socket        (entry_socket),
    .entry_agent         (entry_agent),
    .entry_txn           (entry_txn),
    .entry_dir           (entry_dir),
    .entry_slot          (entry_slot),
    .entry_link          (entry_link),
    .entry_wait_wb       (entry_wait_wb),
    .entry_wd_bound      (entry_wd_bound),
    .fab_pending         (fab_pending),
    .rsp_ready           (rsp_ready),
    .rsp_err             (rsp_err)
  );

  // DIRECTORY RESOLVER
  dir_resolver #(
    .N_ENTRIES (N_ENTRIES)
  ) u_dir_resolver (
    .clk              (uclk),
    .rst              (urst),
    .rdat_valid       (rdat_valid),
    .rdat_entry       (rdat_entry),
    .rdat_dir         (rdat_dir),
    .rdat_slot        (rdat_slot),
    .resolve_valid    (resolve_valid),
    .resolve_entry    (resolve_entry),
    .resolve_taken    (resolve_taken),
    .entry_addr       (entry_addr),
    .entry_op         (entry_op),
    .entry_socket     (entry_socket),
    .entry_dir        (entry_dir),
    .entry_slot       (entry_slot),
    .entry_link       (entry_link),
    .entry_wait_wb    (entry_wait_wb),
    .entry_wd_bound   (entry_wd_bound),
    .snoop_outcome    (snoop_outcome),
    .snoop_dirty      (snoop_dirty),
    .snoop_en         (snoop_en),
    .r2_write_claim   (r2_write_claim),
    .r2_write         (r2_write),
    .r2_addr          (r2_addr),
    .r2_entry         (r2_entry),
    .r2_write_dir     (r2_write_dir),
    .r2_data_wd       (r2_data_wd),
    .r2_slot          (r2_slot),
    .r2_to_fab        (r2_to_fab),
    .r2_write_loaded  (r2_write_loaded),
    .r2_snoop         (r2_snoop),
    .r2_snoop_op      (r2_snoop_op),
    .r2_snoop_socket  (r2_snoop_socket),
    .r2_snoop_state   (r2_snoop_state),
    .r2_snoop_loaded  (r2_snoop_loaded),
    .r3_valid         (r3_valid),
    .r3_entry         (r3_entry),
    .r3_initial       (r3_initial),
    .r3_final         (r3_final),
    .r3_snooping      (r3_snooping),
    .r3_write         (r3_write),
    .r3_write_loaded  (r3_write_loaded),
    .r3_dir           (r3_dir),
    .r3_rr_slot       (r3_rr_slot),
    .r3_wd_slot       (r3_wd_slot),
    .r3_to_fab        (r3_to_fab),
    .r3_data_wd       (r3_data_wd),
    .r3_rsp_now       (r3_rsp_now),
    .r3_owe_rsp       (r3_owe_rsp),
    .r3_err           (r3_err),
    .r3_free_rr       (r3_free_rr),
    .r3_free_wd       (r3_free_wd),
    .r3_targets       (r3_targets),
    .r3_first_sent    (r3_first_sent),
    .r3_first_socket  (r3_first_socket),
    .r3_snoop_op      (r3_snoop_op),
    .r3_owner         (r3_owner),
    .r3_owner_snooped (r3_owner_snooped),
    .r3_owner_m       (r3_owner_m),
    .r3_errors        (r3_errors)
  );

  // SNOOP UNIT
  snoop_unit #(
    .N_ENTRIES (N_ENTRIES)
  ) u_snoop_unit (
    .clk              (uclk),
    .rst              (urst),
    .scan_en          (scan_en),
    .socket_map       (socket_map),
    .r2_snoop         (r2_snoop),
    .r2_snoop_op      (r2_snoop_op),
    .r2_snoop_socket  (r2_snoop_socket),
    .r2_snoop_state   (r2_snoop_state),
    .r2_entry         (r2_entry),
    .r2_addr          (r2_addr),
    .r2_snoop_loaded  (r2_snoop_loaded),
    .r3_valid         (r3_valid),
    .r3_entry         (r3_entry),
    .r3_snooping      (r3_snooping),
    .r3_targets       (r3_targets),
    .r3_first_sent    (r3_first_sent),
    .r3_first_socket  (r3_first_socket),
    .r3_snoop_op      (r3_snoop_op),
    .r3_owner         (r3_owner),
    .r3_owner_snooped (r3_owner_snooped),
    .r3_owner_m       (r3_owner_m),
    .entry_addr       (entry_addr),
    .entry_slot       (entry_slot),
    .snp_req_valid    (snp_req_valid_int),
    .snp_req_op       (snp_req_op),
    .snp_req_socket   (snp_req_socket),
    .snp_req_state    (snp_req_state),
    .snp_req_tag      (snp_req_tag),
    .snp_req_addr     (snp_req_addr),
    .snp_req_ready    (snp_req_ready),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_op       (snp_rsp_op),
    .snp_rsp_socket   (snp_rsp_socket),
    .snp_rsp_tag      (snp_rsp_tag),
    .snp_rsp_beat     (snp_rsp_beat),
    .snp_rsp_data     (snp_rsp_data),
    .snp_rsp_ready    (snp_rsp_ready_int),
    .snoops_pending   (snoops_pending),
    .snoop_owner      (snoop_owner),
    .merge_valid      (merge_valid),
    .merge_entry      (merge_entry),
    .merge_socket     (merge_socket),
    .snoop_outcome    (snoop_outcome),
    .snoop_dirty      (snoop_dirty),
    .sdata_valid      (sdata_valid),
    .sdata_slot       (sdata_slot),
    .sdata_beat       (sdata_beat),
    .sdata_data       (sdata_data),
    .sdata_grant      (sdata_grant),
    .count_snoop      (count_snoop),
    .count_error      (count_snoop_error)
  );

  // SLOT OF A MERGING READ
  // After RspIWb from the owner the line comes from the writeback, so the read-return
  // slot is freed at once. Holding it until the merge can deadlock above 64 entries.
  logic       merge_free_rr;
  logic [5:0] merge_rr_slot;

  always_ff @(posedge uclk) begin
    if (urst) begin
      merge_free_rr <= 1'b0;
    end else begin
      merge_free_rr <= merge_valid;
    end
  end

  always_ff @(posedge uclk) begin
    merge_rr_slot <= entry_slot[ENTRY_BITS'(merge_entry)];
  end

  // MEMORY COMMANDS
  mem_cmd u_mem_cmd (
    .clk                (uclk),
    .rst                (urst),
    .scan_en            (scan_en),
    .mc_cmd_valid       (cmd_valid_int),
    .mc_cmd_write       (mc_cmd_write),
    .mc_cmd_addr        (mc_cmd_addr),
    .mc_cmd_tag         (mc_cmd_tag),
    .mc_cmd_dir         (mc_cmd_dir),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_wdat_valid      (wdat_out_valid_int),
    .mc_wdat_data       (mc_wdat_data),
    .mc_wdat_ready      (mc_wdat_ready),
    .r2_write_claim     (r2_write_claim),
    .r2_write           (r2_write),
    .r2_addr            (r2_addr),
    .r2_entry           (r2_entry),
    .r2_write_dir       (r2_write_dir),
    .r2_data_wd         (r2_data_wd),
    .r2_slot            (r2_slot),
    .r2_to_fab          (r2_to_fab),
    .r2_write_loaded    (r2_write_loaded),
    .c3_valid           (c3_valid),
    .c3_write           (c3_write),
    .c3_entry           (c3_entry),
    .c3_addr            (c3_addr),
    .c3_dir             (c3_dir),
    .c3_data_wd         (c3_data_wd),
    .c3_slot            (c3_slot),
    .c3_to_fab          (c3_to_fab),
    .c3_taken           (c3_taken),
    .write_pick_ok      (write_pick_ok),
    .wjob_valid         (wjob_valid),
    .wjob_entry         (wjob_entry),
    .wjob_wd            (wjob_wd),
    .wjob_slot          (wjob_slot),
    .wjob_to_fab        (wjob_to_fab),
    .wjob_done          (wjob_done),
    .wbeat_valid        (wbeat_valid),
    .wbeat_entry        (wbeat_entry),
    .wbeat_last         (wbeat_last),
    .wbeat_data         (wbeat_data),
    .data_done_valid    (data_done_valid),
    .data_done_entry    (data_done_entry),
    .count_mem_write    (count_mem_write)
  );

  // DATA BUFFERS
  data_buffers #(
    .N_ENTRIES (N_ENTRIES),
    .RR_SLOTS  (RR_SLOTS),
    .WD_SLOTS  (WD_SLOTS)
  ) u_data_buffers (
    .clk            (uclk),
    .rst            (urst),
    .scan_en        (scan_en),
    .mc_rdat_valid  (mc_rdat_valid),
    .mc_rdat_tag    (mc_rdat_tag),
    .mc_rdat_beat   (mc_rdat_beat),
    .mc_rdat_dir    (mc_rdat_dir),
    .mc_rdat_data   (mc_rdat_data),
    .mc_rdat_ready  (mc_rdat_ready_int),
    .rdat_valid     (rdat_valid),
    .rdat_entry     (rdat_entry),
    .rdat_dir       (rdat_dir),
    .rdat_slot      (rdat_slot),
    .sdata_valid    (sdata_valid),
    .sdata_slot     (sdata_slot),
    .sdata_beat     (sdata_beat),
    .sdata_data     (sdata_data),
    .sdata_grant    (sdata_grant),
    .wdat_valid     (wdat_valid),
    .wdat_beat      (wdat_beat),
    .wdat_data      (wdat_data),
    .wb_order_valid (wb_order_valid),
    .wb_order_entry (wb_order_entry),
    .bind_valid     (bind_valid),
    .bind_entry     (bind_entry),
    .bind_slot      (bind_slot),
    .r3_free_rr     (r3_valid && r3_free_rr),
    .r3_rr_slot     (r3_rr_slot),
    .r3_free_wd     (r3_valid && r3_free_wd),
    .r3_wd_slot     (r3_wd_slot),
    .merge_free_rr  (merge_free_rr),
    .merge_rr_slot  (merge_rr_slot),
    .rr_freed       (rr_freed),
    .wd_freed       (wd_freed),
    .wjob_valid     (wjob_valid),
    .wjob_entry     (wjob_entry),
    .wjob_wd        (wjob_wd),
    .wjob_slot      (wjob_slot),
    .wjob_to_fab    (wjob_to_fab),
    .wjob_done      (wjob_done),
    .fjob_valid     (fjob_valid),
    .fjob_entry     (fjob_entry),
    .fjob_slot      (fjob_slot),
    .fjob_done      (fjob_done),
    .wbeat_valid    (wbeat_valid),
    .wbeat_entry    (wbeat_entry),
    .wbeat_last     (wbeat_last),
    .wbeat_data     (wbeat_data),
    .fbeat_valid    (fbeat_valid),
    .fbeat_entry    (fbeat_entry),
    .fbeat_beat     (fbeat_beat),
    .fbeat_data     (fbeat_data),
    .mc_wdat_pop    (mc_wdat_valid && mc_wdat_ready),
    .fab_rdat_pop   (fab_rdat_valid && fab_rdat_ready)
  );

  // COMPLETION
  completion #(
    .N_ENTRIES (N_ENTRIES)
  ) u_completion (
    .clk              (uclk),
    .rst              (urst),
    .scan_en          (scan_en),
    .fab_rdat_valid   (rdat_valid_int),
    .fab_rdat_state   (fab_rdat_state),
    .fab_rdat_socket  (fab_rdat_socket),
    .fab_rdat_agent   (fab_rdat_agent),
    .fab_rdat_txn     (fab_rdat_txn),
    .fab_rdat_beat    (fab_rdat_beat),
    .fab_rdat_data    (fab_rdat_data),
    .fab_rdat_ready   (fab_rdat_ready),
    .fab_rsp_valid    (rsp_valid_int),
    .fab_rsp_op       (fab_rsp_op),
    .fab_rsp_socket   (fab_rsp_socket),
    .fab_rsp_agent    (fab_rsp_agent),
    .fab_rsp_txn      (fab_rsp_txn),
    .fab_rsp_cfg_data (fab_rsp_cfg_data),
    .fab_rsp_ready    (fab_rsp_ready),
    .entry_op         (entry_op),
    .entry_socket     (entry_socket),
    .entry_agent      (entry_agent),
    .entry_txn        (entry_txn),
    .entry_slot       (entry_slot),
    .fab_pending      (fab_pending),
    .rsp_ready        (rsp_ready),
    .rsp_err          (rsp_err),
    .fjob_valid       (fjob_valid),
    .fjob_entry       (fjob_entry),
    .fjob_slot        (fjob_slot),
    .fjob_done        (fjob_done),
    .fab_taken_valid  (fab_taken_valid),
    .fab_taken_entry  (fab_taken_entry),
    .fbeat_valid      (fbeat_valid),
    .fbeat_entry      (fbeat_entry),
    .fbeat_beat       (fbeat_beat),
    .fbeat_data       (fbeat_data),
    .rdat_done_valid  (rdat_done_valid),
    .rdat_done_entry  (rdat_done_entry),
    .rsp_taken_valid  (rsp_taken_valid),
    .rsp_taken_entry  (rsp_taken_entry),
    .rsp_sent_valid   (rsp_sent_valid),
    .rsp_sent_entry   (rsp_sent_entry),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_op       (cfg_rsp_op),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_socket   (cfg_rsp_socket),
    .cfg_rsp_agent    (cfg_rsp_agent),
    .cfg_rsp_txn      (cfg_rsp_txn),
    .cfg_rsp_pop      (cfg_rsp_pop),
    .count_reads      (count_reads),
    .count_writebacks (count_writebacks)
  );

  // OUTPUTS HELD LOW IN RESET
  // The synchronizer output gates every handshake from its first active edge.
  assign fab_req_ready_rd = ready_rd_int & ~urst;
  assign fab_req_ready_wb = ready_wb_int & ~urst;
  assign fab_wdat_ready   = wdat_ready_int & ~urst;
  assign fab_rsp_valid    = rsp_valid_int & ~urst;
  assign fab_rdat_valid   = rdat_valid_int & ~urst;
  assign mc_cmd_valid     = cmd_valid_int & ~urst;
  assign mc_wdat_valid    = wdat_out_valid_int & ~urst;
  assign mc_rdat_ready    = mc_rdat_ready_int & ~urst;
  assign snp_req_valid    = snp_req_valid_int & ~urst;
  assign snp_rsp_ready    = snp_rsp_ready_int & ~urst;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
