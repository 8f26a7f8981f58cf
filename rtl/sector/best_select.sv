module best_select #(
  parameter int LANES = 8,
  localparam int SLICE_W = $clog2(16 / LANES),
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic [LANES-1:0]      live,
  input  logic [LANES-1:0][7:0] score,
  input  logic [PAIRS-1:0]      ahead,
  input  logic [SLICE_W-1:0]    slice,
  input  logic                  keep,
  input  logic [7:0]            best_score,
  input  logic [15:0]           best_position,
  output logic                  found,
  output logic [7:0]            found_score,
  output logic [15:0]           found_position
);

  logic [LANES-1:0] win;
  logic [LANES-1:0] below_best;
  logic [7:0]       slice_score;
  logic [15:0]      slice_position;
  logic             take;

  // ahead holds score[a] <= score[b] for each lane pair a < b, so the lower lane wins a tie
  for (genvar a = 0; a < LANES; a++) begin : g_win
    logic [LANES-1:0] beaten;

    for (genvar b = 0; b < LANES; b++) begin : g_rival
      if (b < a) begin : g_lower
        assign beaten[b] = live[b] && ahead[b * (2 * LANES - b - 1) / 2 + a - b - 1];
      end else if (b > a) begin : g_higher
        assign beaten[b] = live[b] && !ahead[a * (2 * LANES - a - 1) / 2 + b - a - 1];
      end else begin : g_self
        assign beaten[b] = 1'b0;
      end
    end

    assign win[a] = live[a] && beaten == '0;
    assign below_best[a] = score[a] < best_score;
  end

  always_comb begin
    slice_score = '0;
    for (int l = 0; l < LANES; l++) begin
      slice_score = slice_score | (score[l] & {8{win[l]}});
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_position
    assign slice_position[j] = win[j % LANES] && slice == SLICE_W'(j / LANES);
  end

  // the running best is compared lane by lane, so the claim mask only feeds the winner
  assign take = keep ? |(win & below_best) : |live;
  assign found = |live || keep;
  assign found_score = take ? slice_score : best_score;
  assign found_position = take ? slice_position : (keep ? best_position : '0);

endmodule
