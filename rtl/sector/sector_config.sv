module sector_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  sector_id,
  input  logic        bist_start,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        tables_loaded,
  output logic [3:0]  charge_window,
  output logic [3:0]  time_window,
  output logic [1:0]  time_shift,
  output logic [63:0] inj_mask,
  output logic        u_inj_arm,
  output logic        v_inj_arm,
  output logic        geo_inj_arm,
  output logic        geo_wr_valid,
  input  logic        geo_wr_ready,
  output logic [7:0]  geo_wr_addr,
  output logic [56:0] geo_wr_data
);

  localparam logic [15:0] ADDR_TABLES_LOADED = 16'h0001;
  localparam logic [15:0] ADDR_PAIR_WINDOW   = 16'h0100;
  localparam logic [15:0] ADDR_SECTOR_INJECT = 16'h0103;

  // capture
  logic        take;
  logic        written;
  logic [15:0] address;
  logic [31:0] data;
  logic        capture_clk;

  assign take = cfg_valid & cfg_ready;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= cfg_addr;
    data    <= cfg_data;
  end

  // decode
  logic geometry_word;
  logic write_tables;
  logic write_window;
  logic write_inject;
  logic write_low;
  logic write_high;

  assign geometry_word = (address[15:11] == 5'b00010) & (address[10:9] == sector_id);
  assign write_tables  = written & (address == ADDR_TABLES_LOADED);
  assign write_window  = written & (address == ADDR_PAIR_WINDOW);
  assign write_inject  = written & (address == ADDR_SECTOR_INJECT);
  assign write_low     = written & geometry_word & ~address[0];
  assign write_high    = written & geometry_word & address[0];

  // tables loaded, cleared when bist starts
  logic bist_previous;
  logic bist_rise;

  assign bist_rise = bist_start & ~bist_previous;

  // ready drops behind every word in the geometry range, so the captured word stays until the table takes it
  logic ready_next;

  assign ready_next = ~(take & cfg_addr[12]) & ~write_high & ~(geo_wr_valid & ~geo_wr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready     <= 1'b0;
      written       <= 1'b0;
      bist_previous <= 1'b0;
      tables_loaded <= 1'b0;
      geo_wr_valid  <= 1'b0;
      u_inj_arm     <= 1'b0;
      v_inj_arm     <= 1'b0;
      geo_inj_arm   <= 1'b0;
    end else begin
      cfg_ready     <= ready_next;
      written       <= take;
      bist_previous <= bist_start;
      if (bist_rise) begin
        tables_loaded <= 1'b0;
      end else if (write_tables) begin
        tables_loaded <= data[0];
      end
      geo_wr_valid <= write_high | (geo_wr_valid & ~geo_wr_ready);
      u_inj_arm    <= write_inject & data[16];
      v_inj_arm    <= write_inject & data[17];
      geo_inj_arm  <= write_inject & data[18];
    end
  end

  // pair window
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_window <= 4'd0;
      time_window   <= 4'd0;
      time_shift    <= 2'd0;
    end else begin
      charge_window <= data[3:0];
      time_window   <= data[7:4];
      time_shift    <= data[9:8];
    end
  end

  // error injection bits
  logic [5:0] first_bit;
  logic       first_enable;
  logic [5:0] second_bit;
  logic       second_enable;
  logic       inject_clk;

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (write_inject),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_bit     <= 6'd0;
      first_enable  <= 1'b0;
      second_bit    <= 6'd0;
      second_enable <= 1'b0;
    end else begin
      first_bit     <= data[5:0];
      first_enable  <= data[6];
      second_bit    <= data[13:8];
      second_enable <= data[14];
    end
  end

  assign inj_mask = ({63'd0, first_enable} << first_bit) | ({63'd0, second_enable} << second_bit);

  // geometry word, low half held
  logic [31:0] low_half;
  logic        low_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= data;
  end

  assign geo_wr_addr = address[8:1];
  assign geo_wr_data = {data[24:0], low_half};

endmodule
