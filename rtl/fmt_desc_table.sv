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
  logic [63:0] launch_data;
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

  always_ff @(posedge clk) begin
    if (access) begin
      launch_addr <= access_addr;
      launch_data <= access_data;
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
  logic [63:0] pin_data;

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

  always_ff @(posedge clk) begin
    if (read_fetch || read_port) begin
      pin_data <= macro_data;
    end
  end

  assign fetch_entry = pin_data;
  assign fetch_ready = pin_data[56] && !pin_data[58];
  assign fetch_index = stat_rd_next;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rd_next <= '0;
      stat_wlog_next <= 8'd128;
    end else begin
      if (fetch_valid && fetch_ready) begin
        stat_rd_next <= stat_rd_next + 1'b1;
      end

      if (log_grant) begin
        stat_wlog_next <= (stat_wlog_next == 8'd255) ? 8'd128 : stat_wlog_next + 1'b1;
      end
    end
  end

  // PORT SEQUENCE
  logic port_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      port_read_done <= 1'b0;
      desc_ack <= 1'b0;
    end else begin
      port_read_done <= read_port;
      case (port_state)
        PORT_IDLE: begin
          if (desc_req) begin
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (!desc_req) begin
            port_state <= PORT_IDLE;
          end else if (port_grant) begin
            port_state <= desc_write ? PORT_ACK : PORT_WAIT;
            desc_ack <= desc_write;
          end
        end
        PORT_WAIT: begin
          if (port_read_done) begin
            port_state <= PORT_ACK;
            desc_ack <= 1'b1;
          end
        end
        default: begin
          if (!desc_req) begin
            port_state <= PORT_IDLE;
            desc_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_read_done) begin
      desc_rdata <= pin_data;
    end
  end

endmodule
