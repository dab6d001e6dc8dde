// Configuration registers and event counters reached by in-band packets.
module cfg_regs #(
  parameter int N_ENTRIES = 64,
  parameter int DEPTH     = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_op,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_wdata,
  input  logic [1:0]  cfg_socket,
  input  logic [7:0]  cfg_agent,
  input  logic [11:0] cfg_txn,

  output logic [3:0]  snoop_en,
  output logic [7:0]  socket_map,

  input  logic [1:0]  count_reads,
  input  logic        count_writebacks,
  input  logic        count_snoops,
  input  logic        count_mem_writes,
  input  logic [2:0]  count_errors,

  output logic        rsp_valid,
  output logic [2:0]  rsp_op,
  output logic [31:0] rsp_data,
  output logic [1:0]  rsp_socket,
  output logic [7:0]  rsp_agent,
  output logic [11:0] rsp_txn,
  input  logic        rsp_pop
);

  localparam logic [31:0] ID_VALUE = {16'h4841, 8'h01, 8'(N_ENTRIES)};

  localparam logic [3:0] OP_CFG_RD = 4'h8;
  localparam logic [3:0] OP_CFG_WR = 4'h9;

  localparam logic [2:0] RSP_CFG_RD_ACK = 3'd2;
  localparam logic [2:0] RSP_CFG_WR_ACK = 3'd3;
  localparam logic [2:0] RSP_ERR        = 3'd4;

  logic [31:0] snoop_en_reg;
  logic [31:0] socket_map_reg;
  logic [31:0] reads;
  logic [31:0] writebacks;
  logic [31:0] snoops;
  logic [31:0] mem_writes;
  logic [31:0] errors;

  assign snoop_en   = snoop_en_reg[3:0];
  assign socket_map = socket_map_reg[7:0];

  // DECODE
  logic is_read;
  logic is_write;
  logic is_unknown;

  assign is_read    = cfg_valid && (cfg_op == OP_CFG_RD);
  assign is_write   = cfg_valid && (cfg_op == OP_CFG_WR);
  assign is_unknown = cfg_valid && (cfg_op != OP_CFG_RD) && (cfg_op != OP_CFG_WR);

  function automatic logic write_to(input logic [7:0] index);
    return is_write && (cfg_index == index);
  endfunction

  // REGISTERS AND COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_en_reg   <= 32'h0000_000f;
      socket_map_reg <= 32'h0000_00e4;
      reads          <= '0;
      writebacks     <= '0;
      snoops         <= '0;
      mem_writes     <= '0;
      errors         <= '0;
    end else begin
      if (write_to(8'h01)) begin
        snoop_en_reg <= cfg_wdata;
      end
      if (write_to(8'h02)) begin
        socket_map_reg <= cfg_wdata;
      end
      reads      <= (write_to(8'h10) ? '0 : reads) + 32'(count_reads);
      writebacks <= (write_to(8'h11) ? '0 : writebacks) + 32'(count_writebacks);
      snoops     <= (write_to(8'h12) ? '0 : snoops) + 32'(count_snoops);
      mem_writes <= (write_to(8'h13) ? '0 : mem_writes) + 32'(count_mem_writes);
      errors     <= (write_to(8'h14) ? '0 : errors) + 32'(count_errors) + 32'(is_unknown);
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (cfg_index)
      8'h00:   read_value = ID_VALUE;
      8'h01:   read_value = snoop_en_reg;
      8'h02:   read_value = socket_map_reg;
      8'h10:   read_value = reads;
      8'h11:   read_value = writebacks;
      8'h12:   read_value = snoops;
      8'h13:   read_value = mem_writes;
      8'h14:   read_value = errors;
      default: read_value = '0;
    endcase
  end

  // RESPONSE QUEUE
  // Room is guaranteed by the request credit in the ingress.
  typedef struct packed {
    logic [2:0]  op;
    logic [31:0] data;
    logic [1:0]  socket;
    logic [7:0]  agent;
    logic [11:0] txn;
  } response_t;

  localparam int COUNT_W = $clog2(DEPTH + 1);

  response_t            queue [DEPTH];
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   write_slot;
  response_t            incoming;

  always_comb begin
    incoming.op     = is_read ? RSP_CFG_RD_ACK : (is_write ? RSP_CFG_WR_ACK : RSP_ERR);
    incoming.data   = is_read ? read_value : '0;
    incoming.socket = cfg_socket;
    incoming.agent  = cfg_agent;
    incoming.txn    = cfg_txn;
  end

  // Shift queue with its head in slot 0
  assign write_slot = count - COUNT_W'(rsp_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(cfg_valid) - COUNT_W'(rsp_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (cfg_valid && (write_slot == COUNT_W'(i))) begin
        queue[i] <= incoming;
      end else if (rsp_pop && (i + 1 < DEPTH)) begin
        queue[i] <= queue[(i + 1) % DEPTH];
      end
    end
  end

  assign rsp_valid  = count != '0;
  assign rsp_op     = queue[0].op;
  assign rsp_data   = queue[0].data;
  assign rsp_socket = queue[0].socket;
  assign rsp_agent  = queue[0].agent;
  assign rsp_txn    = queue[0].txn;

endmodule
