module lane_buffer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       write_index,
  input  logic [19:0]      write_data,
  output logic [15:0][19:0] entries
);

  for (genvar k = 0; k < 16; k++) begin : g_entry
    engine_register #(.WIDTH(20)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (write && write_index == 4'(k)),
      .d      (write_data),
      .q      (entries[k])
    );
  end

endmodule
