module secded_encode #(
  parameter int DATA_W = 26,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W-1:0]         data,
  output logic [DATA_W+CHECK_W-1:0] word
);

  localparam logic [CHECK_W-1:0] INVERTED = CHECK_W'(secded_pkg::inverted());

  logic [CHECK_W-1:0] check;

  for (genvar i = 0; i < CHECK_W; i++) begin : g_check
    localparam logic [DATA_W-1:0] ROW = DATA_W'(secded_pkg::row(DATA_W, i));
    assign check[i] = ^(data & ROW);
  end

  assign word = {check ^ INVERTED, data};

endmodule
