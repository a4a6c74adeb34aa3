// Weight memory: 1,280 rows of 768 bits on 55 EBRs
//
// The row is cut into 22 columns of 36 bits, taken in 11 pairs. Column A of a
// pair keeps rows 0 to 1,023 in two EBRs and rows 1,024 to 1,279 in the lower
// half of a third one, and column B keeps rows 0 to 255 in the upper half of
// that shared EBR and rows 256 to 1,279 in two more. No row needs both halves
// of the shared EBR, so each EBR is read at most once per cycle. Rows are
// written whole from bus_clk and read one per cycle in bf_clk, four cycles
// after read_row.

module bf_weight_memory (
  input  logic         bus_clk,
  input  logic [4:0]   write_enable,
  input  logic [8:0]   write_address_a,
  input  logic [8:0]   write_address_shared,
  input  logic [8:0]   write_address_b,
  input  logic         write_shared_a,
  input  logic [767:0] write_data,

  input  logic         bf_clk,
  input  logic [10:0]  read_row,
  output logic [767:0] read_data
);

  localparam int PAIRS = 11;

  // write enable roles
  localparam int A_LOW  = 0;
  localparam int A_HIGH = 1;
  localparam int SHARED = 2;
  localparam int B_LOW  = 3;
  localparam int B_HIGH = 4;

  logic [2*PAIRS*36-1:0] column_data;

  assign column_data = {{(2 * PAIRS * 36 - 768){1'b0}}, write_data};

  // read address and select
  //
  // Each pair gets its own copy of the addresses and selects to keep the
  // fan-out of one register small. The synthesis script marks the copies
  // keep, or they would be merged again.
  logic [PAIRS-1:0][8:0] read_address_a      = '0;
  logic [PAIRS-1:0][8:0] read_address_shared = '0;
  logic [PAIRS-1:0][8:0] read_address_b      = '0;
  logic [PAIRS-1:0][1:0] select_a            = '0;
  logic [PAIRS-1:0][1:0] select_b            = '0;

  logic [1:0] select_a_pipe [2] = '{2'd0, 2'd0};
  logic [1:0] select_b_pipe [2] = '{2'd0, 2'd0};

  always_ff @(posedge bf_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_address_a[pair]      <= read_row[8:0];
      read_address_shared[pair] <= {read_row < 11'd256, read_row[7:0]};
      read_address_b[pair]      <= {~read_row[8], read_row[7:0]};
    end

    select_a_pipe[0] <= (read_row < 11'd512) ? 2'd0 : (read_row < 11'd1024) ? 2'd1 : 2'd2;
    select_b_pipe[0] <= (read_row < 11'd256) ? 2'd0 : (read_row < 11'd768)  ? 2'd1 : 2'd2;
    select_a_pipe[1] <= select_a_pipe[0];
    select_b_pipe[1] <= select_b_pipe[0];

    for (int pair = 0; pair < PAIRS; pair++) begin
      select_a[pair] <= select_a_pipe[1];
      select_b[pair] <= select_b_pipe[1];
    end
  end

  // EBR array
  logic [2*PAIRS*36-1:0] row_data;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_gen
    logic [35:0] data_a;
    logic [35:0] data_b;
    logic [35:0] a_low;
    logic [35:0] a_high;
    logic [35:0] shared;
    logic [35:0] b_low;
    logic [35:0] b_high;

    assign data_a = column_data[72*pair +: 36];
    assign data_b = column_data[72*pair + 36 +: 36];

    bf_ebr ebr_a_low (
      .write_clk     (bus_clk),
      .write_enable  (write_enable[A_LOW]),
      .write_address (write_address_a),
      .write_data    (data_a),
      .read_clk      (bf_clk),
      .read_address  (read_address_a[pair]),
      .read_data     (a_low)
    );

    bf_ebr ebr_a_high (
      .write_clk     (bus_clk),
      .write_enable  (write_enable[A_HIGH]),
      .write_address (write_address_a),
      .write_data    (data_a),
      .read_clk      (bf_clk),
      .read_address  (read_address_a[pair]),
      .read_data     (a_high)
    );

    bf_ebr ebr_shared (
      .write_clk     (bus_clk),
      .write_enable  (write_enable[SHARED]),
      .write_address (write_address_shared),
      .write_data    (write_shared_a ? data_a : data_b),
      .read_clk      (bf_clk),
      .read_address  (read_address_shared[pair]),
      .read_data     (shared)
    );

    bf_ebr ebr_b_low (
      .write_clk     (bus_clk),
      .write_enable  (write_enable[B_LOW]),
      .write_address (write_address_b),
      .write_data    (data_b),
      .read_clk      (bf_clk),
      .read_address  (read_address_b[pair]),
      .read_data     (b_low)
    );

    bf_ebr ebr_b_high (
      .write_clk     (bus_clk),
      .write_enable  (write_enable[B_HIGH]),
      .write_address (write_address_b),
      .write_data    (data_b),
      .read_clk      (bf_clk),
      .read_address  (read_address_b[pair]),
      .read_data     (b_high)
    );

    // column select
    logic [35:0] column_a = '0;
    logic [35:0] column_b = '0;

    always_ff @(posedge bf_clk) begin
      case (select_a[pair])
        2'd0:    column_a <= a_low;
        2'd1:    column_a <= a_high;
        default: column_a <= shared;
      endcase

      case (select_b[pair])
        2'd0:    column_b <= shared;
        2'd1:    column_b <= b_low;
        default: column_b <= b_high;
      endcase
    end

    assign row_data[72*pair +: 72] = {column_b, column_a};
  end

  assign read_data = row_data[767:0];

endmodule
