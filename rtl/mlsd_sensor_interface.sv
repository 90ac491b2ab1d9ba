// Sensor control, sampling and alarm latch on apb_clk.
module mlsd_sensor_interface (
  input  logic       clk,             // apb_clk
  input  logic       rst_n,
  input  logic       control_write,   // SENSOR_CTRL written
  input  logic [4:0] control_data,    // start, select, enable
  input  logic       alarm_clear,     // write of 1 to STATUS.ALARM
  output logic       sensor_enable,
  output logic [2:0] sensor_select,
  output logic       sensor_start,
  input  logic [9:0] sensor_code,
  input  logic       sensor_done,
  input  logic       sensor_alarm,
  output logic [9:0] code,
  output logic       done,
  output logic       alarm,
  output logic       alarm_latched
);

  // SENSOR INPUTS
  // These flops drive the sensor pins directly and share its branch of the clock tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      sensor_select <= 3'd0;
      sensor_start <= 1'b0;
    end else begin
      sensor_start <= control_write & control_data[4];
      if (control_write) begin
        sensor_enable <= control_data[0];
        sensor_select <= control_data[3:1];
      end
    end
  end

  // SENSOR OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 10'd0;
      done <= 1'b0;
      alarm <= 1'b0;
    end else begin
      code <= sensor_code;
      done <= sensor_done;
      alarm <= sensor_alarm;
    end
  end

  // ALARM LATCH
  // A sampled alarm wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_latched <= 1'b0;
    end else begin
      alarm_latched <= (alarm_latched & ~alarm_clear) | alarm;
    end
  end

endmodule
