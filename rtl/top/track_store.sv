module track_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        st_wr_valid,
  output logic        st_wr_ready,
  input  logic [7:0]  st_wr_addr,
  input  logic [56:0] st_wr_data,
  input  logic        win_rd_valid,
  output logic        win_rd_ready,
  input  logic [7:0]  win_rd_addr,
  output logic        win_out_valid,
  output logic [56:0] win_out_data,
  output logic        win_out_uncorrectable,
  input  logic        refit_rd_valid,
  output logic        refit_rd_ready,
  input  logic [7:0]  refit_rd_addr,
  output logic        refit_out_valid,
  output logic [56:0] refit_out_data,
  output logic        refit_out_uncorrectable,
  input  logic [17:0] top_inject,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  // window reads before refit reads
  logic        rd_valid;
  logic        rd_ready;
  logic [7:0]  rd_addr;
  logic        out_valid;
  logic [56:0] out_data;
  logic        out_corrected;
  logic        out_uncorrectable;

  assign rd_valid       = win_rd_valid | refit_rd_valid;
  assign rd_addr        = win_rd_valid ? win_rd_addr : refit_rd_addr;
  assign win_rd_ready   = rd_ready;
  assign refit_rd_ready = rd_ready & ~win_rd_valid;

  // owner of each read in flight
  logic [2:0] refit_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_tag <= 3'b0;
    end else begin
      refit_tag <= {refit_tag[1:0], refit_rd_valid & refit_rd_ready};
    end
  end

  assign win_out_valid           = out_valid & ~refit_tag[2];
  assign win_out_data            = out_data;
  assign win_out_uncorrectable   = out_uncorrectable & ~refit_tag[2];
  assign refit_out_valid         = out_valid & refit_tag[2];
  assign refit_out_data          = out_data;
  assign refit_out_uncorrectable = out_uncorrectable & refit_tag[2];
  assign ecc_corrected           = out_corrected;
  assign ecc_uncorrectable       = out_uncorrectable;

  // injection: a rising arm bit arms the next track write
  logic [63:0] inject_mask;
  logic        arm_last;
  logic        inject_arm;

  always_comb begin
    inject_mask = 64'b0;
    if (top_inject[6]) begin
      inject_mask[top_inject[5:0]] = 1'b1;
    end
    if (top_inject[14]) begin
      inject_mask[top_inject[13:8]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_last <= 1'b0;
    end else begin
      arm_last <= top_inject[16];
    end
  end

  assign inject_arm = top_inject[16] & ~arm_last;

  table_ram #(.DATA_W(57)) u_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .wr_valid          (st_wr_valid),
    .wr_ready          (st_wr_ready),
    .wr_addr           (st_wr_addr),
    .wr_data           (st_wr_data),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_addr           (rd_addr),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable),
    .inj_mask          (inject_mask),
    .inj_arm           (inject_arm),
    .bist_hold         (bist_hold),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_dout         (bist_dout)
  );

endmodule
