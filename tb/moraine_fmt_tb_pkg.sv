package moraine_fmt_tb_pkg;

  // RECORD FORMAT

  localparam int WORDS_PER_SECTOR = 512;
  localparam int TRANSFERS_PER_RECORD = 2058;
  localparam int HEADER_TRANSFERS = 8;
  localparam int CRC_FIRST_TRANSFER = 2056;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;

  // REGISTER MAP

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_FORMAT = 8'h14;
  localparam logic [7:0] ADDRESS_BAND_SEQ = 8'h18;
  localparam logic [7:0] ADDRESS_WRITE_COUNT = 8'h1C;
  localparam logic [7:0] ADDRESS_DESC_INDEX = 8'h20;
  localparam logic [7:0] ADDRESS_DESC_LO = 8'h24;
  localparam logic [7:0] ADDRESS_DESC_HI = 8'h28;
  localparam logic [7:0] ADDRESS_RD_NEXT = 8'h2C;
  localparam logic [7:0] ADDRESS_WLOG_NEXT = 8'h30;
  localparam logic [7:0] ADDRESS_CNT_MISDIRECTED = 8'h34;
  localparam logic [7:0] ADDRESS_CNT_CRC_ERROR = 8'h38;
  localparam logic [7:0] ADDRESS_CNT_FRAMING_ERROR = 8'h3C;
  localparam logic [7:0] ADDRESS_CNT_SECTORS_SENT = 8'h40;
  localparam logic [7:0] ADDRESS_CNT_SECTORS_READ = 8'h44;
  localparam logic [7:0] ADDRESS_CNT_RECORD_CUT = 8'h48;

  localparam logic [31:0] ID_VALUE = 32'h4D465404;
  localparam logic [15:0] FORMAT_RESET = 16'h4D46;

  // CONTROL AND STATUS BITS

  localparam int CTRL_WRITE_ENABLE = 0;
  localparam int CTRL_BAND_READ = 1;

  localparam int STATUS_READ_MODE = 0;
  localparam int STATUS_WRITE_IDLE = 1;
  localparam int STATUS_BC_FULL = 2;
  localparam int STATUS_HAZARD_STALL = 3;

  localparam int IRQ_VERDICT = 0;
  localparam int IRQ_MISDIRECTED = 1;
  localparam int IRQ_CRC_ERROR = 2;
  localparam int IRQ_FRAMING_ERROR = 3;
  localparam int IRQ_RETIRE_EMPTY = 4;
  localparam int IRQ_PUSH_OVERFLOW = 5;
  localparam int IRQ_READ_READY = 6;
  localparam int IRQ_BAND_DONE = 7;
  localparam int IRQ_RECORD_CUT = 8;

  // DESCRIPTOR STATUS BITS

  localparam logic [7:0] DESC_VALID = 8'h01;
  localparam logic [7:0] DESC_LAST_IN_BAND = 8'h02;
  localparam logic [7:0] DESC_DONE = 8'h04;
  localparam logic [7:0] DESC_MISDIRECTED = 8'h08;
  localparam logic [7:0] DESC_CRC_ERROR = 8'h10;
  localparam logic [7:0] DESC_FRAMING_ERROR = 8'h20;
  localparam logic [7:0] DESC_WRITE_LOG = 8'h40;

  localparam int READ_DESCRIPTORS = 128;
  localparam int WRITE_LOG_FIRST = 128;
  localparam int RELEASE_WINDOW = 6;

  // CRC

  function automatic logic [31:0] crc_seed(logic [47:0] lba);
    return lba[31:0] ^ {16'h0, lba[47:32]};
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ word[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLYNOMIAL;
    end
    return crc;
  endfunction

  // SECTOR CONTENTS

  // Data words come from a tag and the word index through a 64-bit mixer, so
  // neither side needs to store a sector.
  function automatic logic [63:0] data_word(logic [31:0] tag, int index);
    logic [63:0] mixed;
    mixed = {tag, 16'(index), ~16'(index)} + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed;
  endfunction

  function automatic logic [63:0] header_zero(logic [15:0] format, logic [47:0] lba);
    return {format, lba};
  endfunction

  function automatic logic [63:0] header_one(logic [7:0] band_seq, logic [31:0] write_count);
    return {24'h0, band_seq, write_count};
  endfunction

  function automatic logic [31:0] record_crc(logic [63:0] header0, logic [63:0] header1,
                                             logic [31:0] tag);
    logic [31:0] crc;
    crc = crc_seed(header0[47:0]);
    crc = crc_word(crc, header0);
    crc = crc_word(crc, header1);
    for (int index = 0; index < WORDS_PER_SECTOR; index++)
      crc = crc_word(crc, data_word(tag, index));
    return crc;
  endfunction

  // One 16-bit transfer of a record, most significant quarter of each word first.
  function automatic logic [15:0] record_transfer(logic [63:0] header0, logic [63:0] header1,
                                                  logic [31:0] tag, logic [31:0] crc,
                                                  int transfer);
    logic [63:0] word;
    int quarter;
    if (transfer >= CRC_FIRST_TRANSFER)
      return (transfer == CRC_FIRST_TRANSFER) ? crc[31:16] : crc[15:0];
    quarter = transfer % 4;
    if (transfer < 4)
      word = header0;
    else if (transfer < HEADER_TRANSFERS)
      word = header1;
    else
      word = data_word(tag, (transfer - HEADER_TRANSFERS) / 4);
    return word[63 - 16 * quarter -: 16];
  endfunction

  // RELEASE ORDER

  // The release window holds the oldest unreleased descriptors of one band and
  // lets out the lowest LBA, so the order follows from the descriptor order alone.
  function automatic void release_order(input logic [47:0] band_lbas[$], output int order[$]);
    logic [47:0] pending[$];
    int positions[$];
    int lowest;
    pending = band_lbas;
    order.delete();
    for (int index = 0; index < band_lbas.size(); index++)
      positions.push_back(index);
    while (pending.size() > 0) begin
      lowest = 0;
      for (int slot = 1; slot < RELEASE_WINDOW && slot < pending.size(); slot++)
        if (pending[slot] < pending[lowest])
          lowest = slot;
      order.push_back(positions[lowest]);
      pending.delete(lowest);
      positions.delete(lowest);
    end
  endfunction

endpackage
