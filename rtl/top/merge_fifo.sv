module merge_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [63:0] pt_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [25:0] out_data
);

  localparam int DEPTH = 8;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic        pop;
  logic [25:0] entry_in;
  logic [25:0] entry [DEPTH];

  // keep only what the merge and matching use
  always_comb begin
    if (pt_data[62]) begin
      entry_in = {1'b1, pt_data[59], pt_data[45:34], pt_data[33:22]};
    end else begin
      entry_in = {10'b0, pt_data[59:48], pt_data[47] | pt_data[46], pt_data[45], pt_data[44], pt_data[43]};
    end
  end

  assign push       = pt_valid & pt_ready;
  assign pop        = out_valid & out_ready;
  assign count_next = count + {3'b0, push} - {3'b0, pop};
  assign out_valid  = count != 4'd0;
  assign out_data   = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      pt_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count    <= count_next;
      pt_ready <= count_next != 4'(DEPTH);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [25:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_in;
    end

    assign entry[i] = value;
  end

endmodule
