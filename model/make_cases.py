#!/usr/bin/env python3
import argparse
import cmath
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mlse_model as model

SAMPLE_SCALE = 1 << 13
SAMPLE_LIMIT = (1 << 15) - 1
SYMBOL_VALUES = tuple(complex(re, im) / 65536 for re, im in model.SYMBOLS)

# complex multipath channels, r = sum c[k] a[n-k]
MULTIPATH = (1.0, 0.45 - 0.3j, 0.25j, -0.15, 0.1 + 0.05j, -0.05j, 0.03, 0.02)
CHANNEL_B = (0.9 + 0.2j, -0.35 + 0.3j, 0.2 - 0.15j, 0.12j, -0.08 + 0.04j, 0.05, -0.03j, 0.02)
CHANNEL_C = (0.7 - 0.5j, 0.4 + 0.25j, -0.2 + 0.2j, 0.1, 0.06 - 0.08j, 0.04j, -0.03, 0.015j)
CHANNEL_D = (0.95j, 0.5 + 0.2j, -0.25, 0.15 - 0.1j, -0.1j, 0.06, 0.03 + 0.02j, -0.02)
CHANNEL_E = (1.1, -0.4j, 0.2 + 0.1j, 0.0, 0.0, 0.0, 0.0, 0.0)
CHANNELS = (MULTIPATH, CHANNEL_B, CHANNEL_C, CHANNEL_D)

# Main taps above 4 fit the sample range only with the diagonal symbols. With CHANNEL_F the error
# of the survivor of symbol 0 passes -8 after the main tap's term and is back inside the 18-bit
# range once the second tap's term is taken off. CHANNEL_G leaves the range for good.
CHANNEL_F = (4.35, cmath.rect(0.88, cmath.pi / 4), 0.0, 0.0, 0.0, 0.0, 0.0, 0.0)
CHANNEL_G = (5.6, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0)
DIAGONAL = (1, 3, 5, 7)

# Each engine ORs the clamps of its own survivors into STATUS.DATA_SATURATED. A clamps case holds
# one blind burst of random samples whose clamps fall on two survivors only, the pair that one
# engine serves at four engines, so that every engine's flag must set the bit alone.
CLAMP_STATES = {
    "clamp_s01": (0, 8, 0x200000, 4, 579769730, {0, 1}),
    "clamp_s23": (1, 8, 0x400000, 5, 220742070, {2, 3}),
    "clamp_s45": (2, 6, 0x400000, 5, 121314010, {4, 5}),
    "clamp_s67": (3, 6, 0x400000, 8, 183604168, {6, 7}),
}

# At eight engines every survivor has an engine of its own, so a pair's clamps set two flags.
# These bursts clamp on one survivor each. The sequence run reads its clamp cases under the pair
# names, so each eight-engine set places one of them in every pair's folder.
SURVIVOR_CLAMPS = {
    "clamp_s0": (0, 6, 0x400000, 7, 918283308, {0}),
    "clamp_s1": (0, 6, 0x200000, 6, 962394330, {1}),
    "clamp_s2": (1, 6, 0x200000, 7, 584445600, {2}),
    "clamp_s3": (1, 8, 0x400000, 7, 451695979, {3}),
    "clamp_s4": (2, 6, 0x200000, 8, 976597584, {4}),
    "clamp_s5": (2, 8, 0x400000, 7, 757497087, {5}),
    "clamp_s6": (3, 6, 0x200000, 8, 845621952, {6}),
    "clamp_s7": (3, 8, 0x400000, 6, 768927285, {7}),
}
EIGHT_ENGINE_SETS = {
    "even": ("clamp_s0", "clamp_s2", "clamp_s4", "clamp_s6"),
    "odd": ("clamp_s1", "clamp_s3", "clamp_s5", "clamp_s7"),
}
EIGHT_ENGINE_REVISION = "respin"

