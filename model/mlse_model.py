#!/usr/bin/env python3
import argparse
import os
import sys

TAPS = 8
STATES = 8
BURSTS = 4
MATRIX_WORDS = 36
TRACEBACK = 32
BEAT_DECISIONS = 8

SAMPLE_BITS = 16
WORD_BITS = 24
ERROR_BITS = 18
GAIN_BITS = 18
D_BITS = 28
HISTORY_BITS = 21
METRIC_MAX = (1 << 16) - 1
PATH_MAX = (1 << 20) - 1
RECIPROCAL_LIMIT = 131072
RECIPROCAL_SATURATED = 131071

# cmac shifts
SHIFT_TAIL = 22
SHIFT_METRIC = 16
SHIFT_PI = 16
SHIFT_D = 16
SHIFT_GAIN = 18
SHIFT_TAP = 10
MATRIX_ALIGN = 16
MATRIX_ROUND = 1 << (MATRIX_ALIGN - 1)

# register fields
SHIFT_MIN = 3
SHIFT_MAX = 10
LAMBDA_MASK = 0xF
DELTA_MASK = (1 << 23) - 1
PREAMBLE_MASK = (1 << 10) - 1
RESET_LAMBDA = 6
RESET_DELTA = 0x100000

# the base honours a known symbol only inside the preamble, the metal-only respin at every symbol
# and reports the reciprocal's saturation in STATUS bit 2
REVISIONS = ("base", "respin")

REG_CONTROL = 0x004
REG_LAMBDA = 0x008
REG_DELTA = 0x00C
REG_PREAMBLE = (0x010, 0x014, 0x018, 0x01C)

SYMBOLS = (
    (65536, 0),
    (46341, 46341),
    (0, 65536),
    (-46341, 46341),
    (-65536, 0),
    (-46341, -46341),
    (0, -65536),
    (46341, -46341),
)

ZERO = (0, 0)


def matrix_word(i, k):
    return 8 * i - i * (i - 1) // 2 + (k - i)


MATRIX_ORDER = tuple((i, k, matrix_word(i, k)) for i in range(TAPS) for k in range(i, TAPS))
DIAGONAL_WORDS = tuple(matrix_word(i, i) for i in range(TAPS))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sat_complex(value, bits):
    high = (1 << (bits - 1)) - 1
    re, im = value
    if -high - 1 <= re <= high and -high - 1 <= im <= high:
        return value, False
    return (sat(re, bits), sat(im, bits)), True


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def effective_shift(register_value):
    return min(max(register_value & LAMBDA_MASK, SHIFT_MIN), SHIFT_MAX)


def lambda_18(shift):
    return (1 << 18) - (1 << (18 - shift))


# cmac

def cmac_product(a, b, conj_a=False, conj_b=False):
    a_re, a_im = a
    b_re, b_im = b
    if conj_a:
        a_im = -a_im
    if conj_b:
        b_im = -b_im
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def cmac_term(a, b, shift, conj_a=False, conj_b=False):
    product_re, product_im = cmac_product(a, b, conj_a, conj_b)
    return product_re >> shift, product_im >> shift


def tail_operation(r, h, x):
    total_re = r[0] << 1
    total_im = r[1] << 1
    for k in range(1, TAPS):
        term_re, term_im = cmac_term(h[k], x[k], SHIFT_TAIL, conj_a=True)
        total_re -= term_re
        total_im -= term_im
    return total_re, total_im


def err_operation(tail, h0, j):
    term_re, term_im = cmac_term(h0, SYMBOLS[j], SHIFT_TAIL, conj_a=True)
    return sat_complex((tail[0] - term_re, tail[1] - term_im), ERROR_BITS)[0]


def metric_operation(err):
    value = cmac_term(err, err, SHIFT_METRIC, conj_b=True)[0]
    return min(value, METRIC_MAX)


def e_operation(r, h, x):
    total_re = r[0] << 1
    total_im = r[1] << 1
    for k in range(TAPS):
        term_re, term_im = cmac_term(h[k], x[k], SHIFT_TAIL, conj_a=True)
        total_re -= term_re
        total_im -= term_im
    return sat_complex((total_re, total_im), ERROR_BITS)


