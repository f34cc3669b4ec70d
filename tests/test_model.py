import filecmp
import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import float_reference  # noqa: E402
import make_cases  # noqa: E402
import mlse_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
TWINS = sorted(name for name in os.listdir(CASES) if name.endswith(make_cases.TWIN_SUFFIX))
SHORT_LENGTHS = (1, 5, 8, 9, 31, 32, 33, 39, 40, 47)

# fixed point against float on the noisy case
FLOAT_DISAGREEMENT = 0.01
FLOAT_TAP_DIFFERENCE = 1e-3


def tap_values(taps):
    return [complex(re, im) / 2 ** 20 for re, im in taps]


def tap_error(taps, channel):
    return max(abs(value - coefficient.conjugate()) for value, coefficient in zip(tap_values(taps), channel))


def run_stream(writes, words, revision="base"):
    stream = model.SampleStream(revision=revision)
    for address, data in writes:
        stream.write(address, data)
    for word in words:
        stream.accept(word)
    return stream


def tree_differences(expected, actual):
    comparison = filecmp.dircmp(expected, actual)
    found = [f"only in {expected}: {name}" for name in comparison.left_only]
    found += [f"only in {actual}: {name}" for name in comparison.right_only]
    for name in comparison.common_files:
        if not filecmp.cmp(os.path.join(expected, name), os.path.join(actual, name), shallow=False):
            found.append(f"{name} differs")
    for name in comparison.common_dirs:
        found += [f"{name}/{text}" for text in tree_differences(os.path.join(expected, name), os.path.join(actual, name))]
    return found


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    make_cases.generate(str(folder))
    return folder


# arithmetic

def test_divide_by_lambda_rounds_to_nearest():
    assert model.divide_by_lambda(100, 3) == 100 + 13 + 2
    assert model.divide_by_lambda(-100, 3) == -100 - 12 - 2
    assert model.divide_by_lambda(0, 10) == 0
    assert model.divide_by_lambda(-1, 10) == -1


def test_p_operation_rounds_and_clears_diagonal_imaginary():
    matrix = [(0, 0)] * model.MATRIX_WORDS
    matrix[model.matrix_word(0, 0)] = (1000, 0)
    pi = [(0, 0)] * model.TAPS
    k = [(0, 0)] * model.TAPS
    k[0] = (1, 0)
    pi[0] = (3 << 15, 1 << 15)
    pi[1] = (3 << 14, -(1 << 14))
    updated, clamped_q, clamped_p = model.p_operation(matrix, k, pi, 10)

    # Q(0,0) = (1000 - 1.5, 0.5) rounds to (999, 1), and 999 / lambda rounds to 1000
    assert updated[model.matrix_word(0, 0)] == (1000, 0)
    # Q(0,1) = (-0.75, -0.25) rounds to (-1, 0), where a floor would give (-1, -1)
    assert updated[model.matrix_word(0, 1)] == (-1, 0)
    assert all(updated[word] == (0, 0) for word in range(2, model.MATRIX_WORDS))
    assert not clamped_q and not clamped_p


def test_register_fields_act_within_their_ranges():
    assert [model.effective_shift(value) for value in (0, 2, 3, 6, 10, 11, 15, 0x16)] == [3, 3, 3, 6, 10, 10, 10, 6]
    stream = model.SampleStream()
    stream.write(model.REG_DELTA, 0xFF900000)
    assert stream.registers[model.REG_DELTA] == 0x100000


@pytest.mark.parametrize("written, acting", [(0, 3), (2, 3), (11, 10), (15, 10)])
def test_lambda_out_of_range_acts_as_bound(written, acting):
    burst = make_cases.Burst(1, 40, make_cases.CHANNEL_B, 20, 17, 8)
    preambles = (0, 8, 0, 0)
    beats = run_stream(make_cases.registers(written, preambles=preambles), burst.words()).beats
    assert beats == run_stream(make_cases.registers(acting, preambles=preambles), burst.words()).beats


# stability