# cases whose bursts are meant to clamp, and those whose reciprocal is meant to saturate
SATURATING = ("sequence", "recip_saturation") + tuple(CLAMP_STATES) + tuple(SURVIVOR_CLAMPS)
RECIPROCAL_SATURATING = ("recip_saturation",)

# cases that only the respin revision decides as written; a base case that the respin decides
# differently also gets a respin twin, NAME_respin, with the same samples and registers
RESPIN_CASES = ("known_data", "recip_saturation")
TWIN_SUFFIX = "_respin"

README = "README.rst"


class Burst:
    def __init__(self, tag, length, channel, snr_db, seed, preamble=0, alphabet=None):
        self.tag = tag
        self.channel = channel
        self.snr_db = snr_db
        self.random = random.Random(seed)
        if alphabet is None:
            self.symbols = [self.random.randrange(8) for _ in range(length)]
        else:
            self.symbols = [self.random.choice(alphabet) for _ in range(length)]
        self.known = {n: self.symbols[n] for n in range(min(preamble, length))}
        self.port = [self.quantize(n, self.received(n)) for n in range(length)]

    def received(self, n):
        value = sum(self.channel[k] * SYMBOL_VALUES[self.symbols[n - k]] for k in range(min(n + 1, model.TAPS)))
        if self.snr_db is None:
            return value
        energy = sum(abs(c) ** 2 for c in self.channel)
        sigma = (energy / 10 ** (self.snr_db / 10) / 2) ** 0.5
        return value + sigma * complex(self.noise(), self.noise())

    def noise(self):
        # Sum of twelve uniform draws rather than random.gauss, so that the
        # samples depend on no libm routine and regenerate identically.
        return sum(self.random.random() for _ in range(12)) - 6.0

    def quantize(self, n, value):
        sample_i = int((value.real * SAMPLE_SCALE + 0.5) // 1)
        sample_q = int((value.imag * SAMPLE_SCALE + 0.5) // 1)
        if max(abs(sample_i), abs(sample_q)) > SAMPLE_LIMIT:
            raise ValueError(f"tag {self.tag} sample {n} clips: {sample_i}, {sample_q}")
        return sample_i, sample_q

    def samples(self):
        """(I, Q, known, value) of every symbol, in port units."""
        return [(sample_i, sample_q, n in self.known, self.known.get(n, 0))
                for n, (sample_i, sample_q) in enumerate(self.port)]

    def words(self):
        samples = self.samples()
        return [
            model.pack_sample(sample_i, sample_q, self.tag, n == 0, n == len(samples) - 1, known, value)
            for n, (sample_i, sample_q, known, value) in enumerate(samples)
        ]


def interleave(lanes, joins=None):
    """Round robin over lanes of sample words; lane l joins after joins[l] words have been sent."""
    joins = joins or [0] * len(lanes)
    positions = [0] * len(lanes)
    order = []
    while any(positions[lane] < len(lanes[lane]) for lane in range(len(lanes))):
        sent = False
        for lane in range(len(lanes)):
            if joins[lane] <= len(order) and positions[lane] < len(lanes[lane]):
                order.append(lanes[lane][positions[lane]])
                positions[lane] += 1
                sent = True
        if not sent:
            raise ValueError("no lane can send")
    return order


def registers(shift=model.RESET_LAMBDA, delta=model.RESET_DELTA, preambles=(0, 0, 0, 0)):
    writes = [(model.REG_LAMBDA, shift), (model.REG_DELTA, delta)]
    writes += [(address, length) for address, length in zip(model.REG_PREAMBLE, preambles)]
    writes.append((model.REG_CONTROL, 1))
    return writes


def random_word(generator, tag, start=False, end=False):
    return model.pack_sample(generator.randrange(-8192, 8192), generator.randrange(-8192, 8192), tag, start, end)


# cases

def case_workload():
    bursts = [Burst(tag, 96, CHANNELS[tag], 18 + tag % 2 * 3, 100 + tag, 24) for tag in range(4)]
    words = interleave([burst.words() for burst in bursts])
    return registers(6, preambles=(24, 24, 24, 24)), words, bursts, \
        "four noisy bursts on tags 0 to 3, round robin, preambles of 24"


def case_multipath():
    # the blind burst on tag 2 decides differently with g one LSB low
    bursts = [Burst(0, 100, MULTIPATH, None, 200, 32), Burst(1, 40, CHANNEL_F, None, 5, 8, DIAGONAL),
              Burst(2, 23, CHANNEL_E, 15, 1735)]
    words = interleave([burst.words() for burst in bursts])
    return registers(6, preambles=(32, 8, 0, 0)), words, bursts, \
        "noiseless multipath burst with a preamble of 32, every decision correct, then a main tap of 4.35 " \
        "on tag 1 and a blind 15 dB burst on tag 2"


def case_noisy():
    bursts = [Burst(2, 160, CHANNEL_B, 15, 300, 24), Burst(3, 150, CHANNEL_C, 20, 301, 24)]
    words = interleave([burst.words() for burst in bursts], [0, 21])
    return registers(5, 0x080000, (0, 0, 24, 24)), words, bursts, \
        "two bursts at 15 and 20 dB on different channels, LAMBDA 5, DELTA 2.0"


def case_one_burst():
    bursts = [Burst(3, 128, CHANNEL_D, 25, 400, 16)]
    return registers(3, preambles=(0, 0, 0, 16)), bursts[0].words(), bursts, \
        "one burst on tag 3, long enough to fill its queue, LAMBDA 3"


def case_two_bursts():
    bursts = [Burst(0, 112, MULTIPATH, 20, 500, 16), Burst(2, 112, CHANNEL_C, 20, 501)]
    words = interleave([burst.words() for burst in bursts])
    return registers(4, preambles=(16, 0, 0, 0)), words, bursts, \
        "tags 0 and 2 interleaved, tag 2 blind, tags 1 and 3 unused, LAMBDA 4"


def case_backpressure():
    bursts = [Burst(tag, 144, CHANNELS[(tag + 1) % 4], 20, 600 + tag, 24 if tag < 3 else 0) for tag in range(4)]
    words = interleave([burst.words() for burst in bursts])
    return registers(6, preambles=(24, 24, 24, 0)), words, bursts, \
        "four bursts of 144, more than the winner memory and queue of a tag hold, tag 3 blind"


def case_known():
    main = Burst(1, 150, CHANNEL_B, 12, 700)
    for n in list(range(20)) + list(range(36, 56)):
        main.known[n] = main.symbols[n]
    # probes past the preamble carry a wrong value, so that honouring one shows
    for n in range(60, 150, 9):
        main.known[n] = (main.symbols[n] + 3) % 8
    blind = Burst(0, 40, CHANNEL_E, 25, 701)
    blind.known = {n: (symbol + 4) % 8 for n, symbol in enumerate(blind.symbols)}
    words = interleave([main.words(), blind.words()], [0, 60])
    return registers(6, preambles=(0, 56, 0, 0)), words, [main, blind], \
        "PREAMBLE1 56 over known, unknown and known symbols, wrong probes after it; tag 0 blind, all flagged"


def case_same_tag():
    bursts = [Burst(2, 44, CHANNEL_B, 22, 800, 16), Burst(2, 37, CHANNEL_D, 22, 801)]
    words = bursts[0].words() + bursts[1].words()
    return registers(8, preambles=(0, 0, 16, 0)), words, bursts, \
        "two bursts on tag 2, the second blind and starting on the sample after the first ends"


def case_short_bursts():
    lengths = (1, 5, 8, 9, 31, 32, 33, 39, 40, 47)
    bursts = [Burst(index % 4, length, CHANNELS[index % 4], 25, 900 + index, 8 if index % 4 < 3 else 0)
              for index, length in enumerate(lengths)]
    lanes = [sum((burst.words() for burst in bursts if burst.tag == tag), []) for tag in range(4)]
    return registers(2, 0x200000, (8, 8, 8, 0)), interleave(lanes), bursts, \
        "bursts of 1 to 47 symbols on all tags, tag 3 blind, LAMBDA 2 (acts as 3), DELTA 8.0"


def case_sequence():
    generator = random.Random(1000)
    bursts = [Burst(0, 56, CHANNEL_C, 22, 1001, 16), Burst(1, 48, CHANNEL_B, 22, 1002),
              Burst(3, 1, CHANNEL_E, 25, 1003, 1)]
    words = interleave([bursts[0].words(), bursts[1].words()], [0, 4])

    # no open burst, start on an open burst, end alone, start and end on an open burst, after the end
    words.insert(0, random_word(generator, 3))
    words.insert(30, random_word(generator, 0, start=True))
    words.insert(45, random_word(generator, 2, end=True))
    words.insert(60, random_word(generator, 1, start=True, end=True))
    words.append(random_word(generator, 0))
    words.insert(90, bursts[2].words()[0])

    # a second burst on tag 3 whose errors clamp and set DATA_SATURATED
    bursts.append(Burst(3, 4, CHANNEL_G, None, 1004, 1, DIAGONAL))
    words += bursts[3].words()
    return registers(15, preambles=(16, 0, 0, 1)), words, bursts, \
        "five samples that break the burst rules among four bursts, tag 1 blind, tag 3 clamps, " \
        "LAMBDA 15 (acts as 10)"


def case_known_data():
    # probes on data symbols, one of them on the first symbol after the preamble
    trained = Burst(1, 72, CHANNEL_B, 12, 1200, 16)
    for n in (15, 16, 23, 30, 37, 44, 51, 58, 65):
        trained.known[n] = (trained.symbols[n] + 5 * ((n + 1) % 2)) % 8
    blind = Burst(2, 40, CHANNEL_C, 18, 1201)
    for n in range(0, 40, 6):
        blind.known[n] = (blind.symbols[n] + 2) % 8
    words = interleave([trained.words(), blind.words()], [0, 10])
    return registers(6, preambles=(0, 16, 0, 0)), words, [trained, blind], \
        "PREAMBLE1 16 with right and wrong probes on data symbols from symbol 16 on; tag 2 blind " \
        "with wrong probes from its first symbol"


def case_recip_saturation():
    # With delta near 32 and LAMBDA 3 the clamped matrix words lose positive definiteness, and from
    # symbol 11 on x^H P x is negative enough to take d to 0.5 or below.
    generator = random.Random(1108)
    words = [random_word(generator, 0, n == 0, n == 15) for n in range(16)]
    return registers(3, 0x7FFFFF), words, [], \
        "blind random burst on tag 0, LAMBDA 3 and DELTA 32, whose reciprocal saturates from symbol 11 to its end"


def case_three_bursts():
    # Tag 3 sends its first symbol before the others start and its last after they end, so its burst
    # stays open with an empty queue in between. The bench then counts four open bursts, which its
    # workload run needs for a rate, while the scheduler finds a sample on three tags only.
    bursts = [Burst(tag, 128, CHANNELS[tag], 20, 1300 + tag, 24) for tag in range(3)]
    idle = Burst(3, 2, CHANNELS[3], 20, 1303, 2)
    first, last = idle.words()
    words = [first] + interleave([burst.words() for burst in bursts]) + [last]
    return registers(6, preambles=(24, 24, 24, 2)), words, bursts + [idle], \
        "three bursts of 128 on tags 0 to 2, round robin, inside a burst of two on tag 3"


def clamp_states(name):
    return {**CLAMP_STATES, **SURVIVOR_CLAMPS}.get(name)


def case_clamps(name):
    tag, shift, delta, length, seed, states = clamp_states(name)
    generator = random.Random(seed)
    words = []
    for n in range(length):
        sample_i = generator.randrange(-32767, 32768)
        sample_q = generator.randrange(-32767, 32768)
        words.append(model.pack_sample(sample_i, sample_q, tag, n == 0, n == length - 1))
    survivors = " and ".join(str(state) for state in sorted(states))
    plural = "s" if len(states) > 1 else ""
    return registers(shift, delta), words, [], \
        f"blind random burst on tag {tag}, LAMBDA {shift}, whose only clamps are in survivor{plural} {survivors}"


CASES = {
    "workload": case_workload,
    "multipath": case_multipath,
    "noisy": case_noisy,
    "one_burst": case_one_burst,
    "two_bursts": case_two_bursts,
    "backpressure": case_backpressure,
    "known": case_known,
    "same_tag": case_same_tag,
    "short_bursts": case_short_bursts,
    "sequence": case_sequence,
    "known_data": case_known_data,
    "recip_saturation": case_recip_saturation,
}
for clamp_name in CLAMP_STATES:
    CASES[clamp_name] = lambda clamp_name=clamp_name: case_clamps(clamp_name)

# rate measurements only, generated by name and left out of the default set
RATE_CASES = {
    "three_bursts": case_three_bursts,
}

# single-survivor clamps for the eight-engine sets, also generated by name
SURVIVOR_CASES = {name: lambda name=name: case_clamps(name) for name in SURVIVOR_CLAMPS}
NAMED_CASES = {**CASES, **RATE_CASES, **SURVIVOR_CASES}


def case_revision(name):
    return "respin" if name in RESPIN_CASES else "base"


def build_case(name, revision=None):
    writes, words, bursts, description = NAMED_CASES[name]()
    revision = revision or case_revision(name)
    stream = model.SampleStream(revision=revision)
    for address, data in writes:
        stream.write(address, data)
    for word in words:
        stream.accept(word)
    if stream.data_saturated != (name in SATURATING):
        raise ValueError(f"case {name} {'does not saturate' if name in SATURATING else 'saturates'}")
    if stream.recip_saturated != (name in RECIPROCAL_SATURATING):
        raise ValueError(f"case {name} {'does not saturate' if name in RECIPROCAL_SATURATING else 'saturates'}"
                         " the reciprocal")
    if clamp_states(name) and stream.clamped_states != clamp_states(name)[-1]:
        raise ValueError(f"case {name} clamps in survivors {sorted(stream.clamped_states)}")
    if any(burst is not None for burst in stream.open):
        raise ValueError(f"case {name} leaves a burst open")
    beats = stream.beats_by_tag()
    expect = [len(words), len(beats), len(writes), stream.count_symbols, stream.count_dropped, stream.status()]
    return {
        "writes": writes,
        "words": words,
        "bursts": bursts,
        "description": description,
        "beats": beats,
        "expect": expect,
        "stream": stream,
        "revision": revision,
    }


def respin_twin(name, case):
    """The respin revision of a base case, or None where it decides the case the same way."""
    twin = build_case(name, "respin")
    if twin["beats"] == case["beats"] and twin["expect"] == case["expect"]:
        return None
    twin["description"] = f"``{name}`` as the respin decides it"
    return twin


def write_lines(path, comment, lines):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, name, case):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "samples.hex"), f"{name}: smp_data[39:0] in presentation order",
                [f"{word:010x}" for word in case["words"]])
    write_lines(os.path.join(folder, "beats.hex"), f"{name}: dec_data[31:0], in order within each tag",
                [f"{word:08x}" for word in case["beats"]])
    write_lines(os.path.join(folder, "regs.hex"), f"{name}: register writes, address and data",
                [f"{address:03x}{data:08x}" for address, data in case["writes"]])
    status_bits = "STATUS[2:0]" if case["revision"] == "respin" else "STATUS[1:0]"
    write_lines(os.path.join(folder, "expect.hex"),
                f"{name}: samples, beats, writes, COUNT_SYMBOLS, COUNT_DROPPED, {status_bits}",
                [f"{value:08x}" for value in case["expect"]])


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    table += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    return table


