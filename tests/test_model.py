import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import scenarios
from model.ilrx_model import (CHANNELS, Config, Params, RingRegisters, Simulator, STATUS_ABORTED,
                              STATUS_ERROR, STATUS_GOOD, STATUS_TRUNCATED)
from model.sizing import round_trip_bounds
from model.traffic import CaseSource, FixedChannel, LinkSource, ReadyRoundRobin, packets_of, parse_case

CASES = ROOT / 'tests' / 'cases'


def run_case(name, cycles_after=40, config=None, writes=(), **params):
    cycles = parse_case((CASES / (name + '.txt')).read_text())
    ring = RingRegisters(config)
    for edge, values in writes:
        ring.schedule(edge, **values)
    return Simulator(CaseSource(cycles), ReadyRoundRobin(), params=Params(**params),
                     ring=ring).run(len(cycles) + cycles_after)


def outcomes(result, channel):
    return [(p['status'], p['length']) for p in result.packets[channel]]


def clean(result):
    return not result.violations and not result.reassembly_errors


def delivered_once(result):
    descriptors = sum(1 for packets in result.packets for p in packets if p['status'] != STATUS_ABORTED)
    started = sum(result.counters['PKTS']) + sum(result.counters['ERRS'])
    truncated = sum(1 for packets in result.packets for p in packets if p['status'] == STATUS_TRUNCATED)
    return descriptors == started + truncated


# DR1
def test_one_channel_full_rate():
    result = scenarios.one_channel()
    assert clean(result)
    assert not result.stats.truncations and not scenarios.problems(result)
    assert scenarios.output_rate(result) >= 0.995 * scenarios.input_rate(result.source)
    assert 8 <= result.stats.in_use_peak[0] <= 20
    assert result.stats.deq_latency == {4}
    assert result.stats.write_latency_max <= 8


def test_one_channel_fixed_lines_fails():
    result = scenarios.one_channel(config=Config(line_cap=8))
    assert result.stats.truncations


# DR2
@pytest.mark.parametrize('size,depth', [(65, 3), (65, 4), (96, 4)])
def test_channels_in_step_from_reset(size, depth):
    result = scenarios.in_step(size, params=Params(wq_depth=depth))
    assert clean(result)
    assert not result.stats.truncations and not scenarios.problems(result)
    assert max(result.stats.bank_peak) <= depth


def test_in_step_96_needs_depth_4():
    result = scenarios.in_step(96, params=Params(wq_depth=3))
    assert result.stats.truncations


def test_in_step_without_stagger_fails():
    result = scenarios.in_step(65, params=Params(reset_stagger=False))
    assert result.stats.truncations


@pytest.mark.parametrize('depth', [3, 4])
def test_stated_overflow_traffic_truncates(depth):
    result = scenarios.in_step(65, rounds=20, aligned=True, params=Params(wq_depth=depth))
    assert clean(result)
    assert result.stats.truncations
    truncated = [p for packets in result.packets for p in packets if p['status'] == STATUS_TRUNCATED]
    assert truncated and all(p['length'] % 8 == 0 and p['length'] < 65 for p in truncated)
    assert delivered_once(result)


def test_three_words_for_one_bank():
    result = run_case('bank_three_words', wq_depth=3)
    assert clean(result) and not result.stats.truncations
    assert result.stats.bank_peak[7] == 3
    refused = run_case('bank_three_words', wq_depth=2)
    assert refused.stats.truncations == [(3, 'bank', 3)]


# DR3
@pytest.mark.parametrize('small', [32, 8])
def test_short_packet_mixes(small):
    result = scenarios.mix(small)
    assert clean(result)
    assert not result.stats.truncations and not result.stats.desc_overflow
    assert not scenarios.problems(result)


def test_mix_with_line_skip_fails():
    result = scenarios.mix(32, params=Params(skip_after_two_ends=True))
    assert result.stats.truncations or result.stats.desc_overflow


