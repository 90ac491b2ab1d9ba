// Self-checking top-level testbench of mlsd_top against the reference model's cases.
module mlsd_tb;

  // SIZES
  localparam int CASES       = 10;
  localparam int MAX_LINES   = 4096;
  localparam int MAX_WINDOWS = 512;
  localparam int MAX_SENT    = 8192;
  localparam int MAX_OUTPUT  = 8192;

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_BURSTS   = 1;
  localparam int CASE_SPREAD   = 2;
  localparam int CASE_LMS      = 3;
  localparam int CASE_PRESET   = 4;
  localparam int CASE_LMS_GAPS = 5;
  localparam int CASE_RESET_TARGET = 6;
  localparam int CASE_RESET_LMS = 7;
  localparam int CASE_LMS_SCORES = 8;
  localparam int CASE_LMS_FIXED = 9;

  // LIMITS AND MARGINS
  localparam int LATENCY_LIMIT = 288;
  localparam int SETTLE_CYCLES = 100;      // a configuration write or an alarm has landed in the core by then
  localparam int SLOT_MARGIN   = 40;       // a window's slot comes within this many cycles of its first beat
  localparam int STATUS_AGE    = 80;       // a status snapshot is at most this old when read
  localparam int LANDING_MIN   = 20;       // half the stated landing time of a status snapshot, about 40 cycles
  localparam int INPUT_MARGIN  = 4;        // a beat is inside the block this many cycles after the port
  localparam int BUSY_LEAD     = 3;        // a window surely holds the block from its first beat plus this
  localparam int BUSY_TAIL     = 1;        // until its last LLR beat less this
  localparam int APB_TIMEOUT   = 400;      // apb_clk cycles
  localparam int MAX_ERRORS    = 20;
  localparam real WATCHDOG_NS  = 600000.0;
  localparam real APB_PERIOD_NS = 10.0;

  // RESET LENGTHS AND REACH
  localparam int CORE_RESET_CYCLES = 16;   // minimum lengths, clk and apb_clk cycles
  localparam int APB_RESET_CYCLES  = 4;
  localparam int APB_READY_EDGE    = 3;    // apb_pready is low from this apb_clk edge of apb_rst_n
  localparam int CORE_READY_EDGE   = 4;    // and from this apb_clk edge of rst_n
  localparam int APB_QUIET_EDGES   = 10;   // apb_clk edges after apb_rst_n rises: synchronizer and dwell
  localparam int CORE_QUIET_CYCLES = 64;   // clk cycles after rst_n rises: the core's dwell

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_LEVEL_OFFSET = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET       = 12'h00C;
  localparam logic [11:0] ADDRESS_ALPHA_EST    = 12'h010;
  localparam logic [11:0] ADDRESS_WINDOWS      = 12'h014;
  localparam logic [11:0] ADDRESS_DROPS        = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h01C;
  localparam logic [11:0] ADDRESS_SENSOR_CTRL  = 12'h020;
  localparam logic [11:0] ADDRESS_SENSOR_DATA  = 12'h024;
  localparam logic [11:0] ADDRESS_REVISION     = 12'h028;

  localparam logic [31:0] ID_VALUE          = 32'h4D4C_5344;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_21FF;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_33FF;
  localparam logic [31:0] LEVEL_MASK        = 32'h3F3F_3F3F;
  localparam logic [31:0] TARGET_RESET      = 32'h8000_0000;
  localparam logic [31:0] ALPHA_RESET       = 32'd192;
  localparam logic [31:0] SENSOR_CTRL_MASK  = 32'h0000_000F;
  localparam logic [31:0] CTRL_FIXED_3_4    = 32'h0000_22FF;  // the workload's configuration

  // window fates and states
  localparam int FATE_ISSUE  = 0;
  localparam int FATE_DROP   = 1;
  localparam int FATE_EITHER = 2;

  localparam int STATE_PENDING  = 0;
  localparam int STATE_RETURNED = 1;
  localparam int STATE_SKIPPED  = 2;
  localparam int STATE_LOST     = 3;

  // processing variants of a window, as in the case files
  localparam int VARIANTS       = 4;
  localparam int VARIANT_FULL   = 0;  // forward start and warm-up
  localparam int VARIANT_LAST   = 1;  // forward start only
  localparam int VARIANT_FIRST  = 2;  // warm-up only
  localparam int VARIANT_SINGLE = 3;  // neither

  // why a window has its forward start or not
  localparam int STARTS        = 5;
  localparam int START_ISSUED  = 0;
  localparam int START_GAP     = 1;
  localparam int START_PARTIAL = 2;
  localparam int START_DROPPED = 3;
  localparam int START_RESET   = 4;

  // why a window has its warm-up or not
  localparam int WARMUPS        = 4;
  localparam int WARMUP_ISSUED  = 0;
  localparam int WARMUP_NONE    = 1;
  localparam int WARMUP_DROPPED = 2;
  localparam int WARMUP_LOST    = 3;

  // reset kinds and the transfers that the reset sweep meets
  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;
  localparam int MEET_CONFIG = 0;
  localparam int MEET_STATUS = 1;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_window_start = 1'b0;
  logic [95:0] llr_data;
  logic        llr_valid;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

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

  // CLOCKS
  real period_ns = 1.0;
  real drive_delay_ns = 0.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // apb_clk edges fall between clk edges
  initial begin
    #3.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int error_count = 0;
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

  function automatic string choose(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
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

  // RUN TIMELINE
  // The engines that must run as the bench sees it, and the interval in which a change may still be landing.
  logic [7:0] ctrl_engines = 8'hFF;     // CTRL.ENGINE_ENABLE as written
  bit         alarm_latched = 1'b0;     // STATUS.ALARM as the bench expects it
  logic [7:0] run_now = 8'hFF;
  logic [7:0] run_settled = 8'hFF;
  logic [7:0] run_uncertain = 8'h00;
  bit         change_open = 1'b0;
  bit         change_single = 1'b1;
  longint     change_first_start = 0;
  longint     change_settled_cycle = 0;
  int         change_id = 0;
  int         landed_change_id = -1;

  // SENT WINDOWS
  int     sent_count = 0;
  int     match_pointer = 0;
  int     epoch = 0;
  int     sent_source [MAX_SENT];
  int     sent_window [MAX_SENT];
  longint sent_cycle [MAX_SENT];
  int     sent_engine [MAX_SENT];
  int     sent_epoch [MAX_SENT];
  int     sent_fate [MAX_SENT];
  int     sent_state [MAX_SENT];
  int     sent_change [MAX_SENT];
  bit     sent_old_run [MAX_SENT];
  bit     sent_contiguity_known [MAX_SENT];
  bit     sent_contiguous [MAX_SENT];
  bit     sent_after_partial [MAX_SENT];  // its window start ended a partial window
  bit     sent_after_loss [MAX_SENT];     // first since a core reset that lost windows in flight
  bit     sent_warmup_known [MAX_SENT];   // the contiguous successor is the one the model used
  logic [VARIANTS-1:0] sent_matched [MAX_SENT];
  bit     sent_alternative [MAX_SENT];    // matched with the alternative target
  bit     sent_checked [MAX_SENT];

  // CASE DATA
  logic [67:0] stimulus [CASES][MAX_LINES];
  logic [95:0] expected [CASES][VARIANTS][MAX_WINDOWS*8];
  logic [95:0] alternative [VARIANTS][MAX_WINDOWS*8];
  logic [25:0] window_target [CASES][MAX_WINDOWS];
  logic [31:0] meta [CASES][16];
  int          window_line [CASES][MAX_WINDOWS];
  bit          window_contiguous [CASES][MAX_WINDOWS];
  int          line_count [CASES] = '{default: 0};
  int          window_count [CASES] = '{default: 0};
  int          partial_count [CASES] = '{default: 0};
  bit          loaded [CASES] = '{default: 1'b0};

  logic [67:0] stimulus_file [MAX_LINES];
  logic [95:0] llr_file [MAX_WINDOWS*8];
  logic [25:0] target_file [MAX_WINDOWS];
  logic [31:0] meta_file [16];

  function automatic string case_name(input int source);
    case (source)
      CASE_WORKLOAD: return "workload";
      CASE_BURSTS:   return "bursts";
      CASE_SPREAD:   return "spread";
      CASE_LMS:      return "lms";
      CASE_PRESET:   return "preset";
      CASE_LMS_GAPS: return "lms_gaps";
      CASE_RESET_TARGET: return "reset_target";
      CASE_RESET_LMS: return "reset_lms";
      CASE_LMS_SCORES: return "lms_scores";
      default:       return "lms_fixed";
    endcase
  endfunction

  function automatic string variant_name(input int variant);
    case (variant)
      VARIANT_FULL:  return "full";
      VARIANT_LAST:  return "last";
      VARIANT_FIRST: return "first";
      default:       return "single";
    endcase
  endfunction

  function automatic string variant_suffix(input int variant);
    case (variant)
      VARIANT_FULL:  return "";
      VARIANT_LAST:  return "_last";
      VARIANT_FIRST: return "_first";
      default:       return "_single";
    endcase
  endfunction

  function automatic int variant_of(input bit start, input bit warmup);
    if (start) return warmup ? VARIANT_FULL : VARIANT_LAST;
    return warmup ? VARIANT_FIRST : VARIANT_SINGLE;
  endfunction

  function automatic bit variant_start(input int variant);
    return variant == VARIANT_FULL || variant == VARIANT_LAST;
  endfunction

  function automatic bit variant_warmup(input int variant);
    return variant == VARIANT_FULL || variant == VARIANT_FIRST;
  endfunction

  task automatic load_llr(input string path, input int lines);
    for (int i = 0; i < lines; i++) llr_file[i] = 'x;
    $readmemh(path, llr_file, 0, lines - 1);
    for (int i = 0; i < lines; i++) begin
      if ($isunknown(llr_file[i])) bench_fault($sformatf("%s holds fewer than %0d lines", path, lines));
    end
  endtask

  // Frames the case's stimulus as the specification's Framing section does.
  task automatic load_case(input int source);
    string folder;
    int lines;
    int windows;
    int partials;
    bit open;
    int count;
    int first;

    if (loaded[source]) return;
    folder = {"tests/cases/", case_name(source), "/"};
    for (int i = 0; i < 16; i++) meta_file[i] = '0;
    $readmemh({folder, "meta.hex"}, meta_file, 0, 8);
    for (int i = 0; i < 16; i++) meta[source][i] = meta_file[i];
    lines = int'(meta_file[0]);
    if (lines <= 0 || lines > MAX_LINES) bench_fault($sformatf("%smeta.hex gives %0d stimulus lines", folder, lines));
    if (meta_file[1] > MAX_WINDOWS) bench_fault($sformatf("%smeta.hex gives %0d windows", folder, meta_file[1]));
    for (int i = 0; i < lines; i++) stimulus_file[i] = 'x;
    $readmemh({folder, "stimulus.hex"}, stimulus_file, 0, lines - 1);
    for (int i = 0; i < lines; i++) begin
      if ($isunknown(stimulus_file[i])) bench_fault($sformatf("%sstimulus.hex holds fewer than %0d lines", folder, lines));
      stimulus[source][i] = stimulus_file[i];
    end
    line_count[source] = lines;

    // framing
    windows = 0;
    partials = 0;
    open = 1'b0;
    count = 0;
    first = 0;
    for (int i = 0; i < lines; i++) begin
      if (stimulus_file[i][65] && stimulus_file[i][64]) begin
        if (open) partials++;
        open = 1'b1;
        count = 1;
        first = i;
      end else if (stimulus_file[i][65]) begin
        if (open) begin
          count++;
          if (count == 8) begin
            if (windows < MAX_WINDOWS) window_line[source][windows] = first;
            windows++;
            open = 1'b0;
          end
        end
      end else if (open) begin
        partials++;
        open = 1'b0;
      end
    end
    if (open) partials++;
    if (windows != int'(meta_file[1]) || partials != int'(meta_file[2])) begin
      bench_fault($sformatf("case %s frames as %0d complete and %0d partial windows, meta.hex says %0d and %0d",
                            case_name(source), windows, partials, meta_file[1], meta_file[2]));
    end
    window_count[source] = windows;
    partial_count[source] = partials;
    for (int w = 0; w < windows; w++) begin
      window_contiguous[source][w] = (w + 1 < windows) && (window_line[source][w + 1] == window_line[source][w] + 8);
    end

    // expected LLR beats of each variant
    for (int v = 0; v < VARIANTS; v++) begin
      load_llr({folder, "expected", variant_suffix(v), ".hex"}, windows * 8);
      for (int i = 0; i < windows * 8; i++) expected[source][v][i] = llr_file[i];
      if (source == CASE_PRESET) begin
        load_llr({folder, "alt", variant_suffix(v), ".hex"}, windows * 8);
        for (int i = 0; i < windows * 8; i++) alternative[v][i] = llr_file[i];
      end
    end

    // each window's target
    for (int w = 0; w < windows; w++) target_file[w] = 'x;
    $readmemh({folder, "targets.hex"}, target_file, 0, windows - 1);
    for (int w = 0; w < windows; w++) begin
      if ($isunknown(target_file[w])) bench_fault($sformatf("%stargets.hex holds fewer than %0d lines", folder, windows));
      window_target[source][w] = target_file[w];
    end
    loaded[source] = 1'b1;
    $display("case %s: %0d lines, %0d complete windows, %0d partial", case_name(source), lines, windows, partials);
  endtask

  // SAMPLE DRIVER
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [63:0] data;
    logic        ignored; // the port must ignore it, so the framer model skips it
    logic        known;   // beat of a source window
    logic [3:0]  source;
    logic [15:0] window;
    logic [3:0]  beat;
  } beat_t;

  beat_t  beat_queue [$];
  longint free_start_cycle [int];       // first beat of each free window at the port, by window
  longint last_valid_cycle = 0;
  real    last_valid_time = 0.0;
  longint queue_start_cycle = 0;
  bit     queue_start_pending = 1'b0;

  initial begin
    beat_t beat;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      beat = '0;
      if (beat_queue.size() > 0) beat = beat_queue.pop_front();
      sample_valid = beat.valid;
      sample_window_start = beat.start;
      sample_data = beat.data;
      if (beat.ignored && beat.known && beat.beat == 0) free_start_cycle[int'(beat.window)] = cycle;
      if (beat.ignored) beat = '0;
      if (beat.valid) begin
        last_valid_cycle = cycle;
        last_valid_time = $realtime;
      end
      if (queue_start_pending && beat.valid) begin
        queue_start_cycle = cycle;
        queue_start_pending = 1'b0;
      end
      framer_step(beat, cycle);
    end
  end

  function automatic beat_t line_beat(input int source, input int line);
    beat_t beat;
    beat = '0;
    beat.valid = stimulus[source][line][65];
    beat.start = stimulus[source][line][64];
    beat.data = stimulus[source][line][63:0];
    return beat;
  endfunction

  function automatic beat_t window_beat(input int source, input int window, input int index);
    beat_t beat;
    beat = line_beat(source, window_line[source][window] + index);
    beat.known = 1'b1;
    beat.source = 4'(source);
    beat.window = 16'(window);
    beat.beat = 4'(index);
    return beat;
  endfunction

  function automatic void push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) beat_queue.push_back('0);
  endfunction

  // Windows first..last of a case as one burst.
  function automatic void push_windows(input int source, input int first, input int last);
    if (first < 0 || last >= window_count[source]) bench_fault($sformatf("windows %0d..%0d of %s", first, last, case_name(source)));
    for (int w = first; w <= last; w++) begin
      if (w < last && !window_contiguous[source][w]) bench_fault($sformatf("window %0d of %s has no contiguous successor", w, case_name(source)));
      for (int j = 0; j < 8; j++) beat_queue.push_back(window_beat(source, w, j));
    end
  endfunction

  // A window start and beats - 1 more beats of window data, which ends as partial.
  function automatic void push_partial(input int beats, input int source, input int window);
    beat_t beat;
    for (int j = 0; j < beats; j++) begin
      beat = line_beat(source, window_line[source][window] + j);
      beat.start = (j == 0);
      beat_queue.push_back(beat);
    end
  endfunction

  // Valid beats without a window start outside any window.
  function automatic void push_stray(input int beats, input int source, input int window);
    beat_t beat;
    for (int j = 0; j < beats; j++) begin
      beat = line_beat(source, window_line[source][window] + j);
      beat.start = 1'b0;
      beat_queue.push_back(beat);
    end
  endfunction

  // Windows of a case that the framer model leaves out. The run matches what returns itself.
  function automatic void push_free_windows(input int source, input int first, input int last);
    beat_t beat;
    for (int w = first; w <= last; w++) begin
      for (int j = 0; j < 8; j++) begin
        beat = window_beat(source, w, j);
        beat.ignored = 1'b1;
        beat_queue.push_back(beat);
      end
    end
  endfunction

  // The case's stimulus, line k in the k-th cycle.
  function automatic void push_case(input int source);
    int window;
    int index;
    beat_t beat;
    window = 0;
    index = 0;
    for (int line = 0; line < line_count[source]; line++) begin
      beat = line_beat(source, line);
      if (window < window_count[source] && line >= window_line[source][window] && line < window_line[source][window] + 8) begin
        beat.known = 1'b1;
        beat.source = 4'(source);
        beat.window = 16'(window);
        beat.beat = 4'(line - window_line[source][window]);
        if (line == window_line[source][window] + 7) window++;
      end
      beat_queue.push_back(beat);
    end
  endfunction

  task automatic wait_queue_empty();
    while (beat_queue.size() > 0) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // RUN CHANGES
  function automatic logic [7:0] engines_running();
    return alarm_latched ? 8'h00 : ctrl_engines;
  endfunction

  function automatic void begin_change();
    logic [7:0] next_run;
    next_run = engines_running();
    if (!change_open && cycle > change_settled_cycle) begin
      run_settled = run_now;
      run_uncertain = '0;
      change_first_start = cycle;
      change_single = 1'b1;
      change_id++;
    end else begin
      change_single = 1'b0;
    end
    run_uncertain |= run_now ^ next_run;
    run_now = next_run;
    change_open = 1'b1;

    // windows framed already whose slot may still come after the landing
    for (int k = match_pointer; k < sent_count; k++) begin
      if (sent_state[k] == STATE_PENDING && sent_cycle[k] + SLOT_MARGIN >= cycle && run_uncertain[sent_engine[k]]) begin
        sent_fate[k] = FATE_EITHER;
        sent_change[k] = change_single ? change_id : -1;
        sent_old_run[k] = run_settled[sent_engine[k]];
      end
    end
  endfunction

  function automatic void end_change();
    change_open = 1'b0;
    change_settled_cycle = cycle + SETTLE_CYCLES;
  endfunction

  task automatic wait_settled();
    while (change_open || cycle <= change_settled_cycle) @(posedge clk);
  endtask

  function automatic int fate_of(input longint arrival, input int engine);
    if (!change_open && arrival > change_settled_cycle) return run_now[engine] ? FATE_ISSUE : FATE_DROP;
    if (!run_uncertain[engine]) return run_now[engine] ? FATE_ISSUE : FATE_DROP;
    if (arrival + SLOT_MARGIN < change_first_start) return run_settled[engine] ? FATE_ISSUE : FATE_DROP;
    return FATE_EITHER;
  endfunction

  // counts since the last core reset
  longint complete_total = 0;
  longint returned_total = 0;
  longint skipped_total = 0;
  longint partial_total = 0;
  longint partial_closed_cycle = 0;     // the beat that ended the last partial window was at the port then

  // FRAMER
  bit     framer_open = 1'b0;
  int     framer_count = 0;
  longint framer_first_cycle = 0;
  bit     framer_known = 1'b0;
  int     framer_source = 0;
  int     framer_window = 0;
  bit     framer_after_partial = 1'b0;
  bit     reset_lost_windows = 1'b0;      // the last core reset lost windows in flight
  int     last_complete = -1;
  longint last_complete_end = 0;
  bit     contiguity_candidate = 1'b0;

  function automatic void decide_contiguity(input bit contiguous);
    int k;
    k = last_complete;
    if (k < 0) return;
    sent_contiguous[k] = contiguous;
    sent_contiguity_known[k] = 1'b1;
    if (contiguous) begin
      sent_warmup_known[k] = sent_source[k + 1] == sent_source[k] && sent_window[k + 1] == sent_window[k] + 1
                             && window_contiguous[sent_source[k]][sent_window[k]];
    end
    last_complete = -1;
    contiguity_candidate = 1'b0;
  endfunction

  function automatic void close_partial(input longint now);
    framer_open = 1'b0;
    partial_total++;
    partial_closed_cycle = now;
    if (contiguity_candidate) decide_contiguity(1'b0);
  endfunction

  function automatic void close_complete(input longint now);
    int k;
    if (!framer_known) bench_fault("a complete window that is not a window of a case was sent");
    if (sent_count >= MAX_SENT) bench_fault("too many windows for the log");
    k = sent_count;
    sent_source[k] = framer_source;
    sent_window[k] = framer_window;
    sent_cycle[k] = framer_first_cycle;
    sent_engine[k] = int'(complete_total % 8);
    sent_epoch[k] = epoch;
    sent_state[k] = STATE_PENDING;
    sent_change[k] = -1;
    sent_old_run[k] = 1'b0;
    sent_contiguity_known[k] = 1'b0;
    sent_contiguous[k] = 1'b0;
    sent_after_partial[k] = framer_after_partial;
    sent_after_loss[k] = reset_lost_windows && (k == 0 || sent_epoch[k - 1] != epoch);
    sent_warmup_known[k] = 1'b0;
    sent_matched[k] = '0;
    sent_alternative[k] = 1'b0;
    sent_checked[k] = 1'b0;
    sent_fate[k] = fate_of(framer_first_cycle, sent_engine[k]);
    if (sent_fate[k] == FATE_EITHER) begin
      sent_change[k] = change_single ? change_id : -1;
      sent_old_run[k] = run_settled[sent_engine[k]];
    end
    sent_count++;
    complete_total++;
    if (contiguity_candidate && last_complete == k - 1) decide_contiguity(1'b1);
    contiguity_candidate = 1'b0;
    last_complete = k;
    last_complete_end = now;
  endfunction

  function automatic void framer_step(input beat_t beat, input longint now);
    if (last_complete >= 0 && now == last_complete_end + 1) begin
      if (beat.valid && beat.start) contiguity_candidate = 1'b1;
      else decide_contiguity(1'b0);
    end
    if (beat.valid && beat.start) begin
      framer_after_partial = framer_open;
      if (framer_open) close_partial(now);
      framer_open = 1'b1;
      framer_count = 1;
      framer_first_cycle = now;
      framer_known = beat.known && beat.beat == 0;
      framer_source = beat.source;
      framer_window = beat.window;
    end else if (beat.valid) begin
      if (framer_open) begin
        framer_count++;
        framer_known &= beat.known && int'(beat.source) == framer_source && int'(beat.window) == framer_window
                        && int'(beat.beat) == framer_count - 1;
        if (framer_count == 8) begin
          framer_open = 1'b0;
          close_complete(now);
        end
      end
    end else if (framer_open) begin
      close_partial(now);
    end
  endfunction

  // Everything sent before a core reset is lost, and the core counts from zero again.
  function automatic void core_reset_bookkeeping();
    reset_lost_windows = 1'b0;
    for (int k = match_pointer; k < sent_count; k++) begin
      if (sent_state[k] == STATE_PENDING) begin
        sent_state[k] = STATE_LOST;
        reset_lost_windows = 1'b1;
      end
    end
    match_pointer = sent_count;
    epoch++;
    framer_open = 1'b0;
    last_complete = -1;
    contiguity_candidate = 1'b0;
    complete_total = 0;
    returned_total = 0;
    skipped_total = 0;
    partial_total = 0;
    check_neighbours();
  endfunction

  // BUSY INTERVALS
  // A returned window holds the block in every cycle from its first beat to its last LLR beat, so
  // STATUS.IDLE must read 0 where a snapshot can only come from such cycles.
  longint busy_start [$];
  longint busy_end [$];
  longint idle_read_cycle [$];
  longint status_reads_from = 0;        // reads before this come after an APB reset and may show the reset value

  function automatic void add_busy_interval(input longint first, input longint last);
    if (last < first) return;
    if (busy_end.size() > 0 && first <= busy_end[busy_end.size() - 1] + 1) begin
      if (last > busy_end[busy_end.size() - 1]) busy_end[busy_end.size() - 1] = last;
      return;
    end
    busy_start.push_back(first);
    busy_end.push_back(last);
  endfunction

  function automatic bit surely_busy(input longint first, input longint last);
    for (int i = busy_start.size() - 1; i >= 0; i--) begin
      if (busy_start[i] <= first && last <= busy_end[i]) return 1'b1;
      if (busy_end[i] < first) return 1'b0;
    end
    return 1'b0;
  endfunction

  // Once every window sent so far has returned or been dropped, the intervals up to now are final.
  function automatic void check_idle_reads(input string what);
    longint read_cycle;
    while (idle_read_cycle.size() > 0) begin
      read_cycle = idle_read_cycle.pop_front();
      if (surely_busy(read_cycle - STATUS_AGE - 1, read_cycle)) begin
        fail($sformatf("%s: STATUS.IDLE read 1 in cycle %0d, but a window was in the block in every cycle of the %0d before",
                       what, read_cycle, STATUS_AGE));
      end
    end
  endfunction

  // MATCHING
  logic [95:0] output_beats [8];
  bit          check_alternative = 1'b0;  // preset run: the old or the new target
  bit          alternative_seen = 1'b0;
  int          old_target_windows = 0;
  int          new_target_windows = 0;
  int          largest_latency = -1;
  int          output_windows = 0;
  longint      output_first_cycle [MAX_OUTPUT];
  real         output_first_time [MAX_OUTPUT];

  // windows checked against their neighbours, by the variant and the cases that decided it
  int variant_count [VARIANTS] = '{default: 0};
  int start_count [STARTS] = '{default: 0};
  int warmup_count [WARMUPS] = '{default: 0};
  int target_change_count = 0;           // forward start with a target other than the predecessor's
  int reset_loss_count = 0;              // first window after a core reset that lost windows in flight
  int reenable_start_count = 0;          // first window of an engine after its re-enable, predecessor issued

  function automatic logic [95:0] expected_beat(input int source, input int window, input bit other_target, input int variant,
                                                input int beat);
    if (other_target) return alternative[variant][window * 8 + beat];
    return expected[source][variant][window * 8 + beat];
  endfunction

  function automatic logic [VARIANTS-1:0] variants_matched(input int source, input int window, input bit other_target);
    logic [VARIANTS-1:0] matched;
    for (int v = 0; v < VARIANTS; v++) begin
      matched[v] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (output_beats[j] !== expected_beat(source, window, other_target, v, j)) matched[v] = 1'b0;
      end
    end
    return matched;
  endfunction

  function automatic string variants_text(input logic [VARIANTS-1:0] variants);
    string text;
    text = "";
    for (int v = 0; v < VARIANTS; v++) begin
      if (!variants[v]) continue;
      if (text != "") text = {text, " and "};
      text = {text, variant_name(v)};
    end
    if (text == "") return "none";
    return text;
  endfunction

  function automatic string difference(input int k);
    int source;
    int window;
    bit found;
    source = sent_source[k];
    window = sent_window[k];
    for (int j = 0; j < 8; j++) begin
      found = 1'b0;
      for (int v = 0; v < VARIANTS; v++) found |= output_beats[j] === expected[source][v][window * 8 + j];
      if (!found) begin
        return $sformatf("beat %0d is %h, expected %h (full), %h (last), %h (first) or %h (single)", j, output_beats[j],
                         expected[source][VARIANT_FULL][window * 8 + j], expected[source][VARIANT_LAST][window * 8 + j],
                         expected[source][VARIANT_FIRST][window * 8 + j], expected[source][VARIANT_SINGLE][window * 8 + j]);
      end
    end
    return "every beat matches one of the four variants, but no variant matches whole";
  endfunction

  function automatic string window_text(input int k);
    return $sformatf("window %0d (%s window %0d, engine %0d, first beat in cycle %0d)", k, case_name(sent_source[k]),
                     sent_window[k], sent_engine[k], sent_cycle[k]);
  endfunction

  function automatic string start_reason_text(input int reason);
    case (reason)
      START_ISSUED:  return "has its predecessor issued";
      START_GAP:     return "starts its burst";
      START_PARTIAL: return "follows a partial window";
      START_DROPPED: return "has its predecessor dropped";
      default:       return "is the first window after a core reset";
    endcase
  endfunction

  function automatic string start_state_text(input bit start);
    return start ? "V(16) over its predecessor's last 16 samples" : "equal metrics";
  endfunction

  // The variant must be the one that both neighbours decide. A successor lost to a core reset allows either warm-up.
  function automatic void check_variant(input int k, input int start_reason, input int warmup_reason);
    bit start;
    bit warmup;
    logic [VARIANTS-1:0] allowed;
    logic [VARIANTS-1:0] matched;
    logic [VARIANTS-1:0] start_right;
    int variant;

    start = start_reason == START_ISSUED;
    warmup = warmup_reason == WARMUP_ISSUED;
    matched = sent_matched[k];
    for (int v = 0; v < VARIANTS; v++) begin
      start_right[v] = variant_start(v) == start;
      allowed[v] = start_right[v] && (variant_warmup(v) == warmup || warmup_reason == WARMUP_LOST);
    end
    variant = variant_of(start, warmup);

    if ((matched & allowed) == '0) begin
      if ((matched & start_right) == '0) begin
        fail($sformatf("%s %s, so its forward recursion must start from %s, but it was processed from %s (matches %s, expected %s)",
                       window_text(k), start_reason_text(start_reason), start_state_text(start), start_state_text(!start),
                       variants_text(matched), variant_name(variant)));
      end else if (warmup_reason == WARMUP_ISSUED) begin
        fail($sformatf("%s has its successor issued but was not processed with warm-up (matches %s, expected %s)",
                       window_text(k), variants_text(matched), variant_name(variant)));
      end else begin
        fail($sformatf("%s %s but was not processed as the last of its burst (matches %s, expected %s)", window_text(k),
                       choose(warmup_reason == WARMUP_DROPPED, "has its successor dropped", "ends its burst"),
                       variants_text(matched), variant_name(variant)));
      end
      return;
    end

    if (!matched[variant]) variant = variant_of(start, !warmup);
    variant_count[variant]++;
    start_count[start_reason]++;
    warmup_count[warmup_reason]++;
    if (start_reason == START_RESET && sent_after_loss[k]) reset_loss_count++;
    if (start && (window_target[sent_source[k]][sent_window[k]] != window_target[sent_source[k - 1]][sent_window[k - 1]]
                  || sent_alternative[k] != sent_alternative[k - 1])) begin
      target_change_count++;
    end
  endfunction

  // Returned windows are held to their neighbours in order, each once both neighbours are decided. A
  // window takes the forward start exactly when its contiguous predecessor was issued, and warm-up
  // exactly when its contiguous successor was.
  int check_pointer = 0;

  function automatic void check_neighbours();
    int k;
    int start_reason;
    int warmup_reason;
    while (check_pointer < sent_count) begin
      k = check_pointer;
      if (sent_state[k] == STATE_PENDING) return;
      if (sent_state[k] == STATE_RETURNED && !sent_checked[k]) begin

        // successor
        if (!sent_contiguity_known[k]) begin
          if (sent_epoch[k] == epoch) return;
          warmup_reason = WARMUP_LOST;
        end else if (!sent_contiguous[k]) begin
          warmup_reason = WARMUP_NONE;
        end else begin
          case (sent_state[k + 1])
            STATE_PENDING:  return;
            STATE_RETURNED: warmup_reason = WARMUP_ISSUED;
            STATE_SKIPPED:  warmup_reason = WARMUP_DROPPED;
            default:        warmup_reason = WARMUP_LOST;
          endcase
          if (warmup_reason == WARMUP_ISSUED && !sent_warmup_known[k]) begin
            bench_fault($sformatf("%s is followed by a window the model did not use as warm-up", window_text(k)));
          end
        end

        // predecessor
        if (k == 0 || sent_epoch[k - 1] != sent_epoch[k]) begin
          start_reason = (sent_epoch[k] > 0) ? START_RESET : START_GAP;
        end else if (!sent_contiguity_known[k - 1]) begin
          bench_fault($sformatf("%s returned before the bench framed what follows its predecessor", window_text(k)));
        end else if (!sent_contiguous[k - 1]) begin
          start_reason = sent_after_partial[k] ? START_PARTIAL : START_GAP;
        end else begin
          start_reason = (sent_state[k - 1] == STATE_RETURNED) ? START_ISSUED : START_DROPPED;
          if (start_reason == START_ISSUED && !(sent_source[k - 1] == sent_source[k] && sent_window[k - 1] + 1 == sent_window[k]
                                                && window_contiguous[sent_source[k]][sent_window[k - 1]])) begin
            bench_fault($sformatf("%s follows a window the model did not use as its forward start", window_text(k)));
          end
        end

        sent_checked[k] = 1'b1;
        check_variant(k, start_reason, warmup_reason);
      end
      check_pointer++;
    end
  endfunction

  function automatic void decide(input int k, input int state);
    bit issued;
    sent_state[k] = state;
    issued = (state == STATE_RETURNED);
    if (issued) returned_total++;
    else skipped_total++;
    if (sent_fate[k] == FATE_ISSUE && !issued) fail($sformatf("%s was dropped although its engine runs", window_text(k)));
    if (sent_fate[k] == FATE_DROP && issued) fail($sformatf("%s was issued although its engine is disabled", window_text(k)));

    // a configuration change lands once, for every engine at the same time
    if (sent_fate[k] == FATE_EITHER && sent_change[k] >= 0) begin
      if (issued != sent_old_run[k]) landed_change_id = sent_change[k];
      else if (landed_change_id == sent_change[k]) begin
        fail($sformatf("%s follows the run state from before a change that earlier windows already followed", window_text(k)));
      end
    end
  endfunction

  task automatic take_output_window(input longint first_cycle);
    int found;
    logic [VARIANTS-1:0] matched;
    logic [VARIANTS-1:0] matched_alternative;
    bit other_target;
    int latency;

    if (output_windows < MAX_OUTPUT) begin
      output_first_cycle[output_windows] = first_cycle;
      output_first_time[output_windows] = output_start_time;
    end
    output_windows++;
    found = -1;
    matched = '0;
    other_target = 1'b0;
    for (int k = match_pointer; k < sent_count && k < match_pointer + 96; k++) begin
      if (sent_state[k] != STATE_PENDING || sent_fate[k] == FATE_DROP) continue;
      matched = variants_matched(sent_source[k], sent_window[k], 1'b0);
      if (check_alternative) begin
        matched_alternative = variants_matched(sent_source[k], sent_window[k], 1'b1);
        if (alternative_seen) begin
          if (matched != '0 && matched_alternative == '0) begin
            fail($sformatf("%s uses the old target after an earlier window used the new one", window_text(k)));
          end
          matched = matched_alternative;
          other_target = 1'b1;
          if (matched != '0) new_target_windows++;
        end else if (matched != '0) begin
          old_target_windows++;
        end else if (matched_alternative != '0) begin
          alternative_seen = 1'b1;
          matched = matched_alternative;
          other_target = 1'b1;
          new_target_windows++;
        end
      end
      if (matched != '0) begin
        found = k;
        break;
      end
      if (sent_fate[k] == FATE_ISSUE) break;
    end

    if (found < 0) begin
      for (int k = match_pointer; k < sent_count && k < match_pointer + 96; k++) begin
        if (sent_state[k] == STATE_PENDING && sent_fate[k] == FATE_DROP && variants_matched(sent_source[k], sent_window[k], 1'b0) != '0) begin
          fail($sformatf("output window in cycle %0d is %s, which was issued although its engine was disabled", first_cycle, window_text(k)));
          break;
        end
      end
      if (match_pointer < sent_count) begin
        fail($sformatf("output window in cycle %0d does not match %s: %s", first_cycle, window_text(match_pointer),
                       difference(match_pointer)));
        sent_state[match_pointer] = STATE_RETURNED;
        sent_checked[match_pointer] = 1'b1;
        returned_total++;
        match_pointer++;
      end else begin
        fail($sformatf("spurious output window in cycle %0d: no window is outstanding (beat 0 %h)", first_cycle, output_beats[0]));
      end
      return;
    end

    for (int k = match_pointer; k < found; k++) begin
      if (sent_state[k] == STATE_PENDING) decide(k, STATE_SKIPPED);
    end
    sent_matched[found] = matched;
    sent_alternative[found] = other_target;
    decide(found, STATE_RETURNED);
    add_busy_interval(sent_cycle[found] + BUSY_LEAD, cycle - BUSY_TAIL);
    match_pointer = found + 1;

    latency = int'(first_cycle - sent_cycle[found]);
    if (latency > largest_latency) largest_latency = latency;
    if (latency > LATENCY_LIMIT) fail($sformatf("%s took %0d cycles, over the limit of %0d", window_text(found), latency, LATENCY_LIMIT));
  endtask

  // Windows still outstanding once everything has drained were dropped.
  function automatic void close_outstanding();
    for (int k = match_pointer; k < sent_count; k++) begin
      if (sent_state[k] == STATE_PENDING) decide(k, STATE_SKIPPED);
    end
    match_pointer = sent_count;
    check_neighbours();
  endfunction

  // OUTPUT MONITOR
  bit     monitor_on = 1'b0;
  int     output_beat = 0;
  longint output_start = 0;
  real    output_start_time = 0.0;
  longint core_reset_edges = 0;
  longint last_output_cycle = 0;
  event   output_started;

  // windows returned while capture is on, 8 beats each, kept for the run's own checks
  bit          capture_on = 1'b0;
  logic [95:0] captured [$];
  longint      captured_cycle [$];

  // llr_valid must be low once three clk edges have seen the core reset, the synchronizer's two and the output register's
  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  always @(negedge clk) begin
    if (monitor_on) begin
      if (!rst_n && core_reset_edges >= 3) begin
        if (llr_valid !== 1'b0) fail($sformatf("llr_valid is %b after %0d clk edges of a core reset", llr_valid, core_reset_edges));
        output_beat = 0;
      end else if (llr_valid === 1'b1) begin
        output_beats[output_beat] = llr_data;
        if (output_beat == 0) begin
          output_start = cycle;
          output_start_time = $realtime;
          -> output_started;
        end
        output_beat++;
        last_output_cycle = cycle;
        if (output_beat == 8) begin
          output_beat = 0;
          if (capture_on) begin
            foreach (output_beats[j]) captured.push_back(output_beats[j]);
            captured_cycle.push_back(output_start);
          end else begin
            take_output_window(output_start);
            check_neighbours();
          end
        end
      end else begin
        if (llr_valid !== 1'b0) fail($sformatf("llr_valid is %b in cycle %0d", llr_valid, cycle));
        if (output_beat != 0 && rst_n) fail($sformatf("llr_valid fell after %0d beats of a window in cycle %0d", output_beat, cycle));
        output_beat = 0;
      end
    end
  end

  // APB PORT UNDER RESET
  // apb_pready is low from the third apb_clk edge of apb_rst_n (two synchronizer stages, then its
  // register) until the APB side's synchronizer and dwell have passed after the release. A core reset
  // reaches it through the core's alive flag by the fourth edge, and the core's dwell keeps it low.
  int apb_fall_edges = 0;           // apb_clk edges since apb_rst_n fell
  int apb_rise_edges = 1000;        // apb_clk edges since apb_rst_n rose
  int core_fall_edges = 0;          // apb_clk edges since rst_n fell
  int core_rise_cycles = 1000;      // clk edges since rst_n rose

  always @(negedge apb_rst_n) apb_fall_edges = 0;
  always @(posedge apb_rst_n) apb_rise_edges = 0;
  always @(negedge rst_n) core_fall_edges = 0;
  always @(posedge rst_n) core_rise_cycles = 0;
  longint core_release_cycle = 0;
  always @(posedge rst_n) core_release_cycle = cycle;

  always @(posedge apb_clk) begin
    if (apb_fall_edges < 1000) apb_fall_edges++;
    if (apb_rise_edges < 1000) apb_rise_edges++;
    if (core_fall_edges < 1000) core_fall_edges++;
  end

  always @(posedge clk) begin
    if (core_rise_cycles < 1000) core_rise_cycles++;
  end

  always @(negedge apb_clk) begin
    if (monitor_on && apb_pready !== 1'b0) begin
      if (apb_fall_edges >= APB_READY_EDGE && (!apb_rst_n || apb_rise_edges < APB_QUIET_EDGES)) begin
        fail($sformatf("apb_pready is %b %0d apb_clk edges after apb_rst_n fell, %s", apb_pready, apb_fall_edges,
                       choose(!apb_rst_n, "while it is low", $sformatf("%0d after it rose", apb_rise_edges))));
      end else if (core_fall_edges >= CORE_READY_EDGE && (!rst_n || core_rise_cycles < CORE_QUIET_CYCLES)) begin
        fail($sformatf("apb_pready is %b %0d apb_clk edges after rst_n fell, %s", apb_pready, core_fall_edges,
                       choose(!rst_n, "while it is low", $sformatf("%0d clk cycles after it rose", core_rise_cycles))));
      end
    end
  end

  // APB MASTER
  logic [31:0] ctrl_written = CTRL_RESET;
  logic [31:0] level_written = '0;
  logic [31:0] sensor_ctrl_written = '0;
  longint      apb_setup_cycle = 0;
  longint      apb_sample_cycle = 0;       // clk cycle in which the last transfer completed
  bit          apb_sample_core_reset = 1'b0;  // rst_n was low then
  bit          apb_busy = 1'b0;
  int          apb_writes = 0;

  // Read data in every apb_clk cycle of a read, setup phase included, while sampling is on
  bit          sampling = 1'b0;
  longint      sample_cycle [$];
  logic [11:0] sample_address [$];
  logic [31:0] sample_value [$];

  // apb_prdata is 0 except while apb_psel is high with apb_pwrite low, when it shows the addressed
  // register. The check waits 1 ns after the edge, at which the master may drop a transfer under a reset.
  always @(negedge apb_clk) begin
    #1.0;
    if (!(apb_psel === 1'b1 && apb_pwrite === 1'b0) && apb_prdata !== 32'h0) begin
      fail($sformatf("apb_prdata is %h with apb_psel %b and apb_pwrite %b", apb_prdata, apb_psel, apb_pwrite));
    end
    if (sampling && apb_psel === 1'b1 && apb_pwrite === 1'b0) begin
      sample_cycle.push_back(cycle);
      sample_address.push_back(apb_paddr & 12'hFFC);
      sample_value.push_back(apb_prdata);
    end
  end

  function automatic void start_sampling();
    sample_cycle.delete();
    sample_address.delete();
    sample_value.delete();
    sampling = 1'b1;
  endfunction

  // One transfer. With now set, the setup phase starts at once (the caller stands just after an apb_clk edge).
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (apb_busy) bench_fault("two APB transfers at once");
    apb_busy = 1'b1;
    if (!now) begin
      @(posedge apb_clk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_setup_cycle = cycle;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_sample_cycle = cycle;
        apb_sample_core_reset = !rst_n;
        if (!write && (address & 12'hFFC) == ADDRESS_STATUS && read_data[1] === 1'b1 && cycle >= status_reads_from) begin
          idle_read_cycle.push_back(cycle);
        end
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b in a transfer to %h", apb_pslverr, address));
        break;
      end
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in a transfer to %h", apb_pready, address));
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h hangs: apb_pready low for %0d apb_clk cycles", choose(write, "write", "read"), address, waited));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 1'b0;
        return;
      end
    end
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    completed = 1'b1;
    if (write && !error) begin
      apb_writes++;
      case (address & 12'hFFC)
        ADDRESS_CTRL:         ctrl_written = data & CTRL_MASK;
        ADDRESS_LEVEL_OFFSET: level_written = data & LEVEL_MASK;
        ADDRESS_SENSOR_CTRL:  sensor_ctrl_written = data & SENSOR_CTRL_MASK;
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, 1'b0, data, error, completed);
    if (completed && error) fail($sformatf("apb_pslverr on a read of the mapped address %h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, 1'b0, ignored, error, completed);
    if (completed && error) fail($sformatf("apb_pslverr on a write of the mapped address %h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Reads until the register holds value; status comes as a snapshot, so it may lag.
  task automatic poll_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_engines = value[7:0];
    begin_change();
    apb_write(ADDRESS_CTRL, value);
    end_change();
  endtask

  // The target changes too, so traffic waits for it to land.
  task automatic write_level(input logic [31:0] value);
    begin_change();
    apb_write(ADDRESS_LEVEL_OFFSET, value);
    end_change();
  endtask

  // TARGET as LMS_ENABLE low makes it: the offsets written and the preset's alpha index
  function automatic logic [31:0] fixed_target(input logic [31:0] ctrl, input logic [31:0] level);
    return {ctrl[13:12], 30'(level & LEVEL_MASK)};
  endfunction

  function automatic logic [31:0] preset_estimate(input logic [1:0] preset);
    case (preset)
      2'd0:    return 32'd128;
      2'd1:    return 32'd160;
      2'd2:    return 32'd192;
      default: return 32'd256;
    endcase
  endfunction

  // RESETS
  // The APB side returns to its reset values, so the core gets the defaults once.
  task automatic apb_reset_begin();
    ctrl_written = CTRL_RESET;
    level_written = '0;
    sensor_ctrl_written = '0;
    ctrl_engines = CTRL_RESET[7:0];
    alarm_latched = 1'b0;
    apb_writes = 0;
    status_reads_from = cycle + 240;    // reset values until the first snapshot after it lands
    begin_change();
  endtask

  // Both resets from time zero for exactly their minimum length together, or each alone for exactly
  // its own while the other domain runs from its start state (+power_on=core_then_apb or
  // apb_then_core). The first access starts in the first apb_clk cycle after the APB reset ends, so
  // after apb_then_core it waits through the core reset.
  task automatic power_on_reset();
    string order;
    real core_length;
    real apb_length;
    logic [31:0] data;
    bit error;
    bit completed;

    core_length = real'(CORE_RESET_CYCLES) * period_ns;
    apb_length = real'(APB_RESET_CYCLES) * APB_PERIOD_NS;
    if (!$value$plusargs("power_on=%s", order)) order = "both";
    case (order)
      "both": begin
        #((core_length > apb_length) ? core_length : apb_length);
        monitor_on = 1'b1;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        apb_transfer(1'b0, ADDRESS_ID, '0, 1'b1, data, error, completed);
      end
      "core_then_apb": begin
        apb_rst_n = 1'b1;
        #(core_length);
        rst_n = 1'b1;
        #(4.0 * period_ns);
        apb_rst_n = 1'b0;
        #(apb_length);
        monitor_on = 1'b1;
        apb_rst_n = 1'b1;
        apb_transfer(1'b0, ADDRESS_ID, '0, 1'b1, data, error, completed);
      end
      "apb_then_core": begin
        rst_n = 1'b1;
        #(apb_length);
        apb_rst_n = 1'b1;
        fork
          apb_transfer(1'b0, ADDRESS_ID, '0, 1'b1, data, error, completed);
          begin
            #(4.0 * period_ns);
            rst_n = 1'b0;
            #(core_length);
            monitor_on = 1'b1;
            rst_n = 1'b1;
          end
        join
      end
      default: bench_fault($sformatf("unknown power-on order %s", order));
    endcase
    if (!completed || data !== ID_VALUE) fail($sformatf("first access after reset reads ID %h", data));
    $display("power-on reset %s at the minimum lengths; first access in the first apb_clk cycle after the APB reset", order);
    change_settled_cycle = cycle;
  endtask

  // CHECKPOINTS
  // Waits until everything sent has drained, then holds the drops and counters to the bench's own count.
  task automatic drain(input string what);
    logic [31:0] status;
    logic [31:0] windows;
    logic [31:0] drops;
    longint limit;
    longint idle_cycle;
    bit idle;

    // STATUS is polled while the last windows leave. A snapshot taken after the last beat entered
    // the block that reads idle must not be followed by an LLR beat.
    wait_queue_empty();
    limit = last_valid_cycle + LATENCY_LIMIT + 40;
    idle_cycle = -1;
    while (cycle < limit && !(match_pointer == sent_count && output_beat == 0 && cycle > last_output_cycle + 16)) begin
      apb_read(ADDRESS_STATUS, status);
      if (status[1] && idle_cycle < 0 && cycle > last_valid_cycle + STATUS_AGE + INPUT_MARGIN && cycle >= status_reads_from) begin
        idle_cycle = cycle;
      end
    end
    if (idle_cycle >= 0 && last_output_cycle > idle_cycle) begin
      fail($sformatf("%s: STATUS.IDLE read 1 in cycle %0d, but LLR beats followed until cycle %0d", what, idle_cycle, last_output_cycle));
    end
    idle = 1'b0;
    for (int i = 0; i < 60 && !idle; i++) begin
      apb_read(ADDRESS_STATUS, status);
      idle = status[1];
    end
    if (!idle) fail($sformatf("%s: STATUS.IDLE does not return once drained (STATUS %h)", what, status));
    else if (status[15:8] != 8'h00) fail($sformatf("%s: STATUS shows busy engines %h while idle", what, status[15:8]));
    if (output_beat != 0) fail($sformatf("%s: an output window stopped after %0d beats", what, output_beat));
    close_outstanding();
    apb_read(ADDRESS_WINDOWS, windows);
    apb_read(ADDRESS_DROPS, drops);
    if (windows !== 32'(returned_total)) fail($sformatf("%s: WINDOWS reads %0d, %0d windows were returned", what, windows, returned_total));
    if (drops[15:0] !== 16'(skipped_total)) fail($sformatf("%s: DROPS reads %0d dropped, %0d windows did not return", what, drops[15:0], skipped_total));
    if (drops[31:16] !== 16'(partial_total)) fail($sformatf("%s: DROPS reads %0d partial, %0d were sent", what, drops[31:16], partial_total));
    check_idle_reads(what);
    $display("%s: drained, %0d windows returned, %0d dropped, %0d partial since the core reset", what, returned_total,
             skipped_total, partial_total);
  endtask

  task automatic check_target(input logic [31:0] target, input logic [31:0] estimate, input string what);
    poll_read(ADDRESS_TARGET, target, '1, 20, what);
    poll_read(ADDRESS_ALPHA_EST, estimate, '1, 20, what);
  endtask

  // Programs a case's configuration and waits until the core holds it.
  task automatic configure_case(input int source);
    write_level(meta[source][6]);
    write_ctrl(meta[source][5]);
    wait_settled();
    if (!meta[source][5][8]) check_target(fixed_target(meta[source][5], meta[source][6]), preset_estimate(meta[source][5][13:12]),
                                          "configuration before the stimulus");
  endtask

  task automatic run_case(input int source, input string what);
    load_case(source);
    configure_case(source);
    push_case(source);
    drain(what);
    check_target(meta[source][3], meta[source][4], {what, ": TARGET and ALPHA_EST after the stimulus"});
  endtask

  function automatic void print_latency();
    if (largest_latency >= 0) $display("FIGURE latency_cycles %0d", largest_latency);
  endfunction

  // START CASES
  function automatic void require_case(input int count, input string what);
    if (count == 0) fail($sformatf("run %s: no %s, which the run is meant to make", test_name, what));
  endfunction

  // Every returned window has been held to its neighbours, and the run's own start cases occurred.
  function automatic void check_start_cases();
    check_neighbours();
    for (int k = 0; k < sent_count; k++) begin
      if (sent_state[k] == STATE_RETURNED && !sent_checked[k]) fail($sformatf("%s returned but was never checked against its neighbours", window_text(k)));
    end
    $display("windows checked: full %0d, last %0d, first %0d, single %0d", variant_count[VARIANT_FULL], variant_count[VARIANT_LAST],
             variant_count[VARIANT_FIRST], variant_count[VARIANT_SINGLE]);
    $display("forward start: predecessor issued %0d (target changed %0d), first of a burst %0d, after a partial window %0d, after a dropped window %0d, first after a core reset %0d (%0d after one that lost windows in flight)",
             start_count[START_ISSUED], target_change_count, start_count[START_GAP], start_count[START_PARTIAL],
             start_count[START_DROPPED], start_count[START_RESET], reset_loss_count);
    $display("warm-up: successor issued %0d, last of a burst %0d, successor dropped %0d, successor lost to a core reset %0d",
             warmup_count[WARMUP_ISSUED], warmup_count[WARMUP_NONE], warmup_count[WARMUP_DROPPED], warmup_count[WARMUP_LOST]);

    case (test_name)
      "workload", "spread": begin
        require_case(variant_count[VARIANT_FULL], "window with forward start and warm-up");
        require_case(start_count[START_GAP], "first window of a burst");
        require_case(warmup_count[WARMUP_NONE], "last window of a burst");
      end
      "bursts": begin
        require_case(variant_count[VARIANT_FULL], "window with forward start and warm-up");
        require_case(variant_count[VARIANT_SINGLE], "single window");
        require_case(start_count[START_GAP], "first window of a burst");
        require_case(start_count[START_PARTIAL], "window after a partial window");
        require_case(warmup_count[WARMUP_NONE], "last window of a burst");
      end
      "lms": begin
        require_case(target_change_count, "window whose target differs from its issued predecessor's");
        require_case(variant_count[VARIANT_SINGLE], "single window");
      end
      "preset": begin
        require_case(target_change_count, "window with the new target after one with the old");
        require_case(variant_count[VARIANT_FULL], "window with forward start and warm-up");
      end
      "enable": begin
        require_case(start_count[START_DROPPED], "window after a dropped window");
        require_case(warmup_count[WARMUP_DROPPED], "window before a dropped window");
        require_case(reenable_start_count, "first window of a re-enabled engine with its predecessor issued");
      end
      "alarm": begin
        require_case(start_count[START_DROPPED], "window after a dropped window");
        require_case(warmup_count[WARMUP_DROPPED], "window before a dropped window");
      end
      "resets", "reset_phases": require_case(reset_loss_count, "first window after a core reset that lost windows in flight");
      default: ;
    endcase
    $display("CHECK R13 %0d returned windows, each with the forward start exactly when its contiguous predecessor was issued",
             variant_count.sum());
  endfunction

  // TEST: WORKLOAD
  // Idle phase with every engine disabled, then the workload case bit-exact, for throughput, latency and power.
  task automatic test_workload();
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    real symbols_per_cycle;
    logic [31:0] status;
    int first_output;
    int windows;
    longint span;
    longint gated_before;
    longint idle_edges;

    load_case(CASE_WORKLOAD);
    write_level(meta[CASE_WORKLOAD][6]);
    write_ctrl(meta[CASE_WORKLOAD][5] & ~32'hFF);
    wait_settled();
    poll_read(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_FF03, 20, "idle before the idle phase");
    idle_start = $realtime;
    gated_before = clock_gate_activity_pkg::gated_edges;
    #2200.0;
    idle_end = $realtime;
    idle_edges = clock_gate_activity_pkg::gated_edges - gated_before;
    if (idle_edges != 0) begin
      fail($sformatf("%0d clock edges passed the root clock gates in the idle phase, with every engine disabled and the block idle",
                     idle_edges));
    end
    $display("CHECK R9 every root clock gate closed for %0.0f ns with every engine disabled and the block idle", idle_end - idle_start);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    write_ctrl(meta[CASE_WORKLOAD][5]);
    wait_settled();
    check_target(fixed_target(meta[CASE_WORKLOAD][5], meta[CASE_WORKLOAD][6]), preset_estimate(meta[CASE_WORKLOAD][5][13:12]),
                 "workload configuration");
    first_output = output_windows;
    gated_before = clock_gate_activity_pkg::gated_edges;
    push_case(CASE_WORKLOAD);

    // mid-burst status
    wait_cycles(LATENCY_LIMIT + 200);
    apb_read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b0 || status[15:8] == 8'h00) fail($sformatf("STATUS %h in full load shows no busy engine", status));

    drain("workload");
    if (clock_gate_activity_pkg::gated_edges == gated_before) fail("no clock edge passed a root clock gate under the workload");
    check_target(meta[CASE_WORKLOAD][3], meta[CASE_WORKLOAD][4], "workload: TARGET and ALPHA_EST after the stimulus");

    // steady state after the first 16 output windows
    windows = output_windows - first_output;
    if (windows != window_count[CASE_WORKLOAD]) fail($sformatf("workload returned %0d of %0d windows", windows, window_count[CASE_WORKLOAD]));
    if (windows > 17) begin
      span = output_first_cycle[output_windows - 1] + 8 - output_first_cycle[first_output + 16];
      symbols_per_cycle = real'((windows - 16) * 64) / real'(span);
      load_start = output_first_time[first_output + 16];
      load_end = last_valid_time;
      $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
      $display("CHECK R9 steady-state output %0.3f symbols per cycle over %0d windows", symbols_per_cycle, windows - 16);
      if (symbols_per_cycle < 8.0) fail($sformatf("steady-state output is %0.3f symbols per cycle, under 8", symbols_per_cycle));
    end
    $display("CHECK R2 %0d back-to-back windows bit-exact, each after the first with its forward start from the window before", windows);
    $display("CHECK R1 sustained full-rate burst of %0d windows bit-exact", windows);
  endtask

  // TEST: BURSTS
  // The bursts case, then bursts restarting after every gap, and partial windows ended at every beat.
  task automatic test_bursts();
    int w;
    load_case(CASE_BURSTS);
    run_case(CASE_BURSTS, "bursts");
    expect_read(ADDRESS_WINDOWS, meta[CASE_BURSTS][1], "bursts: WINDOWS against the case's complete windows");
    expect_read(ADDRESS_DROPS, {meta[CASE_BURSTS][2][15:0], 16'h0}, "bursts: DROPS against the case's partial windows");
    $display("CHECK R1 bursts case: %0d windows bit-exact after gaps of 1, 2, 3, 4, 7 and 16 cycles", window_count[CASE_BURSTS]);

    // restarts after odd and even gaps, from every engine
    load_case(CASE_WORKLOAD);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    w = 0;
    for (int gap = 1; gap <= 17; gap++) begin
      push_windows(CASE_WORKLOAD, w, w + 2 + gap % 2);
      push_idle(gap);
      w += 4;
    end
    drain("gaps 1 to 17");
    $display("CHECK R1 bursts restarting after gaps of 1 to 17 cycles bit-exact");

    // windows ended early by a window start or by a gap at each beat position
    for (int beats = 1; beats <= 7; beats++) begin
      push_windows(CASE_WORKLOAD, w, w);
      push_partial(beats, CASE_WORKLOAD, w + 1);
      push_windows(CASE_WORKLOAD, w + 2, w + 3);
      push_partial(beats, CASE_WORKLOAD, w + 4);
      push_idle(1 + beats % 3);
      push_stray(beats, CASE_WORKLOAD, w + 5);
      push_idle(2);
      w += 6;
    end
    drain("partial windows");
    $display("CHECK partial_never_started: windows ended by a window start or a gap after 1 to 7 beats returned nothing");

    idle_handover();
    partial_landing();
  endtask

  // A partial window ended by a gap is counted two cycles after the gap reaches the port. DROPS is
  // sampled in every apb_clk cycle, and its count must not move before a snapshot taken after that
  // can have landed. The partial windows move across the snapshot period.
  task automatic partial_landing();
    bit stop;
    logic [31:0] data;
    bit error;
    bit completed;
    longint closed [$];
    longint partials_before;
    int visible;
    int landed;

    partials_before = partial_total;
    stop = 1'b0;
    start_sampling();
    fork
      begin
        @(posedge apb_clk);
        #1.0;
        while (!stop) apb_transfer(1'b0, ADDRESS_DROPS, '0, 1'b1, data, error, completed);
      end
      begin
        for (int trial = 0; trial < 40; trial++) begin
          push_partial(1 + trial % 3, CASE_WORKLOAD, trial);
          push_idle(1);
          wait_queue_empty();
          closed.push_back(partial_closed_cycle);
          wait_cycles(90 + 7 * (trial % 6));
        end
        stop = 1'b1;
      end
    join
    sampling = 1'b0;
    for (int i = 0; i < sample_cycle.size(); i++) begin
      if (sample_address[i] != ADDRESS_DROPS) continue;
      visible = int'(sample_value[i][31:16] - 16'(partials_before));
      landed = 0;
      foreach (closed[k]) begin
        if (closed[k] + INPUT_MARGIN + LANDING_MIN <= sample_cycle[i]) landed++;
      end
      if (visible > landed) begin
        fail($sformatf("DROPS counts %0d partial windows in cycle %0d, but only %0d ended %0d cycles or more before",
                       visible, sample_cycle[i], landed, INPUT_MARGIN + LANDING_MIN));
      end
    end
    drain("partial windows against the snapshot's landing time");
    $display("CHECK status snapshot lands no sooner than %0d cycles: 40 partial windows, DROPS read in every apb_clk cycle", LANDING_MIN);
  endtask

  // Single windows handed over: each arrives while the one before leaves the reorder buffer, so the
  // block holds a window in every cycle, and STATUS is read throughout. The start moves across the
  // snapshot period, so snapshots fall where only the reorder buffer or only the framer is busy.
  // The first window finds the block idle, and STATUS.IDLE must not fall before a snapshot taken
  // after its arrival can have landed, nor rise before one taken after the last LLR beat.
  task automatic idle_handover();
    int w;
    int first_output;
    int first_sent;
    bit stop;
    logic [31:0] status;
    bit error;
    bit completed;
    longint deadline;
    longint emptied;

    w = 0;
    for (int trial = 0; trial < 20; trial++) begin
      stop = 1'b0;
      first_output = output_windows;
      first_sent = sent_count;
      start_sampling();
      fork
        begin
          @(posedge apb_clk);
          #1.0;
          while (!stop) begin
            apb_transfer(1'b0, ADDRESS_STATUS, '0, 1'b1, status, error, completed);
            if (completed && (status & 32'hFFFF_00FC) != 0) fail($sformatf("STATUS reads %h", status));
          end
        end
        begin
          @(posedge apb_clk);
          wait_cycles(2 * trial);
          push_windows(CASE_WORKLOAD, w, w);
          for (int link = 1; link <= 4; link++) begin
            @(output_started);
            push_idle(link % 4);
            push_windows(CASE_WORKLOAD, w + link, w + link);
          end
          deadline = cycle + 2 * LATENCY_LIMIT;
          while (output_windows < first_output + 5 && cycle < deadline) @(posedge clk);
          emptied = last_output_cycle + 1;
          wait_cycles(LANDING_MIN + 20);
          stop = 1'b1;
        end
      join
      sampling = 1'b0;
      drain($sformatf("windows handed over, start %0d cycles after an apb_clk edge", 2 * trial));
      for (int i = 0; i < sample_cycle.size(); i++) begin
        if (sample_cycle[i] < sent_cycle[first_sent] + INPUT_MARGIN + LANDING_MIN && !sample_value[i][1]) begin
          fail($sformatf("STATUS.IDLE reads 0 in cycle %0d, %0d cycles after the first beat reached an idle block", sample_cycle[i],
                         sample_cycle[i] - sent_cycle[first_sent]));
        end
        if (sample_cycle[i] >= emptied && sample_cycle[i] < emptied + LANDING_MIN && sample_value[i][1]) begin
          fail($sformatf("STATUS.IDLE reads 1 in cycle %0d, %0d cycles after the last LLR beat", sample_cycle[i],
                         sample_cycle[i] - emptied + 1));
        end
      end
      w += 5;
    end
    $display("CHECK STATUS.IDLE read 0 throughout 20 chains of single windows handed over at the reorder buffer");
  endtask

  // TEST: SPREAD
  task automatic test_spread();
    run_case(CASE_SPREAD, "spread");
    $display("CHECK R3 %0d windows of outer-level samples with the largest forward spread bit-exact", window_count[CASE_SPREAD]);
  endtask

  // TEST: LMS
  task automatic test_lms();
    run_case(CASE_LMS, "lms");
    $display("CHECK R4 %0d windows with LMS adapting bit-exact, one target per window; TARGET %h ALPHA_EST %0d",
             window_count[CASE_LMS], meta[CASE_LMS][3], meta[CASE_LMS][4]);

    // LMS from its reset state again, as LMS_ENABLE low at preset 2 with zero offsets forces it
    load_case(CASE_LMS_GAPS);
    write_level(32'h0);
    write_ctrl(32'h0000_20FF);
    wait_settled();
    check_target(fixed_target(32'h0000_20FF, 32'h0), ALPHA_RESET, "LMS state forced before lms_gaps");
    run_case(CASE_LMS_GAPS, "lms_gaps");
    $display("CHECK R4 %0d windows with LMS adapting at alpha index 1, single windows 12 to 14 cycles apart across each commit, bit-exact; TARGET %h ALPHA_EST %0d",
             window_count[CASE_LMS_GAPS], meta[CASE_LMS_GAPS][3], meta[CASE_LMS_GAPS][4]);

    // preset choice from scores of whole beats, again from the reset state
    load_case(CASE_LMS_SCORES);
    write_level(32'h0);
    write_ctrl(32'h0000_20FF);
    wait_settled();
    check_target(fixed_target(32'h0000_20FF, 32'h0), ALPHA_RESET, "LMS state forced before lms_scores");
    run_case(CASE_LMS_SCORES, "lms_scores");
    $display("CHECK R4 %0d windows whose first beats set each preset's score, the choice moving 2, 3, 2, 1 block by block, bit-exact; TARGET %h ALPHA_EST %0d",
             window_count[CASE_LMS_SCORES], meta[CASE_LMS_SCORES][3], meta[CASE_LMS_SCORES][4]);

    // preset 0's own offsets at alpha index 0 fixed, and a block of low rails, again from the reset state
    load_case(CASE_LMS_FIXED);
    write_level(32'h0);
    write_ctrl(32'h0000_20FF);
    wait_settled();
    check_target(fixed_target(32'h0000_20FF, 32'h0), ALPHA_RESET, "LMS state forced before lms_fixed");
    run_case(CASE_LMS_FIXED, "lms_fixed");
    $display("CHECK R4 %0d windows at alpha index 0 fixed with preset 0's offsets adapting, after a block of low-rail first beats that ties every score; TARGET %h ALPHA_EST %0d",
             window_count[CASE_LMS_FIXED], meta[CASE_LMS_FIXED][3], meta[CASE_LMS_FIXED][4]);
  endtask

  // TEST: LMS LOCK
  // The LMS adapts from its reset values on an alpha-1 channel with level offsets far from zero. The
  // stream is made here, so the returned LLRs are held to the data bits rather than to a model.
  localparam int  LOCK_WINDOWS   = 1200;
  localparam int  LOCK_CHECKED   = 200;    // the last windows, held to the data bits
  localparam int  LOCK_TOLERANCE = 3;      // LSB between an adapted offset and the channel's
  localparam int  LOCK_UNIFORMS  = 12;     // uniform draws summed for each noise sample
  localparam real LOCK_SIGMA     = 3.0;    // LSB
  localparam int  LOCK_OFFSETS [4] = '{2, 9, 5, 7};
  localparam int  NOMINAL_LEVELS [4] = '{-60, -20, 20, 60};

  logic [1:0]  lock_data [LOCK_WINDOWS * 64];
  int unsigned lock_random = 32'h2545_F491;

  // xorshift32, so that the stream does not depend on the simulator's $urandom
  function automatic int unsigned lock_next();
    lock_random ^= lock_random << 13;
    lock_random ^= lock_random >> 17;
    lock_random ^= lock_random << 5;
    return lock_random;
  endfunction

  // Precoded PAM4 through y(k) = L(b(k)) + L(b(k-1)) + noise, rounded and clipped to 8 bits.
  function automatic void push_lock_stream();
    beat_t beat;
    int previous;
    int symbol;
    int precoded;
    int level [4];
    longint total;
    real value;
    int sample;

    foreach (level[b]) level[b] = NOMINAL_LEVELS[b] + LOCK_OFFSETS[b];
    previous = 0;
    for (int w = 0; w < LOCK_WINDOWS; w++) begin
      for (int j = 0; j < 8; j++) begin
        beat = '0;
        beat.valid = 1'b1;
        beat.start = (j == 0);
        beat.ignored = 1'b1;
        for (int i = 0; i < 8; i++) begin
          symbol = int'(lock_next() >> 30);
          precoded = (symbol - previous + 4) % 4;
          total = 0;
          for (int u = 0; u < LOCK_UNIFORMS; u++) total += longint'(lock_next() & 32'hFFFF);
          value = real'(level[precoded] + level[previous]) + LOCK_SIGMA * (real'(total) / 65536.0 - real'(LOCK_UNIFORMS) / 2.0);
          sample = int'(value);
          if (sample > 127) sample = 127;
          if (sample < -128) sample = -128;
          beat.data[8 * i +: 8] = 8'(sample);
          lock_data[w * 64 + j * 8 + i] = 2'(symbol);
          previous = precoded;
        end
        beat_queue.push_back(beat);
      end
    end
  endfunction

  task automatic test_lms_lock();
    logic [31:0] target;
    logic [31:0] estimate;
    logic [31:0] windows;
    logic [31:0] drops;
    logic [11:0] symbol;
    logic [1:0]  data;
    int offset;
    int first;
    int wrong;
    int undecided;
    int returned;
    string offsets_text;

    // reset values, every engine, then one burst
    expect_read(ADDRESS_CTRL, CTRL_RESET, "LMS lock: CTRL at its reset value");
    check_target(TARGET_RESET, ALPHA_RESET, "LMS lock: TARGET before the burst");
    clear_capture();
    capture_on = 1'b1;
    push_idle(2);
    push_lock_stream();
    wait_captured(LOCK_WINDOWS);
    capture_on = 1'b0;
    returned = captured_cycle.size();
    if (returned != LOCK_WINDOWS) fail($sformatf("LMS lock: %0d windows returned, %0d sent", returned, LOCK_WINDOWS));

    // hard decisions of the last windows against the data bits, Gray coded
    wrong = 0;
    undecided = 0;
    first = returned - LOCK_CHECKED;
    if (first < 0) first = 0;
    for (int n = first; n < returned; n++) begin
      for (int k = 0; k < 64; k++) begin
        symbol = captured[n * 8 + k / 8][12 * (k % 8) +: 12];
        data = lock_data[(LOCK_WINDOWS - returned + n) * 64 + k];
        if (symbol[11:6] == 6'd0) undecided++;
        else if (symbol[11] != data[1]) wrong++;
        if (symbol[5:0] == 6'd0) undecided++;
        else if (symbol[5] != (data[1] ^ data[0])) wrong++;
      end
    end
    if (wrong + undecided > 0) begin
      fail($sformatf("LMS lock: %0d of %0d hard decisions of the last %0d windows are wrong and %0d undecided (LLR 0)",
                     wrong, 128 * (returned - first), returned - first, undecided));
    end

    // the adapted target
    wait_cycles(2 * STATUS_AGE);
    apb_read(ADDRESS_TARGET, target);
    apb_read(ADDRESS_ALPHA_EST, estimate);
    offsets_text = "";
    for (int b = 0; b < 4; b++) begin
      offset = int'($signed(target[8 * b +: 6]));
      offsets_text = {offsets_text, (b > 0) ? ", " : "", $sformatf("%0d", offset)};
      if (offset < LOCK_OFFSETS[b] - LOCK_TOLERANCE || offset > LOCK_OFFSETS[b] + LOCK_TOLERANCE) begin
        fail($sformatf("LMS lock: offset %0d adapted to %0d, the channel's is %0d (TARGET %h)", b, offset, LOCK_OFFSETS[b], target));
      end
    end
    if (target[31:30] != 2'd3) fail($sformatf("LMS lock: alpha index %0d in use, the channel's alpha is 1 (TARGET %h, ALPHA_EST %0d)", target[31:30], target, estimate));
    apb_read(ADDRESS_WINDOWS, windows);
    apb_read(ADDRESS_DROPS, drops);
    if (windows !== 32'(LOCK_WINDOWS) || drops !== 32'h0) fail($sformatf("LMS lock: WINDOWS %0d and DROPS %h after %0d windows", windows, drops, LOCK_WINDOWS));
    $display("CHECK R1 LMS from its reset values over %0d windows of an alpha-1 channel with offsets 2, 9, 5, 7: alpha index %0d, offsets %s, ALPHA_EST %0d; %0d wrong and %0d undecided hard decisions in the last %0d windows",
             LOCK_WINDOWS, target[31:30], offsets_text, estimate, wrong, undecided, returned - first);
  endtask

  // TEST: PRESET
  // CTRL changes in mid-burst; every window follows the old or the new target, and switches once.
  task automatic test_preset();
    load_case(CASE_PRESET);
    configure_case(CASE_PRESET);
    check_alternative = 1'b1;
    push_case(CASE_PRESET);
    wait_cycles(line_count[CASE_PRESET] / 2);
    if (meta[CASE_PRESET][8] != meta[CASE_PRESET][6]) write_level(meta[CASE_PRESET][8]);
    write_ctrl(meta[CASE_PRESET][7]);
    drain("preset");
    check_alternative = 1'b0;
    check_target(meta[CASE_PRESET][3], meta[CASE_PRESET][4], "preset: TARGET and ALPHA_EST after the stimulus");
    if (old_target_windows == 0 || new_target_windows == 0) begin
      fail($sformatf("preset: %0d windows with the old target and %0d with the new one; the change was written mid-burst",
                     old_target_windows, new_target_windows));
    end
    $display("CHECK R4 target changed mid-burst: %0d windows with the old target, then %0d with the new one, bit-exact",
             old_target_windows, new_target_windows);
  endtask

  // TEST: ENABLE
  // Lines the next burst up with apb_clk, so that a write four apb_clk edges later meets a beat phase set by phase.
  task automatic start_aligned_burst(input int phase, input int source, input int first, input int last);
    @(posedge apb_clk);
    #0.1;
    push_idle(8 - phase);
    queue_start_pending = 1'b1;
    push_windows(source, first, last);
  endtask

  task automatic test_enable();
    int w;
    int engine;
    int phase;
    int phases_seen;
    logic [7:0] mask;
    logic [31:0] status;
    int busy_reads;
    int sweep_first;
    longint position;
    int first;
    bit dropped;
    longint disable_cycle [32];
    longint enable_cycle [32];
    longint offsets [$];
    longint smallest;
    longint largest;
    logic [63:0] offsets_seen;
    string engines_text;

    load_case(CASE_WORKLOAD);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    w = 0;

    // every engine disabled at each beat phase, the framer left holding a partial window, then re-enabled
    phases_seen = 0;
    for (int p = 0; p < 8; p++) begin
      start_aligned_burst(p, CASE_WORKLOAD, w, w + 11);
      push_partial(1 + p % 7, CASE_WORKLOAD, w + 12);
      repeat (4) @(posedge apb_clk);
      write_ctrl(CTRL_FIXED_3_4 & ~32'hFF);
      phase = int'((apb_setup_cycle - queue_start_cycle) % 8);
      phases_seen |= 1 << phase;
      drain($sformatf("all engines disabled at beat phase %0d", phase));
      write_ctrl(CTRL_FIXED_3_4);
      wait_settled();
      push_stray(3, CASE_WORKLOAD, w + 13);
      push_windows(CASE_WORKLOAD, w + 14, w + 16);
      drain($sformatf("re-enabled after phase %0d", phase));
      w += 17;
    end
    if (phases_seen != 8'hFF) bench_fault($sformatf("disable writes met beat phases %b, not all eight", phases_seen[7:0]));
    $display("CHECK R6 every engine disabled at each of the 8 beat phases: no spliced or spurious window, llr_valid never stuck");

    // one engine disabled and re-enabled in mid-burst at each phase
    phases_seen = 0;
    for (int p = 0; p < 8; p++) begin
      engine = (3 * p + 1) % 8;
      mask = ~(8'd1 << engine);
      if (w + 72 > window_count[CASE_WORKLOAD]) w = 0;
      start_aligned_burst(p, CASE_WORKLOAD, w, w + 71);
      repeat (4) @(posedge apb_clk);
      write_ctrl({CTRL_FIXED_3_4[31:8], mask});
      phase = int'((apb_setup_cycle - queue_start_cycle) % 8);
      phases_seen |= 1 << phase;
      wait_cycles(256);
      write_ctrl(CTRL_FIXED_3_4);
      drain($sformatf("engine %0d disabled at phase %0d and re-enabled mid-burst", engine, phase));
      w += 72;
    end
    if (phases_seen != 8'hFF) bench_fault($sformatf("single-engine writes met beat phases %b, not all eight", phases_seen[7:0]));
    $display("CHECK R5 engines disabled and re-enabled mid-burst at 8 phases: issued windows return in order, drops counted");

    // re-enable at every offset of the engine period
    // A disabled, idle engine opens its clock gate for its start row alone. That is tested only when
    // the enable lands after the predecessor's first row has passed and before the engine's own
    // slot, which needs a slot 18 cycles after the predecessor's. Each parity holds such an engine,
    // so the engines of the parity that does not start a pass are swept together. apb_clk edges
    // meet every other clk cycle of the 64-cycle engine period, and a step of 43 apb_clk cycles
    // moves the enable by 46 clk cycles modulo 64, through all 32 of them in 32 steps.
    sweep_first = sent_count;
    mask = (complete_total % 2 == 0) ? 8'h55 : 8'hAA;
    for (int step = 0; step < 32; step++) begin
      if (step > 0 && beat_queue.size() == 0) bench_fault("the stream ran dry during the re-enable sweep");
      while (beat_queue.size() < 1024) push_windows(CASE_WORKLOAD, 0, window_count[CASE_WORKLOAD] - 1);
      write_ctrl({CTRL_FIXED_3_4[31:8], mask});
      disable_cycle[step] = apb_setup_cycle;
      repeat (24) @(posedge apb_clk);

      // Passes of the case follow each other without a gap, so the last window of a pass must find
      // its engine disabled. Where its slot could fall between this enable and the next disable, the
      // enable waits 32 apb_clk cycles more, which is 5 engine periods.
      position = (cycle - sent_cycle[sweep_first]) % (8 * window_count[CASE_WORKLOAD]);
      if (position >= 8 * window_count[CASE_WORKLOAD] - 248 || position < 40) repeat (32) @(posedge apb_clk);
      write_ctrl(CTRL_FIXED_3_4);
      enable_cycle[step] = apb_setup_cycle;
      repeat (13) @(posedge apb_clk);
    end
    write_ctrl({CTRL_FIXED_3_4[31:8], mask});
    drain("half the engines re-enabled 32 times in a continuous stream");
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();

    // first window of each engine after each re-enable
    engines_text = "";
    for (int e = 0; e < 8; e++) begin
      if (mask[e]) continue;
      engines_text = {engines_text, (engines_text == "") ? "" : ", ", $sformatf("%0d", e)};
      offsets.delete();
      for (int step = 0; step < 32; step++) begin
        first = -1;
        dropped = 1'b0;
        for (int k = sweep_first; k < sent_count && first < 0; k++) begin
          if (sent_engine[k] != e || sent_cycle[k] <= disable_cycle[step]) continue;
          if (sent_state[k] == STATE_SKIPPED) dropped = 1'b1;
          else if (dropped) first = k;
        end
        if (first < 0) begin
          fail($sformatf("engine %0d took no window after its re-enable in step %0d, written in cycle %0d", e, step,
                         enable_cycle[step]));
          continue;
        end
        offsets.push_back(sent_cycle[first] - enable_cycle[step]);
        if (sent_state[first - 1] == STATE_RETURNED && sent_contiguous[first - 1]) reenable_start_count++;
      end
      if (offsets.size() == 0) continue;
      smallest = offsets[0];
      largest = offsets[0];
      foreach (offsets[i]) begin
        if (offsets[i] < smallest) smallest = offsets[i];
        if (offsets[i] > largest) largest = offsets[i];
      end
      offsets_seen = '0;
      foreach (offsets[i]) begin
        if (offsets[i] - smallest < 64) offsets_seen[offsets[i] - smallest] = 1'b1;
      end
      if (largest - smallest != 62 || $countones(offsets_seen) != 32) begin
        bench_fault($sformatf("re-enables of engine %0d met %0d offsets over %0d cycles of its period, not 32 over 62", e,
                              $countones(offsets_seen), largest - smallest));
      end
    end
    $display("CHECK R13 engines %s disabled and re-enabled 32 times in a continuous stream, the enable landing in every other clk cycle of the engine period: %0d first windows after a re-enable had their predecessor issued, bit-exact with the forward start",
             engines_text, reenable_start_count);

    // seven of eight engines at full rate for 512 windows; the pass boundary falls on the disabled engine
    engine = int'(complete_total % 8);
    mask = ~(8'd1 << engine);
    write_ctrl({CTRL_FIXED_3_4[31:8], mask});
    wait_settled();
    push_windows(CASE_WORKLOAD, 0, window_count[CASE_WORKLOAD] - 1);
    push_windows(CASE_WORKLOAD, 0, window_count[CASE_WORKLOAD] - 1);
    busy_reads = 0;
    while (beat_queue.size() > 0) begin
      apb_read(ADDRESS_STATUS, status);
      busy_reads++;
      if ((status[15:8] & ~mask) != 8'h00) fail($sformatf("STATUS %h shows the disabled engine %0d busy", status, engine));
    end
    drain("seven of eight engines");
    $display("CHECK R5 seven of eight engines for %0d windows at full rate: every eighth dropped, the rest bit-exact, idle again; the disabled engine never busy in %0d STATUS reads",
             2 * window_count[CASE_WORKLOAD], busy_reads);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();

    // STATUS[15:8] read back to back under traffic: a bit set for an engine that holds no window
    status_without_window();
  endtask

  // STATUS read back to back until stop is set; each read that shows a bit of forbidden is counted.
  int          busy_violations = 0;
  logic [31:0] busy_violation_status = '0;
  longint      busy_violation_cycle = 0;
  int          busy_reads_done = 0;
  logic [7:0]  busy_seen = '0;

  task automatic read_busy(ref bit stop, input logic [7:0] forbidden);
    logic [31:0] status;
    bit error;
    bit completed;
    @(posedge apb_clk);
    #1.0;
    while (!stop) begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, 1'b1, status, error, completed);
      if (!completed) continue;
      busy_reads_done++;
      busy_seen |= status[15:8];
      if ((status[15:8] & forbidden) != 8'h00) begin
        if (busy_violations == 0) begin
          busy_violation_status = status;
          busy_violation_cycle = apb_sample_cycle;
        end
        busy_violations++;
      end
    end
  endtask

  // Snapshots follow each other at a fixed period from a core reset, and an engine's rows pass at
  // fixed cycles of the frame, so a short false busy pulse can fall between snapshots in every
  // window of a run. Each pass is therefore started by a core reset released one clk cycle later
  // against apb_clk, which moves the snapshots across the frame.
  localparam int BUSY_PHASES = 10;

  task automatic busy_phase_reset(input int phase);
    @(posedge apb_clk);
    repeat (phase) @(posedge clk);
    #(period_ns / 8.0);
    pulse_reset(RESET_CORE);
    change_settled_cycle = cycle;
    wait (apb_pready === 1'b0);
    wait (apb_pready === 1'b1);
  endtask

  task automatic wait_returned();
    wait_queue_empty();
    while (match_pointer < sent_count && cycle < last_valid_cycle + LATENCY_LIMIT + 40) @(posedge clk);
  endtask

  task automatic status_without_window();
    bit stop;
    int engine;
    int w;
    int violations;
    int reads;
    logic [31:0] first_status;
    string first_text;
    logic [7:0] mask;
    logic [7:0] unseen;

    // engine 1 disabled, LMS adapting from its reset state, windows in every cycle
    load_case(CASE_LMS);
    mask = 8'hFD;
    write_level(32'h0);
    write_ctrl({CTRL_RESET[31:8], mask});
    wait_settled();
    violations = 0;
    reads = 0;
    first_text = "";
    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
      busy_phase_reset(phase);
      busy_violations = 0;
      busy_reads_done = 0;
      stop = 1'b0;
      fork
        read_busy(stop, ~mask);
        begin
          push_windows(CASE_LMS, 0, 47);
          wait_returned();
          stop = 1'b1;
        end
      join
      if (busy_violations > 0 && violations == 0) begin
        first_text = $sformatf("%h in cycle %0d, pass %0d", busy_violation_status, busy_violation_cycle, phase);
      end
      violations += busy_violations;
      reads += busy_reads_done;
      drain($sformatf("engine 1 disabled under LMS traffic, pass %0d", phase));
    end
    if (violations > 0) begin
      fail($sformatf("CTRL %h: %0d of %0d back-to-back STATUS reads show the disabled engine 1 busy, the first %s",
                     {CTRL_RESET[31:8], mask}, violations, reads, first_text));
    end
    $display("CHECK R5 engine 1 disabled, LMS adapting, 48 windows in every cycle after each of %0d core resets: %0d of %0d back-to-back STATUS reads show it busy",
             BUSY_PHASES, violations, reads);

    // single windows, one to each engine after each reset; only the window's own engine may read busy
    load_case(CASE_WORKLOAD);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    w = 0;
    unseen = '0;
    violations = 0;
    reads = 0;
    first_text = "";
    for (int phase = 0; phase < BUSY_PHASES; phase++) begin
      busy_phase_reset(phase);
      for (int i = 0; i < 8; i++) begin
        engine = int'(complete_total % 8);
        busy_violations = 0;
        busy_reads_done = 0;
        busy_seen = '0;
        stop = 1'b0;
        fork
          read_busy(stop, ~(8'd1 << engine));
          begin
            push_windows(CASE_WORKLOAD, w, w);
            wait_returned();
            wait_cycles(STATUS_AGE);
            stop = 1'b1;
          end
        join
        if (busy_violations > 0 && violations == 0) begin
          first_text = $sformatf("%h in cycle %0d with a window to engine %0d, pass %0d", busy_violation_status, busy_violation_cycle,
                                 engine, phase);
        end
        violations += busy_violations;
        reads += busy_reads_done;
        if (!busy_seen[engine]) unseen[engine] = 1'b1;
        drain($sformatf("single window to engine %0d, pass %0d", engine, phase));
        w += 2;
        if (w >= window_count[CASE_WORKLOAD]) w = 0;
      end
    end
    if (violations > 0) begin
      fail($sformatf("single windows: %0d of %0d back-to-back STATUS reads show an engine busy that was issued no window, the first %s",
                     violations, reads, first_text));
    end
    if (unseen != 8'h00) fail($sformatf("single windows: engines %b never read busy while their window was in flight", unseen));
    $display("CHECK R5 single windows, one to each engine after each of %0d core resets: %0d of %0d back-to-back STATUS reads show an engine busy that holds no window",
             BUSY_PHASES, violations, reads);
  endtask

  // TEST: ALARM
  task automatic wait_sensor_alarm(input bit level);
    poll_read(ADDRESS_SENSOR_DATA, {14'd0, level, 17'd0}, 32'h0002_0000, 20, "SENSOR_DATA.ALARM");
  endtask

  task automatic test_alarm();
    load_case(CASE_WORKLOAD);
    write_ctrl(CTRL_FIXED_3_4);
    apb_write(ADDRESS_SENSOR_CTRL, 32'h0000_0001);
    wait_settled();

    // alarm in mid-window: windows in flight drain, later ones drop
    start_aligned_burst(3, CASE_WORKLOAD, 0, 79);
    wait_cycles(200);
    @(posedge clk);
    #(drive_delay_ns);
    tv_sensor_pkg::alarm_force = 1'b1;
    alarm_latched = 1'b1;
    begin_change();
    end_change();
    wait_sensor_alarm(1'b1);
    drain("alarm raised mid-burst");
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS with the alarm latched and idle");

    // clearing while the sensor still drives it leaves it set
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    repeat (4) @(posedge apb_clk);
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM after a clear while the sensor alarm is high");
    push_windows(CASE_WORKLOAD, 100, 104);
    drain("traffic while the alarm is high");

    // the latch holds after the sensor alarm falls, and engines stay idle
    tv_sensor_pkg::alarm_force = 1'b0;
    wait_sensor_alarm(1'b0);
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM after the sensor alarm falls");
    push_windows(CASE_WORKLOAD, 110, 114);
    drain("traffic with the alarm latched");

    // alarm cleared by W1C in mid-burst
    push_windows(CASE_WORKLOAD, 120, 199);
    wait_cycles(200);
    alarm_latched = 1'b0;
    begin_change();
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    end_change();
    poll_read(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0001, 1, "STATUS.ALARM after clearing the alarm");
    drain("alarm cleared mid-burst");
    expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS after clearing the alarm");
    $display("CHECK R5 alarm mid-window: windows in flight drained, later ones dropped and counted, cleared by W1C mid-burst, traffic resumed");
  endtask

  // TEST: RESETS
  int reset_count = 0;
  int first_cycle_accesses = 0;
  int stalled_accesses = 0;
  int writes_at_reset = 0;

  // A reset of the given kind at its minimum length, released at the end. The APB master drops a
  // transfer under it, and window beats run through a core reset.
  task automatic pulse_reset(input int kind);
    real asserted;
    real length;
    asserted = $realtime;
    length = real'(APB_RESET_CYCLES) * APB_PERIOD_NS;
    if (kind == RESET_CORE) length = real'(CORE_RESET_CYCLES) * period_ns;
    writes_at_reset = apb_writes;
    if (kind != RESET_APB) begin
      rst_n = 1'b0;
      beat_queue.delete();
      push_ignored_windows(int'(length / period_ns));
    end
    if (kind != RESET_CORE) begin
      apb_rst_n = 1'b0;
      apb_reset_begin();
    end

    // windows that finish leaving before the reset acts still count
    if (kind != RESET_APB) begin
      repeat (3) @(posedge clk);
      #(drive_delay_ns);
      core_reset_bookkeeping();
    end
    #(asserted + length - $realtime);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    reset_count++;
  endtask

  // The access in the first apb_clk cycle after a reset: CTRL read back, or LEVEL_OFFSET written with its value.
  task automatic first_access(input int offset, input logic [31:0] ctrl_after, input logic [31:0] level_after, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    if (offset % 2 == 0) begin
      apb_transfer(1'b0, ADDRESS_CTRL, '0, 1'b1, data, error, completed);
      if (!completed || error || data !== ctrl_after) fail($sformatf("%s: first access reads CTRL %h, expected %h", what, data, ctrl_after));
    end else begin
      apb_transfer(1'b1, ADDRESS_LEVEL_OFFSET, level_after, 1'b1, data, error, completed);
      if (!completed || error) fail($sformatf("%s: first access, a write, did not complete", what));
    end
  endtask

  // One reset of the sweep: a random start state with traffic, the reset offset apb_clk cycles into a transfer, then checks.
  task automatic reset_iteration(input int kind, input int meet, input int offset, inout int w);
    logic [31:0] data;
    logic [31:0] ctrl_final;
    logic [31:0] level_final;
    logic [31:0] ctrl_after;
    logic [31:0] level_after;
    bit error;
    bit completed;
    bit accessed;
    int writes;
    bit defaults_midtraffic;
    real sub_offset;
    string what;

    what = $sformatf("%s reset %0d apb_clk cycles into a %s transfer", choose(kind == RESET_CORE, "core", choose(kind == RESET_APB, "APB", "both")),
                     offset, choose(meet == MEET_CONFIG, "configuration", "status"));
    writes = 1 + offset % 4;

    // With CTRL at its reset value an APB reset changes nothing in the core, so the lms case holds across it.
    defaults_midtraffic = (kind == RESET_APB) && (offset % 2 == 0);

    // start state: LMS off at preset 2, which forces the LMS reset state, random engines, odd or even writes
    ctrl_final = {CTRL_FIXED_3_4[31:8], 8'($urandom_range(0, 255)) | 8'h11};
    level_final = (kind == RESET_CORE && offset % 2 == 1) ? ($urandom() & LEVEL_MASK) : 32'h0;
    if (defaults_midtraffic) ctrl_final = CTRL_RESET;

    // odd and even write counts at the reset, in pairs of offsets
    if ((apb_writes + writes + 1 + int'(meet == MEET_STATUS || defaults_midtraffic) + int'(level_final != 0)) % 2 != (offset / 2) % 2) writes++;
    for (int i = 0; i < writes; i++) write_ctrl({CTRL_FIXED_3_4[31:8], 8'($urandom_range(0, 255))});
    write_level(32'h0);
    if (meet == MEET_STATUS || defaults_midtraffic) write_ctrl(ctrl_final);
    wait_settled();
    if (defaults_midtraffic) begin
      push_windows(CASE_LMS, 0, 11);
    end else begin
      push_windows(CASE_WORKLOAD, w, w + 4);
      if (offset % 3 == 0) push_partial(5, CASE_WORKLOAD, w + 5);
      else push_idle(1 + offset % 2);
      push_windows(CASE_WORKLOAD, w + 6, w + 9);
      w += 10;
    end

    // Offsets other than zero must not reach windows in flight, which took their target at their first beat.
    if (level_final != 0) begin
      wait_queue_empty();
      write_level(level_final);
    end
    wait_cycles($urandom_range(4, 30));

    // the reset, swept across the transfer
    sub_offset = 0.3 + real'((offset * 3) % 10);
    accessed = 1'b0;
    ctrl_after = (kind == RESET_CORE) ? ctrl_final : CTRL_RESET;
    level_after = (kind == RESET_CORE) ? level_final : 32'h0;
    fork
      begin
        if (meet == MEET_STATUS) begin
          apb_transfer(1'b0, ADDRESS_WINDOWS, '0, 1'b0, data, error, completed);
        end else if (defaults_midtraffic) begin
          apb_transfer(1'b1, ADDRESS_LEVEL_OFFSET, level_final, 1'b0, data, error, completed);
        end else begin
          ctrl_engines = ctrl_final[7:0];
          begin_change();
          apb_transfer(1'b1, ADDRESS_CTRL, ctrl_final, 1'b0, data, error, completed);
          end_change();
        end
        if (kind == RESET_CORE && !completed) fail($sformatf("%s: the transfer in flight did not complete", what));
      end
      begin
        @(posedge apb_clk);
        #1.0;
        repeat (offset) @(posedge apb_clk);
        #(sub_offset);
        pulse_reset(kind);
        if (!apb_busy) begin
          first_access(offset, ctrl_after, level_after, what);
          accessed = 1'b1;
        end
      end
    join
    if (accessed) first_cycle_accesses++;
    else stalled_accesses++;
    if (kind != RESET_APB) change_settled_cycle = cycle;
    else end_change();
    $display("CHECK R7 %s after %0d APB writes (%s): %s", what, writes_at_reset, choose(writes_at_reset % 2 == 1, "odd", "even"),
             choose(accessed, "access in the first cycle after it completed", "transfer under the reset completed once pready rose"));
    if (kind == RESET_CORE && meet == MEET_CONFIG) begin
      $display("CHECK core_reset_during_config_transfer %s: configuration sent again, pready returned", what);
    end

    // configuration read back and in force
    expect_read(ADDRESS_CTRL, ctrl_after, {what, ": CTRL"});
    expect_read(ADDRESS_LEVEL_OFFSET, level_after, {what, ": LEVEL_OFFSET"});
    expect_read(ADDRESS_SENSOR_CTRL, 32'h0, {what, ": SENSOR_CTRL"});
    poll_read(ADDRESS_STATUS, 32'h0, 32'h1, 1, {what, ": STATUS.ALARM"});
    if (kind == RESET_CORE) begin
      check_target(fixed_target(ctrl_after, level_after), preset_estimate(ctrl_after[13:12]), {what, ": TARGET"});
    end else if (!defaults_midtraffic) begin
      check_target(TARGET_RESET, ALPHA_RESET, {what, ": TARGET"});
    end

    // traffic bit-exact: a disabled engine stays disabled after a core reset, the defaults hold after an APB reset
    if (kind == RESET_CORE) begin
      if (level_after != 0) write_level(32'h0);
      wait_settled();
      push_windows(CASE_WORKLOAD, w, w + 7);
      w += 8;
    end else if (defaults_midtraffic) begin
      drain({what, ": windows in flight"});
      write_ctrl(CTRL_FIXED_3_4);
      wait_settled();
      push_windows(CASE_WORKLOAD, w, w + 7);
      w += 8;
    end else begin
      // every engine, LMS from the state that the preset forced before the reset
      drain({what, ": windows in flight"});
      push_windows(CASE_LMS, 0, 3 + offset % 5);
    end
    drain(what);
    if (w > window_count[CASE_WORKLOAD] - 24) w = 0;
  endtask

  task automatic test_resets();
    int w;
    load_case(CASE_WORKLOAD);
    load_case(CASE_LMS);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    w = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int meet = MEET_CONFIG; meet <= MEET_STATUS; meet++) begin
        for (int offset = 0; offset < 16; offset++) reset_iteration(kind, meet, offset, w);
      end
    end
    $display("CHECK R7 %0d resets (core, APB, both) at their minimum lengths over 16 apb_clk offsets into configuration and status transfers; %0d accesses in the first cycle after a reset, %0d transfers held across one",
             reset_count, first_cycle_accesses, stalled_accesses);

    status_across_core_reset(w);
    apb_reset_in_core_wait();
  endtask

  // The APB side keeps its registers through a core reset, so reads that complete before rst_n rises
  // show the count from before it. The reset moves across apb_clk cycles and snapshot phases.
  task automatic status_across_core_reset(inout int w);
    logic [31:0] data;
    bit error;
    bit completed;
    bit stop;
    bit released;
    longint windows_before;
    real asserted;
    int kept_reads;

    write_level(32'h0);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    kept_reads = 0;
    for (int trial = 0; trial < 16; trial++) begin
      push_windows(CASE_WORKLOAD, w, w + 1);
      w += 2;
      if (w > window_count[CASE_WORKLOAD] - 24) w = 0;
      drain($sformatf("status across a core reset, trial %0d", trial));
      windows_before = returned_total;
      stop = 1'b0;
      released = 1'b0;
      fork
        begin
          @(posedge apb_clk);
          #1.0;
          while (!stop) begin
            apb_transfer(1'b0, ADDRESS_WINDOWS, '0, 1'b1, data, error, completed);
            if (completed && !released) begin
              if (apb_sample_core_reset) kept_reads++;
              if (data !== 32'(windows_before)) begin
                fail($sformatf("WINDOWS reads %0d in cycle %0d %s a core reset, %0d before it", data, apb_sample_cycle,
                               choose(apb_sample_core_reset, "during", "just before"), windows_before));
              end
            end
          end
        end
        begin
          @(posedge apb_clk);
          #1.0;
          repeat (trial % 8) @(posedge apb_clk);
          #(0.3 + 2.5 * real'(trial / 8));
          asserted = $realtime;
          rst_n = 1'b0;
          push_ignored_windows(60);
          repeat (3) @(posedge clk);
          #(drive_delay_ns);
          core_reset_bookkeeping();
          #(asserted + 60.0 * period_ns - $realtime);
          rst_n = 1'b1;
          released = 1'b1;
          reset_count++;
          wait (apb_pready === 1'b1);
          repeat (4) @(posedge apb_clk);
          stop = 1'b1;
        end
      join
      change_settled_cycle = cycle;
      poll_read(ADDRESS_WINDOWS, 32'h0, '1, 20, "WINDOWS after a core reset");
    end
    if (kept_reads == 0) bench_fault("no status read completed while rst_n was low");
    $display("CHECK R7 16 core resets under back-to-back WINDOWS reads: %0d reads completed while rst_n was low, each with the count from before",
             kept_reads);
  endtask

  // Windows of random samples that the port must ignore.
  function automatic void push_ignored_windows(input int beats);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.ignored = 1'b1;
    for (int j = 0; j < beats; j++) begin
      beat.start = (j % 8 == 0);
      beat.data = {$urandom(), $urandom()};
      beat_queue.push_back(beat);
    end
  endfunction

  // Window starts that the port must ignore.
  function automatic void push_ignored_starts(input int beats);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.start = 1'b1;
    beat.ignored = 1'b1;
    for (int j = 0; j < beats; j++) begin
      beat.data = {32'(j), 32'(~j)};
      beat_queue.push_back(beat);
    end
  endfunction

  // An APB reset that begins while the core waits for its first configuration after a core reset.
  // The APB side sends nothing until its reset has ended and it has sent the defaults, so the port
  // ignores every beat until then. The APB reset starts before the copy after the core reset can
  // have been sent (it lands about 90 cycles after rst_n rises), and late enough that the core has
  // finished its own reset when the APB reset reaches it.
  task automatic apb_reset_in_core_wait();
    logic [31:0] data;
    int offset;

    // the defaults copy after this reset leaves the request toggle high, so each later APB reset changes it
    pulse_reset(RESET_APB);
    apb_read(ADDRESS_ID, data);
    end_change();
    wait_settled();
    for (int trial = 0; trial < 5; trial++) begin
      offset = 44 + 3 * trial;
      @(posedge clk);
      #(drive_delay_ns);
      pulse_reset(RESET_CORE);
      push_idle(16);
      push_ignored_starts(offset + 44);
      repeat (offset) @(posedge clk);
      #(drive_delay_ns);
      pulse_reset(RESET_APB);
      apb_read(ADDRESS_ID, data);
      end_change();
      wait_settled();
      drain($sformatf("APB reset %0d cycles after a core reset: window starts before the defaults were ignored", offset));

      // the port opens with the defaults copy
      for (int i = 1; i <= 3; i++) begin
        push_partial(i, CASE_WORKLOAD, i);
        push_idle(2);
      end
      drain($sformatf("APB reset %0d cycles after a core reset: window starts after the defaults", offset));
    end
    $display("CHECK R7 APB resets 44 to 56 cycles after a core reset: beats ignored until the defaults copy, taken after it");
  endtask

  // TEST: RESET PHASES
  // A core reset at its minimum length falls in one clk cycle from 16 before to 40 after the apb_clk
  // edge at which a CTRL write completes. Over the sweep its fall and its release meet every clk
  // cycle of the configuration transfer that follows, from the request toggle one apb_clk cycle
  // after the write to the acknowledge four apb_clk cycles after it. Window beats run through the
  // reset and through the core's dwell after it, from a window start in the first clk cycle after
  // rst_n rises.
  task automatic core_reset_in_transfer(input int shift, inout int w);
    logic [31:0] ctrl_value;
    logic [31:0] data;
    bit error;
    bit completed;
    real started;
    int edge_cycles;
    string what;

    what = $sformatf("core reset falling %0d clk cycles %s the edge that completes a CTRL write", (shift < 0) ? -shift : shift,
                     choose(shift < 0, "before", "after"));
    ctrl_value = {CTRL_FIXED_3_4[31:8], 8'($urandom()) | 8'h11};
    ctrl_value[2 + (shift & 1)] = 1'b0;   // a disabled engine shows whether the copy landed
    edge_cycles = int'(2.0 * APB_PERIOD_NS / period_ns);
    fork
      begin
        @(posedge apb_clk);
        #1.0;
        started = $realtime;
        ctrl_engines = ctrl_value[7:0];
        begin_change();
        apb_transfer(1'b1, ADDRESS_CTRL, ctrl_value, 1'b1, data, error, completed);
        end_change();
        if (!completed || error || $realtime > started + 3.0 * APB_PERIOD_NS + 0.5) begin
          fail($sformatf("%s: the write did not complete at its second apb_clk edge", what));
        end
      end
      begin
        @(posedge apb_clk);
        repeat (edge_cycles + 1 + shift) @(posedge clk);
        #(period_ns / 8.0);
        pulse_reset(RESET_CORE);
        push_ignored_windows(CORE_QUIET_CYCLES);
        if (!apb_busy) begin
          apb_transfer(1'b0, ADDRESS_CTRL, '0, 1'b1, data, error, completed);
          if (!completed || error || data !== ctrl_value) fail($sformatf("%s: first access reads CTRL %h, expected %h", what, data, ctrl_value));
          first_cycle_accesses++;
        end
      end
    join
    change_settled_cycle = cycle;

    // the written configuration in force, beats before it ignored and not counted
    expect_read(ADDRESS_CTRL, ctrl_value, {what, ": CTRL"});
    push_windows(CASE_WORKLOAD, w, w + 7);
    w += 8;
    if (w + 8 > window_count[CASE_WORKLOAD]) w = 0;
    drain(what);
  endtask

  // A CTRL write whose setup phase starts 0 to 3 apb_clk edges into an APB reset at its minimum
  // length, held by the master until apb_pready is high. One that completes by the reset's third
  // edge is undone by it; a later one waits for the copy after the reset and takes effect.
  task automatic apb_reset_held_write(input int start_edge);
    logic [31:0] ctrl_value;
    logic [31:0] ctrl_after;
    int completed_edge;
    int waited;
    string what;

    // LMS state at its reset values, so that TARGET shows which CTRL the core holds
    write_level(32'h0);
    write_ctrl(32'h0000_20FF);
    wait_settled();
    ctrl_value = 32'h0000_30FF;
    what = $sformatf("CTRL write set up %0d apb_clk edges into an APB reset", start_edge);
    completed_edge = 0;
    @(posedge apb_clk);
    #1.0;
    fork
      pulse_reset(RESET_APB);
      begin
        repeat (start_edge) @(posedge apb_clk);
        if (start_edge > 0) #1.0;
        apb_busy = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = ADDRESS_CTRL;
        apb_pwdata = ctrl_value;
        @(posedge apb_clk);
        #1.0;
        apb_penable = 1'b1;
        waited = 0;
        do begin
          @(negedge apb_clk);
          waited++;
        end while (apb_pready !== 1'b1 && waited <= APB_TIMEOUT);
        if (waited > APB_TIMEOUT) fail($sformatf("%s: apb_pready low for %0d apb_clk cycles", what, waited));
        @(posedge apb_clk);
        #1.0;
        completed_edge = apb_fall_edges;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 1'b0;
      end
    join
    end_change();

    // undone by the reset, or in force after it
    ctrl_after = CTRL_RESET;
    if (completed_edge > APB_READY_EDGE) begin
      ctrl_after = ctrl_value;
      ctrl_written = ctrl_value;
      apb_writes++;
    end
    $display("CHECK R7 %s: completed at edge %0d, %s", what, completed_edge, choose(ctrl_after == CTRL_RESET, "undone by the reset", "in force after it"));
    expect_read(ADDRESS_CTRL, ctrl_after, {what, ": CTRL"});
    wait_settled();
    if (ctrl_after == CTRL_RESET) check_target(TARGET_RESET, ALPHA_RESET, {what, ": TARGET"});
    else check_target(fixed_target(ctrl_value, 32'h0), preset_estimate(ctrl_value[13:12]), {what, ": TARGET"});
  endtask

  // A core reset in a continuous burst. Slots of consecutive engines lie 2 or 18 cycles apart, so
  // resets falling in 18 consecutive clk cycles find every step of a window, forward, warm-up and
  // backward, in some engine. The burst after the reset gives every engine one window, all with
  // warm-up but the last, and each must be bit-exact.
  localparam int BURST_RESET_CYCLE = 200;   // clk cycles after the burst's first beat
  localparam int BURST_RESET_PHASES = 18;

  task automatic core_reset_in_burst(input int phase, inout int w);
    longint target;
    string what;

    what = $sformatf("core reset %0d clk cycles into a burst", BURST_RESET_CYCLE + phase);
    wait_settled();
    queue_start_pending = 1'b1;
    push_windows(CASE_WORKLOAD, w, w + 31);
    w += 32;
    if (w + 40 > window_count[CASE_WORKLOAD]) w = 0;
    while (queue_start_pending) @(posedge clk);
    target = queue_start_cycle + BURST_RESET_CYCLE + phase;
    while (cycle < target) @(posedge clk);
    #(period_ns / 8.0);
    pulse_reset(RESET_CORE);
    push_ignored_windows(CORE_QUIET_CYCLES);
    change_settled_cycle = cycle;

    // the port is open once apb_pready has fallen and returned
    wait (apb_pready === 1'b0);
    wait (apb_pready === 1'b1);
    push_windows(CASE_WORKLOAD, w, w + 7);
    w += 8;
    drain(what);
  endtask

  // A core reset in each clk cycle of a status transfer. Snapshots follow each other at a fixed
  // period while both sides are alive, so a first core reset at a fixed apb_clk phase fixes their
  // phase, and the second falls one clk cycle later in each trial. Two windows return between the
  // two, and reads that complete while rst_n is low must still show them.
  localparam int STATUS_RESET_DELAY = 500;  // clk cycles from the first reset's release to the second
  localparam int STATUS_RESET_SHIFTS = 48;  // more than the snapshot period
  int status_kept_reads = 0;

  task automatic core_reset_in_status(input int shift, inout int w);
    logic [31:0] data;
    bit error;
    bit completed;
    bit stop;
    bit released;
    int kept_reads;
    string what;

    what = $sformatf("core reset %0d clk cycles into the status sweep", shift);
    @(posedge apb_clk);
    #1.0;
    pulse_reset(RESET_CORE);
    change_settled_cycle = cycle;
    stop = 1'b0;
    released = 1'b0;
    kept_reads = 0;
    fork
      begin
        wait (apb_pready === 1'b0);
        wait (apb_pready === 1'b1);
        push_windows(CASE_WORKLOAD, w, w + 1);
        w += 2;
        repeat (STATUS_RESET_DELAY - 40 - core_rise_cycles) @(posedge clk);
        @(posedge apb_clk);
        #1.0;
        if (returned_total != 2 || match_pointer != sent_count) bench_fault($sformatf("%s: the two windows have not returned", what));
        while (!stop) begin
          apb_transfer(1'b0, ADDRESS_WINDOWS, '0, 1'b1, data, error, completed);
          if (completed && !released) begin
            if (apb_sample_core_reset) kept_reads++;
            if (data !== 32'd2) fail($sformatf("%s: WINDOWS reads %0d in cycle %0d, 2 before the reset", what, data, apb_sample_cycle));
          end
        end
      end
      begin
        repeat (STATUS_RESET_DELAY + shift) @(posedge clk);
        #(period_ns / 8.0);
        pulse_reset(RESET_CORE);
        released = 1'b1;
        wait (apb_pready === 1'b0);
        wait (apb_pready === 1'b1);
        repeat (2) @(posedge apb_clk);
        stop = 1'b1;
      end
    join
    change_settled_cycle = cycle;
    status_kept_reads += kept_reads;

    // the first snapshot after the reset, then one with traffic
    poll_read(ADDRESS_WINDOWS, 32'h0, '1, 20, {what, ": WINDOWS"});
    push_windows(CASE_WORKLOAD, w, w + 1);
    w += 2;
    if (w + 40 > window_count[CASE_WORKLOAD]) w = 0;
    drain(what);
  endtask

  task automatic test_reset_phases();
    int w;
    int transfer_cycles;

    load_case(CASE_WORKLOAD);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    w = 0;
    transfer_cycles = int'(4.0 * APB_PERIOD_NS / period_ns);
    for (int shift = -CORE_RESET_CYCLES; shift <= transfer_cycles; shift++) core_reset_in_transfer(shift, w);
    $display("CHECK R7 %0d core resets at their minimum length, falling in each clk cycle from %0d before to %0d after the completion of a CTRL write: configuration in force, windows in the first %0d clk cycles after each ignored, traffic bit-exact; %0d accesses in the first apb_clk cycle after",
             reset_count, CORE_RESET_CYCLES, transfer_cycles, CORE_QUIET_CYCLES, first_cycle_accesses);

    write_ctrl(CTRL_FIXED_3_4);
    for (int phase = 0; phase < BURST_RESET_PHASES; phase++) core_reset_in_burst(phase, w);
    $display("CHECK R7 %0d core resets in a burst, one clk cycle apart: every engine's next window bit-exact", BURST_RESET_PHASES);

    for (int shift = 0; shift < STATUS_RESET_SHIFTS; shift++) core_reset_in_status(shift, w);
    $display("CHECK R7 %0d core resets one clk cycle apart over status transfers: %0d reads completed while rst_n was low, each with the count from before, counts from zero after",
             STATUS_RESET_SHIFTS, status_kept_reads);

    for (int start = 0; start < APB_RESET_CYCLES; start++) apb_reset_held_write(start);
    $display("CHECK R7 CTRL writes held through APB resets at their minimum length: undone when complete by edge %0d, in force after it otherwise",
             APB_READY_EDGE);
  endtask

  // TEST: RESET TARGET
  // The port opens in the cycle after the first configuration copy since a core reset has landed,
  // which the bench cannot see. A burst that starts in the core's dwell is given after each of 8
  // resets released at one apb_clk phase, its first beat one cycle later each time, so that one
  // accepted window start falls in the first cycle that the port takes. Every window that returns
  // must carry the configured target.
  localparam int PROBE_PHASES = 8;
  longint probe_lead = 0;                   // clk cycles from the release to a burst pushed at it

  function automatic void clear_capture();
    captured.delete();
    captured_cycle.delete();
    free_start_cycle.delete();
  endfunction

  task automatic wait_captured(input int windows);
    longint limit;
    wait_queue_empty();
    limit = cycle + LATENCY_LIMIT + 40;
    while (cycle < limit && captured_cycle.size() < windows) @(posedge clk);
    wait_cycles(20);
  endtask

  // A core reset at the minimum length, released at a fixed apb_clk phase.
  task automatic aligned_core_reset();
    @(posedge apb_clk);
    #1.0;
    pulse_reset(RESET_CORE);
    change_settled_cycle = cycle;
  endtask

  function automatic string target_text(input logic [25:0] target);
    return $sformatf("alpha index %0d, offsets %0d, %0d, %0d, %0d", target[25:24], $signed(target[5:0]), $signed(target[11:6]),
                     $signed(target[17:12]), $signed(target[23:18]));
  endfunction

  // Beat j of captured window i against window n of the case in the given variant; the first beat that differs, or -1.
  function automatic int captured_difference(input int i, input int source, input int n, input int variant);
    for (int j = 0; j < 8; j++) begin
      if (captured[i * 8 + j] !== expected[source][variant][n * 8 + j]) return j;
    end
    return -1;
  endfunction

  task automatic reset_probe(input int phase, output longint offset);
    int windows;
    int returned;
    int first;
    int n;
    int variant;
    int beat;
    string what;

    windows = window_count[CASE_RESET_TARGET];
    aligned_core_reset();
    clear_capture();
    capture_on = 1'b1;
    push_idle(phase);
    push_free_windows(CASE_RESET_TARGET, 0, windows - 1);
    wait_captured(windows);
    capture_on = 1'b0;
    if (phase == 0) probe_lead = free_start_cycle[0] - core_release_cycle;

    // the port takes the tail of the burst, from the first window start it accepts
    returned = captured_cycle.size();
    first = windows - returned;
    offset = -1;
    if (returned == 0) begin
      fail($sformatf("reset target, phase %0d: no window of a burst of %0d returned after a core reset", phase, windows));
      return;
    end
    if (first == 0) begin
      fail($sformatf("reset target, phase %0d: the port took a window start %0d clk cycles after rst_n rose, inside the core's dwell",
                     phase, free_start_cycle[0] - core_release_cycle));
    end
    offset = free_start_cycle[first] - core_release_cycle;
    what = $sformatf("first window after a core reset, first beat %0d clk cycles after rst_n rose", offset);
    for (int i = 0; i < returned; i++) begin
      n = first + i;
      variant = variant_of(i > 0, n < windows - 1);
      beat = captured_difference(i, CASE_RESET_TARGET, n, variant);
      if (beat < 0) continue;
      if (i == 0) begin
        fail($sformatf("%s: beat %0d is %h, expected %h with the configured target (%s; %s)", what, beat, captured[beat],
                       expected[CASE_RESET_TARGET][variant][n * 8 + beat], target_text(window_target[CASE_RESET_TARGET][n]),
                       variant_name(variant)));
      end else begin
        fail($sformatf("window %0d after the %s: beat %0d is %h, expected %h (%s)", i, what, beat, captured[i * 8 + beat],
                       expected[CASE_RESET_TARGET][variant][n * 8 + beat], variant_name(variant)));
      end
    end

    // the ignored head counts nowhere
    poll_read(ADDRESS_WINDOWS, 32'(returned), '1, 20, {what, ": WINDOWS"});
    expect_read(ADDRESS_DROPS, 32'h0, {what, ": DROPS"});
  endtask

  task automatic test_reset_target();
    longint offset [PROBE_PHASES];
    longint earliest;
    logic [31:0] first_target;
    logic [31:0] first_estimate;
    logic [31:0] later_target;
    logic [31:0] later_estimate;

    load_case(CASE_RESET_TARGET);
    load_case(CASE_RESET_LMS);
    configure_case(CASE_RESET_TARGET);

    for (int phase = 0; phase < PROBE_PHASES; phase++) reset_probe(phase, offset[phase]);
    earliest = -1;
    foreach (offset[phase]) begin
      if (offset[phase] >= 0 && (earliest < 0 || offset[phase] < earliest)) earliest = offset[phase];
    end
    if (earliest < 0) begin
      fail("reset target: no window returned after any core reset");
      return;
    end

    // Resets released at one apb_clk phase open the port in the same cycle, so the first accepted
    // window starts lie in 8 consecutive cycles and the earliest is the first cycle that the port takes.
    foreach (offset[phase]) begin
      if (offset[phase] >= 0 && offset[phase] > earliest + PROBE_PHASES - 1) begin
        bench_fault($sformatf("reset target: the first accepted window start moved between resets (%0d and %0d cycles after rst_n rose)",
                              earliest, offset[phase]));
      end
    end
    $display("CHECK R7 first window after a core reset, its first beat in the first cycle that the port takes (%0d clk cycles after rst_n rises) and in each of the 7 after it: LLRs with the configured target (%s)",
             earliest, target_text(window_target[CASE_RESET_TARGET][0]));

    // The LMS slices that first beat with the configured alpha index, so its update must equal that
    // of the same window given 8 cycles later after the same reset. The comparison does not rest on
    // the update's equations.
    write_level(meta[CASE_RESET_LMS][6]);
    write_ctrl(meta[CASE_RESET_LMS][5]);
    wait_settled();
    first_lms_window(earliest, first_target, first_estimate);
    first_lms_window(earliest + PROBE_PHASES, later_target, later_estimate);
    if (first_target !== later_target || first_estimate !== later_estimate) begin
      fail($sformatf("LMS after a core reset: a first beat %0d clk cycles after rst_n rose leaves TARGET %h and ALPHA_EST %0d, the same beat %0d cycles later %h and %0d",
                     earliest, first_target, first_estimate, PROBE_PHASES, later_target, later_estimate));
    end
    $display("CHECK R4 LMS after a core reset, CTRL %h: the first beat in the first cycle that the port takes leaves TARGET %h and ALPHA_EST %0d, %s %0d cycles later",
             meta[CASE_RESET_LMS][5], first_target, first_estimate,
             choose(first_target === later_target && first_estimate === later_estimate, "as", "unlike"), PROBE_PHASES);
  endtask

  // The reset_lms window with its first beat offset clk cycles after rst_n rises, its LLRs, then TARGET and ALPHA_EST.
  task automatic first_lms_window(input longint offset, output logic [31:0] target, output logic [31:0] estimate);
    int windows;
    int variant;
    int beat;
    string what;

    what = $sformatf("LMS after a core reset, its first beat %0d clk cycles after rst_n rose", offset);
    windows = window_count[CASE_RESET_LMS];
    aligned_core_reset();
    clear_capture();
    capture_on = 1'b1;
    push_idle(int'(offset - probe_lead));
    push_free_windows(CASE_RESET_LMS, 0, windows - 1);
    wait_captured(windows);
    capture_on = 1'b0;
    if (free_start_cycle[0] - core_release_cycle != offset) begin
      bench_fault($sformatf("%s: the window went to the port %0d clk cycles after rst_n rose", what, free_start_cycle[0] - core_release_cycle));
    end
    if (captured_cycle.size() != windows) begin
      fail($sformatf("%s: %0d windows returned, %0d sent", what, captured_cycle.size(), windows));
    end else begin
      for (int n = 0; n < windows; n++) begin
        variant = variant_of(n > 0, n < windows - 1);
        beat = captured_difference(n, CASE_RESET_LMS, n, variant);
        if (beat >= 0) begin
          fail($sformatf("%s: beat %0d of window %0d is %h, expected %h with the target in force (%s)", what, beat, n,
                         captured[n * 8 + beat], expected[CASE_RESET_LMS][variant][n * 8 + beat],
                         target_text(window_target[CASE_RESET_LMS][n])));
        end
      end
    end

    // a snapshot taken after the update has landed
    wait_cycles(2 * STATUS_AGE);
    apb_read(ADDRESS_TARGET, target);
    apb_read(ADDRESS_ALPHA_EST, estimate);
    if (target[31:30] !== meta[CASE_RESET_LMS][5][13:12]) begin
      fail($sformatf("%s: TARGET %h shows alpha index %0d, ALPHA_FIXED holds preset %0d", what, target, target[31:30],
                     meta[CASE_RESET_LMS][5][13:12]));
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit completed;
    logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h034, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    int metal_revision;
    bit revision_given;
    logic [31:0] revision;

    // The run gives the expected metal revision, because a metal-only change moves it.
    revision_given = $value$plusargs("metal_revision=%d", metal_revision);
    if (!revision_given) fail("registers: no +metal_revision given, so REVISION cannot be checked");
    else if (metal_revision < 0 || metal_revision > 15) fail($sformatf("registers: +metal_revision=%0d does not fit REVISION.METAL", metal_revision));
    revision = {28'd0, 4'(metal_revision)};

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_CTRL, CTRL_RESET, "CTRL reset value");
    expect_read(ADDRESS_LEVEL_OFFSET, 32'h0, "LEVEL_OFFSET reset value");
    expect_read(ADDRESS_TARGET, TARGET_RESET, "TARGET reset value");
    expect_read(ADDRESS_ALPHA_EST, ALPHA_RESET, "ALPHA_EST reset value");
    expect_read(ADDRESS_WINDOWS, 32'h0, "WINDOWS reset value");
    expect_read(ADDRESS_DROPS, 32'h0, "DROPS reset value");
    expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS reset value");
    expect_read(ADDRESS_SENSOR_CTRL, 32'h0, "SENSOR_CTRL reset value");
    expect_read(ADDRESS_SENSOR_DATA, 32'h0, "SENSOR_DATA reset value");
    if (revision_given) expect_read(ADDRESS_REVISION, revision, "REVISION after reset");

    // address bits 1:0 are ignored
    expect_read(12'h003, ID_VALUE, "ID at byte address 3");
    expect_read(12'h005, CTRL_RESET, "CTRL at byte address 5");

    // LMS on from its reset state: ALPHA_FIXED decides the index, the estimate stays
    write_ctrl(32'h0000_03FF);
    wait_settled();
    check_target(32'h0000_0000, ALPHA_RESET, "LMS on, ALPHA_FIXED with preset 0");
    write_ctrl(32'h0000_01FF);
    wait_settled();
    check_target(32'h8000_0000, ALPHA_RESET, "LMS on, alpha from the estimate");

    // CTRL and LEVEL_OFFSET read and write, reserved bits read 0
    write_ctrl(32'hFFFF_FFFF);
    expect_read(ADDRESS_CTRL, CTRL_MASK, "CTRL after writing ones");
    write_ctrl(32'h0);
    expect_read(ADDRESS_CTRL, 32'h0, "CTRL after writing zeros");
    apb_write(ADDRESS_LEVEL_OFFSET, 32'hFFFF_FFFF);
    expect_read(ADDRESS_LEVEL_OFFSET, LEVEL_MASK, "LEVEL_OFFSET after writing ones");
    apb_write(ADDRESS_LEVEL_OFFSET, 32'h0);
    expect_read(ADDRESS_LEVEL_OFFSET, 32'h0, "LEVEL_OFFSET after writing zeros");

    // LMS off: TARGET is LEVEL_OFFSET with the preset's estimate
    apb_write(ADDRESS_LEVEL_OFFSET, 32'h1F20_3F01);
    write_ctrl(32'h0000_12A5);
    expect_read(ADDRESS_CTRL, 32'h0000_12A5, "CTRL");
    wait_settled();
    check_target(32'h5F20_3F01, 32'd160, "LMS off, preset 1 fixed");
    write_ctrl(32'h0000_305A);
    wait_settled();
    check_target(32'hDF20_3F01, 32'd256, "LMS off, preset 3 from the estimate");
    write_ctrl(32'h0000_00FF);
    wait_settled();
    check_target(32'h1F20_3F01, 32'd128, "LMS off, preset 0 from the estimate");

    // two writes before a copy: the last one holds
    write_level(32'h0102_0304);
    write_level(32'h2A15_0B30);
    wait_settled();
    check_target(32'h2A15_0B30, 32'd128, "LEVEL_OFFSET written twice in a row");

    // LMS back on: the offsets and estimate that LMS_ENABLE low forced stay
    write_ctrl(CTRL_RESET);
    wait_settled();
    check_target(32'h2A15_0B30, 32'd128, "LMS on after the preset forced its state");

    // read-only registers ignore writes
    apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    apb_write(ADDRESS_TARGET, 32'h1234_5678);
    apb_write(ADDRESS_ALPHA_EST, 32'h0000_01FF);
    apb_write(ADDRESS_WINDOWS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_DROPS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_SENSOR_DATA, 32'hFFFF_FFFF);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_read(ADDRESS_TARGET, 32'h2A15_0B30, "TARGET after a write");
    expect_read(ADDRESS_ALPHA_EST, 32'd128, "ALPHA_EST after a write");
    expect_read(ADDRESS_WINDOWS, 32'h0, "WINDOWS after a write");
    expect_read(ADDRESS_DROPS, 32'h0, "DROPS after a write");
    expect_read(ADDRESS_SENSOR_DATA, 32'h0, "SENSOR_DATA after a write");
    expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS after writing every bit but ALARM");
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS after writing ones without an alarm");
    if (revision_given) begin
      apb_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
      expect_read(ADDRESS_REVISION, revision, "REVISION after writing ones");
      apb_write(ADDRESS_REVISION, 32'h0);
      expect_read(ADDRESS_REVISION, revision, "REVISION after writing zeros");
    end

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b0, unmapped[i], '0, 1'b0, data, error, completed);
      if (!completed || !error || data !== 32'h0) fail($sformatf("read of unmapped %h: data %h pslverr %b", unmapped[i], data, error));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, data, error, completed);
      if (!completed || !error) fail($sformatf("write of unmapped %h: pslverr %b", unmapped[i], error));
    end
    expect_read(ADDRESS_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    expect_read(ADDRESS_LEVEL_OFFSET, 32'h2A15_0B30, "LEVEL_OFFSET after unmapped writes");
    expect_read(ADDRESS_SENSOR_CTRL, 32'h0, "SENSOR_CTRL after unmapped writes");

    // SENSOR_CTRL fields, START reads 0
    apb_write(ADDRESS_SENSOR_CTRL, 32'hFFFF_FFEE);
    expect_read(ADDRESS_SENSOR_CTRL, 32'h0000_000E, "SENSOR_CTRL after writing ones but START and ENABLE");
    apb_write(ADDRESS_SENSOR_CTRL, 32'h0);

    // conversions: code and done, select taken at the start pulse
    tv_sensor_pkg::code_value = 10'h155;
    tv_sensor_pkg::conversion_cycles = 12;
    apb_write(ADDRESS_SENSOR_CTRL, 32'h0000_001B);
    expect_read(ADDRESS_SENSOR_CTRL, 32'h0000_000B, "SENSOR_CTRL with START written");
    poll_read(ADDRESS_SENSOR_DATA, 32'h0001_015A, 32'h0003_03FF, 30, "first conversion, select 5");
    tv_sensor_pkg::code_value = 10'h2A8;
    apb_write(ADDRESS_SENSOR_CTRL, 32'h0000_0015);
    expect_read(ADDRESS_SENSOR_DATA, 32'h0000_015A, "SENSOR_DATA.DONE falls at the start pulse");
    poll_read(ADDRESS_SENSOR_DATA, 32'h0001_02AA, 32'h0003_03FF, 30, "second conversion, select 2");

    // alarm through SENSOR_DATA and the W1C latch
    tv_sensor_pkg::alarm_force = 1'b1;
    poll_read(ADDRESS_SENSOR_DATA, 32'h0003_02AA, 32'h0003_03FF, 20, "SENSOR_DATA.ALARM");
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM latched");
    apb_write(ADDRESS_STATUS, 32'h0000_0000);
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM after writing 0");
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM after a clear while the alarm is high");
    tv_sensor_pkg::alarm_force = 1'b0;
    poll_read(ADDRESS_SENSOR_DATA, 32'h0001_02AA, 32'h0003_03FF, 20, "SENSOR_DATA.ALARM falls");
    expect_read(ADDRESS_STATUS, 32'h0000_0003, "STATUS.ALARM held after the sensor alarm falls");
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS.ALARM cleared");
    apb_write(ADDRESS_SENSOR_CTRL, 32'h0);

    // counters from a little traffic
    load_case(CASE_WORKLOAD);
    apb_write(ADDRESS_LEVEL_OFFSET, 32'h0);
    write_ctrl(CTRL_FIXED_3_4);
    wait_settled();
    push_windows(CASE_WORKLOAD, 0, 2);
    push_partial(4, CASE_WORKLOAD, 3);
    push_idle(3);
    wait_queue_empty();
    wait_cycles(SLOT_MARGIN);
    write_ctrl(CTRL_FIXED_3_4 & ~32'h2);
    wait_settled();
    push_windows(CASE_WORKLOAD, 10, 17);
    drain("registers: counters");
    expect_read(ADDRESS_WINDOWS, 32'd10, "WINDOWS after 11 windows, one dropped");
    expect_read(ADDRESS_DROPS, 32'h0001_0001, "DROPS after one dropped and one partial window");
  endtask

  // MAIN
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    $display("run %s, clk period %0.3f ns", name, period_ns);
    power_on_reset();
    case (name)
      "workload":  test_workload();
      "bursts":    test_bursts();
      "spread":    test_spread();
      "lms":       test_lms();
      "preset":    test_preset();
      "enable":    test_enable();
      "alarm":     test_alarm();
      "resets":    test_resets();
      "reset_phases": test_reset_phases();
      "registers": test_registers();
      "reset_target": test_reset_target();
      "lms_lock":  test_lms_lock();
      default:     bench_fault($sformatf("unknown test %s", name));
    endcase
    check_idle_reads(name);
    check_start_cases();
    print_latency();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", name, error_count);
    $finish;
  end

endmodule
