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

  // each track leaves as two items, pixel layer 0 then 1; the track is released with layer 1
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

  // products; z keeps only what its low byte needs
  logic signed [24:0] phi_product;
  logic signed [20:0] z_product;
  logic [11:0]        product_phi_step;
  logic [7:0]         product_z_step;
  logic [11:0]        product_phi;
  logic [7:0]         product_z0;
  logic [1:0]         product_pattern;
  logic [4:0]         product_index;
  logic               product_layer;
  logic               product_clk;

  assign phi_product = operand_kappa * signed'({1'b0, operand_proj});
  assign z_product   = operand_tanl * signed'({1'b0, operand_radius});

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_phi_step <= phi_product[19:8];
    product_z_step   <= z_product[15:8];
    product_phi      <= operand_phi;
    product_z0       <= operand_z0;
    product_pattern  <= operand_pattern;
    product_index    <= operand_index;
    product_layer    <= operand_layer;
  end

  // azimuth and z at the layer
  logic extrap_clk;

  clock_gate u_extrap_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (extrap_clk)
  );

  always_ff @(posedge extrap_clk) begin
    extrap_phi     <= product_phi + product_phi_step;
    extrap_z       <= product_z0 + product_z_step;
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