# DR4
def test_pause_past_flush():
    result = scenarios.pause_past_flush()
    assert clean(result) and not scenarios.problems(result)
    assert result.stats.flushes >= 1
    for history in result.write.commit_history:
        counts = [count for _, count in history]
        assert all((b - a) % 256 == 1 for a, b in zip(counts, counts[1:]))
    second = result.packets[2][1]
    assert second['start_seg'] == 2 and second['start_line'] != result.packets[2][0]['start_line']


def test_pause_with_partial_commit_fails():
    result = scenarios.pause_past_flush(params=Params(flush_to_ahead=False))
    assert not clean(result)


# DR5
def test_line_aligned_packets():
    result = scenarios.line_aligned()
    assert clean(result) and not scenarios.problems(result)
    assert delivered_once(result)


def test_line_aligned_early_close_fails():
    result = scenarios.line_aligned(params=Params(close_waits_for_end=False))
    assert 'write_after_close' in result.violations


def test_alignment_loss_at_line_boundary():
    result = run_case('line_boundary_alignment_loss')
    assert clean(result)
    assert result.counters['ALIGN'] == 1
    first, second = result.packets[0]
    assert (first['status'], first['length'], first['start_line'], first['start_seg']) == (STATUS_ERROR, 128, 0, 0)
    assert (second['status'], second['length']) == (STATUS_GOOD, 28)
    assert (0, 16, 1) in result.line_ends


def test_alignment_loss_early_close_fails():
    result = run_case('line_boundary_alignment_loss', close_waits_for_end=False)
    assert 'write_after_close' in result.violations


def test_alignment_loss_in_mid_traffic():
    result = scenarios.alignment_loss()
    assert clean(result) and not scenarios.problems(result, allow_loss=True)
    assert result.counters['ALIGN'] == 1
    errors = [p for packets in result.packets for p in packets if p['status'] == STATUS_ERROR]
    assert errors and delivered_once(result)


# every channel ends a packet at segment 3 of a fresh line and leaves a one-word packet open at
# segment 4, so that every close of the alignment loss takes slot 1
def slot_one_closeout(after, **params):
    tokens = []
    for c in range(CHANNELS):
        segment = c % 8
        first = 8 - segment if segment <= 4 else 16 - segment
        tokens += ['B%ds' % c] + ['d'] * first
        tokens += ['B%dse8' % c] + ['d'] * 4
        tokens += ['B%dse8' % c, 'd', 'I', 'I', 'I']
    rows = [' '.join(tokens[i:i + 8]) for i in range(0, len(tokens), 8)]
    loss = len(rows)
    rows += ['unaligned', 'unaligned']
    rows += ['I'] * (after - 2) + ['B0s d d d d Ie4']
    cycles = parse_case('\n'.join(rows))
    result = Simulator(CaseSource(cycles), ReadyRoundRobin(), params=Params(**params)).run(len(cycles) + 60)
    return result, loss


def test_closeout_one_a_cycle_into_slot_1():
    result, loss = slot_one_closeout(after=40)
    assert clean(result) and delivered_once(result)
    assert result.counters['ALIGN'] == 1
    assert result.stats.closeout_slots == list(range(loss + 2, loss + 2 + CHANNELS))
    assert not result.stats.desc_overflow and not result.stats.closeout_waits
    assert result.stats.desc_peak[1] == 1
    for c in range(CHANNELS):
        segment = c % 8
        first = 8 - segment if segment <= 4 else 16 - segment
        assert outcomes(result, c)[:3] == [(STATUS_GOOD, 8 * first), (STATUS_GOOD, 32), (STATUS_ERROR, 8)]


# input is taken again from the third cycle after the last close, n + 4 cycles after the loss
@pytest.mark.parametrize('after,taken', [(CHANNELS + 4, True), (CHANNELS + 3, False)])
def test_closeout_resumes_after_last_close(after, taken):
    result, loss = slot_one_closeout(after=after)
    assert result.stats.closeout_slots[-1] + 3 == loss + after + (0 if taken else 1)
    assert (outcomes(result, 0)[3:] == [(STATUS_GOOD, 28)]) == taken


