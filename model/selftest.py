#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import bcc
import channel
import fec_model
import ldpc_decoder
import ldpc_matrices
import latency

RATE_VALUES = {"1/2": 0.5, "2/3": 2 / 3, "3/4": 0.75, "5/6": 5 / 6}


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failures.append(text)
            print("FAIL", text)


def corrupt_schedule(schedule, text):
    z, rate, row, column, value = text.split(",")
    key = (int(z), rate)
    row, column, value = int(row), int(column), int(value)
    layers = [list(layer) for layer in schedule[key]]
    edges = [edge for edge in layers[row] if edge[0] != column]
    if value >= 0:
        position = next((index for index, edge in enumerate(layers[row]) if edge[0] == column), len(edges))
        edges.insert(position, (column, value))
    layers[row] = edges
    changed = dict(schedule)
    changed[key] = layers
    print(f"decoder runs z={z} rate {rate} with block ({row}, {column}) set to {value}")
    return changed


def schedule_matrix(layers):
    base = -np.ones((len(layers), ldpc_matrices.BLOCK_COLUMNS), dtype=np.int64)
    for row, layer in enumerate(layers):
        for column, shift in layer:
            base[row, column] = shift
    return base


def check_matrices(checks, schedule):
    failures = ldpc_matrices.self_test(ldpc_matrices.BASE_MATRICES)
    checks.expect(not failures, "base matrices: " + "; ".join(failures))
    for (z, rate), layers in schedule.items():
        decoder_base = schedule_matrix(layers)
        errors = ldpc_matrices.structure_errors(decoder_base, z)
        checks.expect(not errors, f"decoder matrix z={z} rate {rate}: " + "; ".join(errors))
        checks.expect((decoder_base == ldpc_matrices.base_matrix(z, rate)).all(),
                      f"schedule z={z} rate {rate} does not hold the base matrix")
        checks.expect(all(len({column for column, _ in layer}) == len(layer) for layer in layers),
                      f"schedule z={z} rate {rate} repeats a column in a layer")
        result = latency.figures(layers, z, ldpc_matrices.information_columns(rate))
        checks.expect(result["write_collisions"] == 0, f"schedule z={z} rate {rate} has write collisions")
        if z == 81:
            checks.expect(result["latency"] < 1400, f"z=81 rate {rate} latency {result['latency']}")


def check_min_rule(checks):
    # two equal minima: the first keeps the index, the second becomes min2
    layer = [(0, 0), (1, 0), (2, 0), (3, 0)]
    y = np.zeros((1, 24), dtype=np.int64)
    y[0, :4] = [3, -1, 1, 5]
    trace = []
    ldpc_decoder.decode(y, 1, "1/2", [layer], iterations=1, trace=trace)
    _, _, q, r_new, p_new = trace[0]
    # min1 = 1 at edge 1 and min2 = 1 at edge 2, so every message is max(1 - 1, 0) = 0
    checks.expect((r_new == 0).all(), f"tie rule messages {r_new.ravel().tolist()}")
    y[0, :4] = [4, -2, 7, 5]
    trace = []
    ldpc_decoder.decode(y, 1, "1/2", [layer], iterations=1, trace=trace)
    r_new = trace[0][3].ravel().tolist()
    # min1 2 at edge 1, min2 4; parity odd; edge 1 gets 3, the others 1 with flipped signs
    checks.expect(r_new == [-1, 3, -1, -1], f"min-sum messages {r_new}")


