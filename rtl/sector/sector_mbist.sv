module sector_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic        bist_active,
  output logic        u_bist_en,
  output logic        u_bist_men,
  output logic        u_bist_wen,
  output logic        u_bist_ren,
  output logic [7:0]  u_bist_addr,
  output logic [31:0] u_bist_din,
  input  logic [31:0] u_bist_dout,
  output logic        v_bist_en,
  output logic        v_bist_men,
  output logic        v_bist_wen,
  output logic        v_bist_ren,
  output logic [7:0]  v_bist_addr,
  output logic [31:0] v_bist_din,
  input  logic [31:0] v_bist_dout,
  output logic        geo_bist_en,
  output logic        geo_bist_men,
  output logic        geo_bist_wen,
  output logic        geo_bist_ren,
  output logic [7:0]  geo_bist_addr,
  output logic [63:0] geo_bist_din,
  input  logic [63:0] geo_bist_dout
);

  logic       start;
  logic [2:0] running;
  logic [2:0] done;
  logic [2:0] fail;

  march_engine #(.WIDTH(32)) u_u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .running   (running[0]),
    .done      (done[0]),
    .fail      (fail[0]),
    .bist_en   (u_bist_en),
    .bist_men  (u_bist_men),
    .bist_wen  (u_bist_wen),
    .bist_ren  (u_bist_ren),
    .bist_addr (u_bist_addr),
    .bist_din  (u_bist_din),
    .bist_dout (u_bist_dout)
  );

  march_engine #(.WIDTH(32)) u_v_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .running   (running[1]),
    .done      (done[1]),
    .fail      (fail[1]),
    .bist_en   (v_bist_en),
    .bist_men  (v_bist_men),
    .bist_wen  (v_bist_wen),
    .bist_ren  (v_bist_ren),
    .bist_addr (v_bist_addr),
    .bist_din  (v_bist_din),
    .bist_dout (v_bist_dout)
  );

  march_engine #(.WIDTH(64)) u_geo_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .running   (running[2]),
    .done      (done[2]),
    .fail      (fail[2]),
    .bist_en   (geo_bist_en),
    .bist_men  (geo_bist_men),
    .bist_wen  (geo_bist_wen),
    .bist_ren  (geo_bist_ren),
    .bist_addr (geo_bist_addr),
    .bist_din  (geo_bist_din),
    .bist_dout (geo_bist_dout)
  );

  // port registers
  // bist_active rises a cycle before the engines raise bist_en and falls a cycle after they drop it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start       <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 3'b000;
      bist_active <= 1'b0;
    end else begin
      start       <= bist_start;
      bist_done   <= &done;
      bist_fail   <= fail;
      bist_active <= start | (|running) | (|done);
    end
  end

endmodule