def test_closeout_two_a_cycle_overflows_slot_1():
    result, _ = slot_one_closeout(after=40, closeout_rate=2, closeout_waits=False)
    assert 'desc_overflow' in result.violations
    assert result.stats.desc_overflow == CHANNELS - 2 * 7


def test_queue_full_at_line_boundary():
    result = scenarios.queue_full_at_boundary()
    assert clean(result)
    assert result.stats.truncations == [(0, 'line', 5)]
    packet, = result.packets[0]
    assert (packet['status'], packet['length'], packet['start_line']) == (STATUS_TRUNCATED, 256, 0)
    assert result.counters['TRNC'][0] == 1


def test_bank_full_at_line_boundary():
    result = run_case('bank_full_at_line_boundary', wq_depth=1)
    assert clean(result)
    assert result.stats.truncations == [(0, 'bank', 4)]
    packet, = result.packets[0]
    assert (packet['status'], packet['length'], packet['start_line']) == (STATUS_TRUNCATED, 128, 0)
    assert (0, 16, 1) in result.line_ends


def test_bank_full_early_close_fails():
    result = run_case('bank_full_at_line_boundary', wq_depth=1, close_waits_for_end=False)
    assert 'write_after_close' in result.violations


# DR6
def test_workload_inside_read_margin():
    result = scenarios.workload()
    assert clean(result) and not scenarios.problems(result)
    assert not any(result.stats.xoff_cycles) and not result.stats.truncations
    source = result.source
    span = source.last_data_cycle - source.first_data_cycle + 1
    assert result.stats.reads / span < 1.0
    assert scenarios.output_rate(result) >= 0.99 * scenarios.input_rate(source)


def test_workload_short_flush_fails():
    result = scenarios.workload(config=Config(flush=20))
    assert any(result.stats.xoff_cycles)


# DR7
@pytest.mark.parametrize('core,sw', [([(800, 3)], []), ([], [(900, 3)]), ([(800, 2)], [(834, 2)])])
def test_reset_alone(core, sw):
    result = scenarios.resets(core, sw)
    assert clean(result)
    assert not scenarios.problems(result, allow_loss=True)
    aborts = sum(1 for packets in result.packets for p in packets if p['status'] == STATUS_ABORTED)
    assert aborts if core and not sw else not aborts


def test_reset_without_cross_reset_fails():
    result = scenarios.resets([], [(900, 3)], params=Params(reset_handshake='none'))
    assert not clean(result)


# R1
def test_third_end_impossible():
    result = scenarios.short_packets()
    assert clean(result) and not scenarios.problems(result)
    assert max(ends for _, _, ends in result.line_ends) == 2


def test_third_end_without_reservation():
    result = scenarios.short_packets(params=Params(reservation=False))
    assert 'third_end' in result.violations


# R2
def test_pool_xoff_before_free_list_empties():
    result = scenarios.pool_pressure()
    assert result.stats.pool_xoff_cycles and result.stats.free_min > 0
    assert not result.stats.truncations and not result.stats.refusals


def test_no_pool_rule_fails():
    result = scenarios.pool_pressure(params=Params(pool_rule=False))
    assert result.stats.free_min == 0 and not result.stats.pool_xoff_cycles
    assert result.stats.truncations or result.stats.refusals


# R3
def test_restart_after_flush():
    result = scenarios.restart_after_flush()
    assert result.stats.flushes >= CHANNELS
    assert clean(result) and not result.stats.truncations and not scenarios.problems(result)


def test_restart_on_bank_0_fails():
    result = scenarios.restart_after_flush(params=Params(flush_stagger=False))
    assert result.stats.truncations


# R4
def test_crc_error_marks_open_packets():
    result = run_case('crc_error_steering')
    for c in (1, 2):
        assert [p['status'] for p in result.packets[c]] == [STATUS_ERROR]
    for c in range(CHANNELS):
        for p in result.packets[c]:
            if p['status'] == STATUS_GOOD:
                assert len({p['data'][i:i + 8] for i in range(0, len(p['data']), 8)}) == 1


