// Register file behind the four-phase register port, with descriptor access and the interrupt.
module fmt_regs (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        fields_rst_n,  // FORMAT and BAND_SEQ, two edges after rst_n

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,  // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // CONTROL TO THE CORE
  output logic        ctl_write_enable,
  output logic        ctl_band_read,
  output logic [15:0] cfg_format,
  output logic [7:0]  cfg_band_seq,

  // DESCRIPTOR ACCESS
  output logic        desc_req,
  output logic        desc_write,
  output logic [7:0]  desc_index,
  output logic [63:0] desc_wdata,
  input  logic        desc_ack,
  input  logic [63:0] desc_rdata,

  // STATUS FROM THE CORE
  input  logic        stat_read_mode,
  input  logic        stat_write_idle,
  input  logic        stat_bc_full,
  input  logic        stat_hazard_stall,
  input  logic [2:0]  stat_banks,
  input  logic [31:0] stat_write_count,
  input  logic [6:0]  stat_rd_next,
  input  logic [7:0]  stat_wlog_next,
  input  logic [15:0] cnt_misdirected,
  input  logic [15:0] cnt_crc_error,
  input  logic [15:0] cnt_framing_error,
  input  logic [31:0] cnt_sectors_sent,
  input  logic [31:0] cnt_sectors_read,
  input  logic [15:0] cnt_record_cut,

  // EVENT TOGGLES FROM THE CORE
  input  logic        ev_verdict,
  input  logic        ev_misdirected,
  input  logic        ev_crc_error,
  input  logic        ev_framing_error,
  input  logic        ev_retire_empty,
  input  logic        ev_push_overflow,
  input  logic        ev_read_ready,
  input  logic        ev_band_done,
  input  logic        ev_record_cut
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // FORMAT and BAND_SEQ take their own reset, which asserts two cpu_clk edges after
  // rst_n, once CTRL.WRITE_ENABLE has closed write intake, and is released with it.
  logic in_fields_reset;

  assign in_fields_reset = !fields_rst_n;

  // ADDRESS MAP
  localparam logic [5:0] ADDRESS_ID                = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL              = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS            = 6'h02;
  localparam logic [5:0] ADDRESS_IRQ_STATUS        = 6'h03;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE        = 6'h04;
  localparam logic [5:0] ADDRESS_FORMAT            = 6'h05;
  localparam logic [5:0] ADDRESS_BAND_SEQ          = 6'h06;
  localparam logic [5:0] ADDRESS_WRITE_COUNT       = 6'h07;
  localparam logic [5:0] ADDRESS_DESC_INDEX        = 6'h08;
  localparam logic [5:0] ADDRESS_DESC_LO           = 6'h09;
  localparam logic [5:0] ADDRESS_DESC_HI           = 6'h0A;
  localparam logic [5:0] ADDRESS_RD_NEXT           = 6'h0B;
  localparam logic [5:0] ADDRESS_WLOG_NEXT         = 6'h0C;
  localparam logic [5:0] ADDRESS_CNT_MISDIRECTED   = 6'h0D;
  localparam logic [5:0] ADDRESS_CNT_CRC_ERROR     = 6'h0E;
  localparam logic [5:0] ADDRESS_CNT_FRAMING_ERROR = 6'h0F;
  localparam logic [5:0] ADDRESS_CNT_SECTORS_SENT  = 6'h10;
  localparam logic [5:0] ADDRESS_CNT_SECTORS_READ  = 6'h11;
  localparam logic [5:0] ADDRESS_CNT_RECORD_CUT    = 6'h12;

  // The low byte is the revision, 4 as built.
  localparam logic [31:0] BLOCK_ID = 32'h4D465404;

  // PIN REGISTERS
  logic        request_held;
  logic        write_held;
  logic [5:0]  word_held;
  logic [31:0] wdata_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      write_held <= 1'b0;
      word_held <= '0;
      wdata_held <= '0;
    end else begin
      request_held <= reg_req;
      write_held <= reg_write;
      word_held <= reg_addr[7:2];
      wdata_held <= reg_wdata;
    end
  end

  // REQUEST SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DESCRIPTOR,
    STATE_RELEASE
  } state_t;

  state_t state;
  logic   start;
  logic   needs_core;
  logic   finish;
  logic   local_access;
  logic   write_access;

  // The held request stays high for a cycle after reg_ack, so a new one starts only from idle.
  assign start = (state == STATE_IDLE) & request_held & ~reg_ack;
  assign needs_core = (~write_held & (word_held == ADDRESS_DESC_LO)) | (write_held & (word_held == ADDRESS_DESC_HI));
  assign local_access = start & ~needs_core;
  assign finish = local_access | ((state == STATE_DESCRIPTOR) & desc_req & desc_ack);
  assign write_access = local_access & write_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_req <= 1'b0;
    end else if (state == STATE_DESCRIPTOR) begin
      if (!desc_req && !desc_ack) begin
        desc_req <= 1'b1;
      end else if (desc_req && desc_ack) begin
        desc_req <= 1'b0;
      end
    end
  end

  // State
  logic state_load;
  logic state_clk;

  assign state_load = start | ((state == STATE_DESCRIPTOR) & desc_req & desc_ack) | ((state != STATE_IDLE) & (state != STATE_DESCRIPTOR) & ~request_held);

  fmt_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load || in_reset),
    .test_enable (test_enable),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= needs_core ? STATE_DESCRIPTOR : STATE_RELEASE;
        end
        STATE_DESCRIPTOR: begin
          state <= STATE_RELEASE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // DESCRIPTOR REQUEST FIELDS
  logic [31:0] descriptor_staged;
  logic [31:0] descriptor_snapshot;  // upper half of the last entry read
  logic        descriptor_request_clk;
  logic        snapshot_load;
  logic        snapshot_clk;

  fmt_clock_gate u_descriptor_request_gate (
    .clk         (clk),
    .enable      (start & needs_core || in_reset),
    .test_enable (test_enable),
    .gclk        (descriptor_request_clk)
  );

  always_ff @(posedge descriptor_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
      desc_wdata <= '0;
    end else begin
      desc_write <= write_held;
      desc_wdata <= {wdata_held, descriptor_staged};
    end
  end

  assign snapshot_load = (state == STATE_DESCRIPTOR) & desc_req & desc_ack & ~desc_write;

  fmt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load || in_reset),
    .test_enable (test_enable),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_snapshot <= '0;
    end else begin
      descriptor_snapshot <= desc_rdata[63:32];
    end
  end

  // EVENTS
  logic [8:0] toggles;
  logic [8:0] toggles_previous;
  logic       events_armed;
  logic [8:0] events;

  assign toggles = {ev_record_cut, ev_band_done, ev_read_ready, ev_push_overflow, ev_retire_empty, ev_framing_error, ev_crc_error, ev_misdirected, ev_verdict};

  // The first cycle after a cpu reset only takes the toggles' levels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggles_previous <= '0;
      events_armed <= 1'b0;
    end else begin
      toggles_previous <= toggles;
      events_armed <= 1'b1;
    end
  end

  assign events = events_armed ? (toggles ^ toggles_previous) : 9'h000;

  // WRITABLE REGISTERS
  logic [8:0] irq_status;
  logic [8:0] irq_enable;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_format;
  logic       write_band_seq;
  logic       write_desc_index;
  logic       write_desc_lo;

  assign write_ctrl = write_access & (word_held == ADDRESS_CTRL);
  assign write_irq_status = write_access & (word_held == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = write_access & (word_held == ADDRESS_IRQ_ENABLE);
  assign write_format = write_access & (word_held == ADDRESS_FORMAT);
  assign write_band_seq = write_access & (word_held == ADDRESS_BAND_SEQ);
  assign write_desc_index = write_access & (word_held == ADDRESS_DESC_INDEX);
  assign write_desc_lo = write_access & (word_held == ADDRESS_DESC_LO);

  // Control flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_write_enable <= 1'b0;
      ctl_band_read <= 1'b0;
    end else begin
      // A write at the edge where band done clears BAND_READ is absorbed, so
      // that BAND_READ is 0 for at least one cpu cycle after every band.
      if (write_ctrl) begin
        ctl_write_enable <= wdata_held[0];
        ctl_band_read <= wdata_held[1];
      end
      if (events[7]) begin
        ctl_band_read <= 1'b0;
      end
    end
  end

  // Interrupt status
  logic irq_status_clk;

  fmt_clock_gate u_irq_status_gate (
    .clk         (clk),
    .enable      ((events != 9'h000) | write_irq_status || in_reset),
    .test_enable (test_enable),
    .gclk        (irq_status_clk)
  );

  always_ff @(posedge irq_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~wdata_held[8:0]) | events;
    end else begin
      irq_status <= irq_status | events;
    end
  end

  // Interrupt enable
  logic irq_enable_clk;

  fmt_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable || in_reset),
    .test_enable (test_enable),
    .gclk        (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= wdata_held[8:0];
    end
  end

  // Format
  logic format_clk;

  fmt_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (write_format || in_fields_reset),
    .test_enable (test_enable),
    .gclk        (format_clk)
  );

  always_ff @(posedge format_clk or negedge fields_rst_n) begin
    if (!fields_rst_n) begin
      cfg_format <= 16'h4D46;
    end else begin
      cfg_format <= wdata_held[15:0];
    end
  end

  // Band sequence
  logic band_seq_clk;

  fmt_clock_gate u_band_seq_gate (
    .clk         (clk),
    .enable      (write_band_seq || in_fields_reset),
    .test_enable (test_enable),
    .gclk        (band_seq_clk)
  );

  always_ff @(posedge band_seq_clk or negedge fields_rst_n) begin
    if (!fields_rst_n) begin
      cfg_band_seq <= '0;
    end else begin
      cfg_band_seq <= wdata_held[7:0];
    end
  end

  // Descriptor index
  logic desc_index_clk;

  fmt_clock_gate u_desc_index_gate (
    .clk         (clk),
    .enable      (write_desc_index || in_reset),
    .test_enable (test_enable),
    .gclk        (desc_index_clk)
  );

  always_ff @(posedge desc_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_index <= '0;
    end else begin
      desc_index <= wdata_held[7:0];
    end
  end

  // Staged descriptor half
  logic staged_clk;

  fmt_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (write_desc_lo || in_reset),
    .test_enable (test_enable),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_staged <= '0;
    end else begin
      descriptor_staged <= wdata_held;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    case (word_held)
      ADDRESS_ID:                read_value = BLOCK_ID;
      ADDRESS_CTRL:              read_value = {30'd0, ctl_band_read, ctl_write_enable};
      ADDRESS_STATUS:            read_value = {25'd0, stat_banks, stat_hazard_stall, stat_bc_full, stat_write_idle, stat_read_mode};
      ADDRESS_IRQ_STATUS:        read_value = {23'd0, irq_status};
      ADDRESS_IRQ_ENABLE:        read_value = {23'd0, irq_enable};
      ADDRESS_FORMAT:            read_value = {16'd0, cfg_format};
      ADDRESS_BAND_SEQ:          read_value = {24'd0, cfg_band_seq};
      ADDRESS_WRITE_COUNT:       read_value = stat_write_count;
      ADDRESS_DESC_INDEX:        read_value = {24'd0, desc_index};
      ADDRESS_DESC_LO:           read_value = desc_rdata[31:0];
      ADDRESS_DESC_HI:           read_value = descriptor_snapshot;
      ADDRESS_RD_NEXT:           read_value = {25'd0, stat_rd_next};
      ADDRESS_WLOG_NEXT:         read_value = {24'd0, stat_wlog_next};
      ADDRESS_CNT_MISDIRECTED:   read_value = {16'd0, cnt_misdirected};
      ADDRESS_CNT_CRC_ERROR:     read_value = {16'd0, cnt_crc_error};
      ADDRESS_CNT_FRAMING_ERROR: read_value = {16'd0, cnt_framing_error};
      ADDRESS_CNT_SECTORS_SENT:  read_value = cnt_sectors_sent;
      ADDRESS_CNT_SECTORS_READ:  read_value = cnt_sectors_read;
      ADDRESS_CNT_RECORD_CUT:    read_value = {16'd0, cnt_record_cut};
      default:                   read_value = 32'd0;
    endcase
  end

  // OUTPUT REGISTERS
  logic read_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_irq <= 1'b0;
    end else begin
      reg_ack <= finish;
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  fmt_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (finish || in_reset),
    .test_enable (test_enable),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
