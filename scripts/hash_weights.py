#!/usr/bin/env python3
import itertools
import random

import numpy as np

from hash_probe import SLOTS, drops


# difference boxes of the shapes that must map without a shared home slot
TARGETS = {"16x16 ground": (16, 16, 1), "16x16 x-z wall": (16, 1, 16), "16x16 y-z wall": (1, 16, 16),
           "8x8x4 box": (8, 8, 4)}


def collision_free(a, b, size):
    dx = np.arange(1 - size[0], size[0])[:, None, None]
    dy = np.arange(1 - size[1], size[1])[None, :, None]
    dz = np.arange(1 - size[2], size[2])[None, None, :]
    return int(((dx + a * dy + b * dz) % SLOTS == 0).sum()) == 1


# a weight as the fewest signed powers of two, each a rotated or complemented digit
def signed_terms(value):
    terms = [(sign, shift) for shift in range(9) for sign in (1, -1)]
    for count in range(1, 5):
        found = [combo for combo in itertools.combinations_with_replacement(terms, count)
                 if sum(sign << shift for sign, shift in combo) % SLOTS == value % SLOTS]
        if found:
            return found
    return []


# digits needed: the most key bits that fall on one bit position
def digits(a, b):
    best = None
    for terms_y in signed_terms(a):
        for terms_z in signed_terms(b):
            load = [0] * 9
            for bit in range(10):
                load[bit % 9] += 1
            for _, shift in terms_y:
                for bit in range(10):
                    load[(bit + shift) % 9] += 1
            for _, shift in terms_z:
                for bit in range(5):
                    load[(bit + shift) % 9] += 1
            best = max(load) if best is None else min(best, max(load))
    return best


def patch(first, first_size, second, second_size, origin):
    points = []
    for j in range(second_size):
        for i in range(first_size):
            point = list(origin)
            point[first] += i
            point[second] += j
            points.append(point)
    return points


def box(size, origin):
    return [(origin[0] + i, origin[1] + j, origin[2] + k)
            for k in range(size[2]) for j in range(size[1]) for i in range(size[0])]


def shapes():
    origin = (37, 211, 3)
    found = {}
    for first, second, plane in ((0, 1, "ground"), (0, 2, "x-z wall"), (1, 2, "y-z wall")):
        for size in ((16, 16), (32, 8), (8, 32), (64, 4), (4, 64)):
            if (second == 2 and size[1] > 32):
                continue
            corner = list(origin)
            corner[2] = 0 if second == 2 else corner[2]
            found[f"{size[0]}x{size[1]} {plane}"] = patch(first, size[0], second, size[1], corner)
    for size in ((8, 8, 4), (8, 4, 8), (4, 8, 8)):
        found["x".join(map(str, size)) + " box"] = box(size, origin)
    found["16x16 diagonal wall"] = [(40 + t, 300 + t, 2 + k) for k in range(16) for t in range(16)]
    for phase in range(4):
        x0 = 100 + phase
        found[f"16x16 sloped ground, phase {phase}"] = [(x0 + i, 50 + j, 3 + (x0 + i) // 4 - x0 // 4)
                                                       for j in range(16) for i in range(16)]
    return found


# tiles of two shapes that meet, which a linear hash does not keep apart
def mixed(rng, count):
    tiles = {"wall on ground": [], "two half patches": []}
    for _ in range(count):
        x, y, z = rng.randrange(1008), rng.randrange(1012), rng.randrange(27)
        tiles["wall on ground"].append(patch(0, 16, 1, 12, (x, y, z)) + patch(0, 16, 2, 4, (x, y + 11, z + 1)))
        halves = []
        for _ in range(2):
            plane = rng.randrange(3)
            corner = (rng.randrange(1008), rng.randrange(1008), rng.randrange(16))
            pair = ((0, 1), (0, 2), (1, 2))[plane]
            halves += [tuple(point) for point in patch(pair[0], 16, pair[1], 8, corner)]
        tiles["two half patches"].append(list(dict.fromkeys(halves)))
    return tiles


def homes(weights, points):
    points = np.array(points)
    return (weights[0] * points[:, 0] + weights[1] * points[:, 1] + weights[2] * points[:, 2]) % SLOTS


pairs = []
for a in range(1, SLOTS):
    if not collision_free(a, 0, TARGETS["16x16 ground"]):
        continue
    for b in range(1, SLOTS):
        if all(collision_free(a, b, size) for size in TARGETS.values()):
            pairs.append((a, b))
costs = {pair: digits(*pair) for pair in pairs}
fewest = min(costs.values())
cheapest = [pair for pair in pairs if costs[pair] == fewest]
print(f"weight pairs (A, B) of x + A y + B z without a shared home in the four target shapes: {len(pairs)}")
print(f"fewest digits: {fewest}, for {len(cheapest)} pairs")

# every weight times 2^k is a rotation of every digit, which costs no logic
recorded = shapes()
clean = []
for a, b in cheapest:
    for shift in range(9):
        weights = tuple((value << shift) % SLOTS for value in (1, a, b))
        lost = sum(drops(homes(weights, points)) for points in recorded.values())
        if not lost:
            clean.append(weights)
print(f"weights (2^k, 2^k A, 2^k B) of those pairs that lose no voxel of the {len(recorded)} recorded shapes: {clean}")

rng = random.Random(5)
tiles = mixed(rng, 300)
for weights in clean:
    cells = []
    for name, group in tiles.items():
        lost = [drops(homes(weights, points)) for points in group]
        cells.append(f"{name} mean {np.mean(lost):.2f} worst {max(lost)}")
    print(f"weights {weights}: " + ", ".join(cells))

# a rewiring of the present three-digit adder that is linear in the
# coordinates gives power-of-two weights, with at most three key bits a position
target_shapes = [patch(0, 16, 1, 16, (0, 0, 0)), patch(0, 16, 2, 16, (0, 0, 0)), patch(1, 16, 2, 16, (0, 0, 0)),
                 box((8, 8, 4), (0, 0, 0))]
rewired = []
for shift_y in range(9):
    for shift_z in range(9):
        load = [0] * 9
        for bit in range(10):
            load[bit % 9] += 1
            load[(bit + shift_y) % 9] += 1
        for bit in range(5):
            load[(bit + shift_z) % 9] += 1
        if max(load) > 3:
            continue
        weights = (1, 1 << shift_y, 1 << shift_z)
        rewired.append((sum(drops(homes(weights, points)) for points in target_shapes), weights))
rewired.sort()
print(f"power-of-two weights that three digits can carry: {len(rewired)}; "
      f"fewest voxels lost over the four target shapes: {rewired[0][0]}, by {rewired[0][1]}")
