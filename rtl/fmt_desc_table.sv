// Descriptor table: the 256x64 macro, its four requesters in fixed priority, and the ring pointers.
module fmt_desc_table (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // checker status write-back (first priority)
  input  logic        check_req,
  input  logic [6:0]  check_index,
  input  logic [63:0] check_entry,
  output logic        check_grant,

  // release-window prefetch (second)
  input  logic        fetch_req,
  output logic        fetch_grant,
  output logic        fetch_valid,
  output logic        fetch_ready,       // valid and not done
  output logic [63:0] fetch_entry,
  output logic [6:0]  fetch_index,

  // write log (third)
  input  logic        log_req,
  input  logic [47:0] log_lba,
  input  logic [7:0]  log_band_seq,
  input  logic        log_lost,
  output logic        log_grant,

  // register port, four-phase (last)
  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [7:0]  desc_index,
  input  logic [63:0] desc_wdata,
  output logic        desc_ack,
  output logic [63:0] desc_rdata,

  // pointers
  output logic [6:0]  stat_rd_next,
  output logic [7:0]  stat_wlog_next
);

  localparam logic [7:0] LOG_SENT = 8'h45;   // valid, done, write_log
  localparam logic [7:0] LOG_LOST = 8'h65;   // framing_error added

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // REGISTER PORT
  // The access is made once per rise of desc_req, and desc_ack is held until
  // desc_req falls. A request withdrawn before its grant is dropped.
  typedef enum logic [1:0] {
    PORT_IDLE    = 2'd0,
    PORT_REQUEST = 2'd1,
    PORT_WAIT    = 2'd2,
    PORT_ACK     = 2'd3
  } port_state_t;

  port_state_t port_state;
  logic        port_req;
  logic        port_grant;

  assign port_req = (port_state == PORT_REQUEST) && desc_req;

  // ARBITER
  assign check_grant = check_req;
  assign fetch_grant = fetch_req && !check_req;
  assign log_grant = log_req && !check_req && !fetch_req;
  assign port_grant = port_req && !check_req && !fetch_req && !log_req;

  // LAUNCH STAGE
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [63:0] access_data;
  logic        launch_enable;
  logic        launch_write;
  logic [7:0]  launch_addr;
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] launch_data;                // four gated clocks
  /* verilator lint_on MULTIDRIVEN */
  logic        launch_fetch;               // read for the prefetch, else for the port

  assign access = check_grant || fetch_grant || log_grant || port_grant;

  always_comb begin
    access_write = 1'b1;
    access_addr = {1'b0, check_index};
    access_data = check_entry;
    if (fetch_grant) begin
      access_write = 1'b0;
      access_addr = {1'b0, stat_rd_next};
    end else if (log_grant) begin
      access_addr = stat_wlog_next;
      access_data = {log_lost ? LOG_LOST : LOG_SENT, log_band_seq, log_lba};
    end else if (port_grant) begin
      access_write = desc_write;
      access_addr = desc_index;
      access_data = desc_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable <= 1'b0;
      launch_write <= 1'b0;
      launch_fetch <= 1'b0;
    end else begin
      launch_enable <= access;
      launch_write <= access && access_write;
      launch_fetch <= fetch_grant;
    end
  end

  // The data gates are split by 16 bits, because the macro's data pins
  // spread along its 784 um edge.
  logic launch_addr_clk;

  fmt_clock_gate u_launch_addr_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gclk        (launch_addr_clk)
  );

  always_ff @(posedge launch_addr_clk) begin
    launch_addr <= access_addr;
  end

  for (genvar part = 0; part < 4; part++) begin : g_launch_data
    logic launch_data_clk;

    fmt_clock_gate u_launch_data_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (test_enable),
      .gclk        (launch_data_clk)
    );

    always_ff @(posedge launch_data_clk) begin
      launch_data[16*part +: 16] <= access_data[16*part +: 16];
    end
  end

  // MACRO
  logic [63:0] macro_data;

  fmt_sram_sp_256x64 u_sram (
    .clk    (clk),
    .enable (launch_enable),
    .write  (launch_write),
    .addr   (launch_addr),
    .wdata  (launch_data),
    .rdata  (macro_data)
  );

  // READ DATA
  // Registered beside the macro, then handed to the requester.
  logic        read_fetch;
  logic        read_port;
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] pin_data;                   // four gated clocks
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_port <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_fetch <= launch_enable && !launch_write && launch_fetch;
      read_port <= launch_enable && !launch_write && !launch_fetch;
      fetch_valid <= read_fetch;
    end
  end

  // split by 16 bits along the macro's output pins
  for (genvar part = 0; part < 4; part++) begin : g_pin_data
    logic pin_data_clk;

    fmt_clock_gate u_pin_data_gate (
      .clk         (clk),
      .enable      (read_fetch || read_port),
      .test_enable (test_enable),
      .gclk        (pin_data_clk)
    );

    always_ff @(posedge pin_data_clk) begin
      pin_data[16*part +: 16] <= macro_data[16*part +: 16];
    end
  end

  assign fetch_entry = pin_data;
  assign fetch_ready = pin_data[56] && !pin_data[58];
  assign fetch_index = stat_rd_next;

  // POINTERS
  logic stat_rd_next_clk;
  logic stat_wlog_next_clk;

  fmt_clock_gate u_stat_rd_next_gate (
    .clk         (clk),
    .enable      ((fetch_valid && fetch_ready) || in_reset),
    .test_enable (test_enable),
    .gclk        (stat_rd_next_clk)
  );

  always_ff @(posedge stat_rd_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rd_next <= '0;
    end else begin
      stat_rd_next <= stat_rd_next + 1'b1;
    end
  end

  fmt_clock_gate u_stat_wlog_next_gate (
    .clk         (clk),
    .enable      (log_grant || in_reset),
    .test_enable (test_enable),
    .gclk        (stat_wlog_next_clk)
  );

  always_ff @(posedge stat_wlog_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_wlog_next <= 8'd128;
    end else begin
      stat_wlog_next <= (stat_wlog_next == 8'd255) ? 8'd128 : stat_wlog_next + 1'b1;
    end
  end

  // PORT SEQUENCE
  logic port_read_done;
  logic port_load;
  logic port_state_clk;
  logic desc_rdata_clk;

  always_comb begin
    case (port_state)
      PORT_IDLE: port_load = desc_req;
      PORT_REQUEST: port_load = !desc_req || port_grant;
      PORT_WAIT: port_load = port_read_done;
      default: port_load = !desc_req;
    endcase
  end

  fmt_clock_gate u_port_state_gate (
    .clk         (clk),
    .enable      (port_load || in_reset),
    .test_enable (test_enable),
    .gclk        (port_state_clk)
  );

  always_ff @(posedge port_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          port_state <= PORT_REQUEST;
        end
        PORT_REQUEST: begin
          if (!desc_req) begin
            port_state <= PORT_IDLE;
          end else begin
            port_state <= desc_write ? PORT_ACK : PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          port_state <= PORT_ACK;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read_done <= 1'b0;
      desc_ack <= 1'b0;
    end else begin
      port_read_done <= read_port;
      if (port_grant) begin
        desc_ack <= desc_write;
      end else if ((port_state == PORT_WAIT) && port_read_done) begin
        desc_ack <= 1'b1;
      end else if ((port_state == PORT_ACK) && !desc_req) begin
        desc_ack <= 1'b0;
      end
    end
  end

  fmt_clock_gate u_desc_rdata_gate (
    .clk         (clk),
    .enable      (port_read_done),
    .test_enable (test_enable),
    .gclk        (desc_rdata_clk)
  );

  always_ff @(posedge desc_rdata_clk) begin
    desc_rdata <= pin_data;
  end

endmodule
