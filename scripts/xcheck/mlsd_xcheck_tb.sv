// Four-state check that no control output of mlsd_top is unknown once its resets have acted.
`timescale 1ns/1ps
module mlsd_xcheck_tb;

  // PORTS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [63:0] sample_data = 64'd0;
  reg         sample_valid = 1'b0;
  reg         sample_window_start = 1'b0;
  wire [95:0] llr_data;
  wire        llr_valid;
  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         scan_en = 1'b0;
  reg  [39:0] scan_in = 40'd0;
  wire [39:0] scan_out;

  mlsd_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .sample_window_start(sample_window_start),
    .llr_data           (llr_data),
    .llr_valid          (llr_valid),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // OPTIONS
  // +no_core_reset and +no_apb_reset leave a reset out, +short_reset releases both after one cycle
  integer core_reset_cycles = 16;
  integer apb_reset_cycles = 4;
  reg     use_core_reset = 1'b1;
  reg     use_apb_reset = 1'b1;

  initial begin
    if ($test$plusargs("no_core_reset")) use_core_reset = 1'b0;
    if ($test$plusargs("no_apb_reset")) use_apb_reset = 1'b0;
    if ($test$plusargs("short_reset")) begin
      core_reset_cycles = 1;
      apb_reset_cycles = 1;
    end
  end

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // CHECKS
  integer unknowns = 0;
  reg     core_checked = 1'b0;
  reg     apb_checked = 1'b0;
  integer llr_beats = 0;

  task report(input [8*40-1:0] name, input integer width_known);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("XCHECK unknown %0s at %0.1f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(llr_valid)) report("llr_valid", 0);
      if (llr_valid === 1'b1 && $isunknown(llr_data)) report("llr_data with llr_valid", 0);
      if ($isunknown(dut.feed_valid)) report("feed_valid", 0);
      if ($isunknown(dut.result_valid)) report("result_valid", 0);
      if (llr_valid === 1'b1) llr_beats = llr_beats + 1;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready)) report("apb_pready", 0);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", 0);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) report("apb_prdata in a read", 0);
    end
  end

  // APB
  reg [31:0] read_data;

  task apb(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge apb_clk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      @(negedge apb_clk);
      while (apb_pready !== 1'b1 && waited < 300) begin
        waited = waited + 1;
        @(negedge apb_clk);
      end
      if (apb_pready !== 1'b1) begin
        unknowns = unknowns + 1;
        $display("XCHECK APB transfer to %h did not complete (apb_pready %b)", address, apb_pready);
      end
      read_data = apb_prdata;
      @(posedge apb_clk);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SAMPLES
  task beat(input valid, input start);
    begin
      @(posedge clk);
      #0.25;
      sample_valid = valid;
      sample_window_start = start;
      sample_data = {$random, $random};
    end
  endtask

  task window_burst(input integer windows);
    integer w;
    integer b;
    begin
      for (w = 0; w < windows; w = w + 1) begin
        for (b = 0; b < 8; b = b + 1) beat(1'b1, b == 0);
      end
      beat(1'b0, 1'b0);
    end
  endtask

  // SEQUENCE
  integer i;

  initial begin
    rst_n = use_core_reset ? 1'b0 : 1'b1;
    apb_rst_n = use_apb_reset ? 1'b0 : 1'b1;

    // minimum lengths from the interface specification, both from time zero
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge apb_clk);
        #0.2;
        apb_rst_n = 1'b1;
      end
    join
    core_checked = 1'b1;
    apb_checked = 1'b1;

    // registers, a few windows with partial ones, then idle
    apb(1'b0, 12'h000, 32'd0);
    apb(1'b0, 12'h028, 32'd0);
    apb(1'b1, 12'h008, 32'd0);
    apb(1'b1, 12'h004, 32'h0000_22FF);
    apb(1'b0, 12'h040, 32'd0);
    repeat (100) @(posedge clk);
    window_burst(6);
    for (i = 0; i < 3; i = i + 1) beat(1'b1, 1'b1);
    beat(1'b0, 1'b0);
    window_burst(3);
    apb(1'b0, 12'h01C, 32'd0);
    repeat (400) @(posedge clk);
    apb(1'b0, 12'h014, 32'd0);
    $display("XCHECK %0d LLR beats returned, WINDOWS reads %0d", llr_beats, read_data);
    if (llr_beats == 0) begin
      unknowns = unknowns + 1;
      $display("XCHECK no LLR beat came back");
    end
    if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown values", unknowns);
    $finish;
  end

  initial begin
    #20000.0;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
