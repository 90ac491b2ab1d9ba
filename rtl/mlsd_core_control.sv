// Reset synchronizers, alarm crossing, engine run mask, sample gate and the datapath root clock gate.
module mlsd_core_control #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               apb_clk,
  input  logic               rst_n,                      // raw, asynchronous assertion
  input  logic               apb_rst_n,                  // raw, asynchronous assertion
  input  logic               scan_en,
  output logic               core_reset_n,
  output logic               apb_reset_n,
  input  logic               alarm_latched,              // apb_clk domain
  input  logic [ENGINES-1:0] engine_enable,              // core copy of CTRL.ENGINE_ENABLE
  output logic [ENGINES-1:0] engine_run,
  input  logic               config_copied,
  input  logic               sample_valid,
  input  logic               sample_window_start,
  output logic               gated_sample_valid,
  output logic               gated_sample_window_start,
  input  logic [ENGINES-1:0] engine_busy,
  input  logic               reorder_busy,
  input  logic               result_valid,               // any engine
  output logic               datapath_clk
);

  // RESETS
  mlsd_reset_sync u_core_reset_sync (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .rst_n    (core_reset_n)
  );

  mlsd_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .raw_rst_n(apb_rst_n),
    .rst_n    (apb_reset_n)
  );

  // ALARM AND RUN MASK
  logic alarm;

  mlsd_sync u_alarm_sync (
    .clk  (clk),
    .rst_n(core_reset_n),
    .d    (alarm_latched),
    .q    (alarm)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      engine_run <= '1;
    end else begin
      engine_run <= engine_enable & {ENGINES{~alarm}};
    end
  end

  // SAMPLE GATE
  // Beats are ignored from a core reset until the first configuration copy after it has landed. The
  // distributor registers the copy once more and the LMS target follows it one edge later, so the
  // port opens one cycle after the copy to give the first beat the copied target and run mask.
  logic config_landed;
  logic samples_open;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_landed <= 1'b0;
      samples_open <= 1'b0;
    end else begin
      config_landed <= config_copied;
      if (config_landed) begin
        samples_open <= 1'b1;
      end
    end
  end

  assign gated_sample_valid = sample_valid & samples_open;
  assign gated_sample_window_start = sample_window_start & samples_open;

  // DATAPATH CLOCK GATE
  // Result capture, reorder and output registers run while any engine holds a window, while the
  // buffer holds data, and through reset so that the gated flops see it. The distributor's busy is
  // left out because it is high for every window in the framer, even with every engine disabled,
  // and an issued window makes its engine busy long before the first result.
  logic datapath_enable;

  always_ff @(posedge clk) begin
    datapath_enable <= ~core_reset_n
                       | (|engine_busy)
                       | reorder_busy
                       | result_valid;
  end

  mlsd_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

endmodule
