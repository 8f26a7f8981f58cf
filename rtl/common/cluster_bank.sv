module cluster_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [25:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [25:0] rd_data,
  output logic        rd_corrected,
  output logic        rd_uncorrectable,
  input  logic [31:0] inj_mask,
  input  logic        inj_arm,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  logic        write_access;
  logic        read_access;
  logic [31:0] encoded_word;
  logic [31:0] macro_din;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign write_access = wr_en & ~bist_hold;
  assign read_access  = rd_en & ~bist_hold;

  // error injection
  logic        inj_armed;
  logic [31:0] inj_pattern;
  logic        inj_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
    end else if (inj_arm) begin
      inj_armed <= 1'b1;
    end else if (write_access) begin
      inj_armed <= 1'b0;
    end
  end

  clock_gate u_inj_gate (
    .clk         (clk),
    .enable      (inj_arm),
    .test_enable (scan_en),
    .gated_clk   (inj_clk)
  );

  always_ff @(posedge inj_clk) begin
    inj_pattern <= inj_mask;
  end

  // write port
  secded_encode #(.DATA_W(26)) u_encode (
    .data (wr_data),
    .word (encoded_word)
  );

  assign macro_din = inj_armed ? (encoded_word ^ inj_pattern) : encoded_word;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // bist read data at the pins
  logic bist_clk;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_dout <= a_dout;
  end

  // read data at the pins
  logic        read_issued;
  logic        raw_valid;
  logic [31:0] raw_word;
  logic        raw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      raw_valid   <= 1'b0;
    end else begin
      read_issued <= read_access;
      raw_valid   <= read_issued;
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= b_dout;
  end

  // decode
  logic [25:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        out_clk;

  secded_decode #(.DATA_W(26)) u_decode (
    .word          (raw_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rd_data <= decoded_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid         <= 1'b0;
      rd_corrected     <= 1'b0;
      rd_uncorrectable <= 1'b0;
    end else begin
      rd_valid         <= raw_valid;
      rd_corrected     <= raw_valid & decoded_corrected;
      rd_uncorrectable <= raw_valid & decoded_uncorrectable;
    end
  end

endmodule