def check_ldpc_noiseless(checks, schedule, generator):
    model = fec_model.Model(schedule)
    for z in ldpc_matrices.LIFTING_SIZES:
        for rate in ldpc_matrices.RATES:
            base = ldpc_matrices.base_matrix(z, rate)
            information = generator.integers(0, 2, size=(4, ldpc_matrices.information_columns(rate) * z),
                                             dtype=np.uint8)
            codewords = ldpc_matrices.encode(base, z, information)
            syndrome = codewords.astype(np.int64) @ ldpc_matrices.parity_check_matrix(base, z).T % 2
            checks.expect(not syndrome.any(), f"encoder z={z} rate {rate}")
            # every check holds, so each message settles at 9 and |P| at 15 + 9 * column degree
            degrees = np.repeat(ldpc_matrices.column_degrees(base), z)
            channel_values = np.where(codewords == 1, -15, 15)
            _, posterior = ldpc_decoder.decode(channel_values, z, rate, schedule[(z, rate)])
            expected = np.where(codewords == 1, -1, 1) * (15 + 9 * degrees)
            checks.expect((posterior == expected).all(),
                          f"noiseless posterior z={z} rate {rate}: {int((posterior != expected).sum())} differ")

            for word, bits in zip(codewords, information):
                for magnitude in (127, 1):
                    llrs = np.where(word == 1, -magnitude - (magnitude == 127), magnitude)
                    beats = [fec_model.Beat(data, 0, 3, fec_model.ldpc_descriptor(z, rate))
                             for data in fec_model.llrs_to_words(llrs)]
                    beats[-1].last = 1
                    try:
                        output = model.run(beats, 0)
                    except ldpc_decoder.BoundError as error:
                        checks.expect(False, f"bound z={z} rate {rate}: {error}")
                        continue
                    decoded = unpack(output, len(bits))
                    checks.expect((decoded == bits).all(),
                                  f"noiseless LDPC z={z} rate {rate} magnitude {magnitude}: "
                                  f"{int((decoded != bits).sum())} bit errors")
                    checks.expect(all(beat.stream == 3 and not beat.error for beat in output)
                                  and output[-1].last and sum(beat.last for beat in output) == 1,
                                  f"LDPC output framing z={z} rate {rate}")


def check_ldpc_noisy_bounds(checks, schedule, generator):
    # rails and deep noise must never break the eight-bit posterior
    for z, rate in ((27, "1/2"), (81, "1/2"), (54, "2/3"), (81, "5/6")):
        base = ldpc_matrices.base_matrix(z, rate)
        information = generator.integers(0, 2, size=(64, ldpc_matrices.information_columns(rate) * z),
                                         dtype=np.uint8)
        codewords = ldpc_matrices.encode(base, z, information)
        llrs = channel.awgn_llrs(codewords, 0.5, RATE_VALUES[rate], 40, generator)
        try:
            hard, posterior = ldpc_decoder.decode(fec_model.scale(llrs, 0), z, rate, schedule[(z, rate)])
            checks.expect(np.abs(posterior).max() <= 127, f"posterior z={z} rate {rate}")
        except ldpc_decoder.BoundError as error:
            checks.expect(False, f"bound z={z} rate {rate}: {error}")

    # the check itself must fire when the limits of the first plan are used without clipping
    z, rate = 27, "1/2"
    base = ldpc_matrices.base_matrix(z, rate)
    codeword = ldpc_matrices.encode(base, z, np.zeros((1, 12 * z), dtype=np.uint8))
    unclipped = ldpc_decoder.Quantization(channel_limit=31, message_limit=31)
    try:
        ldpc_decoder.decode(np.where(codeword == 1, -31, 31), z, rate, schedule[(z, rate)], unclipped)
        fired = False
    except ldpc_decoder.BoundError:
        fired = True
    checks.expect(fired, "posterior bound check did not fire with +-31 messages")


def unpack(output, count):
    bits = []
    for beat in output:
        bits.extend((beat.data >> position) & 1 for position in range(fec_model.BEAT_BITS))
    return np.array(bits[:count], dtype=np.uint8)


