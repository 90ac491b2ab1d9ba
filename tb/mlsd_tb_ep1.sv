module mlsd_tb_ep1;

  // SIZES
  localparam int EP           = 1;
  localparam int ENGINES      = 4 * EP;
  localparam int BEAT_SAMPLES = 4 * EP;
  localparam int WINDOW_BEATS = 64 / BEAT_SAMPLES;
  localparam int MAX_LINES    = 8192;
  localparam int MAX_WINDOWS  = 256;
  localparam int MAX_BEATS    = MAX_WINDOWS * WINDOW_BEATS;
  localparam int MAX_WRITES   = 32;
  localparam int VARIANTS     = 4;

  // LIMITS AND MARGINS
  localparam int  LATENCY_LIMIT = 288;
  localparam int  SETTLE_CYCLES = 60;      // 5 apb_clk and 8 clk cycles for a write to land, and 2 more
  localparam int  STATUS_AGE    = 80;      // a status snapshot is at most this old
  localparam int  APB_TIMEOUT   = 400;     // apb_clk cycles
  localparam int  MAX_ERRORS    = 20;
  localparam real WATCHDOG_NS   = 100000.0;
  localparam real APB_PERIOD_NS = 10.0;

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_LEVEL_OFFSET = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET       = 12'h00C;
  localparam logic [11:0] ADDRESS_ALPHA_EST    = 12'h010;
  localparam logic [11:0] ADDRESS_WINDOWS      = 12'h014;
  localparam logic [11:0] ADDRESS_DROPS        = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4D4C_5344;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_210F;
  localparam logic [31:0] ENGINES_MASK = 32'h0000_000F;
  localparam logic [31:0] LEVEL_MASK   = 32'h3F3F_3F3F;
  localparam logic [31:0] TARGET_RESET = 32'h8000_0000;

  // processing variants of a window, as in the case files
  localparam int VARIANT_FULL   = 0;  // forward start and warm-up
  localparam int VARIANT_LAST   = 1;  // forward start only
  localparam int VARIANT_FIRST  = 2;  // warm-up only
  localparam int VARIANT_SINGLE = 3;  // neither

  // PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [32*EP-1:0]      sample_data = '0;
  logic                  sample_valid = 1'b0;
  logic                  sample_window_start = 1'b0;
  logic [48*EP-1:0]      llr_data;
  logic                  llr_valid;
  logic                  apb_clk = 1'b0;
  logic                  apb_rst_n = 1'b0;
  logic [11:0]           apb_paddr = '0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [39:0]           scan_out;

  if (mlsd_pkg::ENGINES_PER_PARTITION != EP) begin : g_size
    $error("build the EP = 1 bench with MLSD_ENGINES_PER_PARTITION=1");
  end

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
    .scan_en            (1'b0),
    .scan_in            (40'h0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  initial forever #0.5 clk = ~clk;

  // apb_clk edges fall between clk edges
  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int    error_count = 0;
  string test_name = "";

  function automatic void fail(input string text);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  function automatic void bench_fault(input string text);
    $display("ERROR %0.1f ns: bench: %s", $realtime, text);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS);
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // CASE DATA
  // Cases of ENGINES_PER_PARTITION = 2 have beats of eight samples and 96-bit LLR beats, each of
  // which is split into two beats here, the lower half first.
  logic [35:0] stimulus [MAX_LINES];
  logic [47:0] expected [2][VARIANTS][MAX_BEATS];   // the case's configuration and its alternative
  logic [31:0] meta [16];
  int          window_line [MAX_WINDOWS];
  int          line_window [MAX_LINES];              // window that starts on the line, or -1
  bit          window_contiguous [MAX_WINDOWS];      // its successor in the file follows without a gap
  int          line_count = 0;
  int          window_count = 0;

  logic [67:0] wide_stimulus [MAX_LINES / 2];
  logic [95:0] wide_llr [MAX_BEATS / 2];
  logic [47:0] llr_file [MAX_BEATS];

  function automatic string variant_suffix(input int variant);
    case (variant)
      VARIANT_FULL:  return "";
      VARIANT_LAST:  return "_last";
      VARIANT_FIRST: return "_first";
      default:       return "_single";
    endcase
  endfunction

  function automatic string config_name(input int config_index);
    return config_index == 0 ? "expected" : "alt";
  endfunction

  function automatic int variant_of(input bit start, input bit warmup);
    if (start) return warmup ? VARIANT_FULL : VARIANT_LAST;
    return warmup ? VARIANT_FIRST : VARIANT_SINGLE;
  endfunction

  task automatic load_llr(input string path, input bit wide, input int config_index, input int variant);
    int beats;
    beats = window_count * WINDOW_BEATS;
    if (wide) begin
      for (int i = 0; i < beats / 2; i++) wide_llr[i] = 'x;
      $readmemh(path, wide_llr, 0, beats / 2 - 1);
      for (int i = 0; i < beats / 2; i++) begin
        llr_file[2 * i] = wide_llr[i][47:0];
        llr_file[2 * i + 1] = wide_llr[i][95:48];
      end
    end else begin
      for (int i = 0; i < beats; i++) llr_file[i] = 'x;
      $readmemh(path, llr_file, 0, beats - 1);
    end
    for (int i = 0; i < beats; i++) begin
      if ($isunknown(llr_file[i])) bench_fault($sformatf("%s holds fewer beats than its %0d windows need", path, window_count));
      expected[config_index][variant][i] = llr_file[i];
    end
  endtask

  task automatic load_case(input string name, input bit wide);
    string folder;
    int    lines;
    int    partials;
    int    count;
    bit    open;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta, 0, 8);
    lines = int'(meta[0]);
    if (wide) begin
      if (lines <= 0 || 2 * lines > MAX_LINES) bench_fault($sformatf("%smeta.hex gives %0d lines", folder, lines));
      for (int i = 0; i < lines; i++) wide_stimulus[i] = 'x;
      $readmemh({folder, "stimulus.hex"}, wide_stimulus, 0, lines - 1);
      for (int i = 0; i < lines; i++) begin
        stimulus[2 * i] = {wide_stimulus[i][67:64], wide_stimulus[i][31:0]};
        stimulus[2 * i + 1] = {wide_stimulus[i][67:66], wide_stimulus[i][65], 1'b0, wide_stimulus[i][63:32]};
      end
      lines = 2 * lines;
    end else begin
      if (lines <= 0 || lines > MAX_LINES) bench_fault($sformatf("%smeta.hex gives %0d lines", folder, lines));
      for (int i = 0; i < lines; i++) stimulus[i] = 'x;
      $readmemh({folder, "stimulus.hex"}, stimulus, 0, lines - 1);
    end
    for (int i = 0; i < lines; i++) begin
      if ($isunknown(stimulus[i])) bench_fault($sformatf("%sstimulus.hex holds fewer than %0d lines", folder, lines));
    end
    line_count = lines;

    // framing
    window_count = 0;
    partials = 0;
    open = 1'b0;
    count = 0;
    for (int i = 0; i < lines; i++) begin
      line_window[i] = -1;
      if (stimulus[i][33] && stimulus[i][32]) begin
        if (open) partials++;
        open = 1'b1;
        count = 0;
        if (window_count < MAX_WINDOWS) window_line[window_count] = i;
      end else if (!stimulus[i][33] && open) begin
        partials++;
        open = 1'b0;
      end
      if (stimulus[i][33] && open) begin
        count++;
        if (count == WINDOW_BEATS) begin
          if (window_count < MAX_WINDOWS) line_window[window_line[window_count]] = window_count;
          window_count++;
          open = 1'b0;
        end
      end
    end
    if (open) partials++;
    if (window_count != int'(meta[1]) || partials != int'(meta[2]) || window_count > MAX_WINDOWS) begin
      bench_fault($sformatf("case %s frames as %0d complete and %0d partial windows, meta.hex says %0d and %0d",
                            name, window_count, partials, meta[1], meta[2]));
    end
    for (int w = 0; w < window_count; w++) begin
      window_contiguous[w] = w + 1 < window_count && window_line[w + 1] == window_line[w] + WINDOW_BEATS;
    end

    for (int v = 0; v < VARIANTS; v++) begin
      load_llr({folder, "expected", variant_suffix(v), ".hex"}, wide, 0, v);
      if (meta[7] != 0) load_llr({folder, "alt", variant_suffix(v), ".hex"}, wide, 1, v);
    end
    $display("case %s: %0d lines of %0d samples, %0d windows", name, lines, BEAT_SAMPLES, window_count);
  endtask

  // CONFIGURATION WRITES
  // Write 0 is the configuration before the stimulus. A window may follow write j once its setup
  // phase has begun before the window's first beat, and must follow it or a later one once it has
  // landed.
  int     write_count = 1;
  int     write_config [MAX_WRITES] = '{default: 0};
  longint write_begin [MAX_WRITES] = '{default: 0};
  longint write_end [MAX_WRITES] = '{default: 0};

  // SAMPLE DRIVER
  typedef struct packed {
    logic             valid;
    logic             start;
    logic [32*EP-1:0] data;
    int               window;
  } beat_t;

  beat_t  beat_queue [$];
  longint last_valid_cycle = 0;

  // Windows as driven, in the order of their first beats; each takes the next engine in turn.
  int     sent_count = 0;
  int     sent_window [MAX_WINDOWS * 2];
  longint sent_cycle [MAX_WINDOWS * 2];
  bit     sent_predecessor [MAX_WINDOWS * 2];
  bit     sent_successor [MAX_WINDOWS * 2];

  function automatic void note_sent(input int window);
    int k;
    k = sent_count++;
    if (k >= MAX_WINDOWS * 2) bench_fault("too many windows sent");
    sent_window[k] = window;
    sent_cycle[k] = cycle;
    sent_successor[k] = 1'b0;
    sent_predecessor[k] = k > 0 && sent_cycle[k - 1] + WINDOW_BEATS == cycle;
    if (sent_predecessor[k]) begin
      if (!(window > 0 && sent_window[k - 1] == window - 1 && window_contiguous[window - 1])) begin
        bench_fault($sformatf("window %0d follows window %0d without a gap, which its expected LLRs do not assume",
                              window, sent_window[k - 1]));
      end
      sent_successor[k - 1] = 1'b1;
    end
  endfunction

  initial begin
    beat_t beat;
    forever begin
      @(posedge clk);
      #0.25;
      beat = '{valid: 1'b0, start: 1'b0, data: '0, window: -1};
      if (beat_queue.size() > 0) beat = beat_queue.pop_front();
      sample_valid = beat.valid;
      sample_window_start = beat.start;
      sample_data = beat.data;
      if (beat.valid) last_valid_cycle = cycle;
      if (beat.window >= 0) note_sent(beat.window);
    end
  end

  function automatic void push_lines(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      beat_queue.push_back('{valid: stimulus[i][33], start: stimulus[i][32], data: stimulus[i][31:0], window: line_window[i]});
    end
  endfunction

  function automatic void push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) beat_queue.push_back('{valid: 1'b0, start: 1'b0, data: '0, window: -1});
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // OUTPUT MONITOR
  bit          monitor_on = 1'b0;
  int          output_beat = 0;
  longint      output_start = 0;
  logic [47:0] output_beats [WINDOW_BEATS];
  int          returned_count = 0;
  longint      returned_cycle [MAX_WINDOWS * 2];
  int          largest_latency = -1;
  int          last_write = 0;
  int          config_windows [2] = '{0, 0};

  function automatic int symbols_differing(input int window, input int config_index, input int variant, output int first);
    int count;
    logic [47:0] want;
    count = 0;
    first = -1;
    for (int j = 0; j < WINDOW_BEATS; j++) begin
      want = expected[config_index][variant][window * WINDOW_BEATS + j];
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        if (output_beats[j][12*i +: 12] !== want[12*i +: 12]) begin
          if (first < 0) first = BEAT_SAMPLES * j + i;
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic string symbol_text(input logic [11:0] symbol);
    return $sformatf("(%0d, %0d)", $signed(symbol[11:6]), $signed(symbol[5:0]));
  endfunction

  function automatic void check_output(input longint first_cycle);
    int k;
    int window;
    int variant;
    int lowest;
    int highest;
    int found;
    int first;
    int count;
    string others;

    k = returned_count++;
    if (k >= sent_count) begin
      fail($sformatf("output window in cycle %0d comes with no window outstanding", first_cycle));
      return;
    end
    returned_cycle[k] = first_cycle;
    window = sent_window[k];
    variant = variant_of(sent_predecessor[k], sent_successor[k]);

    lowest = last_write;
    highest = last_write;
    for (int j = last_write + 1; j < write_count; j++) begin
      if (write_begin[j] < sent_cycle[k]) highest = j;
      if (write_end[j] + SETTLE_CYCLES < sent_cycle[k]) lowest = j;
    end
    found = -1;
    for (int j = lowest; j <= highest && found < 0; j++) begin
      if (symbols_differing(window, write_config[j], variant, first) == 0) found = j;
    end

    if (found < 0) begin
      others = "";
      for (int c = 0; c < 2; c++) begin
        for (int v = 0; v < VARIANTS; v++) begin
          if ((c == 0 || meta[7] != 0) && symbols_differing(window, c, v, first) == 0) begin
            others = {others, $sformatf(" it matches %s%s.", config_name(c), variant_suffix(v))};
          end
        end
      end
      for (int n = 0; n < sent_count && others == ""; n++) begin
        for (int v = 0; v < VARIANTS; v++) begin
          if (n != k && symbols_differing(sent_window[n], 0, v, first) == 0) begin
            others = $sformatf(" it matches expected%s of window %0d.", variant_suffix(v), sent_window[n]);
          end
        end
      end
      count = symbols_differing(window, write_config[lowest], variant, first);
      fail($sformatf("window %0d (engine %0d, output in cycle %0d) differs from %s%s in %0d of 64 symbols, first symbol %0d: %s, expected %s;%s",
                     window, k % ENGINES, first_cycle, config_name(write_config[lowest]), variant_suffix(variant),
                     count, first, symbol_text(output_beats[first / BEAT_SAMPLES][12*(first % BEAT_SAMPLES) +: 12]),
                     symbol_text(expected[write_config[lowest]][variant][window * WINDOW_BEATS + first / BEAT_SAMPLES][12*(first % BEAT_SAMPLES) +: 12]),
                     others == "" ? " it matches no form of either configuration" : others));
      if (highest > lowest) $display("       writes %0d to %0d may have landed before its first beat", lowest, highest);
    end else begin
      last_write = found;
      config_windows[write_config[found]]++;
    end

    if (int'(first_cycle - sent_cycle[k]) > largest_latency) largest_latency = int'(first_cycle - sent_cycle[k]);
    if (first_cycle - sent_cycle[k] > LATENCY_LIMIT) begin
      fail($sformatf("window %0d took %0d cycles, over the limit of %0d", window, first_cycle - sent_cycle[k], LATENCY_LIMIT));
    end
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      if (llr_valid === 1'b1) begin
        if (output_beat == 0) output_start = cycle;
        output_beats[output_beat] = llr_data;
        output_beat++;
        if (output_beat == WINDOW_BEATS) begin
          output_beat = 0;
          check_output(output_start);
        end
      end else begin
        if (llr_valid !== 1'b0) fail($sformatf("llr_valid is %b in cycle %0d", llr_valid, cycle));
        if (output_beat != 0) fail($sformatf("llr_valid fell after %0d beats of a window in cycle %0d", output_beat, cycle));
        output_beat = 0;
      end
    end
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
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
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h hangs: apb_pready low for %0d apb_clk cycles", address, waited));
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr is %b in a transfer to the mapped address %h", apb_pslverr, address));
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Status is a snapshot, so it may lag.
  task automatic poll_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // A write of LEVEL_OFFSET with its place among the configurations that windows may follow.
  task automatic write_level(input logic [31:0] value, input int config_index);
    int j;
    j = write_count;
    if (j >= MAX_WRITES) bench_fault("too many configuration writes");
    write_config[j] = config_index;
    write_begin[j] = cycle;
    write_end[j] = longint'(1) << 60;
    write_count++;
    apb_write(ADDRESS_LEVEL_OFFSET, value);
    write_end[j] = cycle;
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] level);
    apb_write(ADDRESS_LEVEL_OFFSET, level);
    apb_write(ADDRESS_CTRL, ctrl);
    wait_cycles(SETTLE_CYCLES);
  endtask

  // CHECKPOINTS
  // Every window sent returns, then the block reads idle with nothing dropped.
  task automatic drain(input string what);
    logic [31:0] windows;
    longint limit;

    while (beat_queue.size() > 0) @(posedge clk);
    limit = last_valid_cycle + LATENCY_LIMIT + 64;
    while (returned_count < sent_count && cycle < limit) @(posedge clk);
    if (returned_count < sent_count) begin
      fail($sformatf("%s: %0d of %0d windows returned; window %0d (engine %0d) is the first missing", what, returned_count,
                     sent_count, sent_window[returned_count], returned_count % ENGINES));
    end
    wait_cycles(STATUS_AGE + 20);
    if (output_beat != 0) fail($sformatf("%s: an output window stopped after %0d beats", what, output_beat));
    poll_read(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_FF03, {what, ": STATUS idle, no engine busy"});
    apb_read(ADDRESS_WINDOWS, windows);
    if (windows !== 32'(sent_count)) fail($sformatf("%s: WINDOWS reads %0d, %0d windows were sent", what, windows, sent_count));
    expect_read(ADDRESS_DROPS, 32'h0, {what, ": DROPS"});
    $display("%s: %0d windows sent, %0d returned, WINDOWS %0d", what, sent_count, returned_count, windows);
  endtask

  // RUN: SINGLE
  // Twelve windows one at a time, the first with every register at its reset value.
  task automatic test_single();
    longint limit;

    load_case("workload", 1'b1);
    expect_read(ADDRESS_CTRL, CTRL_RESET, "CTRL after reset");
    expect_read(ADDRESS_TARGET, TARGET_RESET, "TARGET after reset");
    for (int w = 0; w < 12; w++) begin
      push_lines(window_line[w], window_line[w] + WINDOW_BEATS - 1);
      push_idle(4);
      limit = cycle + LATENCY_LIMIT + 64;
      while (returned_count <= w && cycle < limit) @(posedge clk);

      // LMS off from the second window on, which keeps the reset target of the first
      if (w == 0) begin
        apb_write(ADDRESS_CTRL, 32'h0000_20FF);
        expect_read(ADDRESS_CTRL, 32'h0000_200F, "CTRL with ENGINE_ENABLE bits 7:4 written, which are reserved");
        wait_cycles(SETTLE_CYCLES);
      end
    end
    drain("single");
    poll_read(ADDRESS_TARGET, TARGET_RESET, '1, "TARGET with LMS off at preset 2");
    poll_read(ADDRESS_ALPHA_EST, 32'd192, '1, "ALPHA_EST with LMS off at preset 2");
  endtask

  // RUN: BURST
  // The workload case at full rate: 256 windows in one burst.
  task automatic test_burst();
    real symbols_per_cycle;
    longint span;

    load_case("workload", 1'b1);
    configure(meta[5] & ~32'hF0, meta[6]);
    push_lines(0, line_count - 1);
    drain("burst");
    poll_read(ADDRESS_TARGET, meta[3], '1, "burst: TARGET after the stimulus");

    // steady state after the first 16 output windows
    if (returned_count < 32) begin
      fail($sformatf("burst: %0d windows returned, too few for a throughput figure", returned_count));
      return;
    end
    span = returned_cycle[returned_count - 1] + WINDOW_BEATS - returned_cycle[16];
    symbols_per_cycle = real'((returned_count - 16) * 64) / real'(span);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
    if (symbols_per_cycle < real'(BEAT_SAMPLES)) begin
      fail($sformatf("burst: steady-state output is %0.3f symbols per cycle, under %0d", symbols_per_cycle, BEAT_SAMPLES));
    end
  endtask

  // RUN: SPACING AND GAPS
  // LEVEL_OFFSET changes while windows run. With spacing, the windows of the case's first burst
  // come 22 cycles apart and the offsets change once; with gaps, the second burst's windows come
  // with gaps of 0 to 30 cycles and the offsets change every six windows, back and forth.
  task automatic test_offsets(input bit gaps);
    int first;
    int last;
    int writes;
    logic [31:0] level;

    load_case("ep1_offsets", 1'b0);
    first = gaps ? int'(meta[9]) : 0;
    last = gaps ? window_count - 1 : int'(meta[9]) - 1;
    configure(meta[5], meta[6]);
    push_lines(window_line[first], window_line[last] + WINDOW_BEATS - 1);
    push_idle(8);
    writes = 0;
    for (int n = 1; n < (gaps ? (last - first + 1) / 6 : 2); n++) begin
      while (sent_count < (gaps ? 6 * n : (last - first + 1) / 2)) @(posedge clk);
      write_level(n % 2 ? meta[8] : meta[6], n % 2);
      writes++;
    end
    level = writes % 2 ? meta[8] : meta[6];
    drain(test_name);
    poll_read(ADDRESS_TARGET, {meta[5][13:12], 30'(level & LEVEL_MASK)}, '1, {test_name, ": TARGET after the last write"});
    $display("%s: %0d LEVEL_OFFSET writes; %0d windows with the case's offsets, %0d with the alternative", test_name,
             writes, config_windows[0], config_windows[1]);
    if (config_windows[0] == 0 || config_windows[1] == 0) fail($sformatf("%s: the offsets never changed under the windows", test_name));
  endtask

  // MAIN
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "single";
    test_name = name;
    $display("run %s, ENGINES_PER_PARTITION %0d", name, EP);
    #40.0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    monitor_on = 1'b1;
    expect_read(ADDRESS_ID, ID_VALUE, "ID after reset");
    case (name)
      "single":  test_single();
      "burst":   test_burst();
      "spacing": test_offsets(1'b0);
      "gaps":    test_offsets(1'b1);
      default:   bench_fault($sformatf("unknown test %s", name));
    endcase
    if (largest_latency >= 0) $display("FIGURE latency_cycles %0d", largest_latency);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", name, error_count);
    $finish;
  end

endmodule
