module march_engine #(
  parameter int WIDTH = 32,
  parameter int READ_LATENCY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             running,
  output logic             done,
  output logic             fail,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  input  logic [WIDTH-1:0] bist_dout
);

  // the memory enables stay low for one cycle on each side of a bist_en edge
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ENTER,
    MARCH,
    EXIT,
    LEAVE,
    FINISHED
  } phase_t;

  phase_t     phase;
  phase_t     next_phase;
  logic [2:0] element;
  logic [2:0] next_element;
  logic       second_op;
  logic       next_second_op;
  logic [7:0] next_addr;
  logic       completed;
  logic       next_completed;
  logic       compare_pending;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic descending;
  logic paired;
  logic last_addr;
  logic next_read;
  logic next_write;

  assign paired    = (element != 3'd0) && (element != 3'd5);
  assign last_addr = &(bist_addr ^ {8{descending}});

  always_comb begin
    next_phase     = phase;
    next_element   = element;
    next_second_op = second_op;
    next_addr      = bist_addr;
    next_completed = completed;

    case (phase)
      IDLE: begin
        if (start) begin
          next_phase = SETUP;
        end
      end

      SETUP: begin
        next_element   = 3'd0;
        next_second_op = 1'b0;
        next_addr      = 8'd0;
        next_completed = 1'b0;
        next_phase     = start ? ENTER : IDLE;
      end

      ENTER: begin
        next_phase = start ? MARCH : EXIT;
      end

      MARCH: begin
        if (paired && !second_op) begin
          next_second_op = 1'b1;
        end else begin
          next_second_op = 1'b0;
          if (!last_addr) begin
            next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
          end else if (element == 3'd5) begin
            next_completed = 1'b1;
          end else begin
            next_element = element + 3'd1;
            next_addr    = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end
        end
        if (!start || next_completed) begin
          next_phase = EXIT;
        end
      end

      EXIT: begin
        next_phase = LEAVE;
      end

      LEAVE: begin
        if (!completed) begin
          next_phase = IDLE;
        end else if (!compare_pending) begin
          next_phase = FINISHED;
        end
      end

      default: begin
        if (!start) begin
          next_phase = IDLE;
        end
      end
    endcase
  end

  assign next_read  = (next_phase == MARCH) && !next_second_op && (next_element != 3'd0);
  assign next_write = (next_phase == MARCH) && !next_read;

  // sequence and pin registers, clocked only while a run is under way
  logic                    read_expect;
  logic                    write_value;
  logic [READ_LATENCY-1:0] compare_valid;
  logic [READ_LATENCY-1:0] compare_expect;
  logic                    sequence_enable;
  logic                    sequence_clk;

  assign sequence_enable = start | (phase != IDLE) | (|compare_valid);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      element     <= 3'd0;
      second_op   <= 1'b0;
      completed   <= 1'b0;
      descending  <= 1'b0;
      write_value <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
    end else begin
      phase       <= next_phase;
      element     <= next_element;
      second_op   <= next_second_op;
      completed   <= next_completed;
      descending  <= (next_element == 3'd3) || (next_element == 3'd4);
      write_value <= next_write ? next_element[0] : write_value;
      bist_en     <= (next_phase == ENTER) || (next_phase == MARCH) || (next_phase == EXIT);
      bist_men    <= (next_phase == MARCH);
      bist_wen    <= next_write;
      bist_ren    <= next_read;
    end
  end

  // address
  logic addr_enable;
  logic addr_clk;

  assign addr_enable = (phase == SETUP) || (phase == MARCH);

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (addr_enable),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= 8'd0;
    end else begin
      bist_addr <= next_addr;
    end
  end

  // w1 in the odd elements, and r1 in elements 2 and 4
  assign bist_din    = {WIDTH{write_value}};
  assign read_expect = (element == 3'd2) || (element == 3'd4);

  // compare READ_LATENCY cycles after the read
  logic mismatch;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid  <= '0;
      compare_expect <= '0;
    end else begin
      compare_valid  <= READ_LATENCY'({compare_valid, bist_ren});
      compare_expect <= READ_LATENCY'({compare_expect, read_expect});
    end
  end

  assign compare_pending = |(compare_valid & ~(READ_LATENCY'(1) << (READ_LATENCY - 1)));
  assign mismatch        = compare_valid[READ_LATENCY-1]
                         & (|(bist_dout ^ {WIDTH{compare_expect[READ_LATENCY-1]}}));

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (phase == SETUP) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  assign running = (phase != IDLE) && (phase != FINISHED);
  assign done    = (phase == FINISHED);

endmodule