def reference_viterbi(llrs, stages):
    # radix 2, unbounded metrics, full traceback from state 0
    states = 64
    metric = np.full(states, -10 ** 9, dtype=np.int64)
    metric[0] = 0
    history = []
    for stage in range(stages):
        a_llr, b_llr = llrs[2 * stage], llrs[2 * stage + 1]
        new_metric = np.full(states, -10 ** 12, dtype=np.int64)
        choice = np.zeros(states, dtype=np.int64)
        for state in range(states):
            for bit in (0, 1):
                register = [bit] + [(state >> (5 - position)) & 1 for position in range(6)]
                a = register[0] ^ register[2] ^ register[3] ^ register[5] ^ register[6]
                b = register[0] ^ register[1] ^ register[2] ^ register[3] ^ register[6]
                following = (bit << 5) | (state >> 1)
                value = metric[state] + (-a_llr if a else a_llr) + (-b_llr if b else b_llr)
                if value > new_metric[following]:
                    new_metric[following] = value
                    choice[following] = state
        metric = new_metric
        history.append(choice)
    state = 0
    bits = []
    for stage in range(stages - 1, -1, -1):
        bits.append((state >> 5) & 1)
        state = history[stage][state]
    return np.array(bits[::-1], dtype=np.uint8)


def unbounded_acs(llrs):
    steps = len(llrs) // 4
    metric = np.full(bcc.STATES, -1024, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, bcc.STATES), dtype=np.int64)
    lanes = np.arange(bcc.STATES)
    for step in range(steps):
        bm = bcc.branch_metrics(*llrs[4 * step:4 * step + 4])
        candidate = metric[bcc.PREDECESSOR] + bm[bcc.BRANCH]
        first = np.where(candidate[:, 1] > candidate[:, 0], 1, 0)
        second = np.where(candidate[:, 3] > candidate[:, 2], 3, 2)
        winner = np.where(candidate[lanes, second] > candidate[lanes, first], second, first)
        metric = candidate[lanes, winner]
        decisions[step] = winner
    return decisions


