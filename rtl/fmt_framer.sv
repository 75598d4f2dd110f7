// Stages each write sector into a free bank and forms its header words and CRC.
module fmt_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // words from the write port
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [8:0]  word_index,
  input  logic [63:0] word_data,
  input  logic [47:0] sector_lba,
  input  logic [31:0] sector_write_count,
  input  logic [15:0] cfg_format,
  input  logic [7:0]  cfg_band_seq,

  // bank allocation
  input  logic [2:0]  stage_bank,        // bank for the next sector
  output logic        stage_alloc,       // the next sector has taken stage_bank
  output logic        stage_done,        // a sector is fully staged with its CRC
  output logic [2:0]  stage_done_bank,

  // track-buffer writes
  output logic        stage_write_valid,
  output logic [2:0]  stage_write_bank,
  output logic [8:0]  stage_write_addr,
  output logic [63:0] stage_write_data,

  // header and CRC of the bank being sent
  input  logic [2:0]  send_bank,
  output logic [63:0] send_header0,
  output logic [63:0] send_header1,
  output logic [31:0] send_crc,

  // LBA and band sequence of the bank being logged
  input  logic [2:0]  log_bank,
  output logic [47:0] log_lba,
  output logic [7:0]  log_band_seq
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int BANKS = 6;

  // CURRENT SECTOR
  // The bank and word 0 load with the sector's first word.
  logic        first_word_clk;
  logic [2:0]  current_bank;
  logic [63:0] word0_hold;

  fmt_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (word_first || in_reset),
    .test_enable (test_enable),
    .gclk        (first_word_clk)
  );

  always_ff @(posedge first_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= '0;
    end else begin
      current_bank <= stage_bank;
    end
  end

  always_ff @(posedge first_word_clk) begin
    word0_hold <= word_data;
  end

  assign stage_alloc = word_first;

  // BANK WRITES
  assign stage_write_valid = word_valid;
  assign stage_write_bank = word_first ? stage_bank : current_bank;
  assign stage_write_addr = word_index;
  assign stage_write_data = word_data;

  // HEADER REGISTERS
  // Kept beside the banks, one set a bank, written with the sector's first word.
  logic [47:0] bank_lba         [BANKS];
  logic [15:0] bank_format      [BANKS];
  logic [7:0]  bank_band_seq    [BANKS];
  logic [31:0] bank_write_count [BANKS];
  logic [31:0] bank_crc         [BANKS];
  logic        crc_store;
  logic [2:0]  crc_store_bank;
  logic [31:0] crc_value;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        header_clk;
    logic        crc_clk;
    logic [47:0] lba;
    logic [15:0] format;
    logic [7:0]  band_seq;
    logic [31:0] write_count;
    logic [31:0] crc;

    fmt_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (word_first && (stage_bank == 3'(bank))),
      .test_enable (test_enable),
      .gclk        (header_clk)
    );

    fmt_clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (crc_store && (crc_store_bank == 3'(bank))),
      .test_enable (test_enable),
      .gclk        (crc_clk)
    );

    always_ff @(posedge header_clk) begin
      lba <= sector_lba;
      format <= cfg_format;
      band_seq <= cfg_band_seq;
      write_count <= sector_write_count;
    end

    always_ff @(posedge crc_clk) begin
      crc <= crc_value;
    end

    assign bank_lba[bank] = lba;
    assign bank_format[bank] = format;
    assign bank_band_seq[bank] = band_seq;
    assign bank_write_count[bank] = write_count;
    assign bank_crc[bank] = crc;
  end

  assign send_header0 = {bank_format[send_bank], bank_lba[send_bank]};
  assign send_header1 = {24'h0, bank_band_seq[send_bank], bank_write_count[send_bank]};
  assign send_crc = bank_crc[send_bank];
  assign log_lba = bank_lba[log_bank];
  assign log_band_seq = bank_band_seq[log_bank];

  // CRC FEED
  // Header 0, header 1 and word 0 go in the three cycles after the first
  // word, all from registers: the headers from the bank's header registers,
  // which take FORMAT and BAND_SEQ with word 0 as before, and word 0 from its
  // hold register. The lookup gap leaves room before word 1. The input select
  // is one-hot from the feed registers, so the word matrix starts at registers.
  logic        feed_header0;
  logic        feed_header1;
  logic        feed_word0;
  logic        feed_data;
  logic        crc_in_valid;
  logic [63:0] crc_in_data;
  logic [47:0] current_lba;
  logic [63:0] current_header0;
  logic [63:0] current_header1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_header0 <= 1'b0;
      feed_header1 <= 1'b0;
      feed_word0 <= 1'b0;
    end else begin
      feed_header0 <= word_first;
      feed_header1 <= feed_header0;
      feed_word0 <= feed_header1;
    end
  end

  assign feed_data = !(feed_header0 || feed_header1 || feed_word0);
  assign current_lba = bank_lba[current_bank];
  assign current_header0 = {bank_format[current_bank], current_lba};
  assign current_header1 = {24'h0, bank_band_seq[current_bank], bank_write_count[current_bank]};
  assign crc_in_valid = feed_header0 || feed_header1 || feed_word0 || (word_valid && (word_index != '0));
  assign crc_in_data = ({64{feed_header0}} & current_header0)
                     | ({64{feed_header1}} & current_header1)
                     | ({64{feed_word0}} & word0_hold)
                     | ({64{feed_data}} & word_data);

  fmt_crc64 u_crc (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .in_valid    (crc_in_valid),
    .in_start    (feed_header0),
    .in_seed     (current_lba[31:0] ^ {16'h0, current_lba[47:32]}),
    .in_data     (crc_in_data),
    .crc         (crc_value)
  );

  // COMPLETION
  // The CRC of word 511 is ready two cycles after it enters.
  logic [1:0] last_delay;
  logic [2:0] last_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
      last_bank[0] <= '0;
      last_bank[1] <= '0;
      stage_done <= 1'b0;
      stage_done_bank <= '0;
    end else begin
      last_delay <= {last_delay[0], word_valid && (word_index == 9'd511)};
      last_bank[0] <= current_bank;
      last_bank[1] <= last_bank[0];
      stage_done <= crc_store;
      stage_done_bank <= crc_store_bank;
    end
  end

  assign crc_store = last_delay[1];
  assign crc_store_bank = last_bank[1];

endmodule
