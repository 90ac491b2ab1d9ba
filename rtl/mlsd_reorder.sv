// Output reorder buffer: result capture, beat assembly, write arbitration and in-order read.
module mlsd_reorder #(
  parameter int ENGINES = 8
) (
  input  logic                  clk,            // datapath gated clock
  input  logic                  rst_n,
  input  logic [ENGINES-1:0]    result_valid,
  input  logic [ENGINES-1:0]    result_first,   // with symbol 63
  input  logic [12*ENGINES-1:0] result_llr,     // engine e's symbol in bits 12e+11:12e
  output logic [12*ENGINES-1:0] llr_data,
  output logic                  llr_valid,
  output logic                  busy
);

  // SIZES
  // A beat has one lane for each engine
  localparam int SYMBOL_BITS     = 12;
  localparam int LANES           = ENGINES;
  localparam int LANE_BITS       = (LANES > 4) ? 3 : 2;
  localparam int BEAT_BITS       = SYMBOL_BITS * LANES;
  localparam int HALF_BITS       = BEAT_BITS / 2;
  localparam int BEAT_INDEX_BITS = 6 - LANE_BITS;
  localparam int ADDRESS_BITS    = 7;
  localparam int SLOT_BITS       = ADDRESS_BITS - BEAT_INDEX_BITS;
  localparam int SLOTS           = 1 << SLOT_BITS;

  // WINDOW SLOTS
  // Windows take slots in the order in which their first results arrive, which is issue order
  logic [SLOT_BITS-1:0] write_slot;
  logic                 window_arrives;

  assign window_arrives = |(result_valid & result_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (window_arrives) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // BEAT ASSEMBLY
  // Symbols arrive from 63 down, so lane 7 of a beat comes first and the shift leaves every lane
  // in place once the eighth symbol completes the beat
  logic [ENGINES-1:0]      beat_done;
  logic [ENGINES-1:0]      hold_full;
  logic [ENGINES-1:0]      grant;
  logic [BEAT_BITS-1:0]    hold_data [ENGINES];
  logic [ADDRESS_BITS-1:0] hold_address [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [SYMBOL_BITS-1:0]           symbol;
    logic [5:0]                       symbol_index;
    logic [5:0]                       symbol_count;
    logic [SLOT_BITS-1:0]             window_slot;
    logic [BEAT_BITS-SYMBOL_BITS-1:0] assembly;

    assign symbol = result_llr[SYMBOL_BITS*e +: SYMBOL_BITS];
    assign symbol_index = result_first[e] ? 6'd63 : symbol_count;
    assign beat_done[e] = result_valid[e] & (symbol_index[LANE_BITS-1:0] == '0);

    always_ff @(posedge clk) begin
      if (result_valid[e]) begin
        symbol_count <= symbol_index - 6'd1;
        assembly <= {assembly[BEAT_BITS-2*SYMBOL_BITS-1:0], symbol};
      end
      if (result_valid[e] & result_first[e]) begin
        window_slot <= write_slot;
      end
      if (beat_done[e]) begin
        hold_data[e] <= {assembly, symbol};
        hold_address[e] <= {window_slot, symbol_index[5:LANE_BITS]};
      end
    end
  end

  // WRITE ARBITRATION
  // Two engines whose slots are eight cycles apart complete beats in the same cycle, and the
  // other pairs in other phases, so the lowest full holding register wins and no beat waits
  // more than one cycle. The grant and the request are registered from the next holding set, so
  // they always name the lowest full holding register, and the write port's select and load
  // come from flops rather than through the priority chain.
  logic [ENGINES-1:0]      hold_next;
  logic [ENGINES-1:0]      grant_next;
  logic [BEAT_BITS-1:0]    granted_data;
  logic [ADDRESS_BITS-1:0] granted_address;
  logic                    write_request;

  assign hold_next = beat_done | (hold_full & ~grant);
  assign grant_next = hold_next & (~hold_next + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= '0;
      grant <= '0;
      write_request <= 1'b0;
    end else begin
      hold_full <= hold_next;
      grant <= grant_next;
      write_request <= |hold_next;
    end
  end

  always_comb begin
    granted_data = '0;
    granted_address = '0;
    for (int e = 0; e < ENGINES; e++) begin
      granted_data = granted_data | (hold_data[e] & {BEAT_BITS{grant[e]}});
      granted_address = granted_address | (hold_address[e] & {ADDRESS_BITS{grant[e]}});
    end
  end

  // WRITE PORT
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [BEAT_BITS-1:0]    write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address <= granted_address;
      write_data <= granted_data;
    end
  end

  // COMPLETE WINDOWS
  // Beat 0 is an engine's last beat, so a window is complete when beat 0 enters the write port.
  // The SRAM takes it on the next edge, one edge before a read of it can reach the SRAM.
  logic [SLOTS-1:0]        complete;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    window_written;
  logic                    read_issue;
  logic                    read_last;

  assign window_written = write_request & (granted_address[BEAT_INDEX_BITS-1:0] == '0);
  assign read_issue = complete[read_pointer[ADDRESS_BITS-1:BEAT_INDEX_BITS]];
  assign read_last = read_issue & (&read_pointer[BEAT_INDEX_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (window_written && granted_address[ADDRESS_BITS-1:BEAT_INDEX_BITS] == SLOT_BITS'(s)) begin
          complete[s] <= 1'b1;
        end else if (read_last && read_pointer[ADDRESS_BITS-1:BEAT_INDEX_BITS] == SLOT_BITS'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  // READ PORT
  // Windows are read in slot order, beat 0 first, one beat a cycle
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_enable <= read_issue;
      read_data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address <= read_pointer;
    end
  end

  // SRAMS
  // Each SRAM holds half of every beat in its low bits; the upper bits are never written
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] write_mask;

  assign write_mask = 64'({HALF_BITS{1'b1}});

  mlsd_ram_128x64_2p u_ram_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (64'(write_data[HALF_BITS-1:0])),
    .write_mask   (write_mask),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_low)
  );

  mlsd_ram_128x64_2p u_ram_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (64'(write_data[BEAT_BITS-1:HALF_BITS])),
    .write_mask   (write_mask),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_high)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      llr_data <= {HALF_BITS'(read_data_high), HALF_BITS'(read_data_low)};
    end
  end

  assign busy = write_request | write_enable | (|complete) | read_enable | read_data_valid | llr_valid;

  // ASSERTIONS
  // The flops start from any value, so the checks wait until reset has been seen in three cycles of
  // this clock. The random start of the reset synchronizer alone gives at most two, which need not
  // reach the engines' gated flops that drive the results. Only the checks read the count, the
  // beat counts and the waits, and synthesis removes them.
  // verilator lint_off PROCASSINIT
  logic [1:0]               reset_cycles = '0;
  // verilator lint_on PROCASSINIT
  logic                     reset_seen;
  logic [BEAT_INDEX_BITS:0] beats_written [SLOTS];
  logic [ENGINES-1:0]       hold_waited;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign reset_seen = (reset_cycles == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        beats_written[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_request && granted_address[ADDRESS_BITS-1:BEAT_INDEX_BITS] == SLOT_BITS'(s)) begin
          beats_written[s] <= beats_written[s] + 1'b1;
        end else if (read_last && read_pointer[ADDRESS_BITS-1:BEAT_INDEX_BITS] == SLOT_BITS'(s)) begin
          beats_written[s] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_waited <= '0;
    end else begin
      hold_waited <= hold_full & ~grant;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(beat_done[e] && hold_full[e] && !grant[e]))
          else $error("reorder holding register %0d overwritten before its write", e);
      end
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("reorder write port granted two beats in one cycle");
      assert (grant == (hold_full & (~hold_full + 1'b1)))
        else $error("reorder grant %b is not the lowest full holding register of %b", grant, hold_full);
      assert ((hold_waited & hold_full & ~grant) == '0)
        else $error("reorder holding register %b waited more than one cycle for the write port", hold_waited & hold_full & ~grant);
      assert (write_request == (|hold_full))
        else $error("reorder write request %b disagrees with the holding registers %b", write_request, hold_full);
      assert ((result_valid & result_first & ((result_valid & result_first) - 1'b1)) == '0)
        else $error("two windows arrive in one cycle");
      assert (!(window_arrives && (complete[write_slot] || beats_written[write_slot] != '0)))
        else $error("reorder slot %0d reused before it was read", write_slot);
      assert (!(read_issue && (beats_written[read_pointer[ADDRESS_BITS-1:BEAT_INDEX_BITS]] != (BEAT_INDEX_BITS+1)'(1 << BEAT_INDEX_BITS))))
        else $error("reorder window read before all its beats were written");
    end
  end

endmodule
