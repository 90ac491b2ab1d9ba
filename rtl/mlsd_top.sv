// Arkose-MLSD top: distributor, four engine partitions, reorder buffer, APB registers and sensor.
module mlsd_top #(
  localparam int ENGINES_PER_PARTITION = mlsd_pkg::ENGINES_PER_PARTITION
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [32*ENGINES_PER_PARTITION-1:0] sample_data,
  input  logic                               sample_valid,
  input  logic                               sample_window_start,
  output logic [48*ENGINES_PER_PARTITION-1:0] llr_data,
  output logic                               llr_valid,
  input  logic                               apb_clk,
  input  logic                               apb_rst_n,
  input  logic [11:0]                        apb_paddr,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,
  input  logic                               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]                        scan_in,        // 39:36 feed chains stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]                        scan_out
);

  // SIZES
  localparam int EP          = ENGINES_PER_PARTITION;
  localparam int ENGINES     = 4 * EP;
  localparam int CONFIG_BITS = ENGINES + 28;
  localparam int STATUS_BITS = ENGINES + 100;

  if (ENGINES_PER_PARTITION == 3) begin : g_unsupported
    $error("ENGINES_PER_PARTITION=3: 12-sample beats do not divide 64-symbol windows and need 192 bits of single-port ring access a cycle against 128");
  end

  // CLOCKS AND RESETS
  logic                  core_reset_n;
  logic                  apb_reset_n;
  logic                  datapath_clk;
  logic                  alarm_latched;
  logic                  config_copied;
  logic [ENGINES-1:0]    engine_run;
  logic [ENGINES-1:0]    engine_busy;
  logic                  distributor_busy;
  logic                  reorder_busy;
  logic [ENGINES-1:0]    result_valid;
  logic [ENGINES-1:0]    result_first;
  logic [12*ENGINES-1:0] result_llr;
  logic                  gated_sample_valid;
  logic                  gated_sample_window_start;

  // Core copy of the configuration, {offsets, preset, fixed, LMS, engine enables}
  logic [CONFIG_BITS-1:0] core_config;

  mlsd_core_control #(
    .ENGINES(ENGINES)
  ) u_core_control (
    .clk                      (clk),
    .apb_clk                  (apb_clk),
    .rst_n                    (rst_n),
    .apb_rst_n                (apb_rst_n),
    .scan_en                  (scan_en),
    .core_reset_n             (core_reset_n),
    .apb_reset_n              (apb_reset_n),
    .alarm_latched            (alarm_latched),
    .engine_enable            (core_config[ENGINES-1:0]),
    .engine_run               (engine_run),
    .config_copied            (config_copied),
    .sample_valid             (sample_valid),
    .sample_window_start      (sample_window_start),
    .gated_sample_valid       (gated_sample_valid),
    .gated_sample_window_start(gated_sample_window_start),
    .engine_busy              (engine_busy),
    .reorder_busy             (reorder_busy),
    .result_valid             (|result_valid),
    .datapath_clk             (datapath_clk)
  );

  // DISTRIBUTOR
  logic        feed_valid;
  logic [2:0]  feed_engine;
  logic        feed_first;
  logic        feed_tail;
  logic [12:0] feed_side;
  logic [32*EP-1:0] feed_data;
  logic [25:0] status_target;
  logic [8:0]  status_alpha_estimate;
  logic [31:0] status_windows_issued;
  logic [15:0] status_windows_dropped;
  logic [15:0] status_windows_partial;

  mlsd_distributor u_distributor (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[35:32]),
    .scan_out              (scan_out[35:32]),
    .sample_data           (sample_data),
    .sample_valid          (gated_sample_valid),
    .sample_window_start   (gated_sample_window_start),
    .config_engine_run     (engine_run),
    .config_lms_enable     (core_config[ENGINES]),
    .config_alpha_fixed    (core_config[ENGINES+1]),
    .config_alpha_preset   (core_config[ENGINES+3:ENGINES+2]),
    .config_offset         (core_config[ENGINES+27:ENGINES+4]),
    .feed_valid            (feed_valid),
    .feed_engine           (feed_engine),
    .feed_first            (feed_first),
    .feed_tail             (feed_tail),
    .feed_side             (feed_side),
    .feed_data             (feed_data),
    .status_target         (status_target),
    .status_alpha_estimate (status_alpha_estimate),
    .status_windows_issued (status_windows_issued),
    .status_windows_dropped(status_windows_dropped),
    .status_windows_partial(status_windows_partial),
    .status_busy           (distributor_busy)
  );

  // ENGINE PARTITIONS
  // The feed bus reaches all four partitions from the distributor's output registers, and the
  // results go to the reorder buffer with no register in between, so every path has the same
  // stages and windows arrive in issue order
  mlsd_engine_partition u_engine_partition_0 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .partition_index  (2'd0),
    .feed_valid       (feed_valid),
    .feed_engine      (feed_engine),
    .feed_first       (feed_first),
    .feed_tail        (feed_tail),
    .feed_side        (feed_side),
    .feed_data        (feed_data),
    .result_valid     (result_valid[0*EP +: EP]),
    .result_first     (result_first[0*EP +: EP]),
    .result_llr       (result_llr[0*12*EP +: 12*EP]),
    .status_busy      (engine_busy[0*EP +: EP])
  );

  mlsd_engine_partition u_engine_partition_1 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .partition_index  (2'd1),
    .feed_valid       (feed_valid),
    .feed_engine      (feed_engine),
    .feed_first       (feed_first),
    .feed_tail        (feed_tail),
    .feed_side        (feed_side),
    .feed_data        (feed_data),
    .result_valid     (result_valid[1*EP +: EP]),
    .result_first     (result_first[1*EP +: EP]),
    .result_llr       (result_llr[1*12*EP +: 12*EP]),
    .status_busy      (engine_busy[1*EP +: EP])
  );

  mlsd_engine_partition u_engine_partition_2 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .partition_index  (2'd2),
    .feed_valid       (feed_valid),
    .feed_engine      (feed_engine),
    .feed_first       (feed_first),
    .feed_tail        (feed_tail),
    .feed_side        (feed_side),
    .feed_data        (feed_data),
    .result_valid     (result_valid[2*EP +: EP]),
    .result_first     (result_first[2*EP +: EP]),
    .result_llr       (result_llr[2*12*EP +: 12*EP]),
    .status_busy      (engine_busy[2*EP +: EP])
  );

  mlsd_engine_partition u_engine_partition_3 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .partition_index  (2'd3),
    .feed_valid       (feed_valid),
    .feed_engine      (feed_engine),
    .feed_first       (feed_first),
    .feed_tail        (feed_tail),
    .feed_side        (feed_side),
    .feed_data        (feed_data),
    .result_valid     (result_valid[3*EP +: EP]),
    .result_first     (result_first[3*EP +: EP]),
    .result_llr       (result_llr[3*12*EP +: 12*EP]),
    .status_busy      (engine_busy[3*EP +: EP])
  );

  // REORDER BUFFER
  mlsd_reorder #(
    .ENGINES(ENGINES)
  ) u_reorder (
    .clk         (datapath_clk),
    .rst_n       (core_reset_n),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_llr  (result_llr),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .busy        (reorder_busy)
  );

  // CONFIGURATION CROSSING
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {24'd0, 2'd2, 1'b0, 1'b1, {ENGINES{1'b1}}};

  logic [ENGINES-1:0]     engine_enable;
  logic                   lms_enable;
  logic                   alpha_fixed;
  logic [1:0]             alpha_preset;
  logic [23:0]            level_offset;
  logic                   config_written;
  logic                   apb_alive;
  logic                   core_alive;
  logic                   apb_both_alive;
  logic                   core_both_alive;
  logic                   config_request;
  logic                   config_acknowledge;
  logic [CONFIG_BITS-1:0] config_data;
  logic                   ready;

  mlsd_config_sender #(
    .CONFIG_BITS(CONFIG_BITS)
  ) u_config_sender (
    .clk               (apb_clk),
    .rst_n             (apb_reset_n),
    .core_alive        (core_alive),
    .config_acknowledge(config_acknowledge),
    .config_word       ({level_offset, alpha_preset, alpha_fixed, lms_enable, engine_enable}),
    .config_written    (config_written),
    .apb_alive         (apb_alive),
    .both_alive        (apb_both_alive),
    .config_request    (config_request),
    .config_data       (config_data),
    .ready             (ready)
  );

  mlsd_config_receiver #(
    .CONFIG_BITS(CONFIG_BITS),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_receiver (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .apb_alive         (apb_alive),
    .config_request    (config_request),
    .config_data       (config_data),
    .core_alive        (core_alive),
    .both_alive        (core_both_alive),
    .config_acknowledge(config_acknowledge),
    .copied            (config_copied),
    .config_word       (core_config)
  );

  // STATUS CROSSING
  // Snapshot {engines busy, idle, partial, dropped, issued, alpha estimate, target}
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {{ENGINES{1'b0}}, 1'b1, 16'd0, 16'd0, 32'd0, 9'd192, 2'd2, 24'd0};

  logic                   status_idle;
  logic                   status_request;
  logic                   status_acknowledge;
  logic [STATUS_BITS-1:0] status_data;
  logic [STATUS_BITS-1:0] status_word;

  assign status_idle = ~(|engine_busy) & ~distributor_busy & ~reorder_busy;

  mlsd_status_sender #(
    .STATUS_BITS(STATUS_BITS)
  ) u_status_sender (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .both_alive        (core_both_alive),
    .status_acknowledge(status_acknowledge),
    .status_word       ({engine_busy, status_idle, status_windows_partial, status_windows_dropped,
                         status_windows_issued, status_alpha_estimate, status_target}),
    .status_request    (status_request),
    .status_data       (status_data)
  );

  mlsd_status_receiver #(
    .STATUS_BITS(STATUS_BITS),
    .RESET_VALUE(STATUS_RESET)
  ) u_status_receiver (
    .clk               (apb_clk),
    .rst_n             (apb_reset_n),
    .both_alive        (apb_both_alive),
    .status_request    (status_request),
    .status_data       (status_data),
    .status_acknowledge(status_acknowledge),
    .status_word       (status_word)
  );

  // METAL REVISION
  logic [3:0] metal_revision;

  mlsd_revision #(
    .VALUE(mlsd_pkg::METAL_REVISION)
  ) u_revision (
    .revision(metal_revision)
  );

  // APB REGISTERS
  logic       sensor_control_write;
  logic       alarm_clear;
  logic       sensor_enable;
  logic [2:0] sensor_select;
  logic       sensor_start;
  logic [9:0] sensor_code;
  logic       sensor_done;
  logic       sensor_alarm;
  logic [9:0] sampled_code;
  logic       sampled_done;
  logic       sampled_alarm;

  mlsd_apb_slave #(
    .ENGINES(ENGINES)
  ) u_apb_slave (
    .clk                  (apb_clk),
    .rst_n                (apb_reset_n),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .ready                (ready),
    .engine_enable        (engine_enable),
    .lms_enable           (lms_enable),
    .alpha_fixed          (alpha_fixed),
    .alpha_preset         (alpha_preset),
    .level_offset         (level_offset),
    .config_written       (config_written),
    .status_target        (status_word[25:0]),
    .status_alpha_estimate(status_word[34:26]),
    .status_windows       (status_word[66:35]),
    .status_dropped       (status_word[82:67]),
    .status_partial       (status_word[98:83]),
    .status_idle          (status_word[99]),
    .status_busy          (status_word[100 +: ENGINES]),
    .sensor_control_write (sensor_control_write),
    .sensor_enable        (sensor_enable),
    .sensor_select        (sensor_select),
    .sensor_code          (sampled_code),
    .sensor_done          (sampled_done),
    .sensor_alarm         (sampled_alarm),
    .alarm_latched        (alarm_latched),
    .alarm_clear          (alarm_clear),
    .metal_revision       (metal_revision)
  );

  // SENSOR
  mlsd_sensor_interface u_sensor_interface (
    .clk          (apb_clk),
    .rst_n        (apb_reset_n),
    .control_write(sensor_control_write),
    .control_data (apb_pwdata[4:0]),
    .alarm_clear  (alarm_clear),
    .sensor_enable(sensor_enable),
    .sensor_select(sensor_select),
    .sensor_start (sensor_start),
    .sensor_code  (sensor_code),
    .sensor_done  (sensor_done),
    .sensor_alarm (sensor_alarm),
    .code         (sampled_code),
    .done         (sampled_done),
    .alarm        (sampled_alarm),
    .alarm_latched(alarm_latched)
  );

  tv_sensor u_sensor (
    .clk   (apb_clk),
    .enable(sensor_enable),
    .select(sensor_select),
    .start (sensor_start),
    .code  (sensor_code),
    .done  (sensor_done),
    .alarm (sensor_alarm)
  );

  // SCAN
  // The top's own chains on bits 39:36 are stitched by the flow after synthesis
  assign scan_out[39:36] = 4'd0;

endmodule
