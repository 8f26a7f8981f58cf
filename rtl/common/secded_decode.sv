module secded_decode #(
  parameter int DATA_W = 26,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W+CHECK_W-1:0] word,
  output logic [DATA_W-1:0]         data,
  output logic                      corrected,
  output logic                      uncorrectable
);

  localparam logic [CHECK_W-1:0] INVERTED = CHECK_W'(secded_pkg::inverted());

  logic [DATA_W-1:0]  stored_data;
  logic [CHECK_W-1:0] stored_check;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  data_flip;
  logic [CHECK_W-1:0] check_flip;

  assign stored_data  = word[DATA_W-1:0];
  assign stored_check = word[DATA_W+CHECK_W-1:DATA_W] ^ INVERTED;

  // syndrome
  for (genvar i = 0; i < CHECK_W; i++) begin : g_syndrome
    localparam logic [DATA_W-1:0] ROW = DATA_W'(secded_pkg::row(DATA_W, i));
    assign syndrome[i] = stored_check[i] ^ (^(stored_data & ROW));
  end

  // single-bit match
  for (genvar j = 0; j < DATA_W; j++) begin : g_data_flip
    localparam logic [CHECK_W-1:0] COLUMN = CHECK_W'(secded_pkg::column(DATA_W, j));
    assign data_flip[j] = (syndrome == COLUMN);
  end

  for (genvar i = 0; i < CHECK_W; i++) begin : g_check_flip
    assign check_flip[i] = (syndrome == CHECK_W'(1 << i));
  end

  assign data          = stored_data ^ data_flip;
  assign corrected     = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