def write_readme(path, cases):
    rows = [("case", "revision", "samples", "beats", "dropped", "status", "content")]
    for name, case in cases.items():
        samples, beats, _, _, dropped, status = case["expect"]
        rows.append((name, case["revision"], str(samples), str(beats), str(dropped), str(status),
                     case["description"]))
    table = simple_table(rows)

    text = f"""Bench cases
===========

Every file in this folder is generated by ``model/make_cases.py`` from the
bit-exact model in ``model/mlse_model.py`` and must not be edited by hand.
After a change of the model or of a case, regenerate the folder from the
repository root::

    python3 model/make_cases.py

The model self-tests (``tests/test_model.py``) regenerate the cases into a
temporary folder and fail if any file here differs.

Each case folder holds four ``$readmemh`` files, each starting with one
comment line. Every case writes its registers before the first sample, and
every burst is closed by its last sample.

=========== ======================================================================
file        one line per
=========== ======================================================================
samples.hex sample presented at the port, in order, 10 digits of ``smp_data[39:0]``
beats.hex   expected decision beat, 8 digits of ``dec_data[31:0]``, grouped by tag
regs.hex    register write, 11 digits: 12-bit address, then 32-bit data
expect.hex  samples, beats, register writes, COUNT_SYMBOLS, COUNT_DROPPED and
            STATUS[1:0] (SEQUENCE_ERROR in bit 0, DATA_SATURATED in bit 1), or
            STATUS[2:0] for a respin case (RECIP_SATURATED in bit 2)
=========== ======================================================================

The beats of one tag are in release order. The order between tags is not
fixed by the design, so a bench must compare each tag on its own.

A case is modelled with the base revision unless its revision column says
respin. The respin honours a known symbol at every symbol of a burst and
reports the reciprocal's saturation in STATUS bit 2. A base case that the
respin decides differently is written a second time, under its name with
``_respin`` appended, with the same samples and registers and the respin's
beats and expectations. The respin testbench takes that folder in place of
the base one. A single case can be generated for either revision::

    python3 model/make_cases.py --revision respin --output build/cases known

A blind burst has no honoured known symbol. Its survivors then stay close to
rotations of one another and its path metrics tie often, so its decisions
depend on the last bit of the tracker arithmetic and on the tie rules of the
add-compare-select. Trained bursts decide correctly even with small
arithmetic errors, which is why most cases hold a blind burst or use
LAMBDA 3, where a tracker without the stable P update fails within 100
symbols. The bursts of ``one_burst``, ``two_bursts`` and ``backpressure``
are long enough to fill the input queues (and, in ``backpressure``, the
winner memory), which the rate and stall checks of the bench need.

The main taps of 4.35 in ``multipath`` and 5.6 in ``sequence`` drive the
error of a wrong survivor towards the 18-bit limit. In ``multipath`` only
the partial sums of the e operation cross it, so STATUS.DATA_SATURATED
must stay clear, while in ``sequence`` the error itself is clamped and
sets it.

STATUS.DATA_SATURATED is the OR of one flag in each engine, so a case in
which every survivor clamps shows only that some engine sets it. Each
``clamp_`` case holds one short blind burst of random samples whose clamps
fall on two survivors only, the pair that one engine serves at four
engines; the generator stops if the model finds a clamp on any other
survivor. The ``sequence`` run plays the four in turn before ``sequence``
and clears STATUS before each, so each engine's flag must set the bit
alone.

{chr(10).join(table)}
"""
    with open(path, "w") as handle:
        handle.write(text)


