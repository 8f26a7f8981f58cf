module match_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_wr_valid,
  input  logic        win_wr_set,
  input  logic [4:0]  win_wr_index,
  input  logic [47:0] win_wr_value,
  input  logic [1:0]  set_clear,
  input  logic        emit_set,
  input  logic [1:0]  pt_valid,
  input  logic [1:0]  pt_layer,
  input  logic [23:0] pt_phi,
  input  logic [23:0] pt_z,
  input  logic [31:0] match_window,
  input  logic [1:0]  cand_layer,
  input  logic        best_clear,
  output logic [19:0] best_read
);

  // windows of both sets: [11:0] pphi0, [23:12] pz0, [35:24] pphi1, [47:36] pz1
  logic [47:0] window [2];
  logic [1:0]  window_valid;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        write_here;
    logic        window_clk;
    logic [47:0] value;
    logic        valid_q;

    assign write_here = win_wr_valid & (win_wr_set == 1'(s)) & (win_wr_index == 5'(INDEX));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (set_clear[s]) begin
        valid_q <= 1'b0;
      end else if (write_here) begin
        valid_q <= 1'b1;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      value <= win_wr_value;
    end

    assign window[s]       = value;
    assign window_valid[s] = valid_q;
  end

  // compare both merged points with this track's window of their layer
  logic [47:0] active_window;
  logic        active_valid;
  logic [1:0]  pass_q;
  logic [18:0] key_q [2];

  assign active_window = window[emit_set];
  assign active_valid  = window_valid[emit_set];

  for (genvar p = 0; p < 2; p++) begin : g_point
    logic [11:0] phi;
    logic [11:0] z;
    logic [11:0] predicted_phi;
    logic [11:0] predicted_z;
    logic [7:0]  width_phi;
    logic [7:0]  width_z;
    logic [11:0] delta_phi;
    logic [11:0] delta_z;
    logic [11:0] folded_phi;
    logic [11:0] folded_z;
    logic        inside_phi;
    logic        inside_z;
    logic        pass;
    logic [8:0]  score;
    logic        key_clk;
    logic [18:0] key_value;

    assign phi           = pt_phi[12*p +: 12];
    assign z             = pt_z[12*p +: 12];
    assign predicted_phi = pt_layer[p] ? active_window[35:24] : active_window[11:0];
    assign predicted_z   = pt_layer[p] ? active_window[47:36] : active_window[23:12];
    assign width_phi     = pt_layer[p] ? match_window[23:16] : match_window[7:0];
    assign width_z       = pt_layer[p] ? match_window[31:24] : match_window[15:8];
    assign delta_phi     = phi - predicted_phi;
    assign delta_z       = z - predicted_z;

    // a negative difference is inverted rather than negated, and its missing one is added back below
    assign folded_phi = delta_phi ^ {12{delta_phi[11]}};
    assign folded_z   = delta_z ^ {12{delta_z[11]}};
    assign inside_phi = (folded_phi[11:8] == 4'd0) & (delta_phi[11] ? folded_phi[7:0] < width_phi : folded_phi[7:0] <= width_phi);
    assign inside_z   = (folded_z[11:8] == 4'd0) & (delta_z[11] ? folded_z[7:0] < width_z : folded_z[7:0] <= width_z);
    assign pass       = pt_valid[p] & active_valid & inside_phi & inside_z;
    assign score      = {1'b0, folded_phi[7:0]} + {1'b0, folded_z[7:0]} + {8'b0, delta_phi[11]} + {8'b0, delta_z[11]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_q[p] <= 1'b0;
      end else begin
        pass_q[p] <= pass;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pass),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_value <= {score, ~delta_phi[8], delta_phi[7:0], ~delta_z[11]};
    end

    assign key_q[p] = key_value;
  end

  // best point per layer, read, compared and written in one cycle
  // with score and dphi equal, |dz| is equal too, so the sign of dz orders the key as dz + 256 would
  logic [1:0]  has;
  logic [18:0] best_key [2];
  logic        first_below;
  logic        second_below;
  logic        first_before_second;

  assign first_below         = key_q[0] < best_key[cand_layer[0]];
  assign second_below        = key_q[1] < best_key[cand_layer[1]];
  assign first_before_second = key_q[0] < key_q[1];

  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic        take_first;
    logic        take_second;
    logic        update;
    logic        best_clk;
    logic        has_q;
    logic [18:0] key_value;

    assign take_first  = pass_q[0] & (cand_layer[0] == 1'(l)) & (~has_q | first_below);
    assign take_second = pass_q[1] & (cand_layer[1] == 1'(l)) & (~has_q | second_below);
    assign update      = take_first | take_second;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update | best_clear),
      .test_enable (scan_en),
      .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        has_q <= 1'b0;
      end else begin
        has_q <= ~best_clear;
      end
    end

    always_ff @(posedge best_clk) begin
      if (take_first & (~take_second | first_before_second)) begin
        key_value <= key_q[0];
      end else begin
        key_value <= key_q[1];
      end
    end

    assign has[l]      = has_q;
    assign best_key[l] = key_value;
  end

  // copy for the refit, taken when the event is handed over
  logic        read_clk;
  logic [19:0] read_value;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (best_clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value[9]     <= has[0];
    read_value[8:0]   <= has[0] ? {~best_key[0][9], best_key[0][8:1]} : 9'd0;
    read_value[19]    <= has[1];
    read_value[18:10] <= has[1] ? {~best_key[1][9], best_key[1][8:1]} : 9'd0;
  end

  assign best_read = read_value;

endmodule
