// Transmit block store, 2 slots x 64 words x 96 bits in EBR

module mesh_tx_store (
  input  logic        clk,

  // write staging, loaded whole by the queue or a byte at a time by the snapshot
  input  logic        load,
  input  logic [95:0] load_data,
  input  logic        shift,
  input  logic [7:0]  shift_byte,

  input  logic        write_enable,
  input  logic [6:0]  write_addr,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [95:0] read_data = '0
);

  // No read meets a write of the same word whose data is used. Queue writes
  // and block reads take place only while running, snapshot writes only
  // while not running and never into the newest snapshot or a buffer a
  // message reads, and a prefetch of word 22 issued before its snapshot was
  // valid is dropped by the framer. The collision logic is left out.
  (* no_rw_check *) logic [95:0] memory [128];

  // The staging register has no reset, because it drives the EBR write data.
  logic [95:0] staging = '0;

  always_ff @(posedge clk)
    if (load)       staging <= load_data;
    else if (shift) staging <= {shift_byte, staging[95:8]};

  always_ff @(posedge clk)
    if (write_enable) memory[write_addr] <= staging;

  // The output holds between reads, and the framer relies on that.
  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_addr];

endmodule