def test_crc_ignored_gives_corrupted_good_packet():
    result = run_case('crc_error_steering', crc_check=False)
    good = [p for p in result.packets[2] if p['status'] == STATUS_GOOD]
    assert good and len({good[0]['data'][i:i + 8] for i in range(0, len(good[0]['data']), 8)}) == 2


def test_third_burst_ignored():
    result = run_case('third_event')
    assert clean(result)
    assert outcomes(result, 1) == [(STATUS_GOOD, 16)]
    assert outcomes(result, 2) == [(STATUS_GOOD, 8)]
    assert outcomes(result, 3) == [(STATUS_ERROR, 8)]
    assert outcomes(result, 4) == []


def test_third_burst_taken_fails():
    result = run_case('third_event', limit_counts=None)
    assert outcomes(result, 3) != [(STATUS_ERROR, 8)]


# S1
def test_three_ends_in_one_cycle():
    result = run_case('three_ends')
    assert clean(result)
    assert result.stats.cycle_shapes[(2, 3, 2)] == 2
    assert [outcomes(result, c) for c in range(4)] == [
        [(STATUS_GOOD, 56)], [(STATUS_GOOD, 20)], [(STATUS_GOOD, 1)],
        [(STATUS_GOOD, 40), (STATUS_GOOD, 12), (STATUS_GOOD, 1)]]


def test_three_ends_with_idle_ends_counted_fails():
    result = run_case('three_ends', limit_counts='events')
    assert outcomes(result, 2) != [(STATUS_GOOD, 1)]


def test_idle_ends_on_all_channels():
    result = scenarios.idle_ends()
    assert clean(result)
    assert not result.stats.truncations and not result.stats.refusals and not scenarios.problems(result)
    assert result.stats.cycle_shapes[(2, 3, 2)] == 32
    assert result.stats.three_end_channels == set(range(CHANNELS))
    assert (2, 2, 2) in result.stats.cycle_shapes
    assert result.stats.desc_peak[0] <= 17 and result.stats.desc_peak[1] <= 7


def test_idle_ends_counted_as_events_fails():
    result = scenarios.idle_ends(params=Params(limit_counts='events'))
    assert scenarios.problems(result)


# R5
@pytest.mark.parametrize('core,sw', [([(800, 1)], []), ([], [(900, 1)])])
def test_short_reset(core, sw):
    result = scenarios.resets(core, sw)
    assert clean(result) and not scenarios.problems(result, allow_loss=True)


def test_short_reset_without_hold_fails():
    result = scenarios.resets([], [(900, 1)], params=Params(reset_handshake='no_hold'))
    assert not clean(result)


# R6
def test_config_write_during_core_reset():
    result = scenarios.config_during_reset()
    assert not result.late[5] and len(result.late[1]) == 10
    assert (result.write.xoff_out >> 5) & 1


def test_config_write_lost_without_transfer():
    result = scenarios.config_during_reset(params=Params(cfg_after_core_reset=False))
    assert result.late[5]


# descriptor queue depth
def test_descriptor_worst_sequence_fits():
    result = scenarios.descriptor_worst()
    assert clean(result) and not result.stats.truncations and not scenarios.problems(result)
    assert result.stats.desc_peak[0] == 16


def test_descriptor_worst_sequence_overflows_short_queue():
    result = scenarios.descriptor_worst(params=Params(desc_depth=(15, 7)))
    assert result.stats.desc_overflow


# S3
def test_truncation_at_first_word_gets_empty_descriptor():
    result = run_case('bank_three_words', wq_depth=2)
    assert clean(result)
    assert result.stats.truncations == [(3, 'bank', 3)]
    assert outcomes(result, 3) == [(STATUS_GOOD, 32), (STATUS_TRUNCATED, 0)]
    assert result.counters['TRNC'][3] == 1