def check_bcc(checks, generator):
    for rate in ldpc_matrices.RATES:
        multiple = bcc.STAGE_MULTIPLE[rate]
        for stages in sorted({multiple * max(1, 8 // multiple), 128, 130, 256, 390, 1000 - 1000 % multiple}):
            if stages % multiple or stages <= bcc.TAIL:
                continue
            payload = generator.integers(0, 2, size=stages - bcc.TAIL, dtype=np.uint8)
            coded = bcc.puncture(bcc.encode(payload), rate)
            checks.expect(len(coded) == bcc.coded_count(stages, rate), f"coded count rate {rate} S={stages}")
            for magnitude in (31, 1):
                decoded = bcc.decode(np.where(coded == 1, -magnitude, magnitude), len(payload), rate)
                checks.expect((decoded == payload).all(), f"noiseless BCC rate {rate} S={stages} "
                              f"magnitude {magnitude}: {int((decoded != payload).sum())} bit errors")

    # modulo metrics give the same decisions as unbounded ones under the same tie rules
    for rate, snr in (("1/2", 1.0), ("3/4", 3.0)):
        stages = 2400
        payload = generator.integers(0, 2, size=stages - bcc.TAIL, dtype=np.uint8)
        coded = bcc.puncture(bcc.encode(payload), rate)
        llrs = fec_model.scale(channel.awgn_llrs(coded, snr, RATE_VALUES[rate], 8, generator), 0)
        full = bcc.depuncture(llrs, stages, rate)
        decisions, _ = bcc.acs_steps(full)
        checks.expect((decisions == unbounded_acs(full)).all(), f"modulo metrics rate {rate}")

    # the windowed decoder against a plain maximum-likelihood decoder
    differences = 0
    total = 0
    for trial in range(6):
        stages = 300
        payload = generator.integers(0, 2, size=stages - bcc.TAIL, dtype=np.uint8)
        coded = bcc.encode(payload)
        llrs = fec_model.scale(channel.awgn_llrs(coded, 3.0, 0.5, 4, generator), 0)
        windowed = bcc.decode(llrs, len(payload), "1/2")
        reference = reference_viterbi(llrs, stages)[:len(payload)]
        differences += int((windowed != reference).sum())
        total += len(payload)
        checks.expect(int((reference != payload).sum()) <= 2 and int((windowed != payload).sum()) <= 2,
                      f"BCC at 3 dB trial {trial}: {int((windowed != payload).sum())} errors windowed, "
                      f"{int((reference != payload).sum())} maximum likelihood")
    print(f"windowed BCC against maximum likelihood at 3 dB: {differences} of {total} bits differ")


def check_ports(checks, schedule, generator):
    checks.expect(fec_model.scale([-128, 127, -1, 64, -64, 5], 0).tolist() == [-31, 31, -1, 31, -31, 5],
                  "ingress saturation")
    checks.expect(fec_model.scale([-128, 127, -1, -3, 3], 2).tolist() == [-31, 31, -1, -1, 0],
                  "ingress shift")
    bits = np.zeros(130, dtype=np.uint8)
    bits[[0, 63, 64, 129]] = 1
    packed = fec_model.pack_bits(bits, 2)
    checks.expect([beat.data for beat in packed] == [1 | (1 << 63), 1, 2]
                  and [beat.last for beat in packed] == [0, 0, 1], "output packing")

    checks.expect(fec_model.parse_descriptor(fec_model.bcc_descriptor("3/4", 6))["llrs"] == 16,
                  "BCC descriptor length")
    checks.expect(fec_model.parse_descriptor(fec_model.bcc_descriptor("3/4", 8))["reserved"],
                  "BCC stage multiple")
    checks.expect(fec_model.parse_descriptor(fec_model.ldpc_descriptor(81, "5/6"))["beats"] == 243,
                  "LDPC descriptor length")

    # dropped codewords leave one error beat each, in input order
    model = fec_model.Model(schedule)
    base = ldpc_matrices.base_matrix(27, "1/2")
    information = generator.integers(0, 2, size=(1, 324), dtype=np.uint8)
    word = ldpc_matrices.encode(base, 27, information)[0]
    good = fec_model.llrs_to_words(np.where(word == 1, -20, 20))
    descriptor = fec_model.ldpc_descriptor(27, "1/2")
    beats = []

    def codeword(words, stream, descriptor, last_at=None):
        final = len(words) - 1 if last_at is None else last_at
        for index, data in enumerate(words[:final + 1]):
            beats.append(fec_model.Beat(data, int(index == final), stream, descriptor))

    codeword(good[:3], 1, descriptor | (3 << 19))
    codeword(good, 2, descriptor, last_at=10)
    codeword(good + [0, 0], 3, descriptor)
    codeword(good, 0, descriptor)
    output = model.run(beats, 0)
    outcomes = [record["outcome"] for record in model.records]
    checks.expect(outcomes == ["reserved", "early", "late", "good"], f"framing outcomes {outcomes}")
    checks.expect([beat.fields()[:3] for beat in output[:3]] == [(1, 1, 1), (1, 1, 2), (1, 1, 3)]
                  and all(beat.data == 0 for beat in output[:3]), "error beats")
    checks.expect((unpack(output[3:], 324) == information[0]).all(), "codeword after dropped ones")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", metavar="Z,RATE,ROW,COLUMN,SHIFT",
                        help="run the decoder with one base-matrix block changed")
    arguments = parser.parse_args()

    schedule = latency.load_schedule()
    if arguments.corrupt:
        schedule = corrupt_schedule(schedule, arguments.corrupt)
    generator = np.random.default_rng(7)
    checks = Checks()
    check_matrices(checks, schedule)
    check_min_rule(checks)
    check_ldpc_noiseless(checks, schedule, generator)
    check_ldpc_noisy_bounds(checks, schedule, generator)
    check_bcc(checks, generator)
    check_ports(checks, schedule, generator)
    print(f"{checks.passed} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