def test_multipath_noiseless_decodes_and_taps_converge():
    case = make_cases.build_case("multipath")
    burst = case["bursts"][0]
    beats, equalizer = model.equalize_burst(burst.samples(), 6, model.RESET_DELTA, 32)
    assert beats == [word for word in case["beats"] if model.unpack_beat(word)["tag"] == 0]
    decisions = model.decisions_by_tag(beats)[0]
    assert decisions == burst.symbols
    assert tap_error(equalizer.taps[equalizer.best], make_cases.MULTIPATH) < 0.005
    assert not equalizer.saturated and not equalizer.recip_saturated


@pytest.mark.parametrize("shift, tap_limit", [(3, 0.1), (10, 0.02)])
def test_long_burst_is_stable(shift, tap_limit):
    length = 1500
    burst = make_cases.Burst(0, length, make_cases.MULTIPATH, 20, 7, 32)
    beats, equalizer = model.equalize_burst(burst.samples(), shift, model.RESET_DELTA, 32)
    decisions = model.decisions_by_tag(beats)[0]
    assert len(decisions) == length
    assert sum(decisions[n] != burst.symbols[n] for n in range(32, length)) == 0
    assert not equalizer.saturated and not equalizer.recip_saturated
    assert tap_error(equalizer.taps[equalizer.best], make_cases.MULTIPATH) < tap_limit
    for matrix in equalizer.matrices:
        assert all(matrix[word][1] == 0 and matrix[word][0] > 0 for word in model.DIAGONAL_WORDS)


def test_clamp_sets_data_saturated():
    # a delta near 32 overflows the unexcited diagonal on the first division by lambda
    burst = make_cases.Burst(0, 12, make_cases.CHANNEL_E, None, 5, 4)
    stream = run_stream(make_cases.registers(3, 0x7FFFFF, (4, 0, 0, 0)), burst.words())
    assert stream.data_saturated and stream.status() == 2
    stream = run_stream(make_cases.registers(3, model.RESET_DELTA, (4, 0, 0, 0)), burst.words())
    assert not stream.data_saturated and stream.status() == 0


def test_only_the_complete_error_is_clamped(monkeypatch):
    limit = 1 << (model.ERROR_BITS - 1)
    original = model.e_operation
    beyond = []

    def e_operation(r, h, x):
        total_re = r[0] << 1
        total_im = r[1] << 1
        for k in range(model.TAPS - 1):
            term_re, term_im = model.cmac_term(h[k], x[k], model.SHIFT_TAIL, conj_a=True)
            total_re -= term_re
            total_im -= term_im
            if x[0] == model.SYMBOLS[0] and not (-limit <= total_re < limit and -limit <= total_im < limit):
                beyond.append(k)
        return original(r, h, x)

    monkeypatch.setattr(model, "e_operation", e_operation)
    case = make_cases.build_case("multipath")
    decisions = model.decisions_by_tag(case["beats"])
    assert beyond and case["expect"][5] == 0
    assert decisions[1] == case["bursts"][1].symbols


def test_multipath_blind_burst_depends_on_last_bit_of_g(monkeypatch):
    case = make_cases.build_case("multipath")
    original = model.reciprocal
    monkeypatch.setattr(model, "reciprocal", lambda d: (original(d)[0] - 1, original(d)[1]))
    other = run_stream(case["writes"], case["words"])
    assert model.decisions_by_tag(other.beats)[2] != model.decisions_by_tag(case["beats"])[2]
    assert model.decisions_by_tag(other.beats)[:2] == model.decisions_by_tag(case["beats"])[:2]


def test_fixed_point_agrees_with_float_reference():
    case = make_cases.build_case("noisy")
    shift = model.effective_shift(dict(case["writes"])[model.REG_LAMBDA])
    delta = dict(case["writes"])[model.REG_DELTA]
    for burst in case["bursts"]:
        samples = burst.samples()
        beats, equalizer = model.equalize_burst(samples, shift, delta, len(burst.known), burst.tag)
        fixed = model.decisions_by_tag(beats)[burst.tag]
        floating, taps, best = float_reference.equalize_burst(
            [(complex(sample_i, sample_q) / make_cases.SAMPLE_SCALE, known, value)
             for sample_i, sample_q, known, value in samples],
            shift, delta / 2 ** 18, len(burst.known))
        disagreements = sum(a != b for a, b in zip(fixed, floating))
        assert len(fixed) == len(floating) == len(samples)
        assert disagreements <= FLOAT_DISAGREEMENT * len(samples)
        assert equalizer.best == best
        difference = max(abs(a - b) for a, b in zip(tap_values(equalizer.taps[equalizer.best]), taps[best]))
        assert difference < FLOAT_TAP_DIFFERENCE


