// Fabric request and write-data input registers with the class readies.
module fab_ingress #(
  parameter int N_ENTRIES   = 64,
  parameter int WB_RESERVE  = 8,
  parameter int WD_SLOTS    = 64,
  parameter int CFG_DEPTH   = 4,
  parameter int ADDR_COPIES = (N_ENTRIES + 15) / 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          fab_req_valid,
  input  logic [3:0]                    fab_req_op,
  input  logic [1:0]                    fab_req_socket,
  input  logic [7:0]                    fab_req_agent,
  input  logic [11:0]                   fab_req_txn,
  input  logic [39:0]                   fab_req_addr,
  input  logic [31:0]                   fab_req_cfg_data,
  output logic                          fab_req_ready_rd,
  output logic                          fab_req_ready_wb,

  input  logic                          fab_wdat_valid,
  input  logic [255:0]                  fab_wdat_data,
  output logic                          fab_wdat_ready,

  output logic                          req_valid,      // entry request in C0
  output logic                          cfg_valid,      // config or unknown opcode in C0
  output logic [3:0]                    req_op,
  output logic [1:0]                    req_socket,
  output logic [7:0]                    req_agent,
  output logic [11:0]                   req_txn,
  output logic [ADDR_COPIES-1:0][39:0]  req_addr,
  output logic [31:0]                   req_cfg_data,

  output logic                          wdat_valid,
  output logic                          wdat_beat,
  output logic [255:0]                  wdat_data,

  input  logic                          retire_valid,
  input  logic                          retire_read,
  input  logic                          cfg_done,
  input  logic [1:0]                    wd_freed
);

  localparam int READ_LIMIT = N_ENTRIES - WB_RESERVE;

  logic       ready_rd_q;
  logic       ready_wb_q;
  logic       promise_rd_q;   // ready of the previous cycle
  logic       promise_wb_q;
  logic       ready_wdat_q;
  logic [6:0] used_total;
  logic [6:0] used_reads;
  logic [2:0] used_cfg;
  logic [6:0] wd_free;
  logic       beat1_due;

  // ACCEPTANCE
  logic op_is_wb;
  logic op_is_entry_read;
  logic take_rd;
  logic take_wb;
  logic take_entry;
  logic take_cfg;
  logic take_wdat;
  logic take_wdat_beat0;

  assign op_is_wb         = (fab_req_op == 4'h2) || (fab_req_op == 4'h3);
  assign op_is_entry_read = (fab_req_op == 4'h0) || (fab_req_op == 4'h1);

  assign fab_req_ready_rd = ready_rd_q & ~rst;
  assign fab_req_ready_wb = ready_wb_q & ~rst;
  assign fab_wdat_ready   = ready_wdat_q & ~rst;

  // A class stays open for one cycle after its ready falls, so a sender that
  // chooses from the previous cycle's readies never blocks the other class.
  assign take_rd         = fab_req_valid & (ready_rd_q | promise_rd_q) & ~rst & ~op_is_wb;
  assign take_wb         = fab_req_valid & (ready_wb_q | promise_wb_q) & ~rst & op_is_wb;
  assign take_entry      = take_wb | (take_rd & op_is_entry_read);
  assign take_cfg        = take_rd & ~op_is_entry_read;
  assign take_wdat       = fab_wdat_valid & fab_wdat_ready;
  assign take_wdat_beat0 = take_wdat & ~beat1_due;

  // RESOURCE COUNTS
  logic [6:0] used_total_next;
  logic [6:0] used_reads_next;
  logic [2:0] used_cfg_next;
  logic [6:0] wd_free_next;
  logic       beat1_due_next;

  always_comb begin
    used_total_next = used_total + 7'(take_entry) - 7'(retire_valid);
    used_reads_next = used_reads + 7'(take_rd & op_is_entry_read) - 7'(retire_valid & retire_read);
    used_cfg_next   = used_cfg + 3'(take_cfg) - 3'(cfg_done);
    wd_free_next    = wd_free - 7'(take_wdat_beat0) + 7'(wd_freed);
    beat1_due_next  = take_wdat ? ~beat1_due : beat1_due;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_total   <= '0;
      used_reads   <= '0;
      used_cfg     <= '0;
      wd_free      <= 7'(WD_SLOTS);
      beat1_due    <= 1'b0;
      ready_rd_q   <= 1'b0;
      ready_wb_q   <= 1'b0;
      promise_rd_q <= 1'b0;
      promise_wb_q <= 1'b0;
      ready_wdat_q <= 1'b0;
    end else begin
      used_total   <= used_total_next;
      used_reads   <= used_reads_next;
      used_cfg     <= used_cfg_next;
      wd_free      <= wd_free_next;
      beat1_due    <= beat1_due_next;
      // room for two: one for a transfer in this cycle, one for the promise
      ready_rd_q   <= (used_total_next < 7'(N_ENTRIES - 1)) && (used_reads_next < 7'(READ_LIMIT - 1))
                      && (used_cfg_next < 3'(CFG_DEPTH - 1));
      ready_wb_q   <= used_total_next < 7'(N_ENTRIES - 1);
      promise_rd_q <= ready_rd_q;
      promise_wb_q <= ready_wb_q;
      ready_wdat_q <= beat1_due_next || (wd_free_next != '0);
    end
  end

  // C0 REQUEST REGISTER
  logic req_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      req_valid <= take_entry;
      cfg_valid <= take_cfg;
    end
  end

  clock_gate u_req_gate (
    .clk       (clk),
    .enable    (take_entry | take_cfg),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  // One address copy drives each group of 16 entries in the CAM.
  always_ff @(posedge req_clk) begin
    req_op       <= fab_req_op;
    req_socket   <= fab_req_socket;
    req_agent    <= fab_req_agent;
    req_txn      <= fab_req_txn;
    req_addr     <= {ADDR_COPIES{fab_req_addr}};
    req_cfg_data <= fab_req_cfg_data;
  end

  // C0 WRITE DATA REGISTER
  logic wdat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wdat_valid <= 1'b0;
    end else begin
      wdat_valid <= take_wdat;
    end
  end

  always_ff @(posedge clk) begin
    if (take_wdat) begin
      wdat_beat <= beat1_due;
    end
  end

  clock_gate u_wdat_gate (
    .clk       (clk),
    .enable    (take_wdat),
    .scan_en   (scan_en),
    .gated_clk (wdat_clk)
  );

  always_ff @(posedge wdat_clk) begin
    wdat_data <= fab_wdat_data;
  end

endmodule
