import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
from test_model import tree_differences  # noqa: E402

CASES_E8 = os.path.join(ROOT, "tests", "cases_e8")


def test_cases_e8_match_the_generator(tmp_path):
    make_cases.generate_eight_engines(str(tmp_path))
    assert tree_differences(CASES_E8, str(tmp_path)) == []


def test_every_survivor_clamps_alone_in_one_set():
    survivors = []
    for names in make_cases.EIGHT_ENGINE_SETS.values():
        assert len(names) == len(make_cases.CLAMP_STATES)
        for name in names:
            case = make_cases.build_case(name, make_cases.EIGHT_ENGINE_REVISION)
            assert len(case["stream"].clamped_states) == 1
            survivors += sorted(case["stream"].clamped_states)
    assert sorted(survivors) == list(range(8))


@pytest.mark.parametrize("name", sorted(make_cases.SURVIVOR_CLAMPS))
def test_single_survivor_clamp_stops_on_another_survivor(monkeypatch, name):
    tag, shift, delta, length, seed, states = make_cases.SURVIVOR_CLAMPS[name]
    other = {(min(states) + 1) % 8}
    monkeypatch.setitem(make_cases.SURVIVOR_CLAMPS, name, (tag, shift, delta, length, seed, other))
    with pytest.raises(ValueError, match="clamps in survivors"):
        make_cases.build_case(name, make_cases.EIGHT_ENGINE_REVISION)
