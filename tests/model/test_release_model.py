import dataclasses
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import release_model as model  # noqa: E402
from release_model import MARK, OLD_MARK, PIPELINES, RESET_RELEASE, carrier, simulate  # noqa: E402


# SKIPPED CYCLES
@pytest.mark.parametrize("chosen, release, options", [
    (carrier(30, 2048), RESET_RELEASE, {}),
    (carrier(30, 512), RESET_RELEASE, {"mark": OLD_MARK}),
    (carrier(30, 1024), 20000, {"pipeline": PIPELINES[1]}),
    (carrier(15, 256), 9000, {}),
    (carrier(30, 1024), RESET_RELEASE, {"stall_start": 130000, "stall_length": 80000, "symbols": 8}),
    (carrier(30, 2048), RESET_RELEASE, {"stall_start": 130000, "stall_length": 80000, "symbols": 8,
                                        "old_rules": True}),
])
def test_skipping_matches_every_cycle(chosen, release, options):
    fast = simulate(chosen, release, **options)
    slow = simulate(chosen, release, coasting=False, **options)
    assert dataclasses.asdict(fast) == dataclasses.asdict(slow)


# SUSTAINED RUNS
def sustained(chosen, release, pipeline, mark):
    result = simulate(chosen, release, pipeline=pipeline, mark=mark, symbols=6)
    return result.good and result.per_sample == chosen.framer_period


@pytest.mark.parametrize("pipeline", PIPELINES)
@pytest.mark.parametrize("size", [256, 1024, 2048])
def test_reset_release_holds_rate(size, pipeline):
    assert sustained(carrier(30, size), RESET_RELEASE, pipeline, MARK)


def test_reset_release_at_512_needs_the_short_pipeline():
    # The 4,300-push pipeline adds 160 empty pushes between symbols, and at
    # 28,000 they arrive 40 cycles after the next release.
    chosen = carrier(30, 512)
    assert sustained(chosen, RESET_RELEASE, PIPELINES[0], MARK)
    result = simulate(chosen, RESET_RELEASE, pipeline=PIPELINES[1], mark=MARK)
    assert result.dropped and not result.holdoffs
    assert all(sustained(chosen, 30500, pipeline, MARK) for pipeline in PIPELINES)


@pytest.mark.parametrize("pipeline", PIPELINES)
@pytest.mark.parametrize("size", [256, 512])
def test_old_mark_loses_symbols(size, pipeline):
    result = simulate(carrier(30, size), RESET_RELEASE, pipeline=pipeline, mark=OLD_MARK)
    assert not result.good
    assert result.dropped


def test_old_mark_holds_rate_at_2048():
    assert all(sustained(carrier(30, 2048), RESET_RELEASE, pipeline, OLD_MARK) for pipeline in PIPELINES)


def test_limit_case_128():
    chosen = carrier(30, 128)
    assert chosen.framer_period == 144
    assert sustained(chosen, RESET_RELEASE, PIPELINES[1], MARK)
    assert not simulate(chosen, RESET_RELEASE, pipeline=PIPELINES[1], mark=OLD_MARK).good


@pytest.mark.parametrize("size", [128, 2048])
def test_15_khz(size):
    chosen = carrier(15, size)
    assert chosen.symbol_period == 2 * (chosen.size + chosen.prefix) * chosen.framer_period
    for mark in (MARK, OLD_MARK):
        assert sustained(chosen, 40000, PIPELINES[1], mark)


def test_release_too_early_for_first_symbol():
    result = simulate(carrier(30, 2048), 4000, stop_on_fault=True)
    assert result.dropped == [0]


def test_fifo_stays_within_depth():
    result = simulate(carrier(30, 2048), RESET_RELEASE, mark=MARK)
    assert result.top_level == MARK <= model.FIFO_DEPTH


# FRAMER STALL
@pytest.mark.parametrize("size", [1024, 2048])
def test_stall_recovers_under_new_rules(size):
    model_, result, back = model.stall_run(carrier(30, size))
    assert not result.holdoffs and not result.crowded
    assert result.cut == [1, 3] and result.dropped == [2, 4]
    assert back == 5


@pytest.mark.parametrize("size", [1024, 2048])
def test_stall_never_recovers_under_old_rules(size):
    model_, result, back = model.stall_run(carrier(30, size), old_rules=True)
    assert back is None
    assert result.holdoffs and result.crowded
    assert result.late[-1] == model.STALL_SYMBOLS - 1


@pytest.mark.parametrize("size, length", [(1024, 39456), (2048, 3 * 39456)])
def test_holdoff_bound(size, length):
    chosen = carrier(30, size)
    bound = chosen.symbol_period - 2 * chosen.size - 1
    start = model.FIRST_STROBE + 2 * chosen.symbol_period
    assert not model.stall_model(chosen, bound, start, length, PIPELINES[0], stop=False).run().holdoffs
    assert model.stall_model(chosen, bound + 1, start, length, PIPELINES[0], stop=False).run().holdoffs
