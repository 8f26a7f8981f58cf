module sensor_list #(
  parameter int DEPTH = 16,
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [19:0] push_entry,
  output logic        full,
  output logic        almost_full,
  output logic        list_valid,
  input  logic        list_ready,
  output logic [31:0] list_data
);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   level;
  logic                 pop;

  assign pop         = list_valid & list_ready;
  assign list_valid  = level != '0;
  assign full        = level == (POINTER_W + 1)'(DEPTH);
  assign almost_full = level >= (POINTER_W + 1)'(DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // entries
  logic [19:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  logic [19:0] head;

  assign head      = entries[read_pointer];
  assign list_data = {head[19], 12'd0, head[18:0]};

endmodule