def generate(output, names=None, revision=None):
    cases = {}
    for name in names or CASES:
        cases[name] = build_case(name, revision)
        write_case(os.path.join(output, name), name, cases[name])
        if names is None and cases[name]["revision"] == "base":
            twin = respin_twin(name, cases[name])
            if twin is not None:
                cases[name + TWIN_SUFFIX] = twin
                write_case(os.path.join(output, name + TWIN_SUFFIX), name + TWIN_SUFFIX, twin)
    if names is None:
        write_readme(os.path.join(output, README), cases)
    return cases


def write_eight_engine_readme(path, cases):
    rows = [("folder", "case", "samples", "beats", "dropped", "status", "content")]
    for folder, (name, case) in cases.items():
        samples, beats, _, _, dropped, status = case["expect"]
        rows.append((folder, name, str(samples), str(beats), str(dropped), str(status), case["description"]))
    table = simple_table(rows)
    runs = "\n".join(f"    +test=sequence +cases=tests/cases_e8/{set_name}" for set_name in EIGHT_ENGINE_SETS)

    text = f"""Eight-engine bench cases
========================

Every file in this folder is generated by ``model/make_cases.py`` from the
bit-exact model and must not be edited by hand. Regenerate the folder from
the repository root with::

    python3 model/make_cases.py --eight-engines

At eight engines each engine serves one survivor (engine ``s`` is survivor
``s``). STATUS.DATA_SATURATED is the OR of the engines' flags, and a
``clamp_`` case of ``tests/cases`` clamps on the two survivors of one
four-engine engine. At eight engines it sets two flags, so either flag
stuck at 0 goes unseen. Every ``clamp_`` case here clamps on one survivor
only, and the generator stops if the model finds a clamp on any other.

The ``sequence`` run of the testbench reads its four clamp cases under the
names ``clamp_s01``, ``clamp_s23``, ``clamp_s45`` and ``clamp_s67``, then
the case ``sequence``, and clears STATUS before each. Each set below holds
one single-survivor case in each of those folders, the survivors 0, 2, 4
and 6 in ``even`` and 1, 3, 5 and 7 in ``odd``, so that the two runs
together see every engine's flag set the bit alone::

{runs}

The files have the format of ``tests/cases``. Every case is modelled with
the {EIGHT_ENGINE_REVISION} revision, whose changes the eight-engine build holds, so
``expect.hex`` holds STATUS[2:0]. The ``sequence`` case is the one of
``tests/cases``, which the {EIGHT_ENGINE_REVISION} decides in the same way.

{chr(10).join(table)}
"""
    with open(path, "w") as handle:
        handle.write(text)


