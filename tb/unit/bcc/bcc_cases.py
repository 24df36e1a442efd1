#!/usr/bin/env python3
"""Cases for the BCC engine unit testbench, with a bit-exact model of the windowed decoder."""

import argparse
import random

RATE_PERIOD = {0: 1, 1: 2, 2: 3, 3: 5}
STAGE_MULTIPLE = {0: 2, 1: 2, 2: 6, 3: 10}
# sent coded bits in one puncturing period, as (stage, bit) with bit 0 = a, 1 = b
SENT = {
    0: [(0, 0), (0, 1)],
    1: [(0, 0), (0, 1), (1, 0)],
    2: [(0, 0), (0, 1), (1, 0), (2, 1)],
    3: [(0, 0), (0, 1), (1, 0), (2, 1), (3, 0), (4, 1)],
}
WINDOW_STEPS = 64
METRIC_MASK = 0x1FFF


def encode(bits):
    """Coded pairs (a_t, b_t) of payload plus six zero tail bits."""
    history = [0] * 6
    coded = []
    for u in bits + [0] * 6:
        # history[0] = u_t-1 ... history[5] = u_t-6
        a = u ^ history[1] ^ history[2] ^ history[4] ^ history[5]
        b = u ^ history[0] ^ history[1] ^ history[2] ^ history[5]
        coded.append((a, b))
        history = [u] + history[:5]
    return coded


def puncture_positions(stages, rate):
    period = RATE_PERIOD[rate]
    positions = []
    for start in range(0, stages, period):
        for stage, bit in SENT[rate]:
            positions.append((start + stage, bit))
    return positions


def channel(coded, rate, amplitude, noise, rng):
    """Sent LLRs in order (positive means bit 0)."""
    llrs = []
    for stage, bit in puncture_positions(len(coded), rate):
        value = coded[stage][bit]
        level = amplitude if value == 0 else -amplitude
        level += rng.gauss(0.0, noise) if noise > 0 else 0.0
        llrs.append(max(-31, min(31, int(round(level)))))
    return llrs


def depuncture(llrs, stages, rate):
    full = [[0, 0] for _ in range(stages)]
    for value, (stage, bit) in zip(llrs, puncture_positions(stages, rate)):
        full[stage][bit] = value
    return full


def step_code(target, d):
    predecessor = ((target & 15) << 2) | d
    first = (target >> 4) & 1
    second = (target >> 5) & 1

    def bit(value, index):
        return (value >> index) & 1

    a0 = first ^ bit(predecessor, 4) ^ bit(predecessor, 3) ^ bit(predecessor, 1) ^ bit(predecessor, 0)
    b0 = first ^ bit(predecessor, 5) ^ bit(predecessor, 4) ^ bit(predecessor, 3) ^ bit(predecessor, 0)
    middle = (first << 5) | (predecessor >> 1)
    a1 = second ^ bit(middle, 4) ^ bit(middle, 3) ^ bit(middle, 1) ^ bit(middle, 0)
    b1 = second ^ bit(middle, 5) ^ bit(middle, 4) ^ bit(middle, 3) ^ bit(middle, 0)
    return (a0 << 3) | (b0 << 2) | (a1 << 1) | b1


CODES = [[step_code(target, d) for d in range(4)] for target in range(64)]


def beats(candidates, x, y):
    return ((candidates[y] - candidates[x]) & METRIC_MASK) >> 12 & 1


