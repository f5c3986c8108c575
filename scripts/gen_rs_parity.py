#!/usr/bin/env python3
"""Write eco/rtl/ifc_rs_matrix.sv, the block update of the context packet's RS(76,72) parity encoder.

The code is RS(255,251) over GF(2^8) with field polynomial x^8+x^4+x^3+x^2+1, shortened to 76 symbols, with
generator roots a^0 to a^3. A remainder of four symbols takes a block of eight message symbols per cycle:
r' = (r(x) x^8 + b(x) x^4) mod g(x) = (c(x) x^4) mod g(x), where c(x) = r(x) x^4 + b(x) is the block with the
remainder added to its first four symbols. The module is the GF(2) matrix from the 64 bits of c to the 32 bits
of r'. It is checked against long division and by the syndromes of random codewords before it is written.
"""
import argparse
import random
from pathlib import Path

FIELD_POLYNOMIAL = 0x11D
MESSAGE_SYMBOLS = 72
PARITY_SYMBOLS = 4
BLOCK_SYMBOLS = 8
REMAINDER_BITS = 8 * PARITY_SYMBOLS
BLOCK_BITS = 8 * BLOCK_SYMBOLS
CHECKED_MESSAGES = 2000

# field tables
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def evaluate(coefficients, point):
    result = 0
    for coefficient in coefficients:
        result = multiply(result, point) ^ coefficient
    return result


# polynomials are lists of symbols, highest degree first
def generator():
    polynomial = [1]
    for root in range(PARITY_SYMBOLS):
        factor = [1, EXP[root]]
        product = [0] * (len(polynomial) + 1)
        for i, a in enumerate(polynomial):
            for j, b in enumerate(factor):
                product[i + j] ^= multiply(a, b)
        polynomial = product
    return polynomial


GENERATOR = generator()


def long_division_parity(message):
    dividend = list(message) + [0] * PARITY_SYMBOLS
    for i in range(len(message)):
        quotient = dividend[i]
        if quotient:
            for j, coefficient in enumerate(GENERATOR):
                dividend[i + j] ^= multiply(quotient, coefficient)
    return dividend[-PARITY_SYMBOLS:]


def syndromes(codeword):
    return [evaluate(codeword, EXP[root]) for root in range(PARITY_SYMBOLS)]


# remainder update of one block, symbol by symbol, as an encoder register would do it
def block_update(remainder, block):
    remainder = list(remainder)
    for symbol in block:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(PARITY_SYMBOLS):
            remainder[j] ^= multiply(feedback, GENERATOR[j + 1])
    return remainder


def to_bits(symbols):
    bits = 0
    for symbol in symbols:
        bits = (bits << 8) | symbol
    return bits


def to_symbols(bits, count):
    return [(bits >> (8 * (count - 1 - i))) & 0xFF for i in range(count)]


# each column is the remainder that one bit of c alone produces, since the update is linear over GF(2)
def update_columns():
    columns = []
    for bit in range(BLOCK_BITS):
        block = to_symbols(1 << bit, BLOCK_SYMBOLS)
        columns.append(to_bits(block_update([0] * PARITY_SYMBOLS, block)))
    return columns


def row_masks(columns):
    masks = [0] * REMAINDER_BITS
    for bit, column in enumerate(columns):
        for output in range(REMAINDER_BITS):
            if (column >> output) & 1:
                masks[output] |= 1 << bit
    return masks


def matrix_parity(masks, message):
    remainder = 0
    for start in range(0, MESSAGE_SYMBOLS, BLOCK_SYMBOLS):
        inputs = (remainder << REMAINDER_BITS) ^ to_bits(message[start:start + BLOCK_SYMBOLS])
        remainder = 0
        for output, mask in enumerate(masks):
            remainder |= (bin(inputs & mask).count("1") & 1) << output
    return to_symbols(remainder, PARITY_SYMBOLS)


def check(masks, seed):
    for root in range(PARITY_SYMBOLS):
        if evaluate(GENERATOR, EXP[root]) != 0:
            raise SystemExit(f"g(a^{root}) is not zero")
    source = random.Random(seed)
    messages = [[0] * MESSAGE_SYMBOLS, [0xFF] * MESSAGE_SYMBOLS]
    messages += [[source.randrange(256) for _ in range(MESSAGE_SYMBOLS)] for _ in range(CHECKED_MESSAGES)]
    for message in messages:
        parity = long_division_parity(message)
        if matrix_parity(masks, message) != parity:
            raise SystemExit(f"block update disagrees with long division for {bytes(message).hex()}")
        codeword = message + parity
        if any(syndromes(codeword)):
            raise SystemExit(f"nonzero syndrome for {bytes(message).hex()}")
        # a corrupted symbol must show in the syndromes
        position = source.randrange(len(codeword))
        codeword[position] ^= source.randrange(1, 256)
        if not any(syndromes(codeword)):
            raise SystemExit(f"an error at symbol {position} left every syndrome zero")
    return len(messages)


# words in the order sent, timestamp words 2 and 3 and then map words 6 to 21
def words_to_symbols(words):
    return [symbol for word in words for symbol in to_symbols(word, 4)]


def examples():
    counting = list(range(MESSAGE_SYMBOLS))
    context = words_to_symbols([0x01234567, 0x89ABCDEF] + [0] * 2 + [0xFFFFFFFF] * 2 + [0] * 12)
    last = [0] * (MESSAGE_SYMBOLS - 1) + [1]
    return [("counting", counting), ("bins 64 to 127", context), ("last symbol 01", last)]


def write_matrix(path, masks):
    lines = [
        "// generated by scripts/gen_rs_parity.py, do not edit",
        "module ifc_rs_matrix (",
        f"  input  logic [{BLOCK_BITS - 1}:0] block,",
        f"  output logic [{REMAINDER_BITS - 1}:0] remainder",
        ");",
        "",
    ]
    for output in reversed(range(REMAINDER_BITS)):
        lines.append(f"  assign remainder[{output}] = ^(block & {BLOCK_BITS}'h{masks[output]:016x});")
    lines += ["", "endmodule"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", type=Path, default=root / "eco" / "rtl" / "ifc_rs_matrix.sv")
    parser.add_argument("--examples", action="store_true", help="print the examples and the generator, write nothing")
    parser.add_argument("--vectors", type=Path, help="write random messages and their parity to this file instead")
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    masks = row_masks(update_columns())
    checked = check(masks, arguments.seed)

    if arguments.examples:
        print("g(x) = " + " ".join(f"{c:02x}" for c in GENERATOR) + ", highest degree first")
        print(f"checked {checked} messages against long division and syndromes")
        fan_in = [bin(mask).count("1") for mask in masks]
        print(f"inputs per remainder bit: {min(fan_in)} to {max(fan_in)}")
        for name, message in examples():
            print(f"{name}: message {bytes(message).hex()} parity {bytes(long_division_parity(message)).hex()}")
        return

    if arguments.vectors:
        source = random.Random(arguments.seed)
        lines = []
        for _ in range(arguments.count):
            message = [source.randrange(256) for _ in range(MESSAGE_SYMBOLS)]
            lines.append(f"{bytes(message).hex()} {bytes(long_division_parity(message)).hex()}")
        for _, message in examples():
            lines.append(f"{bytes(message).hex()} {bytes(long_division_parity(message)).hex()}")
        arguments.vectors.write_text("\n".join(lines) + "\n")
        return

    write_matrix(arguments.output, masks)


if __name__ == "__main__":
    main()
