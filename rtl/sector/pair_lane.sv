module pair_lane (
  input  logic [5:0] u_charge,
  input  logic [3:0] u_time,
  input  logic [5:0] v_charge,
  input  logic [3:0] v_time,
  input  logic       v_present,
  input  logic [3:0] charge_window,
  input  logic [3:0] time_window,
  input  logic [1:0] time_shift,
  output logic       pass,
  output logic [7:0] score
);

  logic [5:0]  charge_difference;
  logic [6:0]  charge_sum;
  logic [10:0] charge_limit;
  logic [3:0]  time_difference;
  logic [7:0]  time_term;

  assign charge_difference = (u_charge > v_charge) ? u_charge - v_charge : v_charge - u_charge;
  assign charge_sum = {1'b0, u_charge} + {1'b0, v_charge};
  assign charge_limit = 11'(charge_window) * 11'(charge_sum);
  assign time_difference = (u_time > v_time) ? u_time - v_time : v_time - u_time;
  assign time_term = {4'd0, time_difference} << time_shift;

  assign pass = v_present && {2'b00, charge_difference, 3'b000} <= charge_limit && time_difference <= time_window;
  assign score = {2'b00, charge_difference} + time_term;

endmodule