def test_truncation_at_first_word_without_descriptor_fails():
    result = run_case('bank_three_words', wq_depth=2, first_word_descriptor=False)
    assert outcomes(result, 3) != [(STATUS_GOOD, 32), (STATUS_TRUNCATED, 0)]


CHANNEL_3_OFF = [(10, {'enable': [int(c != 3) for c in range(CHANNELS)]})]


def test_disabled_channel_closes_open_packet():
    result = run_case('disabled_channel_close', writes=CHANNEL_3_OFF)
    assert clean(result)
    assert outcomes(result, 3) == [(STATUS_ERROR, 56)]
    assert outcomes(result, 5) == [(STATUS_GOOD, 24)]
    assert (result.counters['ERRS'][3], result.counters['TRNC'][3]) == (1, 0)


def test_disabled_channel_left_open_fails():
    result = run_case('disabled_channel_close', writes=CHANNEL_3_OFF, disabled_close=False)
    assert outcomes(result, 3) != [(STATUS_ERROR, 56)]


# the second packet needs a line taken in its start cycle, with 2 lines in use a cycle earlier
def test_same_cycle_line_three_below_cap():
    refused = run_case('same_cycle_line', config=Config(line_cap=4))
    assert clean(refused)
    assert refused.stats.refusals == [(0, 1)] and not refused.stats.same_cycle_lines
    assert outcomes(refused, 0) == [(STATUS_GOOD, 101)]
    taken = run_case('same_cycle_line', config=Config(line_cap=5))
    assert clean(taken)
    assert not taken.stats.refusals and taken.stats.same_cycle_lines == 1
    assert outcomes(taken, 0) == [(STATUS_GOOD, 101), (STATUS_GOOD, 16)]


def test_same_cycle_line_one_below_cap_fails():
    result = run_case('same_cycle_line', config=Config(line_cap=4), same_cycle_margin=1)
    assert not result.stats.refusals


# S4: the stage table as built
def test_round_trip_as_built():
    result = scenarios.one_channel()
    assert clean(result) and not result.stats.truncations
    assert set(result.stats.close_to_commit) == {8}
    low, high = round_trip_bounds()
    assert low <= min(result.stats.round_trips) and max(result.stats.round_trips) <= high
    ready = scenarios.one_channel(switch=ReadyRoundRobin())
    low, high = round_trip_bounds(ready=True)
    assert low <= min(ready.stats.round_trips) and max(ready.stats.round_trips) <= high
    assert ready.stats.in_use_peak[0] < Config().xoff[0]


def test_round_trip_of_the_plan_fails():
    result = scenarios.one_channel(params=Params(pipeline='plan'))
    low, _ = round_trip_bounds()
    assert min(result.stats.round_trips) < low


# grants stop at twelve phases of the 256-byte bursts
def paused_truncations(reaction, **params):
    total = 0
    for phase in range(12):
        source = LinkSource(packets_of([(0, 9000)] * 8))
        result = scenarios.simulate(source, FixedChannel(0, pauses=[(100 + phase, 700)]), 1500,
                                    params=Params(pcs_reaction=reaction, **params))
        assert clean(result)
        total += len(result.stats.truncations) + len(result.stats.refusals)
    return total


def test_line_cap_covers_xoff_loop():
    assert paused_truncations(4) == 0
    assert paused_truncations(5) > 0


def test_line_cap_margin_of_the_plan_fails():
    assert paused_truncations(5, pipeline='plan') == 0


# S5: the worst flush pattern with one freed line taken a cycle
def test_flush_pattern_stops_busy_channel_without_loss():
    result = scenarios.flush_worst(256)
    assert clean(result) and not scenarios.problems(result, allow_loss=True)
    assert not result.stats.truncations and not result.stats.refusals
    assert all(len(result.packets[c]) == len(result.source.sent[c]) for c in range(1, CHANNELS))
    assert result.stats.xoff_cycles[0] == 54


def test_flush_pattern_with_two_returns_fails():
    result = scenarios.flush_worst(256, params=Params(free_pops=2))
    assert not result.stats.xoff_cycles[0]