def generate_eight_engines(output):
    cases = {}
    for set_name, names in EIGHT_ENGINE_SETS.items():
        for folder, name in zip(list(CLAMP_STATES) + ["sequence"], list(names) + ["sequence"]):
            case = build_case(name, EIGHT_ENGINE_REVISION)
            write_case(os.path.join(output, set_name, folder), name, case)
            cases[f"{set_name}/{folder}"] = (name, case)
    write_eight_engine_readme(os.path.join(output, README), cases)
    return {folder: case for folder, (_, case) in cases.items()}


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Generate the bench cases from the bit-exact model.")
    parser.add_argument("--output", help="folder for the cases, tests/cases or tests/cases_e8 by default")
    parser.add_argument("--revision", choices=model.REVISIONS,
                        help="model the named cases with this revision instead of their own")
    parser.add_argument("--eight-engines", action="store_true",
                        help="write the single-survivor sets of the eight-engine sequence runs")
    parser.add_argument("names", nargs="*",
                        help="cases to generate, all but the rate and single-survivor cases by default")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in NAMED_CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    if arguments.revision and not arguments.names:
        parser.error("--revision needs the names of the cases")
    if arguments.eight_engines and arguments.names:
        parser.error("--eight-engines takes no case names")

    if arguments.eight_engines:
        cases = generate_eight_engines(arguments.output or os.path.join(root, "tests", "cases_e8"))
    else:
        cases = generate(arguments.output or os.path.join(root, "tests", "cases"), arguments.names or None,
                         arguments.revision)
    for name, case in cases.items():
        samples, beats, _, symbols, dropped, status = case["expect"]
        print(f"{name:13s} samples {samples:4d} symbols {symbols:4d} dropped {dropped} beats {beats:3d} status {status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