def decode(full, payload_bits):
    """Bit-exact windowed radix-4 Viterbi decoder of the specification."""
    stages = len(full)
    steps = stages // 2
    metrics = [0] + [0x1C00] * 63
    tags = list(range(64))
    decisions = []
    end_tags = []
    for step in range(steps):
        a0, b0 = full[2 * step]
        a1, b1 = full[2 * step + 1]
        branch = []
        for code in range(16):
            value = 0
            for position, llr in zip((3, 2, 1, 0), (a0, b0, a1, b1)):
                value += -llr if (code >> position) & 1 else llr
            branch.append(value)
        first = step % WINDOW_STEPS == 0
        new_metrics = [0] * 64
        new_tags = [0] * 64
        row = [0] * 64
        for target in range(64):
            candidates = []
            for d in range(4):
                predecessor = ((target & 15) << 2) | d
                candidates.append((metrics[predecessor] + branch[CODES[target][d]]) & METRIC_MASK)
            lower = 1 if beats(candidates, 1, 0) else 0
            upper = 3 if beats(candidates, 3, 2) else 2
            winner = upper if beats(candidates, upper, lower) else lower
            predecessor = ((target & 15) << 2) | winner
            new_metrics[target] = candidates[winner]
            new_tags[target] = predecessor if first else tags[predecessor]
            row[target] = winner
        metrics = new_metrics
        tags = new_tags
        decisions.append(row)
        if step % WINDOW_STEPS == WINDOW_STEPS - 1 or step == steps - 1:
            end_tags.append(tags[0])
    windows = (steps + WINDOW_STEPS - 1) // WINDOW_STEPS
    bits = [0] * stages
    for window in range(windows):
        first_step = window * WINDOW_STEPS
        last_step = min(steps, first_step + WINDOW_STEPS) - 1
        state = 0 if window == windows - 1 else end_tags[window + 1]
        for step in range(last_step, first_step - 1, -1):
            bits[2 * step + 1] = (state >> 5) & 1
            bits[2 * step] = (state >> 4) & 1
            state = ((state & 15) << 2) | decisions[step][state]
    return bits[:payload_bits]


def output_beats(bits, error):
    """Packed 64-bit beats of one block as (error, last, data).

    A block whose end entry reports a framing error sends its data beats
    except the last, which the error beat replaces.
    """
    result = []
    for start in range(0, len(bits), 64):
        word = 0
        for index, value in enumerate(bits[start:start + 64]):
            word |= value << index
        result.append((0, 1 if start + 64 >= len(bits) else 0, word))
    if error:
        result[-1] = (1, 1, 0)
    return result


def make_block(rng, rate, payload_bits, amplitude, noise, stream, done_error=False):
    payload = [rng.randint(0, 1) for _ in range(payload_bits)]
    coded = encode(payload)
    stages = len(coded)
    llrs = channel(coded, rate, amplitude, noise, rng)
    decoded = decode(depuncture(llrs, stages, rate), payload_bits)
    if noise == 0:
        assert decoded == payload, "model fails on a noiseless block"
    beat_count = (len(llrs) + 7) // 8
    pair_count = (beat_count + 1) // 2
    # unused positions of the last beats carry junk that the engine must ignore
    padded = llrs + [rng.randint(-31, 31) for _ in range(16 * pair_count - len(llrs))]
    pairs = []
    for pair in range(pair_count):
        word = 0
        for index in range(16):
            word |= (padded[16 * pair + index] & 0xFF) << (8 * index)
        pairs.append(word)
    return {
        "rate": rate,
        "bits": payload_bits,
        "stream": stream,
        "reserved": 0,
        "done_error": 1 if done_error else 0,
        "pairs": pairs,
        "expect": output_beats(decoded, done_error),
        "errors": sum(x != y for x, y in zip(decoded, payload)),
    }


def reserved_block(stream):
    return {
        "rate": 0, "bits": 0, "stream": stream, "reserved": 1, "done_error": 0,
        "pairs": [], "expect": [(1, 1, 0)], "errors": 0,
    }


def payload_for_stages(stages):
    return stages - 6


