// Core side of the configuration crossing, with the core's alive flag.
module mlsd_config_receiver #(
  parameter int                     CONFIG_BITS = 36,
  parameter logic [CONFIG_BITS-1:0] RESET_VALUE = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_alive,           // apb_clk domain
  input  logic                   config_request,      // apb_clk domain toggle
  input  logic [CONFIG_BITS-1:0] config_data,         // apb_clk domain, held
  output logic                   core_alive,
  output logic                   both_alive,
  output logic                   config_acknowledge,  // toggle
  output logic                   copied,              // config_word takes config_data on this edge
  output logic [CONFIG_BITS-1:0] config_word
);

  // ALIVE FLAG
  logic [5:0] dwell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell <= 6'd0;
      core_alive <= 1'b0;
    end else if (!core_alive) begin
      dwell <= dwell + 6'd1;
      core_alive <= (dwell == 6'd63);
    end
  end

  logic apb_alive_synchronized;

  mlsd_sync u_apb_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_alive),
    .q    (apb_alive_synchronized)
  );

  assign both_alive = core_alive & apb_alive_synchronized;

  // REQUEST
  // The toggle takes one stage more than the alive flag, so a reset on the far side is seen as
  // not alive no later than the toggle change that the reset makes
  logic request_synchronized;
  logic request_seen;

  mlsd_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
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
  // The acknowledge follows the request whether or not a copy is made, so while either side is
  // not alive the receiver tracks the sender without copying
  assign copied = both_alive & (request_seen != config_acknowledge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_word <= RESET_VALUE;
    end else begin
      config_acknowledge <= request_seen;
      if (copied) begin
        config_word <= config_data;
      end
    end
  end

endmodule
