import dataclasses
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import release_model as model  # noqa: E402
from release_model import (CARRIER_RELEASE, MARK, OLD_MARK, PIPELINES, RESET_RELEASE,  # noqa: E402
                           carrier, simulate)

# Both grades: ten cycles per sample (1228.8 MHz, the default) and nine
# (1105.92 MHz, releases 2.1 and 2.2).
GRADES = (10, 9)


def releases(cycles):
    """Reset RELEASE, RELEASE at 30 kHz and RELEASE at 15 kHz of the grade."""
    return model.grade_releases(cycles)


# CARRIERS AND RELEASE TIMES
def test_grade_default():
    assert model.CYCLES_PER_SAMPLE == 10
    assert (RESET_RELEASE, CARRIER_RELEASE, model.SLOW_CARRIER_RELEASE) == releases(10)
    assert carrier(30, 2048) == carrier(30, 2048, 10)


@pytest.mark.parametrize("cycles, fast_periods, slow_periods", [
    (10, (43840, 44480), (87680, 88320)),
    (9, (39456, 40032), (78912, 79488)),
])
def test_long_prefix_carriers(cycles, fast_periods, slow_periods):
    fast, slow = carrier(30, 2048, cycles), carrier(15, 2048, cycles)
    assert (fast.long_prefix, fast.symbol_period, fast.long_period) == (176,) + fast_periods
    assert (slow.long_prefix, slow.symbol_period, slow.long_period) == (160,) + slow_periods
    assert carrier(30, 512).long_prefix == 44 and carrier(15, 128).long_prefix == 10
    assert model.long_symbols(fast, 15) == [symbol in (0, 14) for symbol in range(15)]
    assert model.long_symbols(slow, 8, position=3) == [symbol == 4 for symbol in range(8)]


@pytest.mark.parametrize("cycles", GRADES)
def test_framer_periods(cycles):
    for size in (128, 256, 512, 1024, 2048):
        assert carrier(30, size, cycles).framer_period == 2048 * cycles // size
        assert carrier(15, size, cycles).framer_period == 4096 * cycles // size
    assert carrier(30, 2048, cycles).framer_period == cycles


def test_release_cycles_from_the_opening_strobe():
    strobes = [0, 100, 220, 320]
    assert model.release_cycles(strobes, 150) == [150, 250, 370]
    assert model.release_cycles(strobes, 150, from_close=True) == [220, 320, 470]
    # past at the close, and still waiting at the next close
    assert model.release_cycles(strobes, 50) == [100, 220, 320]
    assert model.release_cycles(strobes, 250) == [220, 320, 470]


@pytest.mark.parametrize("cycles", GRADES)
def test_each_symbol_fills_its_own_period(cycles):
    chosen = carrier(30, 2048, cycles)
    run = model.Model(chosen, releases(cycles)[0])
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
@pytest.mark.parametrize("cycles, expected", [
    (10, {512: [76, 236], 256: [428, 588], 128: [364, 524]}),
    (9, {512: [380, 540], 256: [748, 908], 128: [716, 876]}),
])
def test_mark_of_four_falls_short_at_small_sizes(cycles, expected):
    short = {size: [model.count_shortfall(carrier(30, size, cycles), pipeline, OLD_MARK) for pipeline in PIPELINES]
             for size in (512, 256, 128)}
    assert short == expected
    for size in (512, 256, 128):
        chosen = carrier(30, size, cycles)
        for pipeline, counted in zip(PIPELINES, short[size]):
            assert model.first_sample_lateness(chosen, releases(cycles)[1], pipeline, OLD_MARK) > counted
            assert model.first_sample_lateness(chosen, releases(cycles)[1], pipeline, MARK) < 0


