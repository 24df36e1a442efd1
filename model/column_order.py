#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import latency
import ldpc_matrices

SEED = 2024
STEPS = 150000


def cost(layers, z, information_columns):
    result = latency.figures(layers, z, information_columns)
    # a write collision would need a stall the timing rules do not allow, so it is priced out
    return (result["latency"] * 4 + result["interval"] * 2 + result["decode_cycles"]
            + 10000 * result["write_collisions"]), result


def shuffled_start(layers, generator):
    # a column shared with the next layer goes early, one shared with the previous layer late
    start = []
    count = len(layers)
    for index, layer in enumerate(layers):
        previous = {column for column, _ in layers[index - 1]}
        following = {column for column, _ in layers[(index + 1) % count]}

        def rank(edge):
            column = edge[0]
            return (column in following) - (column in previous) * 1.5 + generator.random() * 0.1

        start.append(sorted(layer, key=rank, reverse=True))
    return start


def anneal(key, steps=STEPS):
    z, rate = key
    generator = random.Random(f"{SEED}-{z}-{rate}")
    information_columns = ldpc_matrices.information_columns(rate)
    starts = [latency.natural_order(z, rate), shuffled_start(latency.natural_order(z, rate), generator)]
    current = min(starts, key=lambda layers: cost(layers, z, information_columns)[0])
    current_cost, _ = cost(current, z, information_columns)
    best = [list(layer) for layer in current]
    best_cost = current_cost
    for step in range(steps):
        temperature = 20.0 * (0.002 ** (step / steps))
        candidate = [list(layer) for layer in current]
        layer = candidate[generator.randrange(len(candidate))]
        first = generator.randrange(len(layer))
        second = generator.randrange(len(layer))
        if generator.random() < 0.5:
            layer[first], layer[second] = layer[second], layer[first]
        else:
            layer.insert(second, layer.pop(first))
        candidate_cost, _ = cost(candidate, z, information_columns)
        change = candidate_cost - current_cost
        if change <= 0 or generator.random() < math.exp(-change / temperature):
            current, current_cost = candidate, candidate_cost
            if current_cost < best_cost:
                best = [list(layer) for layer in current]
                best_cost = current_cost
    _, result = cost(best, z, information_columns)
    return key, best, result


def write_schedule(results, path):
    lines = ["{",
             '  "generated": "by model/column_order.py, do not edit",',
             '  "generator": "model/column_order.py",',
             f'  "seed": {SEED},',
             '  "codes": {']
    entries = []
    for z in ldpc_matrices.LIFTING_SIZES:
        for rate in ldpc_matrices.RATES:
            layers, result = results[(z, rate)]
            body = [f'    "{latency.schedule_key(z, rate)}": {{',
                    f'      "z": {z},',
                    f'      "rate": "{rate}",',
                    f'      "layers": {len(layers)},',
                    f'      "decode_cycles": {result["decode_cycles"]},',
                    f'      "latency_cycles": {result["latency"]},',
                    f'      "interval_cycles": {result["interval"]},',
                    '      "order": [']
            rows = []
            for layer in layers:
                rows.append("        [" + ", ".join(f"[{column}, {shift}]" for column, shift in layer) + "]")
            body.append(",\n".join(rows))
            body.append("      ]")
            body.append("    }")
            entries.append("\n".join(body))
    lines.append(",\n".join(entries))
    lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_orders(results):
    failures = []
    for (z, rate), (layers, _) in results.items():
        base = ldpc_matrices.base_matrix(z, rate)
        for row, layer in enumerate(layers):
            expected = sorted((column, int(base[row, column])) for column in range(base.shape[1])
                              if base[row, column] >= 0)
            if sorted(tuple(edge) for edge in layer) != expected:
                failures.append(f"z={z} rate {rate} layer {row} is not a permutation of its row")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=latency.SCHEDULE_PATH)
    parser.add_argument("--steps", type=int, default=STEPS)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    keys = [(z, rate) for z in ldpc_matrices.LIFTING_SIZES for rate in ldpc_matrices.RATES]
    with Pool(arguments.threads) as pool:
        outcomes = pool.starmap(anneal, [(key, arguments.steps) for key in keys])
    results = {key: (layers, result) for key, layers, result in outcomes}

    failures = check_orders(results)
    for key in keys:
        layers, result = results[key]
        natural = latency.figures(latency.natural_order(*key), key[0], ldpc_matrices.information_columns(key[1]))
        print(f"z={key[0]:2d} rate {key[1]}  decode {result['decode_cycles']:4d}  latency {result['latency']:4d}  "
              f"interval {result['interval']:4d}  (natural order latency {natural['latency']})")
        if result["write_collisions"]:
            failures.append(f"z={key[0]} rate {key[1]} has write collisions")
        if key[0] == 81 and result["latency"] >= 1400:
            failures.append(f"z=81 rate {key[1]} latency {result['latency']} is not under 1400")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    write_schedule(results, arguments.output)
    print("wrote", os.path.relpath(arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
