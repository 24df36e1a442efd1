import numpy as np

TAIL = 6
STATES = 64
METRIC_BITS = 13
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_SIGN = 1 << (METRIC_BITS - 1)
METRIC_START_OTHER = 0x1C00
WINDOW_STEPS = 64

# kept positions of the coded stream a0 b0 a1 b1 ... over one puncturing period
PUNCTURE_MASKS = {
    "1/2": (1, 1),
    "2/3": (1, 1, 1, 0),
    "3/4": (1, 1, 1, 0, 0, 1),
    "5/6": (1, 1, 1, 0, 0, 1, 1, 0, 0, 1),
}
STAGE_MULTIPLE = {"1/2": 2, "2/3": 2, "3/4": 6, "5/6": 10}


def coded_count(stages, rate):
    mask = PUNCTURE_MASKS[rate]
    return 2 * stages * sum(mask) // len(mask)


def encode(payload):
    u = np.concatenate([np.asarray(payload, dtype=np.uint8), np.zeros(TAIL, dtype=np.uint8)])
    history = np.concatenate([np.zeros(TAIL, dtype=np.uint8), u])
    current = history[6:]
    a = current ^ history[4:-2] ^ history[3:-3] ^ history[1:-5] ^ history[0:-6]
    b = current ^ history[5:-1] ^ history[4:-2] ^ history[3:-3] ^ history[0:-6]
    coded = np.empty(2 * len(u), dtype=np.uint8)
    coded[0::2] = a
    coded[1::2] = b
    return coded


def puncture(coded, rate):
    mask = np.array(PUNCTURE_MASKS[rate], dtype=bool)
    keep = np.resize(mask, len(coded))
    return coded[keep]


def depuncture(llrs, stages, rate):
    mask = np.array(PUNCTURE_MASKS[rate], dtype=bool)
    keep = np.resize(mask, 2 * stages)
    full = np.zeros(2 * stages, dtype=np.int64)
    full[keep] = llrs[:int(keep.sum())]
    return full


def step_tables():
    # per new state and choice d: the predecessor and the branch index
    predecessor = np.zeros((STATES, 4), dtype=np.int64)
    branch = np.zeros((STATES, 4), dtype=np.int64)
    for new in range(STATES):
        u_first = (new >> 4) & 1
        u_second = (new >> 5) & 1
        for d in range(4):
            s = ((new & 15) << 2) | d
            bit = [(s >> position) & 1 for position in range(6)]
            a0 = u_first ^ bit[4] ^ bit[3] ^ bit[1] ^ bit[0]
            b0 = u_first ^ bit[5] ^ bit[4] ^ bit[3] ^ bit[0]
            middle = (u_first << 5) | (s >> 1)
            bit = [(middle >> position) & 1 for position in range(6)]
            a1 = u_second ^ bit[4] ^ bit[3] ^ bit[1] ^ bit[0]
            b1 = u_second ^ bit[5] ^ bit[4] ^ bit[3] ^ bit[0]
            predecessor[new, d] = s
            branch[new, d] = (a0 << 3) | (b0 << 2) | (a1 << 1) | b1
    return predecessor, branch


PREDECESSOR, BRANCH = step_tables()


def branch_metrics(a0, b0, a1, b1):
    metrics = np.zeros(16, dtype=np.int64)
    for c in range(16):
        metrics[c] = ((-a0 if c & 8 else a0) + (-b0 if c & 4 else b0)
                      + (-a1 if c & 2 else a1) + (-b1 if c & 1 else b1))
    return metrics


def beats(x, y):
    # x beats y when y - x, wrapped to the metric width, is negative
    return ((y - x) & METRIC_MASK & METRIC_SIGN) != 0


def acs_steps(llrs):
    steps = len(llrs) // 4
    metric = np.full(STATES, METRIC_START_OTHER, dtype=np.int64)
    metric[0] = 0
    tag = np.arange(STATES, dtype=np.int64)
    decisions = np.zeros((steps, STATES), dtype=np.int64)
    tag_state0 = np.zeros(steps, dtype=np.int64)
    lanes = np.arange(STATES)
    for step in range(steps):
        bm = branch_metrics(*llrs[4 * step:4 * step + 4])
        candidate = (metric[PREDECESSOR] + bm[BRANCH]) & METRIC_MASK
        first = np.where(beats(candidate[:, 1], candidate[:, 0]), 1, 0)
        second = np.where(beats(candidate[:, 3], candidate[:, 2]), 3, 2)
        first_value = candidate[lanes, first]
        second_value = candidate[lanes, second]
        winner = np.where(beats(second_value, first_value), second, first)
        winning_predecessor = PREDECESSOR[lanes, winner]
        if step % WINDOW_STEPS == 0:
            tag = winning_predecessor.copy()
        else:
            tag = tag[winning_predecessor]
        metric = candidate[lanes, winner]
        decisions[step] = winner
        tag_state0[step] = tag[0]
    return decisions, tag_state0


def traceback(decisions, tag_state0):
    steps = decisions.shape[0]
    windows = -(-steps // WINDOW_STEPS)
    bits = np.zeros(2 * steps, dtype=np.uint8)
    for window in range(windows):
        first = window * WINDOW_STEPS
        end = min(first + WINDOW_STEPS, steps)
        if window == windows - 1:
            state = 0
        else:
            following_end = min(end + WINDOW_STEPS, steps)
            state = int(tag_state0[following_end - 1])
        for step in range(end - 1, first - 1, -1):
            d = int(decisions[step, state])
            bits[2 * step + 1] = (state >> 5) & 1
            bits[2 * step] = (state >> 4) & 1
            state = ((state & 15) << 2) | d
    return bits


def decode(llrs, payload_bits, rate):
    stages = payload_bits + TAIL
    full = depuncture(np.asarray(llrs, dtype=np.int64), stages, rate)
    decisions, tag_state0 = acs_steps(full)
    return traceback(decisions, tag_state0)[:payload_bits]
