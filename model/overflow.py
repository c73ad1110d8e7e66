#!/usr/bin/env python3

import argparse
import math
import sys
import time

import numpy as np

SLICES = 8
PAIRS = 2
SETS = 128
WAYS = 2
MASK32 = np.uint32(0xFFFFFFFF)


def rotr(x, n):
    return (x >> np.uint32(n)) | (x << np.uint32(32 - n))


def home_hash(x):
    a = x ^ rotr(x, 13) ^ rotr(x, 23)
    return a ^ rotr(a, 7) ^ rotr(a, 17)


def distinct_ids(rng, batches, nodes):
    ids = rng.integers(0, 1 << 32, size=(batches, nodes), dtype=np.uint64).astype(np.uint32)

    # redraw the rare rows that repeat an ID
    while True:
        ordered = np.sort(ids, axis=1)
        repeated = np.any(ordered[:, 1:] == ordered[:, :-1], axis=1)
        if not repeated.any():
            return ids
        rows = np.flatnonzero(repeated)
        ids[rows] = rng.integers(0, 1 << 32, size=(rows.size, nodes), dtype=np.uint64).astype(np.uint32)


def run_batches(ids, probe_limit):
    batches, nodes = ids.shape
    h = home_hash(ids)
    slice_index = (h & np.uint32(7)).astype(np.int64)
    pair0 = ((h >> np.uint32(3)) & np.uint32(1)).astype(np.int64)
    set0 = ((h >> np.uint32(4)) & np.uint32(127)).astype(np.int64)

    # fill count per (slice, pair, set), keys are distinct so only counts matter
    fill = np.zeros(batches * SLICES * PAIRS * SETS, dtype=np.uint8)
    base = np.arange(batches, dtype=np.int64) * (SLICES * PAIRS * SETS)
    probes = np.zeros((batches, nodes), dtype=np.uint8)

    # insert i of every batch at once, probes holds 0 for a drop
    for i in range(nodes):
        active = np.arange(batches)
        row = base + slice_index[:, i] * (PAIRS * SETS)
        for k in range(probe_limit):
            pair = pair0[active, i] ^ (k & 1)
            set_index = (set0[active, i] + (k >> 1)) & (SETS - 1)
            where = row[active] + pair * SETS + set_index
            take = fill[where] < WAYS
            fill[where[take]] += 1
            probes[active[take], i] = k + 1
            active = active[~take]
            if active.size == 0:
                break
    return probes


def plain_batch(ids, probe_limit):
    fill = {}
    probes = []
    for x in ids:
        h = int(home_hash(np.array([x], dtype=np.uint32))[0])
        home, pair0, set0 = h & 7, (h >> 3) & 1, (h >> 4) & 127
        used = 0
        for k in range(probe_limit):
            bucket = (home, pair0 ^ (k & 1), (set0 + (k >> 1)) % SETS)
            if fill.get(bucket, 0) < WAYS:
                fill[bucket] = fill.get(bucket, 0) + 1
                used = k + 1
                break
        probes.append(used)
    return probes


def self_check():
    # h[10:0] of the hash module for a few IDs
    vectors = {0x00000001: 0x201, 0xDEADBEEF: 0x040, 12345678: 0x45A, 0x00000818: 0x000}
    ids = np.array(list(vectors), dtype=np.uint32)
    got = [int(h) & 0x7FF for h in home_hash(ids)]
    if got != list(vectors.values()):
        print(f"hash mismatch: {[hex(g) for g in got]}")
        return 1

    # the vectorised table against a plain loop
    ids = distinct_ids(np.random.default_rng(7), 8, 2048)
    for limit in (2, 8):
        probes = run_batches(ids, limit)
        for b in range(ids.shape[0]):
            if plain_batch(ids[b].tolist(), limit) != probes[b].tolist():
                print(f"table mismatch: batch {b}, limit {limit}")
                return 1
    print("self check passed")
    return 0


def wilson(hits, trials, z=1.96):
    if trials == 0:
        return 0.0, 0.0
    p = hits / trials
    centre = p + z * z / (2 * trials)
    spread = z * math.sqrt(p * (1 - p) / trials + z * z / (4 * trials * trials))
    scale = 1 + z * z / trials
    return (centre - spread) / scale, (centre + spread) / scale


def main():
    parser = argparse.ArgumentParser(description="remap table overflow for random batches of distinct IDs")
    parser.add_argument("--batches", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nodes", type=int, nargs="+", default=[2048, 2560, 3072])
    parser.add_argument("--limits", type=int, nargs="+", default=[2, 4, 6, 8, 12, 16, 20, 24])
    parser.add_argument("--histogram-limit", type=int, default=8,
                        help="probe limit whose probe count distribution is printed")
    parser.add_argument("--self-check", action="store_true",
                        help="compare the hash and the table with plain code, then stop")
    args = parser.parse_args()
    if args.self_check:
        return self_check()

    start = time.time()
    print(f"batches {args.batches}, seed {args.seed}, "
          f"table {SLICES}x{PAIRS}x{SETS}x{WAYS} = {SLICES * PAIRS * SETS * WAYS} slots")

    for nodes in args.nodes:
        rng = np.random.default_rng([args.seed, nodes])
        ids = distinct_ids(rng, args.batches, nodes)
        print()
        print(f"nodes {nodes} (load {nodes / (SLICES * PAIRS * SETS * WAYS):.3f})")
        print(f"{'limit':>5} {'overflow':>9} {'95% interval':>17} {'drops/batch':>11} "
              f"{'drop/insert':>11} {'re-probed':>9} {'mean probes':>11}")
        histograms = {}
        for limit in args.limits:
            probes = run_batches(ids, limit)
            dropped = probes == 0
            overflow = int(np.count_nonzero(dropped.any(axis=1)))
            low, high = wilson(overflow, args.batches)
            stored = probes[~dropped]
            print(f"{limit:>5} {overflow / args.batches:>9.4f} "
                  f"{'[' + format(low, '.4f') + ', ' + format(high, '.4f') + ']':>17} "
                  f"{dropped.sum() / args.batches:>11.3f} "
                  f"{dropped.mean():>11.2e} "
                  f"{np.count_nonzero(stored >= 2) / probes.size:>9.4f} "
                  f"{stored.mean():>11.4f}")
            histograms[limit] = np.bincount(probes.ravel(), minlength=limit + 1)
        if args.histogram_limit in histograms:
            counts = histograms[args.histogram_limit]
            total = counts.sum()
            print(f"probe counts at limit {args.histogram_limit} (fraction of inserts; "
                  f"round trip is 7 cycles plus 3 per re-probe)")
            for n in range(1, args.histogram_limit + 1):
                print(f"  {n:>2} probes {counts[n] / total:.6f} ({7 + 3 * (n - 1)} cycles)")
            print(f"  dropped  {counts[0] / total:.6f}")

    print()
    print(f"run time {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