def pi_operation(matrix, x):
    # bank order: a diagonal word once, any other word twice
    accumulators = [[0, 0] for _ in range(TAPS)]
    for i, k, address in MATRIX_ORDER:
        word = matrix[address]
        term_re, term_im = cmac_term(word, x[k], SHIFT_PI)
        accumulators[i][0] += term_re
        accumulators[i][1] += term_im
        if i != k:
            term_re, term_im = cmac_term(word, x[i], SHIFT_PI, conj_a=True)
            accumulators[k][0] += term_re
            accumulators[k][1] += term_im
    return [sat_complex(tuple(value), WORD_BITS)[0] for value in accumulators]


def d_operation(pi, x, shift):
    total = lambda_18(shift)
    for i in range(TAPS):
        total += cmac_term(pi[i], x[i], SHIFT_D, conj_b=True)[0]
    return min(max(total, 0), (1 << D_BITS) - 1)


def reciprocal(d):
    if d <= RECIPROCAL_LIMIT:
        return RECIPROCAL_SATURATED, True
    return (1 << 34) // d, False


def k_operation(pi, g):
    return [sat_complex(cmac_term(value, (g, 0), SHIFT_GAIN), GAIN_BITS)[0] for value in pi]


def h_operation(h, k, e):
    updated = []
    clamped = False
    for i in range(TAPS):
        term_re, term_im = cmac_term(e, k[i], SHIFT_TAP, conj_a=True)
        value, changed = sat_complex((h[i][0] + term_re, h[i][1] + term_im), WORD_BITS)
        updated.append(value)
        clamped |= changed
    return updated, clamped


def divide_by_lambda(q, shift):
    return q + ((q + (1 << (shift - 1))) >> shift) + ((q + (1 << (2 * shift - 1))) >> (2 * shift))


def p_operation(matrix, k, pi, shift):
    """New matrix words and the flags of the Q and P' clamps."""
    updated = [ZERO] * MATRIX_WORDS
    clamped_q = False
    clamped_p = False
    for i, column, word in MATRIX_ORDER:
        old_re, old_im = matrix[word]
        term_re, term_im = cmac_product(pi[column], k[i], conj_a=True)
        total = (
            (old_re << MATRIX_ALIGN) + MATRIX_ROUND - term_re,
            (old_im << MATRIX_ALIGN) + MATRIX_ROUND - term_im,
        )
        q, changed = sat_complex((total[0] >> MATRIX_ALIGN, total[1] >> MATRIX_ALIGN), WORD_BITS)
        clamped_q |= changed
        scaled, changed = sat_complex((divide_by_lambda(q[0], shift), divide_by_lambda(q[1], shift)), WORD_BITS)
        clamped_p |= changed
        # a clamp of the diagonal's imaginary part still counts, although that part is written as zero
        if i == column:
            scaled = (scaled[0], 0)
        updated[word] = scaled
    return updated, clamped_q, clamped_p


# survivor state at a burst's first symbol

def initial_taps():
    return [ZERO] * TAPS


def initial_matrix(delta):
    words = [ZERO] * MATRIX_WORDS
    for word in DIAGONAL_WORDS:
        words[word] = (delta, 0)
    return words


def regressor(new_symbol, history, n):
    x = [SYMBOLS[new_symbol]]
    for k in range(1, TAPS):
        if k > n:
            x.append(ZERO)
        else:
            x.append(SYMBOLS[(history >> (3 * (k - 1))) & 7])
    return x


def next_history(history, new_symbol):
    return ((history << 3) | new_symbol) & ((1 << HISTORY_BITS) - 1)


# step 1, branch metrics

def branch_metrics(r, taps, histories, n):
    """B[s][j] for every old survivor s and new symbol j, and the tail of each s."""
    metrics = []
    tails = []
    for s in range(STATES):
        x = regressor(0, histories[s], n)
        tail = tail_operation(r, taps[s], x)
        metrics.append([metric_operation(err_operation(tail, taps[s][0], j)) for j in range(STATES)])
        tails.append(tail)
    return metrics, tails


# step 2, add-compare-select

def add_compare_select(path_metrics, metrics, known_qualified, known_value):
    selected = []
    winners = []
    for j in range(STATES):
        candidates = [min(path_metrics[s] + metrics[s][j], PATH_MAX) for s in range(STATES)]
        smallest = min(candidates)
        winners.append(candidates.index(smallest))
        if known_qualified and j != known_value:
            smallest = PATH_MAX
        selected.append(smallest)
    minimum = min(selected)
    best = selected.index(minimum)
    return [value - minimum for value in selected], winners, best, selected


