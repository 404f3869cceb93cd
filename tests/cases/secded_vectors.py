#!/usr/bin/env python3
import random
import sys


def encode(data, data_bits, check_bits):
    positions = [p for p in range(1, 1 << check_bits) if p & (p - 1)][:data_bits]
    check = 0
    for index, position in enumerate(positions):
        if (data >> index) & 1:
            check ^= position
    code = data | (check << data_bits)
    parity = bin(code).count("1") & 1
    return code | (parity << (data_bits + check_bits))


def vectors(data_bits, count, rng):
    mask = (1 << data_bits) - 1
    words = [0, mask, 1, 1 << (data_bits - 1), 0x5555555555555555 & mask, 0xAAAAAAAAAAAAAAAA & mask]
    while len(words) < count:
        words.append(rng.getrandbits(data_bits))
    return words


def main():
    rng = random.Random(72064)
    out = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
    out.write("# made by tests/cases/secded_vectors.py: code width, data, codeword (hex)\n")
    for width, data_bits, check_bits in ((72, 64, 7), (64, 57, 6)):
        for data in vectors(data_bits, 16, rng):
            code = encode(data, data_bits, check_bits)
            out.write(f"{width} {data:0{(data_bits + 3) // 4}x} {code:0{width // 4}x}\n")


if __name__ == "__main__":
    main()
