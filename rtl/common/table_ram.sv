module table_ram #(
  parameter int DATA_W = 57,
  localparam int STORED_W = DATA_W + 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [7:0]          wr_addr,
  input  logic [DATA_W-1:0]   wr_data,
  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [7:0]          rd_addr,
  output logic                out_valid,
  output logic [DATA_W-1:0]   out_data,
  output logic                out_corrected,
  output logic                out_uncorrectable,
  input  logic [STORED_W-1:0] inj_mask,
  input  logic                inj_arm,
  input  logic                bist_hold,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [STORED_W-1:0] bist_din,
  output logic [STORED_W-1:0] bist_dout
);

  logic [7:0] out_addr;
  logic       writeback;

  // arbitration: write-back, then write, then read
  logic write_accept;
  logic read_accept;
  logic macro_enable;
  logic macro_write;

  assign wr_ready     = ~bist_hold & ~writeback;
  assign rd_ready     = ~bist_hold & ~writeback & ~wr_valid;
  assign write_accept = wr_valid & wr_ready;
  assign read_accept  = rd_valid & rd_ready;
  assign macro_write  = (writeback & ~bist_hold) | write_accept;
  assign macro_enable = macro_write | read_accept;

  // error injection
  logic                inj_armed;
  logic [STORED_W-1:0] inj_pattern;
  logic                inj_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
    end else if (inj_arm) begin
      inj_armed <= 1'b1;
    end else if (write_accept) begin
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

  // write data
  logic [DATA_W-1:0]   write_data;
  logic [STORED_W-1:0] encoded_word;
  logic [STORED_W-1:0] macro_din;
  logic [7:0]          macro_addr;
  logic [STORED_W-1:0] macro_dout;

  assign write_data = writeback ? out_data : wr_data;

  secded_encode #(.DATA_W(DATA_W)) u_encode (
    .data (write_data),
    .word (encoded_word)
  );

  // a write-back never takes the injection
  assign macro_din = (inj_armed & ~writeback) ? (encoded_word ^ inj_pattern) : encoded_word;

  always_comb begin
    if (writeback) begin
      macro_addr = out_addr;
    end else if (wr_valid) begin
      macro_addr = wr_addr;
    end else begin
      macro_addr = rd_addr;
    end
  end

  if (DATA_W == 57) begin : g_macro_64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (read_accept),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({STORED_W{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({STORED_W{1'b1}})
    );
  end else begin : g_macro_48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (macro_write),
      .A_REN       (read_accept),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({STORED_W{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({STORED_W{1'b1}})
    );
  end

  // read pipeline: issue, pins, decode
  logic       issued_valid;
  logic       issued_cancel;
  logic [7:0] issued_addr;
  logic       issued_clk;
  logic       raw_valid;
  logic       raw_cancel;
  logic [7:0] raw_addr;
  logic       raw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      raw_valid    <= 1'b0;
      raw_cancel   <= 1'b0;
    end else begin
      issued_valid <= read_accept;
      raw_valid    <= issued_valid;
      raw_cancel   <= issued_cancel;
    end
  end

  clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_addr <= rd_addr;
  end

  // the macro output is shared by function and bist reads
  logic [STORED_W-1:0] raw_word;
  logic                raw_enable;

  assign raw_enable = issued_valid | bist_en;

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_enable),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= macro_dout;
    raw_addr <= issued_addr;
  end

  assign bist_dout = raw_word;

  // a write accepted after the read cancels its write-back
  assign issued_cancel = write_accept & (wr_addr == issued_addr);

  logic [DATA_W-1:0] decoded_data;
  logic              decoded_corrected;
  logic              decoded_uncorrectable;
  logic              writeback_next;
  logic              out_clk;

  secded_decode #(.DATA_W(DATA_W)) u_decode (
    .word          (raw_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  assign writeback_next = raw_valid & decoded_corrected & ~raw_cancel
                        & ~(write_accept & (wr_addr == raw_addr));

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= decoded_data;
    out_addr <= raw_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid         <= 1'b0;
      out_corrected     <= 1'b0;
      out_uncorrectable <= 1'b0;
      writeback         <= 1'b0;
    end else begin
      out_valid         <= raw_valid;
      out_corrected     <= raw_valid & decoded_corrected;
      out_uncorrectable <= raw_valid & decoded_uncorrectable;
      writeback         <= writeback_next;
    end
  end

endmodule