def case_blocks(name, rng):
    blocks = []
    if name == "rates":
        for rate in range(4):
            multiple = STAGE_MULTIPLE[rate]
            for stages in (8, 30, 126, 130, 250, 256, 258, 390, 700):
                stages = max(multiple * ((stages + multiple - 1) // multiple), 8)
                if stages < 8 or stages % multiple:
                    continue
                blocks.append(make_block(rng, rate, payload_for_stages(stages), 10, 6.0, rng.randint(0, 3)))
    elif name == "b2b":
        residues = list(range(0, 128, 2))
        rng.shuffle(residues)
        for residue in residues:
            windows = rng.randint(0, 3)
            stages = 128 * windows + residue
            if stages < 8:
                stages += 128
            blocks.append(make_block(rng, 0, payload_for_stages(stages), 10, 6.0, rng.randint(0, 3)))
    elif name == "stall":
        blocks.append(make_block(rng, 0, 1994, 10, 5.0, 1))
        blocks.append(make_block(rng, 1, 1000 - 6 + 2, 10, 4.0, 2))
    elif name == "long":
        blocks.append(make_block(rng, 0, 4002, 10, 5.0, 3))
    elif name == "framing":
        blocks.append(make_block(rng, 0, 250, 10, 5.0, 0))
        blocks.append(reserved_block(1))
        blocks.append(make_block(rng, 2, 6 * 50 - 6, 10, 4.0, 2, done_error=True))
        blocks.append(reserved_block(3))
        blocks.append(reserved_block(0))
        blocks.append(make_block(rng, 3, 10 * 30 - 6, 12, 3.0, 1))
        blocks.append(make_block(rng, 0, 122, 10, 5.0, 2, done_error=True))
        blocks.append(make_block(rng, 0, 2, 10, 0.0, 3))
        blocks.append(make_block(rng, 1, 124, 10, 0.0, 0))
    elif name == "random":
        for _ in range(40):
            if rng.random() < 0.08:
                blocks.append(reserved_block(rng.randint(0, 3)))
                continue
            rate = rng.randint(0, 3)
            multiple = STAGE_MULTIPLE[rate]
            stages = multiple * rng.randint((8 + multiple - 1) // multiple, 2000 // multiple)
            blocks.append(make_block(rng, rate, payload_for_stages(stages), 10, rng.choice([0.0, 4.0, 7.0]),
                                     rng.randint(0, 3), done_error=rng.random() < 0.1))
    elif name == "largest":
        blocks.append(make_block(rng, 3, 65534, 12, 4.0, 1))
        blocks.append(make_block(rng, 0, 65530, 10, 5.0, 2))
    else:
        raise SystemExit("unknown case " + name)
    return blocks


def write_case(name, blocks, folder):
    with open(f"{folder}/{name}.blocks.hex", "w") as handle:
        handle.write(f"{len(blocks):08x}\n")
        for block in blocks:
            word = (len(block["pairs"]) << 24) | (block["reserved"] << 23) | (block["done_error"] << 22)
            word |= (block["stream"] << 20) | (block["rate"] << 16) | block["bits"]
            handle.write(f"{word:012x}\n")
    pairs = [word for block in blocks for word in block["pairs"]]
    with open(f"{folder}/{name}.pairs.hex", "w") as handle:
        handle.write(f"{len(pairs):032x}\n")
        for word in pairs:
            handle.write(f"{word:032x}\n")
    expect = [beat for block in blocks for beat in block["expect"]]
    with open(f"{folder}/{name}.expect.hex", "w") as handle:
        handle.write(f"{len(expect):017x}\n")
        for error, last, data in expect:
            handle.write(f"{(error << 65) | (last << 64) | data:017x}\n")
    payload = sum(block["bits"] for block in blocks)
    errors = sum(block["errors"] for block in blocks)
    print(f"{name}: {len(blocks)} blocks, {len(pairs)} pairs, {len(expect)} beats, "
          f"{payload} payload bits, {errors} bits where the model differs from the payload")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    for name in arguments.cases:
        rng = random.Random(f"{arguments.seed}-{name}")
        write_case(name, case_blocks(name, rng), arguments.out)


if __name__ == "__main__":
    main()
