#!/usr/bin/env python3
"""Transcode reversal vectors for the model check, from a second implementation."""

import random
import sys

TYPES = {1: 0x1E, 2: 0x2D, 3: 0x33, 4: 0x4B, 5: 0x55, 6: 0x66, 7: 0x78, 8: 0x87,
         9: 0x99, 10: 0xAA, 11: 0xB4, 12: 0xCC, 13: 0xD2, 14: 0xE1, 15: 0xFF}


def bits(value, low, high):
    """Bits high..low of value, as an integer."""
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def block(payload, data):
    header = 0b10 if data else 0b01
    return (payload << 2) | header


def error_block():
    payload = 0x1E
    for i in range(8):
        payload |= 0x1E << (8 + 7 * i)
    return block(payload, False)


def reverse(b):
    if b & 1:
        blocks = [block(bits(b, 64 * i + 1, 64 * i + 64), True) for i in range(4)]
    elif bits(b, 1, 4) == 0xF:
        blocks = [error_block()] * 4
    else:
        flags = [bits(b, 1 + i, 1 + i) for i in range(4)]
        first = flags.index(0)
        code = bits(b, 64 * first + 5, 64 * first + 8)
        if code == 0:
            blocks = [error_block()] * 4
        else:
            blocks = []
            for i in range(4):
                if i < first:
                    blocks.append(block(bits(b, 64 * i + 5, 64 * i + 68), True))
                elif i == first:
                    payload = (bits(b, 64 * i + 9, 64 * i + 64) << 8) | TYPES[code]
                    blocks.append(block(payload, False))
                else:
                    blocks.append(block(bits(b, 64 * i + 1, 64 * i + 64), flags[i] == 1))
    beat = 0
    for i, value in enumerate(blocks):
        beat |= value << (66 * i)
    return beat


def cases(count):
    rng = random.Random(7)
    yield (1 << 257) - 1
    yield 0
    yield 0b11110
    for first in range(4):
        for code in (0, 4, 15):
            b = rng.getrandbits(257) & ~1
            for i in range(4):
                flag = 1 if i < first else (0 if i == first else rng.getrandbits(1))
                b = (b & ~(1 << (1 + i))) | (flag << (1 + i))
            b = (b & ~(0xF << (64 * first + 5))) | (code << (64 * first + 5))
            yield b
    for _ in range(count):
        b = rng.getrandbits(257)
        if rng.random() < 0.1:
            b |= 0b11110
            b &= ~1
        yield b


def main():
    out = sys.stdout
    for b in cases(49):
        out.write(f"{(reverse(b) << 257) | b:0131x}\n")


if __name__ == "__main__":
    main()
