module point_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  sector_id,
  input  logic        write,
  input  logic [60:0] write_data,
  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [63:0] pt_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [60:0]        head;
  logic [COUNT_W-1:0] count;
  logic               memory_empty;
  logic               output_free;
  logic               load;
  logic [60:0]        next_word;

  assign memory_empty = count == '0;
  assign output_free = !pt_valid || pt_ready;
  assign load = output_free && (write || !memory_empty);
  assign next_word = memory_empty ? write_data : head;

  // a word bypasses the memory when it is empty and the output is free
  engine_fifo #(.WIDTH(61), .DEPTH(DEPTH)) u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (write && !(load && memory_empty)),
    .write_data(write_data),
    .read      (load && !memory_empty),
    .head      (head),
    .count     (count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else if (output_free) begin
      pt_valid <= load;
    end
  end

  engine_register #(.WIDTH(64)) u_output_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load),
    .d      ({next_word[60], !next_word[60], sector_id, next_word[59:0]}),
    .q      (pt_data)
  );

endmodule