# step 3, tracker update

def tracker_update(r, taps, matrix, x, shift):
    e, clamped_e = e_operation(r, taps, x)
    pi = pi_operation(matrix, x)
    d = d_operation(pi, x, shift)
    g, recip_saturated = reciprocal(d)
    k = k_operation(pi, g)
    new_taps, clamped_h = h_operation(taps, k, e)
    new_matrix, clamped_q, clamped_p = p_operation(matrix, k, pi, shift)
    detail = {
        "x": x,
        "e": e,
        "pi": pi,
        "d": d,
        "g": g,
        "recip_saturated": recip_saturated,
        "k": k,
        "clamps": (clamped_e, clamped_h, clamped_q, clamped_p),
    }
    return new_taps, new_matrix, detail


# step 4, traceback and release

def traceback(winners, best, newest, oldest):
    """Decisions for symbols oldest to newest, oldest first."""
    decisions = []
    state = best
    for t in range(newest, oldest - 1, -1):
        decisions.append(state)
        state = winners[t][state]
    decisions.reverse()
    return decisions


def pack_beat(decisions, tag, last):
    word = 0
    for position, decision in enumerate(decisions):
        word |= decision << (3 * position)
    word |= tag << 24
    word |= len(decisions) << 26
    word |= int(last) << 30
    return word


def unpack_beat(word):
    count = (word >> 26) & 0xF
    return {
        "decisions": [(word >> (3 * position)) & 7 for position in range(count)],
        "tag": (word >> 24) & 3,
        "count": count,
        "last": bool((word >> 30) & 1),
    }


def decisions_by_tag(beats):
    decisions = [[] for _ in range(BURSTS)]
    for word in beats:
        beat = unpack_beat(word)
        decisions[beat["tag"]] += beat["decisions"]
    return decisions


