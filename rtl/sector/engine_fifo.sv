module engine_fifo #(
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

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    engine_register #(.WIDTH(WIDTH)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (write && write_pointer == POINTER_W'(k)),
      .d      (write_data),
      .q      (entries[k])
    );
  end

  assign head = entries[read_pointer];

endmodule
