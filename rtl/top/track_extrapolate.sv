module track_extrapolate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               track_valid,
  output logic               track_ready,
  input  logic [11:0]        track_kappa,
  input  logic [11:0]        track_phi,
  input  logic [7:0]         track_z0,
  input  logic signed [8:0]  track_tanl,
  input  logic [1:0]         track_pattern,
  input  logic [4:0]         track_index,
  input  logic [27:0]        pixel_proj,
  input  logic [27:0]        pixel_radius,
  output logic               extrap_valid,
  input  logic               extrap_ready,
  output logic [11:0]        extrap_phi,
  output logic [7:0]         extrap_z,
  output logic [4:0]         extrap_track,
  output logic               extrap_layer,
  output logic [1:0]         extrap_pattern
);

  // each track leaves as two items, pixel layer 0 then 1, and is released with layer 1
  logic advance;
  logic operand_valid;
  logic operand_layer;
  logic second_layer;
  logic load_track;
  logic load_layer;
  logic product_valid;

  assign advance      = ~extrap_valid | extrap_ready;
  assign second_layer = operand_valid & ~operand_layer;
  assign load_track   = advance & ~second_layer & track_valid;
  assign load_layer   = advance & (second_layer | track_valid);
  assign track_ready  = advance & second_layer;

  // operands
  logic signed [11:0] operand_kappa;
  logic [11:0]        operand_phi;
  logic [7:0]         operand_z0;
  logic signed [8:0]  operand_tanl;
  logic [1:0]         operand_pattern;
  logic [4:0]         operand_index;
  logic [11:0]        operand_proj;
  logic [11:0]        operand_radius;
  logic               track_clk;
  logic               layer_clk;

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (load_track),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    operand_kappa   <= track_kappa;
    operand_phi     <= track_phi;
    operand_z0      <= track_z0;
    operand_tanl    <= track_tanl;
    operand_pattern <= track_pattern;
    operand_index   <= track_index;
  end

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (load_layer),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    operand_proj   <= second_layer ? pixel_proj[27:16] : pixel_proj[11:0];
    operand_radius <= second_layer ? pixel_radius[27:16] : pixel_radius[11:0];
  end

  // the azimuth lever is taken in three 4-bit pieces and the z lever in two 6-bit halves, each with
  // its own multiplier, so the products fit the period. z keeps only what its low byte needs.
  logic signed [16:0] phi_low_product;
  logic signed [16:0] phi_middle_product;
  logic signed [16:0] phi_high_product;
  logic signed [15:0] z_low_product;
  logic signed [15:0] z_high_product;
  logic [15:0]        product_phi_low;
  logic [15:0]        product_phi_middle;
  logic [11:0]        product_phi_high;
  logic [15:0]        product_z_low;
  logic [9:0]         product_z_high;
  logic [11:0]        product_phi;
  logic [7:0]         product_z0;
  logic [1:0]         product_pattern;
  logic [4:0]         product_index;
  logic               product_layer;
  logic               product_clk;

  assign phi_low_product    = operand_kappa * signed'({1'b0, operand_proj[3:0]});
  assign phi_middle_product = operand_kappa * signed'({1'b0, operand_proj[7:4]});
  assign phi_high_product   = operand_kappa * signed'({1'b0, operand_proj[11:8]});
  assign z_low_product      = operand_tanl * signed'({1'b0, operand_radius[5:0]});
  assign z_high_product     = operand_tanl * signed'({1'b0, operand_radius[11:6]});

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_phi_low    <= phi_low_product[15:0];
    product_phi_middle <= phi_middle_product[15:0];
    product_phi_high   <= phi_high_product[11:0];
    product_z_low      <= z_low_product;
    product_z_high     <= z_high_product[9:0];
    product_phi      <= operand_phi;
    product_z0       <= operand_z0;
    product_pattern  <= operand_pattern;
    product_index    <= operand_index;
    product_layer    <= operand_layer;
  end

  // azimuth and z at the layer
  logic [19:0] phi_sum;
  logic [15:0] z_sum;
  logic        extrap_clk;

  assign phi_sum = {product_phi, 8'd0} + {product_phi_high, 8'd0}
                 + {product_phi_middle, 4'd0} + {{4{product_phi_low[15]}}, product_phi_low};
  assign z_sum   = {product_z0, 8'd0} + {product_z_high, 6'd0} + product_z_low;

  clock_gate u_extrap_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (extrap_clk)
  );

  always_ff @(posedge extrap_clk) begin
    extrap_phi     <= phi_sum[19:8];
    extrap_z       <= z_sum[15:8];
    extrap_track   <= product_index;
    extrap_layer   <= product_layer;
    extrap_pattern <= product_pattern;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_layer <= 1'b0;
      product_valid <= 1'b0;
      extrap_valid  <= 1'b0;
    end else if (advance) begin
      operand_valid <= second_layer | track_valid;
      operand_layer <= second_layer;
      product_valid <= operand_valid;
      extrap_valid  <= product_valid;
    end
  end

endmodule