def p_operation_variant(round_term, round_lambda, zero_diagonal):
    def operation(matrix, k, pi, shift):
        updated = list(matrix)
        for i, column, word in model.MATRIX_ORDER:
            term_re, term_im = model.cmac_product(pi[column], k[i], conj_a=True)
            offset = model.MATRIX_ROUND if round_term else 0
            q = [(matrix[word][0] << 16) + offset - term_re, (matrix[word][1] << 16) + offset - term_im]
            q = [model.sat(value >> 16, 24) for value in q]
            if round_lambda:
                scaled = [model.divide_by_lambda(value, shift) for value in q]
            else:
                scaled = [value + (value >> shift) + (value >> (2 * shift)) for value in q]
            scaled = [model.sat(value, 24) for value in scaled]
            if zero_diagonal and i == column:
                scaled[1] = 0
            updated[word] = tuple(scaled)
        return updated, False, False
    return operation


@pytest.mark.parametrize("variant", [(True, True, True), (False, True, True), (True, False, True), (True, True, False)],
                         ids=["specified", "floored_term", "floored_lambda", "diagonal_imaginary_kept"])
def test_cases_detect_p_update_errors(monkeypatch, variant):
    monkeypatch.setattr(model, "p_operation", p_operation_variant(*variant))
    folder = os.path.join(CASES, "short_bursts")
    same = model.run_case(folder).beats_by_tag() == model.read_hex(os.path.join(folder, "beats.hex"))
    assert same == all(variant)


# release

