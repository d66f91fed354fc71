#!/usr/bin/env python3
import argparse
import random

import numpy as np

from hash_probe import SLOTS, drops

KEY_BITS = [("x", bit) for bit in range(10)] + [("y", bit) for bit in range(10)] + [("z", bit) for bit in range(5)]

# release 1.0's wiring: key bit of each adder input, digit D0 bits 0 to 8 first
RELEASE_1_0 = [("x", 0), ("x", 1), ("x", 2), ("x", 3), ("y", 0), ("y", 1), ("y", 2), ("y", 3), ("z", 0),
               ("x", 6), ("y", 8), ("z", 4), ("x", 7), ("z", 3), ("x", 5), ("x", 9), ("z", 2), ("x", 4),
               ("y", 5), ("y", 9), ("y", 4), ("y", 6), ("y", 7), ("x", 8), ("z", 1)]


# a wiring gives each key bit one of the 27 adder inputs, of weight 2^(input mod 9)
def homes(wiring, points):
    total = np.zeros(len(points), dtype=np.int64)
    for (axis, bit), position in zip(KEY_BITS, wiring):
        values = points[:, "xyz".index(axis)]
        total += ((values >> bit) & 1) << (position % 9)
    return total % SLOTS


def plane(first, second):
    points = []
    for j in range(16):
        for i in range(16):
            point = [0, 0, 0]
            point[first] = i
            point[second] = j
            points.append(point)
    return np.array(points)


SHAPES = {"16x16 ground": plane(0, 1), "16x16 x-z wall": plane(0, 2), "16x16 y-z wall": plane(1, 2),
          "8x8x4 box": np.array([(i, j, k) for k in range(4) for j in range(8) for i in range(8)])}


def offsets(rng, count):
    return [(rng.randrange(1008), rng.randrange(1008), rng.randrange(16)) for _ in range(count)]


def lost(wiring, places):
    total = 0
    for points in SHAPES.values():
        for place in places:
            total += drops(homes(wiring, points + np.array(place)))
    return total


parser = argparse.ArgumentParser()
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--steps", type=int, default=20000)
parser.add_argument("--check", type=int, default=1500, help="fresh offsets for the best wiring")
args = parser.parse_args()

# annealing over wirings, judged on a fixed set of offsets, then checked on new ones
rng = random.Random(args.seed)
places = offsets(rng, 24) + [(0, 0, 0), (504, 504, 8), (496, 8, 0), (8, 496, 8)]
current = [RELEASE_1_0.index(key_bit) for key_bit in KEY_BITS]
current_cost = lost(current, places)
start_cost = current_cost
best, best_cost = current[:], current_cost
temperature = 20.0
for step in range(args.steps):
    trial = current[:]
    index = rng.randrange(len(trial))
    free = [position for position in range(27) if position not in trial]
    if rng.random() < 0.5:
        trial[index] = rng.choice(free)
    else:
        other = rng.randrange(len(trial))
        trial[index], trial[other] = trial[other], trial[index]
    cost = lost(trial, places)
    if cost <= current_cost or rng.random() < np.exp((current_cost - cost) / temperature):
        current, current_cost = trial, cost
        if cost < best_cost:
            best, best_cost = trial[:], cost
    temperature = max(0.5, temperature * 0.999)
print(f"seed {args.seed}: {args.steps} steps, release 1.0's wiring loses {start_cost} and the best {best_cost} "
      f"over the four shapes at {len(places)} offsets")

check_rng = random.Random(1000 + args.seed)
for name, points in SHAPES.items():
    worst = max(drops(homes(best, points + np.array(place))) for place in offsets(check_rng, args.check))
    print(f"seed {args.seed}: best wiring at {args.check} new offsets, {name} loses up to {worst}")
print(f"seed {args.seed}: best wiring {best}")
