module secded_decode #(
  parameter int DATA_W = 26,
  localparam int CHECK_W = (DATA_W > 26) ? 7 : 6
) (
  input  logic [DATA_W+CHECK_W-1:0] word,
  output logic [DATA_W-1:0]         data,
  output logic                      corrected,
  output logic                      uncorrectable
);

  localparam logic [CHECK_W-1:0] INVERTED = CHECK_W'(2'b11);

  function automatic int weight_of(int value);
    weight_of = 0;
    for (int position = 0; position < CHECK_W; position++) begin
      weight_of += (value >> position) & 1;
    end
  endfunction

  // columns of weight 3, then 5, then 7, each weight in ascending value
  function automatic logic [DATA_W*CHECK_W-1:0] data_columns();
    int found;
    found = 0;
    data_columns = '0;
    for (int weight = 3; weight <= CHECK_W; weight += 2) begin
      for (int value = 1; value < (1 << CHECK_W); value++) begin
        if (found < DATA_W && weight_of(value) == weight) begin
          data_columns[found*CHECK_W +: CHECK_W] = CHECK_W'(value);
          found++;
        end
      end
    end
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMNS = data_columns();

  function automatic logic [DATA_W-1:0] row_mask(int check_index);
    for (int index = 0; index < DATA_W; index++) begin
      row_mask[index] = COLUMNS[index*CHECK_W + check_index];
    end
  endfunction

  logic [DATA_W-1:0]  stored_data;
  logic [CHECK_W-1:0] stored_check;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  data_flip;
  logic [CHECK_W-1:0] check_flip;

  assign stored_data  = word[DATA_W-1:0];
  assign stored_check = word[DATA_W+CHECK_W-1:DATA_W] ^ INVERTED;

  // syndrome
  for (genvar i = 0; i < CHECK_W; i++) begin : g_syndrome
    localparam logic [DATA_W-1:0] ROW = row_mask(i);
    assign syndrome[i] = stored_check[i] ^ (^(stored_data & ROW));
  end

  // single-bit match
  for (genvar j = 0; j < DATA_W; j++) begin : g_data_flip
    localparam logic [CHECK_W-1:0] COLUMN = COLUMNS[j*CHECK_W +: CHECK_W];
    assign data_flip[j] = (syndrome == COLUMN);
  end

  for (genvar i = 0; i < CHECK_W; i++) begin : g_check_flip
    assign check_flip[i] = (syndrome == CHECK_W'(1 << i));
  end

  assign data          = stored_data ^ data_flip;
  assign corrected     = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
