module pair_core #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            charge_window,
  input  logic [3:0]            time_window,
  input  logic [1:0]            time_shift,
  input  logic                  head_valid,
  input  logic                  head_end,
  input  logic                  head_slot,
  input  logic [3:0]            head_index,
  input  logic                  head_last,
  input  logic                  head_uncorrectable,
  input  logic [19:0]           head_cluster,
  output logic                  head_take,
  input  logic [1:0]            slot_loaded,
  input  logic [1:0][4:0]       slot_count,
  input  logic [1:0][15:0][19:0] lanes,
  input  logic                  credit,
  output logic                  start,
  output logic                  active,
  output logic                  token_valid,
  output logic                  token_end,
  output logic                  token_found,
  output logic                  token_last,
  output logic                  token_slot,
  output logic                  token_uncorrectable,
  output logic [3:0]            token_u_index,
  output logic [3:0]            token_v_index,
  output logic [9:0]            token_u_strip
);

  localparam int SLICES = 16 / LANES;
  localparam int SLICE_W = $clog2(SLICES);
  localparam int LANE_W = $clog2(LANES);
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // slice sequencing
  logic               running;
  logic [SLICE_W-1:0] slice;
  logic               fire;
  logic               fire_last;

  assign start = !running && head_valid && credit && (head_end || slot_loaded[head_slot]);
  assign fire = running || start;
  assign fire_last = fire && (head_end || slice == SLICE_W'(SLICES - 1));
  assign head_take = fire_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slice <= '0;
    end else if (fire) begin
      running <= !fire_last;
      slice <= fire_last ? '0 : slice + 1'b1;
    end
  end

  // lane tests of the slice
  logic [LANES-1:0]      lane_pass;
  logic [LANES-1:0][7:0] lane_score;
  logic [PAIRS-1:0]      lane_ahead;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]  position;
    logic [19:0] cluster;

    assign position = {slice, LANE_W'(l)};
    assign cluster = lanes[head_slot][position];

    pair_lane u_lane (
      .u_charge     (head_cluster[9:4]),
      .u_time       (head_cluster[3:0]),
      .v_charge     (cluster[9:4]),
      .v_time       (cluster[3:0]),
      .v_present    ({1'b0, position} < slot_count[head_slot]),
      .charge_window(charge_window),
      .time_window  (time_window),
      .time_shift   (time_shift),
      .pass         (lane_pass[l]),
      .score        (lane_score[l])
    );
  end

  for (genvar a = 0; a < LANES; a++) begin : g_order
    for (genvar b = a + 1; b < LANES; b++) begin : g_rival
      assign lane_ahead[a * (2 * LANES - a - 1) / 2 + b - a - 1] = lane_score[a] <= lane_score[b];
    end
  end

  // slice register
  logic                  slice_valid;
  logic                  slice_first;
  logic                  slice_final;
  logic                  slice_end;
  logic [SLICE_W-1:0]    slice_number;
  logic [LANES-1:0]      slice_pass;
  logic [LANES-1:0][7:0] slice_score;
  logic [PAIRS-1:0]      slice_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
      slice_final <= 1'b0;
      slice_end <= 1'b0;
      slice_number <= '0;
    end else begin
      slice_valid <= fire;
      slice_first <= slice == '0;
      slice_final <= fire_last;
      slice_end <= head_end;
      slice_number <= slice;
    end
  end

  engine_register #(.WIDTH(LANES * 9 + PAIRS)) u_slice_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (fire && !head_end),
    .d      ({lane_pass, lane_score, lane_ahead}),
    .q      ({slice_pass, slice_score, slice_ahead})
  );

  // cluster fields, taken with the last slice
  logic       held_end;
  logic       held_slot;
  logic [3:0] held_index;
  logic       held_last;
  logic       held_uncorrectable;
  logic [9:0] held_strip;

  engine_register #(.WIDTH(18)) u_held_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (fire_last),
    .d      ({head_end, head_slot, head_index, head_last, head_uncorrectable, head_cluster[19:10]}),
    .q      ({held_end, held_slot, held_index, held_last, held_uncorrectable, held_strip})
  );

  // masked select and running best
  // pass and score were registered a cycle earlier, so the claim loop holds only the mask, the select and the
  // compare with the running best
  logic [15:0]      claimed;
  logic [LANES-1:0] live;
  logic             best_valid;
  logic [7:0]       best_score;
  logic [15:0]      best_position;
  logic             found;
  logic [7:0]       found_score;
  logic [15:0]      found_position;
  logic             select_step;
  logic             carry_step;
  logic             claim_step;

  for (genvar l = 0; l < LANES; l++) begin : g_live
    assign live[l] = slice_pass[l] && !claimed[{slice_number, LANE_W'(l)}];
  end

  best_select #(.LANES(LANES)) u_select (
    .live          (live),
    .score         (slice_score),
    .ahead         (slice_ahead),
    .slice         (slice_number),
    .keep          (best_valid && !slice_first),
    .best_score    (best_score),
    .best_position (best_position),
    .found         (found),
    .found_score   (found_score),
    .found_position(found_position)
  );

  assign select_step = slice_valid && !slice_end;
  assign carry_step = select_step && !slice_final;
  assign claim_step = select_step && slice_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (carry_step) begin
      best_valid <= found;
    end
  end

  engine_register #(.WIDTH(24)) u_best_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (carry_step),
    .d      ({found_score, found_position}),
    .q      ({best_score, best_position})
  );

  // claim mask, cleared after the last u cluster of a sensor
  logic claim_clk;

  clock_gate u_claim_gate (
    .clk        (clk),
    .enable     (claim_step),
    .test_enable(scan_en),
    .gated_clk  (claim_clk)
  );

  always_ff @(posedge claim_clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= held_last ? '0 : claimed | found_position;
    end
  end

  // pair token
  logic [3:0] found_index;

  always_comb begin
    found_index = '0;
    for (int j = 0; j < 16; j++) begin
      found_index = found_index | (4'(j) & {4{found_position[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= slice_valid && slice_final;
    end
  end

  engine_register #(.WIDTH(23)) u_token_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (slice_valid && slice_final),
    .d      ({held_end, found && !held_end, held_last, held_slot, held_uncorrectable, held_index, found_index,
              held_strip}),
    .q      ({token_end, token_found, token_last, token_slot, token_uncorrectable, token_u_index, token_v_index,
              token_u_strip})
  );

  assign active = start || running || slice_valid || token_valid;

endmodule
