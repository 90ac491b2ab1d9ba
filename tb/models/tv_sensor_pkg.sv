// Settings of the sensor model that a testbench drives.
package tv_sensor_pkg;

  bit alarm_force = 1'b0;
  logic [9:0] code_value = 10'd300;
  int unsigned conversion_cycles = 20;

endpackage
