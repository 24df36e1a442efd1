#!/usr/bin/env python3
import json
import os
import sys

import ldpc_matrices

ITERATIONS = 8
WRITE_DELAY = 6

# fixed pipeline overheads assumed around the scheduled reads
DECODE_START_DELAY = 6
READ_TO_CHUNK = 3
PACKER_TO_PORT = 2
PACKER_CAPACITY_BITS = 64 + 2 * 81
BEAT_BITS = 64

SCHEDULE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ldpc_schedule.json")


def schedule_key(z, rate):
    return f"z{z}_r{rate.replace('/', '')}"


def load_schedule(path=SCHEDULE_PATH):
    with open(path) as handle:
        data = json.load(handle)
    schedule = {}
    for z in ldpc_matrices.LIFTING_SIZES:
        for rate in ldpc_matrices.RATES:
            entry = data["codes"][schedule_key(z, rate)]
            schedule[(z, rate)] = [[tuple(edge) for edge in layer] for layer in entry["order"]]
    return schedule


def decode_timing(layers, iterations=ITERATIONS):
    # cycles count from the first read of the decode
    next_issue = 0
    last_write = {}
    write_cycles = []
    stalls = 0
    last_issue = -1
    for _ in range(iterations):
        for layer in layers:
            issue = None
            for column, _shift in layer:
                earliest = max(next_issue, last_write.get(column, -1) + 1)
                stalls += earliest - next_issue
                issue = earliest
                next_issue = issue + 1
            last_issue = issue
            for position, (column, _shift) in enumerate(layer):
                write = issue + WRITE_DELAY + position
                last_write[column] = write
                write_cycles.append(write)
    collisions = len(write_cycles) - len(set(write_cycles))
    return {
        "last_issue": last_issue,
        "last_write": max(write_cycles),
        "column_last_write": last_write,
        "stalls": stalls,
        "write_collisions": collisions,
    }


def output_pass(timing, z, information_columns):
    last_write = timing["column_last_write"]
    total_bits = z * information_columns
    cycle = timing["last_issue"] + 1
    next_column = 0
    arrivals = []
    held = 0
    in_flight = 0
    sent = 0
    first_read = None
    last_read = None
    last_beat = None
    while sent < total_bits:
        for arrival in [a for a in arrivals if a == cycle]:
            arrivals.remove(arrival)
            in_flight -= 1
            held += z
        if held >= BEAT_BITS or (held > 0 and next_column == information_columns and in_flight == 0):
            beat = min(BEAT_BITS, held)
            held -= beat
            sent += beat
            last_beat = cycle
        room = held + z * (in_flight + 1) <= PACKER_CAPACITY_BITS
        if next_column < information_columns and room and last_write.get(next_column, -1) < cycle:
            if first_read is None:
                first_read = cycle
            last_read = cycle
            arrivals.append(cycle + READ_TO_CHUNK)
            in_flight += 1
            next_column += 1
        cycle += 1
    return {"first_read": first_read, "last_read": last_read, "last_beat": last_beat}


def figures(layers, z, information_columns):
    timing = decode_timing(layers)
    output = output_pass(timing, z, information_columns)
    latency = DECODE_START_DELAY + output["last_beat"] + PACKER_TO_PORT
    interval = output["last_read"] + 1
    return {
        "decode_cycles": timing["last_write"] + 1,
        "stalls": timing["stalls"],
        "write_collisions": timing["write_collisions"],
        "output_reads": output["last_read"] - output["first_read"] + 1,
        "latency": latency,
        "interval": interval,
    }


def natural_order(z, rate):
    base = ldpc_matrices.base_matrix(z, rate)
    return [[(column, int(base[row, column])) for column in range(base.shape[1]) if base[row, column] >= 0]
            for row in range(base.shape[0])]


def main():
    schedule = load_schedule()
    print(f"fixed overheads: decode start {DECODE_START_DELAY} cycles after the last beat is accepted, "
          f"output read to packer {READ_TO_CHUNK}, packer to port {PACKER_TO_PORT}, "
          f"packer holds {PACKER_CAPACITY_BITS} bits and sends one {BEAT_BITS}-bit beat a cycle")
    print()
    header = ("z", "rate", "layers", "edges", "stalls", "decode", "output reads", "latency", "interval",
              "natural latency")
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    worst = {}
    failures = 0
    for z in ldpc_matrices.LIFTING_SIZES:
        for rate in ldpc_matrices.RATES:
            layers = schedule[(z, rate)]
            columns = ldpc_matrices.information_columns(rate)
            result = figures(layers, z, columns)
            natural = figures(natural_order(z, rate), z, columns)
            edges = sum(len(layer) for layer in layers)
            print(f"| {z} | {rate} | {len(layers)} | {edges} | {result['stalls']} | {result['decode_cycles']} | "
                  f"{result['output_reads']} | {result['latency']} | {result['interval']} | {natural['latency']} |")
            if result["write_collisions"]:
                print(f"write collision in z={z} rate {rate}: {result['write_collisions']}")
                failures += 1
            worst[z] = max(worst.get(z, 0), result["latency"])
    print()
    print(f"largest z = 81 latency {worst[81]} cycles (limit 1500, target under 1400)")
    if worst[81] >= 1400:
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
