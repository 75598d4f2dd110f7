#!/usr/bin/env python3
import argparse
import os
import sys
import zlib

# CONSTANTS

POLYNOMIAL = 0x04C11DB7
FORMAT_RESET = 0x4D46
WORDS_PER_SECTOR = 512
TRANSFERS_PER_RECORD = 2058
WINDOW_SIZE = 6
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

STATUS_VALID = 1 << 0
STATUS_LAST_IN_BAND = 1 << 1
STATUS_DONE = 1 << 2
STATUS_MISDIRECTED = 1 << 3
STATUS_CRC_ERROR = 1 << 4
STATUS_FRAMING_ERROR = 1 << 5
STATUS_WRITE_LOG = 1 << 6


# CRC

def crc_seed(lba):
    lba &= MASK48
    return (lba & MASK32) ^ (lba >> 32)


def crc_word(crc, word):
    for bit in range(63, -1, -1):
        feedback = ((crc >> 31) ^ (word >> bit)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc_words(seed, words):
    crc = seed
    for word in words:
        crc = crc_word(crc, word)
    return crc


def crc_bytes(seed, data):
    # byte-serial form, used only to cross-check the word form
    crc = seed
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ POLYNOMIAL) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# RECORD

def header_words(lba, band_seq, write_count, format_code=FORMAT_RESET):
    header0 = ((format_code & 0xFFFF) << 48) | (lba & MASK48)
    header1 = ((band_seq & 0xFF) << 32) | (write_count & MASK32)
    return [header0, header1]


def record_crc(lba, data, band_seq, write_count, format_code=FORMAT_RESET):
    words = header_words(lba, band_seq, write_count, format_code) + list(data)
    return crc_words(crc_seed(lba), words)


def record_transfers(lba, data, band_seq, write_count, format_code=FORMAT_RESET, crc=None):
    if len(data) != WORDS_PER_SECTOR:
        raise ValueError("a sector has 512 words")
    words = header_words(lba, band_seq, write_count, format_code) + list(data)
    if crc is None:
        crc = crc_words(crc_seed(lba), words)
    transfers = []
    for word in words:
        for shift in (48, 32, 16, 0):
            transfers.append((word >> shift) & 0xFFFF)
    transfers.append((crc >> 16) & 0xFFFF)
    transfers.append(crc & 0xFFFF)
    return transfers


def data_pattern(kind, lba):
    if kind == "zero":
        return [0] * WORDS_PER_SECTOR
    if kind == "ones":
        return [MASK64] * WORDS_PER_SECTOR
    if kind == "count":
        return [index * 0x0001000100010001 for index in range(WORDS_PER_SECTOR)]
    if kind == "random":
        # 64-bit linear congruential generator seeded with the LBA
        state = (lba ^ 0x9E3779B97F4A7C15) & MASK64
        words = []
        for _ in range(WORDS_PER_SECTOR):
            state = (state * 6364136223846793005 + 1442695040888963407) & MASK64
            words.append(state)
        return words
    raise ValueError("unknown data pattern " + kind)


# CHECKER

def check_record(transfers, descriptor_lba, end_error=False):
    verdict = {"misdirected": False, "crc_error": False, "framing_error": False}

    # framing errors hide the other two flags
    if end_error or len(transfers) != TRANSFERS_PER_RECORD:
        verdict["framing_error"] = True
        return verdict

    words = []
    for index in range(0, 2056, 4):
        word = 0
        for transfer in transfers[index:index + 4]:
            word = (word << 16) | transfer
        words.append(word)
    received_crc = (transfers[2056] << 16) | transfers[2057]

    tag_lba = words[0] & MASK48
    verdict["crc_error"] = crc_words(crc_seed(tag_lba), words) != received_crc
    verdict["misdirected"] = tag_lba != (descriptor_lba & MASK48)
    return verdict


def verdict_status(verdict, last_in_band):
    status = STATUS_VALID | STATUS_DONE
    if last_in_band:
        status |= STATUS_LAST_IN_BAND
    if verdict["misdirected"]:
        status |= STATUS_MISDIRECTED
    if verdict["crc_error"]:
        status |= STATUS_CRC_ERROR
    if verdict["framing_error"]:
        status |= STATUS_FRAMING_ERROR
    return status


# REORDER WINDOW

