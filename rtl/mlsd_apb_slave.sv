// APB3 slave and register file.
module mlsd_apb_slave #(
  parameter int ENGINES = 8
) (
  input  logic               clk,                    // apb_clk
  input  logic               rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]        paddr,                  // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,
  input  logic               ready,                  // first copy after a reset acknowledged
  output logic [ENGINES-1:0] engine_enable,
  output logic               lms_enable,
  output logic               alpha_fixed,
  output logic [1:0]         alpha_preset,
  output logic [23:0]        level_offset,           // offset(b) in bits 6b+5:6b
  output logic               config_written,
  input  logic [25:0]        status_target,
  input  logic [8:0]         status_alpha_estimate,
  input  logic [31:0]        status_windows,
  input  logic [15:0]        status_dropped,
  input  logic [15:0]        status_partial,
  input  logic               status_idle,
  input  logic [ENGINES-1:0] status_busy,
  output logic               sensor_control_write,
  input  logic               sensor_enable,
  input  logic [2:0]         sensor_select,
  input  logic [9:0]         sensor_code,
  input  logic               sensor_done,
  input  logic               sensor_alarm,
  input  logic               alarm_latched,
  output logic               alarm_clear,
  input  logic [3:0]         metal_revision
);

  // REGISTER MAP
  localparam logic [9:0] ID_INDEX           = 10'd0;
  localparam logic [9:0] CTRL_INDEX         = 10'd1;
  localparam logic [9:0] LEVEL_OFFSET_INDEX = 10'd2;
  localparam logic [9:0] TARGET_INDEX       = 10'd3;
  localparam logic [9:0] ALPHA_EST_INDEX    = 10'd4;
  localparam logic [9:0] WINDOWS_INDEX      = 10'd5;
  localparam logic [9:0] DROPS_INDEX        = 10'd6;
  localparam logic [9:0] STATUS_INDEX       = 10'd7;
  localparam logic [9:0] SENSOR_CTRL_INDEX  = 10'd8;
  localparam logic [9:0] SENSOR_DATA_INDEX  = 10'd9;
  localparam logic [9:0] REVISION_INDEX     = 10'd10;
  localparam logic [31:0] IDENTIFICATION    = 32'h4D4C_5344;

  logic [9:0] word_index;
  logic       mapped;
  logic       write;

  assign word_index = paddr[11:2];
  assign mapped = (word_index <= REVISION_INDEX);

  // Writes take effect on the edge that completes the access phase
  assign write = psel & penable & pready & pwrite & mapped;

  assign config_written = write & ((word_index == CTRL_INDEX) | (word_index == LEVEL_OFFSET_INDEX));
  assign sensor_control_write = write & (word_index == SENSOR_CTRL_INDEX);
  assign alarm_clear = write & (word_index == STATUS_INDEX) & pwdata[0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= '1;
      lms_enable <= 1'b1;
      alpha_fixed <= 1'b0;
      alpha_preset <= 2'd2;
      level_offset <= 24'd0;
    end else if (write) begin
      if (word_index == CTRL_INDEX) begin
        engine_enable <= pwdata[ENGINES-1:0];
        lms_enable <= pwdata[8];
        alpha_fixed <= pwdata[9];
        alpha_preset <= pwdata[13:12];
      end
      if (word_index == LEVEL_OFFSET_INDEX) begin
        for (int b = 0; b < 4; b++) begin
          level_offset[6*b +: 6] <= pwdata[8*b +: 6];
        end
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word_index)
      ID_INDEX: begin
        read_value = IDENTIFICATION;
      end
      CTRL_INDEX: begin
        read_value[ENGINES-1:0] = engine_enable;
        read_value[8] = lms_enable;
        read_value[9] = alpha_fixed;
        read_value[13:12] = alpha_preset;
      end
      LEVEL_OFFSET_INDEX: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 6] = level_offset[6*b +: 6];
        end
      end
      TARGET_INDEX: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 6] = status_target[6*b +: 6];
        end
        read_value[31:30] = status_target[25:24];
      end
      ALPHA_EST_INDEX: begin
        read_value[8:0] = status_alpha_estimate;
      end
      WINDOWS_INDEX: begin
        read_value = status_windows;
      end
      DROPS_INDEX: begin
        read_value = {status_partial, status_dropped};
      end
      STATUS_INDEX: begin
        read_value[0] = alarm_latched;
        read_value[1] = status_idle;
        read_value[8 +: ENGINES] = status_busy;
      end
      SENSOR_CTRL_INDEX: begin
        read_value[0] = sensor_enable;
        read_value[3:1] = sensor_select;
      end
      SENSOR_DATA_INDEX: begin
        read_value[9:0] = sensor_code;
        read_value[16] = sensor_done;
        read_value[17] = sensor_alarm;
      end
      REVISION_INDEX: begin
        read_value[3:0] = metal_revision;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // RESPONSE
  // Read data follows the registers in the access phase, so a read sees every edge before it
  assign prdata = (psel & ~pwrite) ? read_value : 32'd0;
  assign pslverr = psel & ~mapped;

  assign pready = ready;

endmodule
