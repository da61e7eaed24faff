import dataclasses
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import release_model as model  # noqa: E402
from release_model import (CARRIER_RELEASE, MARK, OLD_MARK, PIPELINES, RESET_RELEASE,  # noqa: E402
                           carrier, simulate)


# CARRIERS AND RELEASE TIMES
def test_long_prefix_carriers():
    fast, slow = carrier(30, 2048), carrier(15, 2048)
    assert (fast.long_prefix, fast.symbol_period, fast.long_period) == (176, 39456, 40032)
    assert (slow.long_prefix, slow.symbol_period, slow.long_period) == (160, 78912, 79488)
    assert carrier(30, 512).long_prefix == 44 and carrier(15, 128).long_prefix == 10
    assert model.long_symbols(fast, 15) == [symbol in (0, 14) for symbol in range(15)]
    assert model.long_symbols(slow, 8, position=3) == [symbol == 4 for symbol in range(8)]


def test_release_cycles_from_the_opening_strobe():
    strobes = [0, 100, 220, 320]
    assert model.release_cycles(strobes, 150) == [150, 250, 370]
    assert model.release_cycles(strobes, 150, from_close=True) == [220, 320, 470]
    # past at the close, and still waiting at the next close
    assert model.release_cycles(strobes, 50) == [100, 220, 320]
    assert model.release_cycles(strobes, 250) == [220, 320, 470]


def test_each_symbol_fills_its_own_period():
    chosen = carrier(30, 2048)
    run = model.Model(chosen, RESET_RELEASE)
    result = run.run()
    assert result.good and result.per_sample == chosen.framer_period
    assert result.on_schedule == list(range(chosen.half_subframe + 1))
    slots = [later - earlier for earlier, later in zip(run.release_at, run.release_at[1:])]
    assert slots == [chosen.long_period] + [chosen.symbol_period] * 13


# CUT AT THE NEXT RELEASE
@pytest.mark.parametrize("left, last_pull, cut", [
    (0, 90, False), (1, 99, False), (2, 95, False), (2, 99, True), (3, 95, True),
])
def test_cut_spares_the_output_and_skid_registers(left, last_pull, cut):
    run = model.Model(carrier(30, 2048), RESET_RELEASE, symbols=3)
    run.released[0] = run.entered[0] = run.entered[1] = True
    run.sent[0] = run.symbol_samples[0] - left
    run.result.first_output = 0
    run.result.last_output = last_pull
    run.release_symbol(1, 100)
    assert run.result.cut == ([0] if cut else [])
    assert run.dropped[0] == cut


# FIFO DEPTH
def test_mark_of_four_falls_short_at_small_sizes():
    short = {size: [model.count_shortfall(carrier(30, size), pipeline, OLD_MARK) for pipeline in PIPELINES]
             for size in (512, 256, 128)}
    assert short == {512: [380, 540], 256: [748, 908], 128: [716, 876]}
    for size in (512, 256, 128):
        chosen = carrier(30, size)
        for pipeline, counted in zip(PIPELINES, short[size]):
            assert model.first_sample_lateness(chosen, CARRIER_RELEASE, pipeline, OLD_MARK) > counted
            assert model.first_sample_lateness(chosen, CARRIER_RELEASE, pipeline, MARK) < 0


# SKIPPED CYCLES
@pytest.mark.parametrize("chosen, release, options", [
    (carrier(30, 2048), RESET_RELEASE, {}),
    (carrier(30, 512), RESET_RELEASE, {"mark": OLD_MARK}),
    (carrier(30, 1024), 60000, {"pipeline": PIPELINES[1], "position": 7}),
    (carrier(15, 256), 90000, {}),
    (carrier(30, 2048), 28000, {"from_close": True}),
    (carrier(30, 1024), RESET_RELEASE, {"stall_start": 130000, "stall_length": 80000, "symbols": 8}),
    (carrier(30, 2048), RESET_RELEASE, {"stall_start": 130000, "stall_length": 80000, "symbols": 8,
                                        "old_rules": True}),
])
def test_skipping_matches_every_cycle(chosen, release, options):
    fast = simulate(chosen, release, **options)
    slow = simulate(chosen, release, coasting=False, **options)
    assert dataclasses.asdict(fast) == dataclasses.asdict(slow)


# SUSTAINED RUNS
def sustained(chosen, release, pipeline, mark, position=0):
    result = simulate(chosen, release, pipeline=pipeline, mark=mark, position=position)
    return result.good and result.per_sample == chosen.framer_period


@pytest.mark.parametrize("position", [0, 7])
@pytest.mark.parametrize("pipeline", PIPELINES)
@pytest.mark.parametrize("size", [256, 1024, 2048])
def test_reset_release_holds_rate(size, pipeline, position):
    assert sustained(carrier(30, size), RESET_RELEASE, pipeline, MARK, position)


@pytest.mark.parametrize("size", [128, 256, 512, 1024, 2048])
def test_carrier_release_holds_rate(size):
    chosen = carrier(30, size)
    assert all(sustained(chosen, CARRIER_RELEASE, pipeline, MARK, position)
               for pipeline in PIPELINES for position in (0, 7))


def test_reset_release_at_512_needs_the_short_pipeline():
    # The 4,300-push pipeline adds 160 empty pushes between symbols, and at
    # 67,456 they arrive after the next release.
    chosen = carrier(30, 512)
    assert sustained(chosen, RESET_RELEASE, PIPELINES[0], MARK)
    result = simulate(chosen, RESET_RELEASE, pipeline=PIPELINES[1], mark=MARK)
    assert result.dropped and not result.holdoffs


def test_long_symbol_sets_the_lowest_release():
    # The long symbol closes 576 cycles later than a normal one would, and at
    # 69,500 only its own first sample misses the release.
    chosen = carrier(30, 512)
    for position, long in ((0, 14), (7, 7)):
        result = simulate(chosen, 69500, pipeline=PIPELINES[1], position=position)
        assert result.dropped == [long] and not result.cut
        assert sustained(chosen, 70000, PIPELINES[1], MARK, position)


def test_closing_strobe_cuts_the_long_symbol():
    # Counted from the closing strobe, the long symbol overruns the next
    # release by 576 cycles, and the symbol after it is dropped because its
    # first sample waited for the replay that was cancelled.
    chosen = carrier(30, 2048)
    result = simulate(chosen, 28000, from_close=True)
    assert result.cut == [0] and result.dropped == [1]
    assert result.missed > 0
    assert not simulate(chosen, 28000, from_close=True, position=7).good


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
        for release in (84000, 90000, 157500):
            assert sustained(chosen, release, PIPELINES[1], mark)


def test_15_khz_long_symbols_need_84000():
    # The old range moved by one symbol period starts at 83,412, which leaves
    # the long symbols 3,924 cycles from close to release.
    result = simulate(carrier(15, 2048), 83412)
    assert result.dropped == [0, 7] and not result.cut


def test_release_too_early_for_first_symbol():
    chosen = carrier(30, 2048)
    result = simulate(chosen, chosen.long_period + 4000, stop_on_fault=True)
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
    bound = 2 * chosen.symbol_period - 2 * chosen.size - 1
    start = model.FIRST_STROBE + 2 * chosen.symbol_period
    assert not model.stall_model(chosen, bound, start, length, PIPELINES[0], stop=False).run().holdoffs
    assert model.stall_model(chosen, bound + 1, start, length, PIPELINES[0], stop=False).run().holdoffs
