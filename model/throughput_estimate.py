#!/usr/bin/env python3
"""Expected quads per cycle of the bench workload, from the bank mapping alone.

Each quad of the workload is one pass, so its bank cycles are the largest number of
different words that one bank must give. Throughput is quads over bank cycles.
"""
import math
import random
import sys


def bank_cycles(texels):
    words = {}
    for x, y in texels:
        bank = ((y & 3) << 1) | ((x >> 1) & 1)
        word = (x >> 3, y >> 3, (y >> 2) & 1, (x >> 2) & 1)
        words.setdefault(bank, set()).add(word)
    return max(len(w) for w in words.values())


def quad_texels(rng):
    scale = math.exp(rng.uniform(math.log(0.71), math.log(1.41)))
    angle = rng.uniform(0.0, math.pi / 2)
    origin_x = rng.uniform(64.0, 192.0)
    origin_y = rng.uniform(64.0, 192.0)
    step_x = (scale * math.cos(angle), scale * math.sin(angle))
    step_y = (-scale * math.sin(angle), scale * math.cos(angle))
    texels = []
    for j in range(2):
        for i in range(2):
            px = origin_x + i * step_x[0] + j * step_y[0] - 0.5
            py = origin_y + i * step_x[1] + j * step_y[1] - 0.5
            u = math.floor(px)
            v = math.floor(py)
            texels += [(u, v), (u + 1, v), (u, v + 1), (u + 1, v + 1)]
    return texels


def main():
    quads = int(sys.argv[1]) if len(sys.argv) > 1 else 200000
    rng = random.Random(1)
    histogram = [0] * 5
    for _ in range(quads):
        histogram[bank_cycles(quad_texels(rng))] += 1
    cycles = sum(k * n for k, n in enumerate(histogram))
    print("quads", quads)
    for k in range(1, 5):
        print(f"bank_cycles {k} share {histogram[k] / quads:.4f}")
    print(f"quads_per_cycle {quads / cycles:.4f}")


if __name__ == "__main__":
    main()
