// One record at a time between clock domains, by toggle and held fields
//
// The source takes a record when it is ready, holds it and toggles a request.
// The destination copies the record once its own copy is free, flags it
// pending and toggles the acknowledge, which frees the source again. A reset
// on either side resets both ends and loses a record in flight.

module handoff_crossing #(
  parameter int WIDTH = 80
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic             dest_pending,
  output logic [WIDTH-1:0] dest_data,
  input  logic             dest_taken
);

  logic reset_any;
  logic source_reset;
  logic dest_reset;

  assign reset_any = source_rst | dest_rst;

  reset_sync source_reset_sync (.clk(source_clk), .rst_in(reset_any), .rst_out(source_reset));
  reset_sync dest_reset_sync (.clk(dest_clk), .rst_in(reset_any), .rst_out(dest_reset));

  // source side
  logic [WIDTH-1:0] held;
  logic             loaded;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;

  bit_sync acknowledge_bit (
    .clk (source_clk),
    .rst (source_reset),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  assign source_ready = !source_reset && !loaded && (request == acknowledge_sync);

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) begin
      held    <= '0;
      loaded  <= 1'b0;
      request <= 1'b0;
    end else if (loaded) begin
      loaded  <= 1'b0;
      request <= ~request;
    end else if (source_send && source_ready) begin
      held   <= source_data;
      loaded <= 1'b1;
    end

  // destination side
  logic request_sync;

  bit_sync request_bit (
    .clk (dest_clk),
    .rst (dest_reset),
    .in  (request),
    .out (request_sync)
  );

  always_ff @(posedge dest_clk or posedge dest_reset)
    if (dest_reset) begin
      dest_data    <= '0;
      dest_pending <= 1'b0;
      acknowledge  <= 1'b0;
    end else if (dest_pending) begin
      if (dest_taken) dest_pending <= 1'b0;
    end else if (request_sync != acknowledge) begin
      dest_data    <= held;
      dest_pending <= 1'b1;
      acknowledge  <= request_sync;
    end

endmodule
