#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from moraine_fmt_model import MASK32, POLYNOMIAL, crc_word

WIDTH = 32
WORD_BITS = 64
COMMAND = "python3 model/crc_basis.py --out rtl/include/fmt_crc_basis.svh"
SEARCH_SEED = 130
SEARCH_COUNT = 4096
TRIAL_RECORDS = 400


# GF(2) MATRICES
# A matrix is a list of rows, and each row an integer whose bit j is column j.

def parity(value):
    return bin(value).count("1") & 1


def weight(value):
    return bin(value).count("1")


def times_vector(matrix, vector):
    result = 0
    for row_index, row in enumerate(matrix):
        result |= parity(row & vector) << row_index
    return result


def from_columns(columns):
    rows = [0] * WIDTH
    for column_index, column in enumerate(columns):
        for row_index in range(WIDTH):
            if (column >> row_index) & 1:
                rows[row_index] |= 1 << column_index
    return rows


def columns_of(matrix, column_count):
    return [sum(((matrix[row] >> column) & 1) << row for row in range(WIDTH)) for column in range(column_count)]


def product(left, right, column_count):
    return from_columns([times_vector(left, column) for column in columns_of(right, column_count)])


def identity():
    return [1 << row for row in range(WIDTH)]


def inverse(matrix):
    # Gauss-Jordan on [matrix | identity]; None when singular
    rows = [matrix[row] | (1 << (WIDTH + row)) for row in range(WIDTH)]
    for column in range(WIDTH):
        pivot = next((row for row in range(column, WIDTH) if (rows[row] >> column) & 1), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(WIDTH):
            if row != column and (rows[row] >> column) & 1:
                rows[row] ^= rows[column]
    return [row >> WIDTH for row in rows]


# CRC MATRICES
# Both come from the bit-serial step of the reference model: M advances the
# register over a word of zeros, W is the share of a word fed to a cleared one.

def state_matrix():
    return from_columns([crc_word(1 << column, 0) for column in range(WIDTH)])


def word_matrix():
    return from_columns([crc_word(0, 1 << column) for column in range(WORD_BITS)])


def krylov(state, vector):
    columns = [vector]
    for _ in range(WIDTH - 1):
        columns.append(times_vector(state, columns[-1]))
    return from_columns(columns), times_vector(state, columns[-1])


# BASIS
# T = [v, Mv, ..., M^31 v] for a cyclic vector v. Then T^-1 M T is the
# companion matrix C of M's characteristic polynomial, and the loop
# y' = C y ^ T^-1 W d is one LFSR step of that polynomial.

def basis(state, word, vector):
    transform, last = krylov(state, vector)
    transform_inverse = inverse(transform)
    if transform_inverse is None:
        return None
    return {
        "vector": vector,
        "transform": transform,
        "transform_inverse": transform_inverse,
        "polynomial": times_vector(transform_inverse, last),
        "word": product(transform_inverse, word, WORD_BITS),
        "seed": product(transform_inverse, product(state, state, WIDTH), WIDTH),
    }


def cost(candidate):
    # the word matrix sits on the longest path, the output and seed matrices
    # off the loop
    word_weights = [weight(row) for row in candidate["word"]]
    return (max(word_weights), sum(word_weights), max(weight(row) for row in candidate["transform"]),
            max(weight(row) for row in candidate["seed"]))


def search(state, word):
    generator = random.Random(SEARCH_SEED)
    vectors = [1 << bit for bit in range(WIDTH)] + [generator.getrandbits(WIDTH) | 1 for _ in range(SEARCH_COUNT)]
    best = None
    cyclic = 0
    for vector in vectors:
        candidate = basis(state, word, vector)
        if candidate is None:
            continue
        cyclic += 1
        if best is None or cost(candidate) < cost(best):
            best = candidate
    return best, cyclic, len(vectors)


# CHECKS

def companion(polynomial):
    rows = [0] * WIDTH
    for row in range(WIDTH):
        if row > 0:
            rows[row] |= 1 << (row - 1)
        if (polynomial >> row) & 1:
            rows[row] |= 1 << (WIDTH - 1)
    return rows


def loop_step(state_value, polynomial):
    shifted = (state_value << 1) & MASK32
    return shifted ^ (polynomial if (state_value >> (WIDTH - 1)) & 1 else 0)


def check(candidate, state, word):
    faults = []
    transform = candidate["transform"]
    transform_inverse = candidate["transform_inverse"]
    if product(transform, transform_inverse, WIDTH) != identity():
        faults.append("T * T^-1 is not the identity")
    if product(transform_inverse, transform, WIDTH) != identity():
        faults.append("T^-1 * T is not the identity")
    if product(transform_inverse, product(state, transform, WIDTH), WIDTH) != companion(candidate["polynomial"]):
        faults.append("T^-1 M T is not the companion matrix of the polynomial")

    # Cayley-Hamilton: M^32 = sum of p_i M^i
    power = identity()
    total = [0] * WIDTH
    for index in range(WIDTH):
        if (candidate["polynomial"] >> index) & 1:
            total = [a ^ b for a, b in zip(total, power)]
        power = product(state, power, WIDTH)
    if power != total:
        faults.append("the polynomial does not annihilate M")

    # The loop as the RTL runs it: the start word alone, the seed's term with
    # the second word, and the output T y, against the bit-serial CRC
    generator = random.Random(1)
    for record in range(TRIAL_RECORDS):
        seed = generator.getrandbits(WIDTH)
        length = 514 if record % 4 == 0 else generator.randint(2, 40)
        words = [generator.getrandbits(WORD_BITS) for _ in range(length)]
        plain = seed
        loop = 0
        for index, data in enumerate(words):
            plain = crc_word(plain, data)
            share = times_vector(candidate["word"], data)
            if index == 0:
                loop = share
            elif index == 1:
                loop = loop_step(loop, candidate["polynomial"]) ^ share ^ times_vector(candidate["seed"], seed)
            else:
                loop = loop_step(loop, candidate["polynomial"]) ^ share
            if index >= 1 and times_vector(transform, loop) != plain:
                faults.append(f"record {record}: word {index} gives {times_vector(transform, loop):08X}, "
                              f"the bit-serial CRC {plain:08X}")
                break
        if len(faults) > 3:
            break
    return faults


# INCLUDE FILE

def rows_text(name, rows, width, comment):
    digits = width // 4
    # one flat vector, row r in bits [r * width +: width], since not every
    # simulator takes a packed array as a parameter
    lines = [f"// {comment}", f"localparam logic [{WIDTH} * {width} - 1:0] {name} = {{"]
    for row in range(WIDTH - 1, -1, -1):
        separator = "," if row > 0 else ""
        lines.append(f"  {width}'h{rows[row]:0{digits}X}{separator}  // row {row}")
    lines.append("};")
    return lines


def include_text(candidate):
    lines = [f"// Generated by {COMMAND}; do not edit.",
             f"// Cyclic vector v = 32'h{candidate['vector']:08X}, CRC polynomial 32'h{POLYNOMIAL:08X}, 64-bit words.",
             "",
             "// characteristic polynomial of M, the last column of C",
             f"localparam logic [{WIDTH - 1}:0] CRC_LOOP_POLYNOMIAL = 32'h{candidate['polynomial']:08X};",
             ""]
    lines += rows_text("CRC_WORD_ROWS", candidate["word"], WORD_BITS, "T^-1 W, a word's share in the basis")
    lines.append("")
    lines += rows_text("CRC_SEED_ROWS", candidate["seed"], WIDTH, "T^-1 M^2, the seed's share two words on")
    lines.append("")
    lines += rows_text("CRC_OUTPUT_ROWS", candidate["transform"], WIDTH, "T, back to the CRC")
    return "\n".join(lines) + "\n"


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Write the CRC unit's state-space basis, after checking it against the bit-serial CRC")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--flip", nargs=3, metavar=("MATRIX", "ROW", "COLUMN"),
                        help="flip one bit of transform, transform_inverse, word or seed before the checks, "
                             "which must then fail")
    arguments = parser.parse_args()

    state = state_matrix()
    word = word_matrix()
    candidate, cyclic, tried = search(state, word)
    if candidate is None:
        sys.exit(f"M is not cyclic: none of {tried} vectors spans the state space")
    print(f"M is cyclic: {cyclic} of {tried} vectors span the state space")
    print(f"v = {candidate['vector']:08X}, polynomial {candidate['polynomial']:08X} "
          f"({weight(candidate['polynomial'])} terms)")
    word_weights, word_total, output_weight, seed_weight = cost(candidate)
    print(f"largest row: T^-1 W {word_weights} of 64 ({word_total} ones), T {output_weight}, T^-1 M^2 {seed_weight}; "
          f"W alone {max(weight(row) for row in word)}")

    if arguments.flip:
        name, row, column = arguments.flip
        candidate[name][int(row)] ^= 1 << int(column)
        print(f"flipped {name} row {row} column {column}")

    faults = check(candidate, state, word)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    print(f"checks passed: T T^-1 = I, T^-1 M T = C, Cayley-Hamilton, {TRIAL_RECORDS} random records")

    with open(arguments.out, "w") as handle:
        handle.write(include_text(candidate))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
