// Behavioural model of the temperature and voltage sensor macro.
module tv_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [2:0] select,
  input  logic       start,
  output logic [9:0] code,
  output logic       done,
  output logic       alarm
);

  logic        converting;
  int unsigned remaining;
  logic [2:0]  select_taken;

  initial begin
    code = 10'd0;
    done = 1'b0;
    alarm = 1'b0;
    converting = 1'b0;
    remaining = 0;
    select_taken = 3'd0;
  end

  // CONVERSION
  // A conversion runs only while enable stays high; code adds the select taken at start
  always @(posedge clk) begin
    if (enable && start) begin
      converting <= 1'b1;
      remaining <= tv_sensor_pkg::conversion_cycles;
      select_taken <= select;
      done <= 1'b0;
    end else if (!enable) begin
      converting <= 1'b0;
    end else if (converting) begin
      if (remaining <= 1) begin
        converting <= 1'b0;
        done <= 1'b1;
        code <= tv_sensor_pkg::code_value + 10'(select_taken);
      end else begin
        remaining <= remaining - 1;
      end
    end
  end

  // ALARM
  always @(posedge clk) begin
    alarm <= enable & tv_sensor_pkg::alarm_force;
  end

endmodule