def release_order(descriptors):
    # descriptors: list of (lba, last_in_band); records arrive in this order
    released = []
    window = []
    verdict_out = set()
    next_fetch = 0
    band_closed = False

    def refill():
        nonlocal next_fetch, band_closed
        if band_closed and not window:
            band_closed = False
        while not band_closed and len(window) < WINDOW_SIZE and next_fetch < len(descriptors):
            window.append(next_fetch)
            if descriptors[next_fetch][1]:
                band_closed = True
            next_fetch += 1

    refill()
    for arrival in range(len(descriptors)):
        if arrival not in window:
            raise RuntimeError("record %d arrived outside the window" % arrival)
        verdict_out.add(arrival)
        while window:
            # lowest LBA, older descriptor first on a tie
            lowest = min(window, key=lambda index: (descriptors[index][0], index))
            if lowest not in verdict_out:
                break
            window.remove(lowest)
            released.append(descriptors[lowest][0])
            refill()
    if window:
        raise RuntimeError("window never drained")
    return released


# VECTOR FILE

VECTOR_CASES = [
    (0x000000000064, "count", 1, 0),
    (0x123456789ABC, "random", 0x5A, 7),
    (0xFFFFFFFFFFFF, "ones", 0xFF, 0xFFFFFFFF),
    (0x000000000000, "zero", 0, 1),
]


def generate_vectors(path):
    # $readmemh format, one 64-bit word a line. Line 0 holds the record count. Each record then takes
    # 515 lines: header word 0, header word 1, data words 0 to 511 and the CRC in bits [31:0].
    lines = ["// generated by model/moraine_fmt_model.py; regenerate with: python3 model/moraine_fmt_model.py --generate"]
    lines.append("// line 0 record count, then per record: header0, header1, 512 data words, CRC in [31:0]")
    lines.append("%016x" % len(VECTOR_CASES))
    for lba, kind, band_seq, write_count in VECTOR_CASES:
        data = data_pattern(kind, lba)
        words = header_words(lba, band_seq, write_count) + data
        crc = crc_words(crc_seed(lba), words)
        lines.append("// lba %012x data %s band_seq %02x write_count %08x crc %08x" % (lba, kind, band_seq, write_count, crc))
        for word in words:
            lines.append("%016x" % word)
        lines.append("%016x" % crc)
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(VECTOR_CASES)


# SELF-TEST

KNOWN_CRCS = {
    (0x000000000064, "count", 1, 0): 0x05AEE4C5,
    (0x123456789ABC, "random", 0x5A, 7): 0x546CE492,
    (0xFFFFFFFFFFFF, "ones", 0xFF, 0xFFFFFFFF): 0xCD7C8CB8,
    (0x000000000000, "zero", 0, 1): 0x515CB5E7,
}


