module event_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [11:0] push_event,
  output logic        head_valid,
  output logic [11:0] head_event,
  input  logic        pop,
  output logic        assign_valid,
  output logic [11:0] assign_event,
  input  logic        assign_take,
  input  logic        free,
  output logic        oldest_valid,
  output logic [11:0] oldest_event
);

  localparam int PW = $clog2(DEPTH);

  logic [PW:0] write_pointer;
  logic [PW:0] read_pointer;
  logic [PW:0] assign_pointer;
  logic [PW:0] free_pointer;
  logic        full;
  logic [11:0] entry [DEPTH];

  // an event pushed into a full queue is lost, so admission must stay within DEPTH events. An entry
  // stays until its event's track slot is freed, which comes after the pop.
  assign full         = (write_pointer[PW-1:0] == free_pointer[PW-1:0]) & (write_pointer[PW] != free_pointer[PW]);
  assign head_valid   = write_pointer != read_pointer;
  assign head_event   = entry[read_pointer[PW-1:0]];
  assign assign_valid = write_pointer != assign_pointer;
  assign assign_event = entry[assign_pointer[PW-1:0]];
  assign oldest_valid = write_pointer != free_pointer;
  assign oldest_event = entry[free_pointer[PW-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      assign_pointer <= '0;
      free_pointer   <= '0;
    end else begin
      if (push & ~full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (assign_take) begin
        assign_pointer <= assign_pointer + 1'b1;
      end
      if (free) begin
        free_pointer <= free_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & ~full & (write_pointer[PW-1:0] == PW'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [11:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_event;
    end

    assign entry[i] = value;
  end

endmodule
