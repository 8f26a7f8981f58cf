package secded_pkg;

  localparam int MAX_DATA_W  = 64;
  localparam int MAX_CHECK_W = 8;

  function automatic int check_width(int data_w);
    return (data_w > 26) ? 7 : 6;
  endfunction

  function automatic int weight_of(int value, int check_w);
    weight_of = 0;
    for (int position = 0; position < check_w; position++) begin
      weight_of += (value >> position) & 1;
    end
  endfunction

  // column of one data bit: weight 3, then 5, then 7, each weight in ascending value
  function automatic logic [MAX_CHECK_W-1:0] column(int data_w, int index);
    int check_w;
    int found;
    check_w = check_width(data_w);
    found   = 0;
    column  = '0;
    for (int weight = 3; weight <= check_w; weight += 2) begin
      for (int value = 1; value < (1 << check_w); value++) begin
        if (weight_of(value, check_w) == weight) begin
          if (found == index) begin
            column = MAX_CHECK_W'(value);
          end
          found++;
        end
      end
    end
  endfunction

  // data bits that one check bit covers
  function automatic logic [MAX_DATA_W-1:0] row(int data_w, int check_index);
    logic [MAX_CHECK_W-1:0] bits;
    row = '0;
    for (int index = 0; index < data_w; index++) begin
      bits       = column(data_w, index);
      row[index] = bits[check_index];
    end
  endfunction

  // check bits 0 and 1 are stored inverted, so that all-zero and all-one words are uncorrectable
  function automatic logic [MAX_CHECK_W-1:0] inverted();
    return MAX_CHECK_W'(2'b11);
  endfunction

endpackage