@pytest.mark.parametrize("length", SHORT_LENGTHS)
def test_beats_release_every_decision_once(length):
    tag = length % 4
    burst = make_cases.Burst(tag, length, make_cases.CHANNEL_E, None, 40 + length, 8)
    equalizer = model.BurstEqualizer(tag, 6, model.RESET_DELTA, 8)
    released = []
    for n, (sample_i, sample_q, known, value) in enumerate(burst.samples()):
        beats = equalizer.equalize((sample_i, sample_q), known, value, n == length - 1)
        if n == length - 1:
            remaining = length - sum(beat["count"] for beat in released)
            assert len(beats) == -(-remaining // 8)
        elif n >= 31 and n % 8 == 7:
            assert len(beats) == 1
        else:
            assert beats == []
        for word in beats:
            beat = model.unpack_beat(word)
            assert beat["tag"] == tag
            assert word >> 31 == 0
            assert (word & 0xFFFFFF) >> (3 * beat["count"]) == 0
            released.append(beat)

    assert len(released) == -(-length // 8)
    assert [beat["count"] for beat in released[:-1]] == [8] * (len(released) - 1)
    assert released[-1]["count"] == length - 8 * (len(released) - 1)
    assert [beat["last"] for beat in released] == [False] * (len(released) - 1) + [True]
    assert sum((beat["decisions"] for beat in released), []) == burst.symbols


def test_regular_release_traces_back_32_symbols():
    winners = [[(state + t) % 8 for state in range(8)] for t in range(40)]
    decisions = model.traceback(winners, 5, 39, 8)
    assert len(decisions) == 32 and decisions[-1] == 5
    for t in range(9, 40):
        assert decisions[t - 9] == winners[t][decisions[t - 8]]


# burst rules and registers

def sequence_filter(words):
    open_tags = set()
    kept = []
    for word in words:
        sample = model.unpack_sample(word)
        if (sample["tag"] in open_tags) == sample["start"]:
            continue
        open_tags.add(sample["tag"])
        if sample["end"]:
            open_tags.discard(sample["tag"])
        kept.append(word)
    return kept


def test_sequence_errors_are_dropped_and_counted():
    case = make_cases.build_case("sequence")
    stream = case["stream"]
    kept = sequence_filter(case["words"])
    assert stream.count_dropped == len(case["words"]) - len(kept) == 5
    assert stream.count_symbols == len(kept)
    assert stream.status() == 3
    clean = run_stream(case["writes"], kept)
    assert clean.count_dropped == 0 and clean.status() == 2
    assert clean.beats == stream.beats
    unclamped = run_stream(case["writes"], kept[:-len(case["bursts"][3].words())])
    assert unclamped.status() == 0

    stream = run_stream(make_cases.registers(), [])
    assert stream.accept(model.pack_sample(0, 0, 2, end=True)) == []
    assert stream.accept(model.pack_sample(0, 0, 1, start=True)) == []
    assert stream.accept(model.pack_sample(0, 0, 1, start=True, end=True)) == []
    beats = stream.accept(model.pack_sample(8192, 0, 1, end=True, known=True, known_value=4))
    assert (stream.count_dropped, stream.count_symbols, stream.status()) == (2, 2, 1)
    assert [model.unpack_beat(word)["count"] for word in beats] == [2]
    assert model.unpack_beat(beats[0])["last"]


def test_samples_need_enable():
    stream = model.SampleStream()
    with pytest.raises(ValueError):
        stream.accept(model.pack_sample(0, 0, 0, start=True))


def test_preamble_taken_at_start_acceptance():
    case = make_cases.build_case("known")
    start = next(index for index, word in enumerate(case["words"]) if model.unpack_sample(word)["tag"] == 1)
    stream = run_stream(case["writes"], case["words"][:start + 1])
    stream.write(model.REG_PREAMBLE[1], 56 ^ 0x155)
    for word in case["words"][start + 1:]:
        stream.accept(word)
    assert stream.beats_by_tag() == case["beats"]


def test_known_case_depends_on_preamble_lengths():
    case = make_cases.build_case("known")
    for preambles in ((0, 20, 0, 0), (0, 1023, 0, 0), (1023, 56, 0, 0)):
        other = run_stream(make_cases.registers(6, preambles=preambles), case["words"])
        assert other.beats_by_tag() != case["beats"], preambles


def test_same_tag_second_burst_starts_from_zeros():
    case = make_cases.build_case("same_tag")
    beats = []
    for burst in case["bursts"]:
        beats += model.equalize_burst(burst.samples(), 8, model.RESET_DELTA, 16, burst.tag)[0]
    assert beats == case["beats"]


# revisions

def probe_positions(case, tag):
    """Symbol index and value of every flagged sample of a tag's burst."""
    probes = {}
    n = 0
    for word in case["words"]:
        sample = model.unpack_sample(word)
        if sample["tag"] != tag:
            continue
        if sample["known"]:
            probes[n] = sample["value"]
        n += 1
    return probes


def strip_data_probes(case, preambles):
    """The case's samples with the known flag removed from every symbol past its burst's preamble."""
    counts = [0] * model.BURSTS
    words = []
    for word in case["words"]:
        sample = model.unpack_sample(word)
        n = counts[sample["tag"]]
        counts[sample["tag"]] += 1
        if n >= preambles[sample["tag"]]:
            word &= ~(0xF << 36)
        words.append(word)
    return words


def test_data_probe_is_honoured_only_in_respin():
    case = make_cases.build_case("known_data")
    preambles = (0, 16, 0, 0)
    base = run_stream(case["writes"], case["words"], "base")
    respin = run_stream(case["writes"], case["words"], "respin")
    assert respin.beats_by_tag() == case["beats"]
    assert base.beats_by_tag() != respin.beats_by_tag()
    assert base.beats_by_tag() == run_stream(case["writes"], strip_data_probes(case, preambles), "base").beats_by_tag()
    for tag in (1, 2):
        truth = next(burst for burst in case["bursts"] if burst.tag == tag).symbols
        respin_decisions = model.decisions_by_tag(respin.beats)[tag]
        probes = probe_positions(case, tag)
        assert all(respin_decisions[n] == value for n, value in probes.items()), tag
        assert sum(value != truth[n] for n, value in probes.items() if n >= preambles[tag]) >= 3
    assert probe_positions(case, 1)[preambles[1]] != next(burst for burst in case["bursts"] if burst.tag == 1).symbols[16]


def test_preamble_probes_decide_alike_in_both_revisions():
    for name in ("workload", "multipath", "one_burst"):
        case = make_cases.build_case(name)
        respin = run_stream(case["writes"], case["words"], "respin")
        assert respin.beats_by_tag() == case["beats"], name
        assert make_cases.respin_twin(name, case) is None


def test_known_case_needs_a_respin_twin():
    case = make_cases.build_case("known")
    twin = make_cases.respin_twin("known", case)
    assert twin is not None and twin["beats"] != case["beats"]
    assert TWINS == ["known" + make_cases.TWIN_SUFFIX]


def test_reciprocal_saturates_at_half():
    assert model.reciprocal(model.RECIPROCAL_LIMIT) == (model.RECIPROCAL_SATURATED, True)
    assert model.reciprocal(model.RECIPROCAL_LIMIT + 1) == ((1 << 34) // (model.RECIPROCAL_LIMIT + 1), False)
    assert model.reciprocal(0) == (model.RECIPROCAL_SATURATED, True)


def test_reciprocal_saturation_sets_status_bit_2_only_in_respin():
    case = make_cases.build_case("recip_saturation")
    base = run_stream(case["writes"], case["words"], "base")
    respin = run_stream(case["writes"], case["words"], "respin")
    assert base.recip_saturated and respin.recip_saturated
    assert (base.status(), respin.status()) == (2, 6)
    assert base.beats_by_tag() == respin.beats_by_tag() == case["beats"]

    # the flag is sticky over a following burst that leaves d above a half
    after = make_cases.build_case("multipath")
    for word in after["words"]:
        respin.accept(word)
    assert respin.status() == 6

    # with the reset delta the same samples keep d above a half
    writes = [(address, model.RESET_DELTA if address == model.REG_DELTA else data) for address, data in case["writes"]]
    assert run_stream(writes, case["words"], "respin").status() & 4 == 0


def test_saturating_symbols_reach_the_end_of_the_burst(monkeypatch):
    case = make_cases.build_case("recip_saturation")
    original = model.reciprocal
    flags = []
    monkeypatch.setattr(model, "reciprocal", lambda d: (flags.append(d <= model.RECIPROCAL_LIMIT), original(d))[1])
    run_stream(case["writes"], case["words"], "respin")
    per_symbol = [sum(flags[n:n + model.STATES]) for n in range(0, len(flags), model.STATES)]
    assert per_symbol[:11] == [0] * 11
    assert per_symbol[11] > 0 and per_symbol[-1] == model.STATES


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        model.SampleStream(revision="metal")
    with pytest.raises(ValueError):
        model.BurstEqualizer(revision="metal")


# case files

def test_cases_are_current(regenerated):
    assert tree_differences(CASES, str(regenerated)) == []


@pytest.mark.parametrize("name", sorted(make_cases.CASES) + TWINS)
def test_case_files_match_model(name):
    folder = os.path.join(CASES, name)
    revision = "respin" if name in TWINS else make_cases.case_revision(name)
    assert model.check_case(folder, revision) == []
    if name in TWINS or revision == "respin":
        assert model.check_case(folder, "base") != []
    expected = model.read_hex(os.path.join(folder, "expect.hex"))
    assert len(expected) == 6
    assert expected[1] == len(model.read_hex(os.path.join(folder, "beats.hex")))


def test_stale_case_is_caught(regenerated, tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    path = copy / "multipath" / "beats.hex"
    lines = path.read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert tree_differences(str(copy), str(regenerated)) == ["multipath/beats.hex differs"]
    assert model.check_case(str(copy / "multipath")) == ["beats.hex differs from the model"]
