// read valid of the u bank, three partition clocks after the read
module bank_latency (
  input  logic clk,
  input  logic rst_n,
  input  logic u_rd_en,
  output logic u_rd_valid
);

  logic [2:0] issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 3'd0;
    end else begin
      issued <= {issued[1:0], u_rd_en};
    end
  end

  assign u_rd_valid = issued[2];

endmodule
