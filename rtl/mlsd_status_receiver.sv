// APB side of the status crossing, which holds the snapshot that the registers read.
module mlsd_status_receiver #(
  parameter int                     STATUS_BITS = 108,
  parameter logic [STATUS_BITS-1:0] RESET_VALUE = '0
) (
  input  logic                   clk,                 // apb_clk
  input  logic                   rst_n,
  input  logic                   both_alive,          // APB side's view
  input  logic                   status_request,      // clk domain toggle
  input  logic [STATUS_BITS-1:0] status_data,         // clk domain, held
  output logic                   status_acknowledge,  // toggle
  output logic [STATUS_BITS-1:0] status_word
);

  // REQUEST
  // One stage more than the alive flag, as in the configuration crossing
  logic request_synchronized;
  logic request_seen;

  mlsd_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_request),
    .q    (request_synchronized)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synchronized;
    end
  end

  // COPY
  // The whole snapshot lands on one edge; while either side is not alive the acknowledge
  // tracks the request and nothing is copied
  logic copy;

  assign copy = both_alive & (request_seen != status_acknowledge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      status_word <= RESET_VALUE;
    end else begin
      status_acknowledge <= request_seen;
      if (copy) begin
        status_word <= status_data;
      end
    end
  end

endmodule