def self_test(expected_crc=None):
    failures = []

    def expect(name, got, want):
        if got != want:
            if isinstance(got, int) and isinstance(want, int):
                got, want = "0x%X" % got, "0x%X" % want
            failures.append("%s: got %s, expected %s" % (name, got, want))

    # catalogue check values of the polynomial
    expect("CRC-32/MPEG-2 check", crc_bytes(MASK32, b"123456789"), 0x0376E6E7)
    expect("CRC-32/BZIP2 check", crc_bytes(MASK32, b"123456789") ^ MASK32, 0xFC891918)

    # word form against bytes and against the reflected library CRC
    words = data_pattern("random", 0x0BADC0FFEE)[:16]
    stream = b"".join(word.to_bytes(8, "big") for word in words)
    expect("word form equals byte form", crc_words(0x13579BDF, words), crc_bytes(0x13579BDF, stream))
    reflected = bytes(reverse_bits(byte, 8) for byte in stream)
    library = reverse_bits(zlib.crc32(reflected), 32) ^ MASK32
    expect("word form equals library CRC", crc_words(MASK32, words), library)

    # seed fold
    expect("seed of 0x123456789ABC", crc_seed(0x123456789ABC), 0x56789ABC ^ 0x1234)
    expect("seed of all ones", crc_seed(MASK48), 0xFFFF0000)
    expect("seed of 100", crc_seed(100), 100)

    # header words
    expect("header words", header_words(0xFFFFFFFFFFFF, 0xFF, 0xFFFFFFFF),
           [0x4D46FFFFFFFFFFFF, 0x000000FFFFFFFFFF])

    # record as transfers
    lba = 0x000000000064
    data = data_pattern("count", lba)
    transfers = record_transfers(lba, data, 1, 0)
    crc = record_crc(lba, data, 1, 0)
    expect("transfer count", len(transfers), 2058)
    expect("first transfers", transfers[:8], [0x4D46, 0x0000, 0x0000, 0x0064, 0x0000, 0x0001, 0x0000, 0x0000])
    expect("last data word", transfers[2052:2056], [511, 511, 511, 511])
    expect("CRC transfers", transfers[2056:], [crc >> 16, crc & 0xFFFF])
    known = KNOWN_CRCS[(lba, "count", 1, 0)]
    if expected_crc is not None:
        known = expected_crc
    expect("known record CRC", crc, known)

    # every vector case, also through the reflected library CRC with a seed
    for case, want in KNOWN_CRCS.items():
        case_lba, kind, band_seq, write_count = case
        case_words = header_words(case_lba, band_seq, write_count) + data_pattern(kind, case_lba)
        case_stream = bytes(reverse_bits(byte, 8) for word in case_words for byte in word.to_bytes(8, "big"))
        seed = reverse_bits(crc_seed(case_lba), 32) ^ MASK32
        library = reverse_bits(zlib.crc32(case_stream, seed) ^ MASK32, 32)
        expect("record CRC of LBA %012x" % case_lba, record_crc(case_lba, case_words[2:], band_seq, write_count), want)
        expect("library CRC of LBA %012x" % case_lba, library, want)

    # checker verdicts
    clean = {"misdirected": False, "crc_error": False, "framing_error": False}
    expect("clean record", check_record(transfers, lba), clean)
    expect("misdirected record", check_record(transfers, lba + 1),
           {"misdirected": True, "crc_error": False, "framing_error": False})
    corrupted = list(transfers)
    corrupted[1000] ^= 0x0100
    expect("corrupted data", check_record(corrupted, lba),
           {"misdirected": False, "crc_error": True, "framing_error": False})
    corrupted_tag = list(transfers)
    corrupted_tag[3] ^= 0x0001
    expect("corrupted tag", check_record(corrupted_tag, lba),
           {"misdirected": True, "crc_error": True, "framing_error": False})
    expect("record cut at transfer 1,000", check_record(transfers[:1000], lba),
           {"misdirected": False, "crc_error": False, "framing_error": True})
    expect("END mark with error", check_record(transfers, lba, end_error=True),
           {"misdirected": False, "crc_error": False, "framing_error": True})
    expect("status of a clean last record", verdict_status(clean, True), 0x07)

    # release window
    dr1 = [(103, False), (101, False), (105, False), (100, False), (102, False), (104, True)]
    expect("DR-1 arrival order", release_order(dr1), [100, 101, 102, 103, 104, 105])
    short_band = [(200, False), (203, False), (201, False), (202, True), (150, False), (152, False), (151, True)]
    expect("four-record band then lower LBAs", release_order(short_band), [200, 201, 202, 203, 150, 151, 152])
    long_band = [(107 - index, index == 7) for index in range(8)]
    expect("eight-record band, window slides", release_order(long_band), [102, 101, 100, 103, 104, 105, 106, 107])
    expect("equal LBAs leave in descriptor order", release_order([(5, False), (5, True)]), [5, 5])

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("self-test FAILED (%d of the checks)" % len(failures))
        return 1
    print("self-test passed")
    return 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Reference model of the sector format and integrity path")
    parser.add_argument("--self-test", action="store_true", help="check the model against known cases")
    parser.add_argument("--expect-crc", type=lambda text: int(text, 16),
                        help="replace the known CRC of the first record case (hex)")
    parser.add_argument("--generate", action="store_true", help="write the CRC vector file")
    parser.add_argument("--out", default=os.path.join("tests", "cases", "crc_vectors.hex"))
    arguments = parser.parse_args()

    if not arguments.self_test and not arguments.generate:
        parser.print_help()
        return 2
    status = 0
    if arguments.self_test:
        status = self_test(arguments.expect_crc)
    if arguments.generate and status == 0:
        count = generate_vectors(arguments.out)
        print("wrote %d records to %s" % (count, arguments.out))
    return status


if __name__ == "__main__":
    sys.exit(main())
