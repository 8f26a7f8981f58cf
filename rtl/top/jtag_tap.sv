module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        bist_request,
  input  logic [63:0] status_counters,
  input  logic [16:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE     = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b0100;
  localparam logic [3:0]  MBIST_STAT = 4'b0101;
  localparam logic [3:0]  STATUS     = 4'b0110;
  localparam logic [31:0] ID_VALUE   = 32'h10C5_7001;

  // version field from tie cells, which a metal revision can reconnect, so the silicon's
  // version may differ from ID_VALUE[31:28]
  logic [3:0] version;

  revision_field #(
    .VALUE (ID_VALUE[31:28])
  ) u_revision (
    .version (version)
  );

  // test reset, released on the test clock
  logic tck_rst_n;

  reset_sync u_tck_reset (
    .clk       (jtag_tck),
    .rst_n_in  (jtag_trst_n),
    .scan_mode (1'b0),
    .rst_n_out (tck_rst_n)
  );

  // state machine
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic       snapshot_request;

  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift         <= 4'b0001;
      ir               <= IDCODE;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IDCODE;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {jtag_tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          ir <= ir_shift;
          if (ir_shift == STATUS || ir_shift == MBIST_STAT) begin
            snapshot_request <= ~snapshot_request;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // snapshot on the core clock
  logic        request_core;
  logic        snapshot_ack;
  logic        snapshot_enable;
  logic        snapshot_clk;
  logic [63:0] status_snapshot;
  logic [16:0] mbist_snapshot;

  // this side of the handshake has no reset, because rst_n must not move the acknowledge while the test
  // clock side reads. from any start it agrees with the request within three clk edges.
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    snapshot_ack <= request_core;
  end

  assign snapshot_enable = request_core ^ snapshot_ack;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= status_counters;
    mbist_snapshot  <= mbist_status;
  end

  // renewal by rst_n, held until the test clock side has seen it
  logic renewal;
  logic renewal_ack;
  logic renewal_tck;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      renewal <= 1'b1;
    end else if (renewal_ack) begin
      renewal <= 1'b0;
    end
  end

  sync_bit u_renewal_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (renewal_tck),
    .q     (renewal_ack)
  );

  // readiness on the test clock
  logic ack_tck;
  logic snapshot_cleared;
  logic snapshot_ready;

  sync_bit u_ack_sync (
    .clk   (jtag_tck),
    .rst_n (tck_rst_n),
    .d     (snapshot_ack),
    .q     (ack_tck)
  );

  sync_bit u_renewal_sync (
    .clk   (jtag_tck),
    .rst_n (tck_rst_n),
    .d     (renewal),
    .q     (renewal_tck)
  );

  // the held snapshot predates rst_n, so it reads as zeros, the cleared values, until a snapshot
  // instruction is loaded after the renewal has gone
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      snapshot_cleared <= 1'b1;
    end else if (renewal_tck) begin
      snapshot_cleared <= 1'b1;
    end else if (state == UPDATE_IR && (ir_shift == STATUS || ir_shift == MBIST_STAT)) begin
      snapshot_cleared <= 1'b0;
    end
  end

  // the snapshot is read only once its acknowledge is back, and as zeros before
  assign snapshot_ready = (ack_tck == snapshot_request) & ~snapshot_cleared & ~renewal_tck;

  // data registers share one shift register, entered at the selected length
  logic [63:0] dr_shift;
  logic        dr_enable;
  logic        dr_clk;
  logic        request;

  assign dr_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  clock_gate u_dr_gate (
    .clk         (jtag_tck),
    .enable      (dr_enable),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:     dr_shift[31:0] <= {version, ID_VALUE[27:0]};
        MBIST_CTRL: dr_shift[0]    <= request;
        MBIST_STAT: dr_shift[16:0] <= snapshot_ready ? mbist_snapshot : 17'd0;
        STATUS:     dr_shift       <= snapshot_ready ? status_snapshot : 64'd0;
        default:    dr_shift[0]    <= 1'b0;
      endcase
    end else begin
      case (ir)
        IDCODE:     dr_shift[31:0] <= {jtag_tdi, dr_shift[31:1]};
        MBIST_STAT: dr_shift[16:0] <= {jtag_tdi, dr_shift[16:1]};
        STATUS:     dr_shift       <= {jtag_tdi, dr_shift[63:1]};
        default:    dr_shift[0]    <= jtag_tdi;
      endcase
    end
  end

  // bist request, cleared only by the test reset
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && ir == MBIST_CTRL) begin
      request <= dr_shift[0];
    end
  end

  // no reset, because the request outlives rst_n and top_mbist tells a level that stood before rst_n from
  // one raised while it is low
  sync_bit u_bist_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (bist_request)
  );

  // test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
