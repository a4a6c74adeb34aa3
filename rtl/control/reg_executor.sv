// Register command executor
//
// Takes one command at a time from the command FIFO, decodes its region, and
// either answers it on the bus side (bad address, target without clock,
// target in reset) or hands it to the region's target and waits for the
// answer. Every command gets exactly one reply entry, in order. A timeout of
// 256 cycles covers a target that never answers, and a bridge target that
// goes into reset during the access ends it at once with status 2.

module reg_executor
  import node_pkg::*;
#(
  parameter bit MESH_REGIONS = 1'b0,
  parameter bit ETH_REGIONS  = 1'b1,
  parameter int TIMEOUT_CYCLES = 256
) (
  input  logic              clk,
  input  logic              rst,

  // commands
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic              cmd_first,
  input  logic              cmd_last,
  input  logic [31:0]       cmd_sequence,
  input  logic [47:0]       cmd_reply_mac,
  input  logic [31:0]       cmd_reply_ip,
  input  logic [15:0]       cmd_reply_port,
  input  logic [7:0]        cmd_opcode,
  input  logic [31:0]       cmd_addr,
  input  logic [31:0]       cmd_wdata,

  // replies
  output logic              reply_valid,
  input  logic              reply_ready,
  output logic              reply_first = 1'b0,
  output logic              reply_last = 1'b0,
  output logic [31:0]       reply_sequence = '0,
  output logic [47:0]       reply_mac = '0,
  output logic [31:0]       reply_ip = '0,
  output logic [15:0]       reply_port = '0,
  output logic [7:0]        reply_opcode,
  output logic [7:0]        reply_status,
  output logic [31:0]       reply_addr,
  output logic [31:0]       reply_data,

  // access fields, held for the whole access
  output logic              access_write,
  output logic [11:0]       access_addr,
  output logic [31:0]       access_wdata,
  output logic [2:0]        access_region = '0,

  // region 0x00
  output logic              own_valid,
  output logic              own_cancel,
  input  logic              own_done,
  input  logic [31:0]       own_rdata,
  input  logic [7:0]        own_status,

  // bus_clk regions, 0 table (0x04) and 1 weights (0x0A)
  output logic [1:0]        local_valid,
  input  logic [1:0]        local_done,
  input  logic [1:0][31:0]  local_rdata,
  input  logic [1:0][7:0]   local_status,

  // bridges: 0 link, 1 bf, 2 eth_tx, 3 to 5 eth_rx[k]
  output logic [5:0]        bridge_start,
  output logic [5:0]        bridge_cancel,
  input  logic [5:0]        bridge_idle,
  input  logic [5:0]        bridge_done,
  input  logic [5:0][31:0]  bridge_rdata,
  input  logic [5:0][7:0]   bridge_status,
  input  logic [5:0]        bridge_in_reset,
  input  logic [5:0]        bridge_no_clock
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES) + 1;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    REPLY
  } state_t;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_OWN,
    TARGET_LOCAL,
    TARGET_BRIDGE
  } target_t;

  state_t                state;
  target_t               target = TARGET_NONE;
  logic [2:0]            target_index = '0;
  logic [TIMER_BITS-1:0] timer;
  logic                  expired;

  logic [7:0]            opcode = '0;
  logic [31:0]           addr = '0;
  logic [31:0]           wdata = '0;

  // region decode
  target_t    decode_target;
  logic [2:0] decode_index;
  logic [2:0] decode_region;
  logic       address_ok;

  always_comb begin
    decode_target = TARGET_NONE;
    decode_index  = 3'd0;
    decode_region = 3'd0;

    case (addr[19:12])
      8'h00: decode_target = TARGET_OWN;
      8'h01: begin decode_target = TARGET_BRIDGE; decode_index = 3'd0; decode_region = 3'd0; end
      8'h02: begin decode_target = TARGET_BRIDGE; decode_index = 3'd0; decode_region = 3'd1; end
      8'h03: begin decode_target = TARGET_BRIDGE; decode_index = 3'd0; decode_region = 3'd2; end
      8'h04: begin decode_target = TARGET_LOCAL;  decode_index = 3'd0; end
      8'h05, 8'h06, 8'h07:
        if (MESH_REGIONS) begin
          decode_target = TARGET_BRIDGE;
          decode_index  = 3'd0;
          decode_region = addr[14:12] - 3'd2;
        end
      8'h08: begin decode_target = TARGET_BRIDGE; decode_index = 3'd0; decode_region = 3'd6; end
      8'h09: begin decode_target = TARGET_BRIDGE; decode_index = 3'd1; decode_region = 3'd3; end
      8'h0A: begin decode_target = TARGET_LOCAL;  decode_index = 3'd1; end
      8'h0B: begin decode_target = TARGET_BRIDGE; decode_index = 3'd1; decode_region = 3'd0; end
      8'h0C: begin decode_target = TARGET_BRIDGE; decode_index = 3'd1; decode_region = 3'd1; end
      8'h0D: begin decode_target = TARGET_BRIDGE; decode_index = 3'd1; decode_region = 3'd2; end
      8'h0E: if (ETH_REGIONS) begin decode_target = TARGET_BRIDGE; decode_index = 3'd2; end
      8'h0F: if (ETH_REGIONS) begin decode_target = TARGET_BRIDGE; decode_index = 3'd3; end
      8'h10: if (ETH_REGIONS) begin decode_target = TARGET_BRIDGE; decode_index = 3'd4; end
      8'h11: if (ETH_REGIONS) begin decode_target = TARGET_BRIDGE; decode_index = 3'd5; end
      default: ;
    endcase
  end

  assign address_ok = (opcode == 8'd1 || opcode == 8'd2) && addr[31:20] == 12'd0
                      && addr[1:0] == 2'd0 && decode_target != TARGET_NONE;

  // target answer
  logic        target_done;
  logic [31:0] target_rdata;
  logic [7:0]  target_status;
  logic        target_ready;

  always_comb begin
    target_done   = 1'b0;
    target_rdata  = '0;
    target_status = STATUS_OK;
    target_ready  = 1'b1;

    case (target)
      TARGET_OWN: begin
        target_done   = own_done;
        target_rdata  = own_rdata;
        target_status = own_status;
      end
      TARGET_LOCAL: begin
        target_done   = local_done[target_index[0]];
        target_rdata  = local_rdata[target_index[0]];
        target_status = local_status[target_index[0]];
      end
      TARGET_BRIDGE: begin
        target_done   = bridge_done[target_index];
        target_rdata  = bridge_rdata[target_index];
        target_status = bridge_status[target_index];
        target_ready  = bridge_idle[target_index];
      end
      default: ;
    endcase
  end

  assign expired = timer[TIMER_BITS-1];

  // command and reply handshakes
  assign cmd_ready   = (state == IDLE) && !rst;
  assign reply_valid = (state == REPLY);

  assign access_write = (opcode == 8'd2);
  assign access_addr  = addr[11:0];
  assign access_wdata = wdata;
  assign reply_opcode = opcode;
  assign reply_addr   = addr;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      reply_first    <= cmd_first;
      reply_last     <= cmd_last;
      reply_sequence <= cmd_sequence;
      reply_mac      <= cmd_reply_mac;
      reply_ip       <= cmd_reply_ip;
      reply_port     <= cmd_reply_port;
      opcode         <= cmd_opcode;
      addr           <= cmd_addr;
      wdata          <= cmd_wdata;
    end

    if (state == DECODE) begin
      target        <= address_ok ? decode_target : TARGET_NONE;
      target_index  <= decode_index;
      access_region <= decode_region;
    end
  end

  // sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      timer         <= '0;
      own_valid     <= 1'b0;
      own_cancel    <= 1'b0;
      local_valid   <= '0;
      bridge_start  <= '0;
      bridge_cancel <= '0;
      reply_status  <= STATUS_OK;
      reply_data    <= '0;
    end else begin
      own_valid     <= 1'b0;
      own_cancel    <= 1'b0;
      local_valid   <= '0;
      bridge_start  <= '0;
      bridge_cancel <= '0;

      case (state)
        IDLE:
          if (cmd_valid)
            state <= DECODE;

        DECODE: begin
          timer      <= '0;
          reply_data <= access_write ? wdata : '0;
          state      <= REPLY;
          if (!address_ok)
            reply_status <= STATUS_BAD_ADDR;
          else if (decode_target == TARGET_BRIDGE && bridge_no_clock[decode_index])
            reply_status <= STATUS_NO_CLOCK;
          else if (decode_target == TARGET_BRIDGE && bridge_in_reset[decode_index])
            reply_status <= STATUS_IN_RESET;
          else
            state <= ISSUE;
        end

        // A bridge still waiting for the answer to a timed-out access is
        // not idle, and the new access waits for it within the same timeout.
        ISSUE: begin
          timer <= timer + 1'b1;
          if (target == TARGET_BRIDGE && bridge_in_reset[target_index]) begin
            reply_status <= STATUS_IN_RESET;
            state        <= REPLY;
          end else if (expired) begin
            reply_status <= STATUS_TIMEOUT;
            state        <= REPLY;
          end else if (target_ready) begin
            case (target)
              TARGET_OWN:    own_valid <= 1'b1;
              TARGET_LOCAL:  local_valid[target_index[0]] <= 1'b1;
              TARGET_BRIDGE: bridge_start[target_index] <= 1'b1;
              default: ;
            endcase
            state <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 1'b1;
          if (target_done) begin
            reply_status <= target_status;
            if (!access_write)
              reply_data <= (target_status == STATUS_OK) ? target_rdata : '0;
            state <= REPLY;
          end else if (expired || (target == TARGET_BRIDGE && bridge_in_reset[target_index])) begin
            reply_status <= STATUS_TIMEOUT;
            if (target == TARGET_BRIDGE)
              bridge_cancel[target_index] <= 1'b1;
            if (target == TARGET_OWN)
              own_cancel <= 1'b1;
            state <= REPLY;
          end
        end

        REPLY:
          if (reply_ready)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

endmodule
