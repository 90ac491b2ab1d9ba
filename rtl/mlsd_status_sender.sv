// Core side of the status crossing, which sends a new snapshot as soon as the last is acknowledged.
module mlsd_status_sender #(
  parameter int STATUS_BITS = 108
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   both_alive,          // core's view
  input  logic                   status_acknowledge,  // apb_clk domain toggle
  input  logic [STATUS_BITS-1:0] status_word,
  output logic                   status_request,      // toggle
  output logic [STATUS_BITS-1:0] status_data          // held until acknowledged
);

  // ACKNOWLEDGE
  // One stage more than the alive flag, as in the configuration crossing
  logic acknowledge_synchronized;
  logic acknowledge_seen;

  mlsd_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_acknowledge),
    .q    (acknowledge_synchronized)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synchronized;
    end
  end

  // SEND
  logic send;

  assign send = both_alive & (status_request == acknowledge_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (send) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      status_data <= status_word;
    end
  end

endmodule