class BurstEqualizer:
    """Survivors, path metrics and winner memory of one burst."""

    def __init__(self, tag=0, shift=RESET_LAMBDA, delta=RESET_DELTA, preamble=0, trace=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.tag = tag
        self.revision = revision
        self.shift = shift
        self.delta = delta
        self.preamble = preamble
        self.trace = trace
        self.n = 0
        self.released = 0
        self.winners = []
        self.saturated = False
        self.recip_saturated = False
        # survivors whose tracker update clamped, for the cases that must clamp on one engine only
        self.clamped_states = set()
        self.taps = [initial_taps() for _ in range(STATES)]
        self.matrices = [initial_matrix(delta) for _ in range(STATES)]
        self.histories = [0] * STATES
        self.path_metrics = [0] * STATES
        self.best = 0

    def equalize(self, r, known=False, known_value=0, last=False, shift=None, position=None):
        """Equalize one symbol and return the decision beats that it releases."""
        if shift is not None:
            self.shift = shift
        n = self.n
        known_qualified = known and (self.revision == "respin" or n < self.preamble)

        metrics, tails = branch_metrics(r, self.taps, self.histories, n)
        path_metrics, winners, best, selected = add_compare_select(
            self.path_metrics, metrics, known_qualified, known_value)

        new_taps = []
        new_matrices = []
        new_histories = []
        details = []
        for j in range(STATES):
            w = winners[j]
            x = regressor(j, self.histories[w], n)
            taps, matrix, detail = tracker_update(r, self.taps[w], self.matrices[w], x, self.shift)
            if any(detail["clamps"]):
                self.saturated = True
                self.clamped_states.add(j)
            self.recip_saturated |= detail["recip_saturated"]
            new_taps.append(taps)
            new_matrices.append(matrix)
            new_histories.append(next_history(self.histories[w], j))
            details.append(detail)

        self.taps = new_taps
        self.matrices = new_matrices
        self.histories = new_histories
        self.path_metrics = path_metrics
        self.best = best
        self.winners.append(winners)

        beats = self.release(best, last)

        if self.trace is not None:
            self.trace.symbol(self, position, r, known_qualified, known_value,
                              tails, metrics, selected, winners, best, details, beats)

        self.n += 1
        return beats

    def release(self, best, last):
        n = self.n
        beats = []
        if last:
            decisions = traceback(self.winners, best, n, self.released)
            for start in range(0, len(decisions), BEAT_DECISIONS):
                group = decisions[start:start + BEAT_DECISIONS]
                beats.append(pack_beat(group, self.tag, start + BEAT_DECISIONS >= len(decisions)))
            self.released = n + 1
        elif n >= TRACEBACK - 1 and n % 8 == 7:
            decisions = traceback(self.winners, best, n, n - (TRACEBACK - 1))
            beats.append(pack_beat(decisions[:BEAT_DECISIONS], self.tag, False))
            self.released = n - (TRACEBACK - 1) + BEAT_DECISIONS
        return beats


def equalize_burst(samples, shift=RESET_LAMBDA, delta=RESET_DELTA, preamble=0, tag=0, trace=None, revision="base"):
    """Beats of a whole burst of (I, Q, known, known_value) samples, the last with the end marker."""
    burst = BurstEqualizer(tag, shift, delta, preamble, trace, revision)
    beats = []
    for index, (sample_i, sample_q, known, known_value) in enumerate(samples):
        beats += burst.equalize((sample_i, sample_q), known, known_value, index == len(samples) - 1)
    return beats, burst


# sample port and registers

def pack_sample(sample_i, sample_q, tag, start=False, end=False, known=False, known_value=0):
    word = sample_i & 0xFFFF
    word |= (sample_q & 0xFFFF) << 16
    word |= tag << 32
    word |= int(start) << 34
    word |= int(end) << 35
    word |= int(known) << 36
    word |= known_value << 37
    return word


def unpack_sample(word):
    return {
        "i": to_signed(word, SAMPLE_BITS),
        "q": to_signed(word >> 16, SAMPLE_BITS),
        "tag": (word >> 32) & 3,
        "start": bool((word >> 34) & 1),
        "end": bool((word >> 35) & 1),
        "known": bool((word >> 36) & 1),
        "value": (word >> 37) & 7,
    }


class SampleStream:
    """Accepted samples in order, with the registers, burst rules and counters."""

    def __init__(self, trace=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.registers = {REG_CONTROL: 0, REG_LAMBDA: RESET_LAMBDA, REG_DELTA: RESET_DELTA}
        for address in REG_PREAMBLE:
            self.registers[address] = 0
        self.trace = trace
        self.open = [None] * BURSTS
        self.positions = [0] * BURSTS
        self.beats = []
        self.count_symbols = 0
        self.count_dropped = 0
        self.sequence_error = False
        self.data_saturated = False
        self.recip_saturated = False
        self.clamped_states = set()

    def write(self, address, data):
        address &= 0xFFC
        if address == REG_CONTROL:
            self.registers[address] = data & 1
        elif address == REG_DELTA:
            self.registers[address] = data & DELTA_MASK
        elif address in self.registers:
            self.registers[address] = data & 0xFFFFFFFF

    def accept(self, word):
        if not self.registers[REG_CONTROL]:
            raise ValueError("sample presented while CONTROL.ENABLE is 0")
        sample = unpack_sample(word)
        tag = sample["tag"]
        burst = self.open[tag]
        if (burst is None) != sample["start"]:
            self.count_dropped += 1
            self.sequence_error = True
            if self.trace is not None:
                self.trace.dropped(word)
            return []

        # delta and the preamble length are taken when the start sample is accepted
        if burst is None:
            burst = BurstEqualizer(
                tag,
                effective_shift(self.registers[REG_LAMBDA]),
                self.registers[REG_DELTA],
                self.registers[REG_PREAMBLE[tag]] & PREAMBLE_MASK,
                self.trace,
                self.revision,
            )
            self.open[tag] = burst
        beats = burst.equalize((sample["i"], sample["q"]), sample["known"], sample["value"], sample["end"],
                               effective_shift(self.registers[REG_LAMBDA]), self.positions[tag])
        self.positions[tag] += 1
        self.count_symbols += 1
        self.beats += beats
        self.data_saturated |= burst.saturated
        self.recip_saturated |= burst.recip_saturated
        self.clamped_states |= burst.clamped_states
        if sample["end"]:
            self.open[tag] = None
        return beats

    def status(self):
        value = int(self.sequence_error) | (int(self.data_saturated) << 1)
        if self.revision == "respin":
            value |= int(self.recip_saturated) << 2
        return value

    def beats_by_tag(self):
        return sorted(self.beats, key=lambda word: (word >> 24) & 3)


# case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def run_case(folder, trace=None, revision="base"):
    stream = SampleStream(trace, revision)
    for word in read_hex(os.path.join(folder, "regs.hex")):
        stream.write(word >> 32, word & 0xFFFFFFFF)
    for word in read_hex(os.path.join(folder, "samples.hex")):
        stream.accept(word)
    return stream


def check_case(folder, revision="base"):
    """Differences between a case folder's expected files and the model."""
    stream = run_case(folder, revision=revision)
    samples = read_hex(os.path.join(folder, "samples.hex"))
    registers = read_hex(os.path.join(folder, "regs.hex"))
    beats = read_hex(os.path.join(folder, "beats.hex"))
    expected = read_hex(os.path.join(folder, "expect.hex"))
    found = [len(samples), len(stream.beats), len(registers),
             stream.count_symbols, stream.count_dropped, stream.status()]
    problems = []
    if beats != stream.beats_by_tag():
        problems.append("beats.hex differs from the model")
    if expected != found:
        problems.append(f"expect.hex holds {expected}, the model gives {found}")
    return problems


# trace

def format_complex(values):
    return " ".join(f"{re},{im}" for re, im in values)


class TraceWriter:
    def __init__(self, handle):
        self.handle = handle

    def line(self, text=""):
        self.handle.write(text + "\n")

    def dropped(self, word):
        self.line(f"dropped sample {word:010x}")
        self.line()

    def symbol(self, burst, position, r, known_qualified, known_value,
               tails, metrics, selected, winners, best, details, beats):
        where = "" if position is None else f" p {position} set {position % 2}"
        self.line(f"tag {burst.tag} n {burst.n}{where} m {burst.shift} r {r[0]},{r[1]}"
                  f" known_qualified {int(known_qualified)} value {known_value}")
        for s in range(STATES):
            self.line(f"  s{s} tail {tails[s][0]},{tails[s][1]} B " + " ".join(str(value) for value in metrics[s]))
        self.line("selected " + " ".join(str(value) for value in selected))
        self.line("metrics " + " ".join(str(value) for value in burst.path_metrics))
        self.line("winners " + " ".join(str(value) for value in winners))
        self.line(f"best {best}")
        for j in range(STATES):
            detail = details[j]
            self.line(f"survivor {j} winner {winners[j]} history {burst.histories[j]:06x}")
            self.line(f"  x {format_complex(detail['x'])}")
            self.line(f"  e {detail['e'][0]},{detail['e'][1]}")
            self.line(f"  pi {format_complex(detail['pi'])}")
            self.line(f"  d {detail['d']} g {detail['g']} recip_saturated {int(detail['recip_saturated'])}")
            self.line(f"  k {format_complex(detail['k'])}")
            self.line(f"  h {format_complex(burst.taps[j])}")
            self.line(f"  P {format_complex(burst.matrices[j])}")
            self.line("  clamps e {} h {} Q {} P {}".format(*(int(flag) for flag in detail["clamps"])))
        for word in beats:
            self.line(f"beat {word:08x}")
        self.line()


def main():
    parser = argparse.ArgumentParser(description="Run a case folder through the bit-exact model.")
    parser.add_argument("case", help="folder with regs.hex and samples.hex")
    parser.add_argument("--trace", help="write a per-symbol trace to this file")
    parser.add_argument("--check", action="store_true", help="compare with the folder's beats.hex and expect.hex")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="design revision to model")
    arguments = parser.parse_args()

    if arguments.trace:
        with open(arguments.trace, "w") as handle:
            stream = run_case(arguments.case, TraceWriter(handle), arguments.revision)
    else:
        stream = run_case(arguments.case, revision=arguments.revision)
    print(f"symbols {stream.count_symbols} dropped {stream.count_dropped} "
          f"beats {len(stream.beats)} status {stream.status()}")

    if not arguments.check:
        return 0
    problems = check_case(arguments.case, arguments.revision)
    for problem in problems:
        print(problem)
    print("match" if not problems else "mismatch")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
