// APB side of the configuration crossing, with the APB side's alive flag and apb_pready.
module mlsd_config_sender #(
  parameter int CONFIG_BITS = 36
) (
  input  logic                   clk,                 // apb_clk
  input  logic                   rst_n,
  input  logic                   core_alive,          // clk domain
  input  logic                   config_acknowledge,  // clk domain toggle
  input  logic [CONFIG_BITS-1:0] config_word,
  input  logic                   config_written,
  output logic                   apb_alive,
  output logic                   both_alive,
  output logic                   config_request,      // toggle
  output logic [CONFIG_BITS-1:0] config_data,         // held until acknowledged
  output logic                   ready
);

  // ALIVE FLAG
  logic [2:0] dwell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell <= 3'd0;
      apb_alive <= 1'b0;
    end else if (!apb_alive) begin
      dwell <= dwell + 3'd1;
      apb_alive <= (dwell == 3'd7);
    end
  end

  logic core_alive_synchronized;

  mlsd_sync u_core_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_alive),
    .q    (core_alive_synchronized)
  );

  assign both_alive = apb_alive & core_alive_synchronized;

  // ACKNOWLEDGE
  // The toggle takes one stage more than the alive flag, so a reset on the far side is seen as
  // not alive no later than the toggle change that the reset makes
  logic acknowledge_synchronized;
  logic acknowledge_seen;

  mlsd_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_acknowledge),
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
  // While either side is not alive the transfer in flight is abandoned and the whole
  // configuration is sent again once both are alive
  logic idle;
  logic pending;
  logic send;
  logic sent;

  assign idle = (config_request == acknowledge_seen);
  assign send = both_alive & idle & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      pending <= 1'b1;
      sent <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (send) begin
        config_request <= ~config_request;
      end
      pending <= (pending & ~send) | config_written | ~both_alive;
      sent <= both_alive & (sent | send);
      ready <= both_alive & (ready | (sent & idle));
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      config_data <= config_word;
    end
  end

endmodule
