module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  ecc_corrected,
  input  logic [4:0]  ecc_uncorrectable,
  input  logic        skip_round,
  input  logic        late_track,
  input  logic        timeout_event,
  input  logic        protocol_error_event,
  input  logic        event_sent,
  input  logic        track_stored,
  output logic [63:0] status_counters
);

  function automatic logic [2:0] ones(logic [4:0] pulses);
    ones = {2'b00, pulses[0]} + {2'b00, pulses[1]} + {2'b00, pulses[2]}
         + {2'b00, pulses[3]} + {2'b00, pulses[4]};
  endfunction

  logic [7:0][2:0] step;

  assign step[0] = ones(ecc_corrected);
  assign step[1] = ones(ecc_uncorrectable);
  assign step[2] = {2'b00, skip_round};
  assign step[3] = {2'b00, late_track};
  assign step[4] = {2'b00, timeout_event};
  assign step[5] = {2'b00, protocol_error_event};
  assign step[6] = {2'b00, event_sent};
  assign step[7] = {2'b00, track_stored};

  // counters 0 to 5 saturate, 6 and 7 wrap
  for (genvar i = 0; i < 8; i++) begin : g_counter
    localparam bit WRAP = (i >= 6);

    logic [7:0] count;
    logic [8:0] sum;
    logic       enable;
    logic       count_clk;

    assign sum    = {1'b0, count} + {6'd0, step[i]};
    assign enable = (step[i] != 3'd0) & (WRAP | (count != 8'hFF));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 8'd0;
      end else if (sum[8] & ~WRAP) begin
        count <= 8'hFF;
      end else begin
        count <= sum[7:0];
      end
    end

    assign status_counters[8*i +: 8] = count;
  end

endmodule
