module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  input  logic               read,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [COUNT_W-1:0]        write_position;
  logic [DEPTH:0][WIDTH-1:0] entries;

  assign write_position = count - COUNT_W'(read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  // entries move down one place on a read, so the head is always entry 0
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic fill;

    assign fill = write && write_position == COUNT_W'(k);

    engine_register #(.WIDTH(WIDTH)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (fill || (read && COUNT_W'(k + 1) < count)),
      .d      (fill ? write_data : entries[k + 1]),
      .q      (entries[k])
    );
  end

  assign entries[DEPTH] = write_data;
  assign head = entries[0];

endmodule
