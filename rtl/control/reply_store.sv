// Reply store for repeated register requests
//
// Sits between the command FIFO and the executor. The first command of each
// request is held while its key (source IPv4 address, UDP port) and sequence
// number are compared with the store. A match drains the request's commands
// unexecuted and sends the stored reply again from the EBR, with byte 2 of
// every entry set; any other request is executed and its reply entries are
// written into a spare slot, which replaces the host's entry (or a free or
// least recently used one) once the last entry is in. A request that writes
// the bus, eth_tx or node reset bit gets no reply and is not stored.

module reply_store #(
  parameter int HOSTS = 4
) (
  input  logic        clk,
  input  logic        rst,

  // commands from the FIFO
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_first,
  input  logic        cmd_last,
  input  logic [31:0] cmd_sequence,
  input  logic [47:0] cmd_reply_mac,
  input  logic [31:0] cmd_reply_ip,
  input  logic [15:0] cmd_reply_port,
  input  logic [7:0]  cmd_opcode,
  input  logic [31:0] cmd_addr,
  input  logic [31:0] cmd_wdata,

  // commands to the executor
  output logic        exec_cmd_valid,
  input  logic        exec_cmd_ready,
  output logic        exec_cmd_first,
  output logic        exec_cmd_last,
  output logic [31:0] exec_cmd_sequence,
  output logic [47:0] exec_cmd_reply_mac,
  output logic [31:0] exec_cmd_reply_ip,
  output logic [15:0] exec_cmd_reply_port,
  output logic [7:0]  exec_cmd_opcode,
  output logic [31:0] exec_cmd_addr,
  output logic [31:0] exec_cmd_wdata,

  // reply entries from the executor
  input  logic        exec_reply_valid,
  output logic        exec_reply_ready,
  input  logic        exec_reply_first,
  input  logic        exec_reply_last,
  input  logic [7:0]  exec_reply_opcode,
  input  logic [7:0]  exec_reply_status,
  input  logic [31:0] exec_reply_addr,
  input  logic [31:0] exec_reply_data,

  // reply entries to the reply path
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic        reply_first,
  output logic        reply_last,
  output logic [31:0] reply_sequence,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [7:0]  reply_opcode,
  output logic [7:0]  reply_status,
  output logic [31:0] reply_addr,
  output logic [31:0] reply_data,
  output logic        reply_stored,

  output logic [31:0] requests_repeated
);

  localparam int SLOTS      = HOSTS + 1;
  localparam int HOST_BITS  = $clog2(HOSTS);
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int BLOCK_BITS = $clog2(3 * SLOTS);
  localparam int ROWS       = 64 * 3 * SLOTS;

  typedef enum logic [2:0] {IDLE, LOOKUP, EXECUTE, DRAIN, REPLAY} state_t;

  state_t state;

  // host entries
  logic [HOSTS-1:0]                entry_valid;
  logic [31:0]                     entry_ip       [HOSTS];
  logic [15:0]                     entry_port     [HOSTS];
  logic [31:0]                     entry_sequence [HOSTS];
  logic [5:0]                      entry_last     [HOSTS];
  logic [SLOT_BITS-1:0]            entry_slot     [HOSTS];
  logic [HOST_BITS-1:0]            entry_age      [HOSTS];
  logic [SLOT_BITS-1:0]            spare_slot;

  // held first command
  logic        held_valid;
  logic        held_first = 1'b0;
  logic        held_last = 1'b0;
  logic [31:0] held_sequence = '0;
  logic [47:0] held_mac = '0;
  logic [31:0] held_ip = '0;
  logic [15:0] held_port = '0;
  logic [7:0]  held_opcode = '0;
  logic [31:0] held_addr = '0;
  logic [31:0] held_wdata = '0;

  // lookup
  logic [HOSTS-1:0]     key_match;
  logic                 known;
  logic [HOST_BITS-1:0] known_index;
  logic                 repeated;
  logic                 free;
  logic [HOST_BITS-1:0] free_index;
  logic [HOST_BITS-1:0] oldest_index;

  always_comb begin
    known        = 1'b0;
    known_index  = '0;
    free         = 1'b0;
    free_index   = '0;
    oldest_index = '0;
    for (int i = HOSTS - 1; i >= 0; i--) begin
      key_match[i] = entry_valid[i] && entry_ip[i] == held_ip && entry_port[i] == held_port;
      if (key_match[i]) begin
        known       = 1'b1;
        known_index = HOST_BITS'(i);
      end
      if (!entry_valid[i]) begin
        free       = 1'b1;
        free_index = HOST_BITS'(i);
      end
      if (entry_age[i] == HOST_BITS'(HOSTS - 1))
        oldest_index = HOST_BITS'(i);
    end
    repeated = known && entry_sequence[known_index] == held_sequence;
  end

  // The executor has a command whose reply entry is not yet taken.
  logic outstanding;

  // capture of an executed reply
  logic                 capture_open;
  logic                 capture_keep;
  logic                 capture_known;
  logic [HOST_BITS-1:0] capture_index;
  logic [31:0]          capture_ip;
  logic [15:0]          capture_port;
  logic [31:0]          capture_sequence;
  logic [5:0]           capture_count;
  logic [1:0]           capture_phase;
  logic                 capture_commit;
  logic [7:0]           capture_opcode;
  logic [7:0]           capture_status;
  logic [31:0]          capture_addr;
  logic [31:0]          capture_data;
  logic                 capture_busy;
  logic                 capture_take;
  logic                 reset_write;

  logic                 capture_space;
  logic                 last_taken;
  logic                 armed;
  logic                 lookup_ready;
  logic                 touch;
  logic [HOST_BITS-1:0] touch_index;
  logic [HOST_BITS-1:0] commit_index;

  assign capture_busy  = capture_phase != 2'd0 || capture_commit;
  assign capture_space = (capture_phase == 2'd0 || capture_phase == 2'd3) && !capture_commit;
  assign lookup_ready  = held_valid && !outstanding && !capture_busy;
  assign commit_index  = capture_known ? capture_index : (free ? free_index : oldest_index);
  assign touch         = capture_commit || (state == LOOKUP && lookup_ready && repeated);
  assign touch_index   = capture_commit ? commit_index : known_index;

  // The executor's reply to a domain_reset write with the bus, eth_tx or
  // node bit never leaves the node, so its request is not stored.
  assign reset_write = exec_reply_opcode == 8'd2 && exec_reply_status == 8'd0
                       && exec_reply_addr == 32'h0000_0018
                       && (exec_reply_data[4] || exec_reply_data[5] || exec_reply_data[31]);

  // replay
  logic [5:0]           replay_index;
  logic [2:0]           replay_step;
  logic [HOST_BITS-1:0] replay_host;
  logic [31:0]          replay_addr;
  logic [31:0]          replay_data;
  logic [7:0]           replay_opcode;
  logic [7:0]           replay_status;
  logic                 replay_valid;

  // command side
  // A command is taken only once the one before it has its reply entry, as
  // the executor alone would, so a bus reset never finds one taken and held.
  assign cmd_ready = !rst && !held_valid && !outstanding
                     && (state == IDLE || state == EXECUTE || state == DRAIN);

  assign exec_cmd_valid      = held_valid && state == EXECUTE && !outstanding;
  assign exec_cmd_first      = held_first;
  assign exec_cmd_last       = held_last;
  assign exec_cmd_sequence   = held_sequence;
  assign exec_cmd_reply_mac  = held_mac;
  assign exec_cmd_reply_ip   = held_ip;
  assign exec_cmd_reply_port = held_port;
  assign exec_cmd_opcode     = held_opcode;
  assign exec_cmd_addr       = held_addr;
  assign exec_cmd_wdata      = held_wdata;

  always_ff @(posedge clk)
    if (cmd_valid && cmd_ready && !(state == DRAIN && !cmd_first)) begin
      held_first    <= cmd_first;
      held_last     <= cmd_last;
      held_sequence <= cmd_sequence;
      held_mac      <= cmd_reply_mac;
      held_ip       <= cmd_reply_ip;
      held_port     <= cmd_reply_port;
      held_opcode   <= cmd_opcode;
      held_addr     <= cmd_addr;
      held_wdata    <= cmd_wdata;
    end

  // reply side
  // Every command of a request carries the request's sequence number and
  // source, and the held command changes only once the executor's entry is
  // taken, so these fields come from it for executed and stored replies.
  assign reply_sequence = held_sequence;
  assign reply_mac      = held_mac;
  assign reply_ip       = held_ip;
  assign reply_port     = held_port;

  assign capture_take     = exec_reply_valid && exec_reply_ready;
  assign exec_reply_ready = reply_ready && capture_space && state != REPLAY;

  always_comb begin
    if (state == REPLAY) begin
      reply_valid    = replay_valid;
      reply_first    = replay_index == 6'd0;
      reply_last     = replay_index == entry_last[replay_host];
      reply_opcode   = replay_opcode;
      reply_status   = replay_status;
      reply_addr     = replay_addr;
      reply_data     = replay_data;
      reply_stored   = 1'b1;
    end else begin
      reply_valid    = exec_reply_valid && capture_space;
      reply_first    = exec_reply_first;
      reply_last     = exec_reply_last;
      reply_opcode   = exec_reply_opcode;
      reply_status   = exec_reply_status;
      reply_addr     = exec_reply_addr;
      reply_data     = exec_reply_data;
      reply_stored   = 1'b0;
    end
  end

  // Reply memory: slot s, row r of entry i at {3s + r, i}, rows holding the
  // address, the data, and the opcode with the status.
  logic [31:0]           memory [ROWS];
  logic                  write_enable = 1'b0;
  logic [BLOCK_BITS+5:0] write_address = '0;
  logic [31:0]           write_data = '0;
  logic [BLOCK_BITS+5:0] read_address;
  logic [31:0]           read_data = '0;

  function automatic logic [BLOCK_BITS-1:0] block(input logic [SLOT_BITS-1:0] slot, input logic [1:0] row);
    return {slot, 1'b0} + BLOCK_BITS'(slot) + BLOCK_BITS'(row);
  endfunction

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

  // Writes come from flops without asynchronous reset, and the enable is
  // cleared at a clock edge.
  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= capture_phase != 2'd0;

    write_address <= {block(spare_slot, capture_phase - 2'd1), capture_count};
    case (capture_phase)
      2'd1:    write_data <= capture_addr;
      2'd2:    write_data <= capture_data;
      default: write_data <= {16'd0, capture_opcode, capture_status};
    endcase
  end

  // capture and commit
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_open     <= 1'b0;
      capture_keep     <= 1'b0;
      capture_ip       <= '0;
      capture_port     <= '0;
      capture_sequence <= '0;
      capture_count    <= '0;
      capture_phase    <= '0;
      capture_commit   <= 1'b0;
      capture_opcode   <= '0;
      capture_status   <= '0;
      capture_addr     <= '0;
      capture_data     <= '0;
      entry_valid      <= '0;
      spare_slot       <= SLOT_BITS'(HOSTS);
      for (int i = 0; i < HOSTS; i++) begin
        entry_ip[i]       <= '0;
        entry_port[i]     <= '0;
        entry_sequence[i] <= '0;
        entry_last[i]     <= '0;
        entry_slot[i]     <= SLOT_BITS'(i);
        entry_age[i]      <= HOST_BITS'(i);
      end
    end else begin
      // rows of the entry taken last, then the commit once the last
      // entry's rows are in
      if (capture_phase != 2'd0)
        capture_phase <= capture_phase + 1'b1;
      if (capture_phase == 2'd3 && capture_open && capture_keep && last_taken)
        capture_commit <= 1'b1;

      if (capture_take) begin
        capture_opcode <= exec_reply_opcode;
        capture_status <= exec_reply_status;
        capture_addr   <= exec_reply_addr;
        capture_data   <= exec_reply_data;
        capture_phase  <= 2'd1;
        if (exec_reply_first) begin
          capture_open     <= armed;
          capture_keep     <= !reset_write;
          capture_sequence <= held_sequence;
          capture_ip       <= held_ip;
          capture_port     <= held_port;
          capture_count    <= '0;
        end else begin
          capture_count <= capture_count + 1'b1;
          if (reset_write || capture_count == 6'd63)
            capture_keep <= 1'b0;
        end
      end

      // The spare slot becomes the host's, and the host's old slot the spare.
      if (capture_commit) begin
        capture_commit <= 1'b0;
        capture_open   <= 1'b0;
        entry_valid[commit_index]    <= 1'b1;
        entry_ip[commit_index]       <= capture_ip;
        entry_port[commit_index]     <= capture_port;
        entry_sequence[commit_index] <= capture_sequence;
        entry_last[commit_index]     <= capture_count;
        entry_slot[commit_index]     <= spare_slot;
        spare_slot                   <= entry_slot[commit_index];
      end

      if (touch)
        for (int i = 0; i < HOSTS; i++)
          entry_age[i] <= (i == int'(touch_index)) ? '0
                        : entry_age[i] + HOST_BITS'(entry_age[i] < entry_age[touch_index]);

    end

  // command sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state                 <= IDLE;
      held_valid            <= 1'b0;
      outstanding           <= 1'b0;
      armed                 <= 1'b0;
      last_taken            <= 1'b0;
      capture_known         <= 1'b0;
      capture_index         <= '0;
      replay_index          <= '0;
      replay_step           <= '0;
      replay_host           <= '0;
      replay_addr           <= '0;
      replay_data           <= '0;
      replay_opcode         <= '0;
      replay_status         <= '0;
      replay_valid          <= 1'b0;
      read_address          <= '0;
      requests_repeated     <= '0;
    end else begin
      if (exec_cmd_valid && exec_cmd_ready)
        outstanding <= 1'b1;
      if (capture_take) begin
        outstanding <= 1'b0;
        last_taken  <= exec_reply_last;
        if (exec_reply_first)
          armed <= 1'b0;
      end

      if (cmd_valid && cmd_ready && !(state == DRAIN && !cmd_first))
        held_valid <= 1'b1;
      if (exec_cmd_valid && exec_cmd_ready)
        held_valid <= 1'b0;

      case (state)
        IDLE:
          if (cmd_valid && cmd_ready)
            state <= cmd_first ? LOOKUP : EXECUTE;

        // A stray command without a first is executed and not stored.
        LOOKUP:
          if (lookup_ready) begin
            if (repeated) begin
              held_valid    <= 1'b0;
              replay_host   <= known_index;
              replay_index  <= '0;
              replay_step   <= '0;
              state         <= held_last ? REPLAY : DRAIN;
            end else begin
              armed         <= 1'b1;
              capture_known <= known;
              capture_index <= known_index;
              state         <= EXECUTE;
            end
          end

        EXECUTE: begin
          if (exec_cmd_valid && exec_cmd_ready && held_last)
            state <= IDLE;
          // A request cut by an eth_rx[0] reset is followed by a first.
          if (cmd_valid && cmd_ready && cmd_first)
            state <= LOOKUP;
        end

        DRAIN:
          if (cmd_valid && cmd_ready) begin
            if (cmd_first)
              state <= LOOKUP;
            else if (cmd_last)
              state <= REPLAY;
          end

        REPLAY: begin
          case (replay_step)
            3'd0: begin
              read_address <= {block(entry_slot[replay_host], 2'd0), replay_index};
              replay_step  <= 3'd1;
            end
            3'd1: begin
              read_address <= {block(entry_slot[replay_host], 2'd1), replay_index};
              replay_step  <= 3'd2;
            end
            3'd2: begin
              read_address <= {block(entry_slot[replay_host], 2'd2), replay_index};
              replay_addr  <= read_data;
              replay_step  <= 3'd3;
            end
            3'd3: begin
              replay_data <= read_data;
              replay_step <= 3'd4;
            end
            3'd4: begin
              replay_opcode <= read_data[15:8];
              replay_status <= read_data[7:0];
              replay_valid  <= 1'b1;
              replay_step   <= 3'd5;
            end
            default:
              if (reply_ready) begin
                replay_valid <= 1'b0;
                replay_step  <= 3'd0;
                replay_index <= replay_index + 1'b1;
                if (replay_index == 6'd0)
                  requests_repeated <= requests_repeated + 1'b1;
                if (replay_index == entry_last[replay_host])
                  state <= IDLE;
              end
          endcase
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