# SKIPPED CYCLES
@pytest.mark.parametrize("chosen, release, options", [
    (carrier(30, 2048), RESET_RELEASE, {}),
    (carrier(30, 512), RESET_RELEASE, {"mark": OLD_MARK}),
    (carrier(30, 1024), 60000, {"pipeline": PIPELINES[1], "position": 7}),
    (carrier(15, 256), 100000, {}),
    (carrier(15, 256, 9), 90000, {}),
    (carrier(30, 512, 9), 67456, {"mark": OLD_MARK, "pipeline": PIPELINES[1]}),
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


# At ten cycles per sample the reset RELEASE serves every carrier at 30 kHz,
# at nine every one but 512 points.
@pytest.mark.parametrize("position", [0, 7])
@pytest.mark.parametrize("pipeline", PIPELINES)
@pytest.mark.parametrize("cycles, size", [(10, 128), (10, 256), (10, 512), (10, 1024), (10, 2048),
                                          (9, 256), (9, 1024), (9, 2048)])
def test_reset_release_holds_rate(cycles, size, pipeline, position):
    assert sustained(carrier(30, size, cycles), releases(cycles)[0], pipeline, MARK, position)


@pytest.mark.parametrize("cycles", GRADES)
@pytest.mark.parametrize("size", [128, 256, 512, 1024, 2048])
def test_carrier_release_holds_rate(cycles, size):
    chosen = carrier(30, size, cycles)
    assert all(sustained(chosen, releases(cycles)[1], pipeline, MARK, position)
               for pipeline in PIPELINES for position in (0, 7))


def test_reset_release_at_512_needs_the_short_pipeline_at_nine_cycles():
    # The 4,300-push pipeline adds 160 empty pushes between symbols, and at
    # 67,456 they arrive after the next release.
    chosen = carrier(30, 512, 9)
    assert sustained(chosen, RESET_RELEASE, PIPELINES[0], MARK)
    result = simulate(chosen, RESET_RELEASE, pipeline=PIPELINES[1], mark=MARK)
    assert result.dropped and not result.holdoffs


@pytest.mark.parametrize("cycles, size, lowest", [(10, 1024, 65500), (9, 512, 70000)])
def test_long_symbol_sets_the_lowest_release(cycles, size, lowest):
    # The long symbol closes 2 (Ncp long - Ncp) R cycles later than a normal
    # one would, and 500 cycles below the lowest good RELEASE only its own
    # first sample misses the release.
    chosen = carrier(30, size, cycles)
    for position, long in ((0, 14), (7, 7)):
        result = simulate(chosen, lowest - 500, pipeline=PIPELINES[1], position=position)
        assert result.dropped == [long] and not result.cut
        assert sustained(chosen, lowest, PIPELINES[1], MARK, position)


def test_empty_pushes_set_the_lowest_release_at_512():
    # At ten cycles per sample and 512 points the empty pushes between two
    # symbols, not the long symbol, set the lowest RELEASE: 500 cycles below
    # it every other symbol is dropped.
    chosen = carrier(30, 512, 10)
    for position, first in ((0, 2), (7, 1)):
        result = simulate(chosen, 60500, pipeline=PIPELINES[1], position=position)
        assert result.dropped == list(range(first, chosen.half_subframe + 1, 2)) and not result.cut
        assert sustained(chosen, 61000, PIPELINES[1], MARK, position)


@pytest.mark.parametrize("cycles", GRADES)
def test_closing_strobe_cuts_the_long_symbol(cycles):
    # Counted from the closing strobe, the long symbol overruns the next
    # release by 2 x 32 R cycles (640 at ten cycles per sample, 576 at nine),
    # and the symbol after it is dropped because its first sample waited for
    # the replay that was cancelled.
    chosen = carrier(30, 2048, cycles)
    result = simulate(chosen, 28000, from_close=True)
    assert result.cut == [0] and result.dropped == [1]
    assert result.missed > 0
    assert not simulate(chosen, 28000, from_close=True, position=7).good


@pytest.mark.parametrize("cycles", GRADES)
@pytest.mark.parametrize("pipeline", PIPELINES)
@pytest.mark.parametrize("size", [256, 512])
def test_old_mark_loses_symbols(cycles, size, pipeline):
    result = simulate(carrier(30, size, cycles), releases(cycles)[0], pipeline=pipeline, mark=OLD_MARK)
    assert not result.good
    assert result.dropped


@pytest.mark.parametrize("cycles", GRADES)
def test_old_mark_holds_rate_at_2048(cycles):
    assert all(sustained(carrier(30, 2048, cycles), releases(cycles)[0], pipeline, OLD_MARK)
               for pipeline in PIPELINES)


@pytest.mark.parametrize("cycles, period", [(10, 160), (9, 144)])
def test_limit_case_128(cycles, period):
    chosen = carrier(30, 128, cycles)
    assert chosen.framer_period == period
    assert sustained(chosen, releases(cycles)[0], PIPELINES[1], MARK)
    assert not simulate(chosen, releases(cycles)[0], pipeline=PIPELINES[1], mark=OLD_MARK).good


# Lowest, chosen and highest good RELEASE at 15 kHz for each grade
@pytest.mark.parametrize("cycles, values", [(10, (93000, 100000, 175000)), (9, (84000, 90000, 157500))])
@pytest.mark.parametrize("size", [128, 2048])
def test_15_khz(cycles, values, size):
    chosen = carrier(15, size, cycles)
    assert chosen.symbol_period == 2 * (chosen.size + chosen.prefix) * chosen.framer_period
    assert values[1] == releases(cycles)[2]
    for mark in (MARK, OLD_MARK):
        for release in values:
            assert sustained(chosen, release, PIPELINES[1], mark)


@pytest.mark.parametrize("cycles", GRADES)
def test_15_khz_long_symbols_set_the_lowest_release(cycles):
    # A long symbol needs 4,302 cycles from its close to its release to cross
    # the 4,300-push pipeline. With 3,924 (83,412 at nine cycles per sample,
    # the old range moved by one symbol period) both long symbols are dropped.
    chosen = carrier(15, 2048, cycles)
    result = simulate(chosen, chosen.long_period + 3924)
    assert result.dropped == [0, 7] and not result.cut
    assert simulate(chosen, chosen.long_period + 4301, pipeline=PIPELINES[1]).dropped == [0, 7]
    assert simulate(chosen, chosen.long_period + 4302, pipeline=PIPELINES[1]).good


@pytest.mark.parametrize("cycles", GRADES)
def test_release_too_early_for_first_symbol(cycles):
    chosen = carrier(30, 2048, cycles)
    result = simulate(chosen, chosen.long_period + 4000, stop_on_fault=True)
    assert result.dropped == [0]


@pytest.mark.parametrize("cycles", GRADES)
def test_fifo_stays_within_depth(cycles):
    result = simulate(carrier(30, 2048, cycles), releases(cycles)[0], mark=MARK)
    assert result.top_level == MARK <= model.FIFO_DEPTH


# FRAMER STALL
@pytest.mark.parametrize("cycles", GRADES)
@pytest.mark.parametrize("size", [1024, 2048])
def test_stall_recovers_under_new_rules(cycles, size):
    model_, result, back = model.stall_run(carrier(30, size, cycles), releases(cycles)[0])
    assert not result.holdoffs and not result.crowded
    assert result.cut == [1, 3] and result.dropped == [2, 4]
    assert back == 5


@pytest.mark.parametrize("cycles", GRADES)
@pytest.mark.parametrize("size", [1024, 2048])
def test_stall_never_recovers_under_old_rules(cycles, size):
    model_, result, back = model.stall_run(carrier(30, size, cycles), releases(cycles)[0], old_rules=True)
    assert back is None
    assert result.holdoffs and result.crowded
    assert result.late[-1] == model.STALL_SYMBOLS - 1


# The bound is 2T - 2N - 1 (83,583 at 2048 points and 85,631 at 1024 at ten
# cycles per sample, 74,815 and 76,863 at nine).
@pytest.mark.parametrize("cycles", GRADES)
@pytest.mark.parametrize("size, periods", [(1024, 1), (2048, 3)])
def test_holdoff_bound(cycles, size, periods):
    chosen = carrier(30, size, cycles)
    length = periods * chosen.symbol_period
    bound = 2 * chosen.symbol_period - 2 * chosen.size - 1
    start = model.FIRST_STROBE + 2 * chosen.symbol_period
    assert not model.stall_model(chosen, bound, start, length, PIPELINES[0], stop=False).run().holdoffs
    assert model.stall_model(chosen, bound + 1, start, length, PIPELINES[0], stop=False).run().holdoffs
