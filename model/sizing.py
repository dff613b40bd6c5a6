import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.ilrx_model import CHANNELS, CORE_PERIOD, SW_PERIOD, Config, Params
from model import scenarios
from model.traffic import FixedChannel, ReadyRoundRobin, LinkSource, packets_of

SW_IN_CORE = SW_PERIOD / CORE_PERIOD

# close to free list as built, in core cycles (least, most); the switch grants in every cycle
ROUND_TRIP_STAGES = [
    ('close to commit count (C4, C5, close queue)', 8, 8),
    ('commit count to first sw flop', 0.0, SW_IN_CORE),
    ('second sw flop', SW_IN_CORE, SW_IN_CORE),
    ('available register, grant sampled', SW_IN_CORE, SW_IN_CORE),
    ('grant to SRAM read (R1, R2)', 2 * SW_IN_CORE, 2 * SW_IN_CORE),
    ('push from R2, FIFO write pointer', SW_IN_CORE, SW_IN_CORE),
    ('FIFO pointer to first core flop', 0.0, 1),
    ('second core flop', 1, 1),
    ('pop, entry into the free list', 2, 2),
]
# a switch that grants on deq_ready samples the grant a sw cycle after the ready register
READY_GRANT_EXTRA = SW_IN_CORE


def round_trip_bounds(ready=False):
    extra = READY_GRANT_EXTRA if ready else 0
    return (sum(stage[1] for stage in ROUND_TRIP_STAGES) + extra,
            sum(stage[2] for stage in ROUND_TRIP_STAGES) + extra)
DEFAULTS = Config()
RESET_FIGURES = {'line_cap': DEFAULTS.line_cap[0], 'xoff': DEFAULTS.xoff[0], 'xon': DEFAULTS.xon[0],
                 'pool_xoff': DEFAULTS.pool_xoff, 'pool_xon': DEFAULTS.pool_xon, 'flush': DEFAULTS.flush}

figures = {}


def figure(key, value, note=''):
    figures[key] = value
    text = '%.4g' % value if isinstance(value, float) else str(value)
    print('  %-34s %-12s %s' % (key, text, note))


def section(title):
    print()
    print(title)


def rates():
    section('rates')
    figure('link_gbyte_s', round(scenarios.LINK_GBYTE_S, 2), 'eight words per core cycle')
    figure('read_gbyte_s', round(scenarios.READ_GBYTE_S, 2), 'one line per sw cycle')
    figure('read_slots_per_core_cycle', round(CORE_PERIOD / SW_PERIOD, 4))
    figure('read_margin_percent', round(100 * (CORE_PERIOD / SW_PERIOD - 1), 2))


def latency():
    section('write and dequeue latency')
    for depth in (3, 4):
        figure('write_latency_bound_wq%d' % depth, Params().input_to_pointer + 1 + depth,
               'core cycles, pcs launch to SRAM write')
        worst = 0
        runs = [scenarios.in_step(96, rounds=20, params=Params(wq_depth=depth, desc_depth=(64, 64))),
                scenarios.mix(32, rounds=15, params=Params(wq_depth=depth)),
                scenarios.random_mix(6, params=Params(wq_depth=depth))]
        for result in runs:
            worst = max(worst, result.stats.write_latency_max)
        figure('write_latency_seen_wq%d' % depth, worst, 'largest in the DR2, DR3 and random runs')
    result = scenarios.one_channel(count=4)
    figure('deq_latency_cycles', max(result.stats.deq_latency), 'grant sample edge to response edge')


def round_trip():
    section('line round trip and lines per channel')
    for name, first, last in ROUND_TRIP_STAGES:
        print('    %-44s %5.2f %5.2f' % (name, first, last))
    low, high = round_trip_bounds()
    figure('round_trip_min_cycles', round(low, 2), 'close to free list, core cycles')
    figure('round_trip_max_cycles', round(high, 2), 'worst phase of the two clocks')
    low, high = round_trip_bounds(ready=True)
    figure('round_trip_ready_min_cycles', round(low, 2), 'switch grants on deq_ready')
    figure('round_trip_ready_max_cycles', round(high, 2))

    result = scenarios.one_channel()
    trips = result.stats.round_trips
    figure('round_trip_seen_min', min(trips), 'one channel at full rate, granted every cycle')
    figure('round_trip_seen_max', max(trips))
    figure('close_to_commit_seen_max', max(result.stats.close_to_commit))
    figure('lines_full_rate_granted', result.stats.in_use_peak[0], 'peak lines in use')
    figure('full_rate_in_gbyte_s', round(scenarios.input_rate(result.source), 2), 'payload, 256-byte bursts')
    figure('full_rate_out_gbyte_s', round(scenarios.output_rate(result), 2))
    figure('full_rate_truncations', len(result.stats.truncations))

    result = scenarios.one_channel(switch=ReadyRoundRobin())
    figure('lines_full_rate_ready', result.stats.in_use_peak[0], 'switch grants on deq_ready')
    figure('round_trip_ready_seen_min', min(result.stats.round_trips))
    figure('round_trip_ready_seen_max', max(result.stats.round_trips))
    result = scenarios.one_channel(switch=ReadyRoundRobin(), params=Params(pipeline='plan'))
    figure('lines_full_rate_ready_plan', result.stats.in_use_peak[0], 'pipeline of the plan, for comparison')
    result = scenarios.one_channel(params=Params(commit_delay=5))
    figure('lines_full_rate_fixed_commit', result.stats.in_use_peak[0], 'commit 5 cycles after close')
    result = scenarios.one_channel(params=Params(commit_delay=18))
    figure('lines_full_rate_commit_18', result.stats.in_use_peak[0], 'commit 18 cycles after close')
    smallest = None
    for cap in range(8, 48):
        truncations = len(scenarios.one_channel(config=Config(line_cap=cap)).stats.truncations)
        if not truncations:
            smallest = cap
            break
        last_truncations = truncations
    figure('smallest_cap_full_rate', smallest, 'one channel granted every cycle, no truncation')
    figure('truncations_cap_%d' % (smallest - 1), last_truncations, 'one channel at full rate')
    for channels in (2, 4):
        result = scenarios.channels_full_rate(channels)
        figure('channels_%d_out_gbyte_s' % channels, round(scenarios.output_rate(result), 2))
        figure('channels_%d_truncations' % channels, len(result.stats.truncations))


def thresholds():
    section('xoff, line cap and pool thresholds')
    params = Params()
    figure('xoff_loop_cycles', int(params.built) + 2 + params.input_to_pointer,
           'lines in use changed at C3 to the first C3 under the new xoff')
    tolerated = -1
    for reaction in range(0, 8):
        peak = 0
        truncated = 0
        # grants stop at twelve phases of the 256-byte bursts
        for phase in range(12):
            source = LinkSource(packets_of([(0, 9000)] * 8))
            result = scenarios.simulate(source, FixedChannel(0, pauses=[(100 + phase, 700)]), 1500,
                                        params=Params(pcs_reaction=reaction))
            peak = max(peak, result.stats.in_use_peak[0])
            truncated += len(result.stats.truncations) + len(result.stats.refusals)
        print('    pcs reaction %d: peak lines in use %d, truncated %d' % (reaction, peak, truncated))
        if reaction == 0:
            figure('lines_after_xoff', peak, 'loop and a 256-byte burst in flight, worst phase')
        if not truncated and tolerated == reaction - 1:
            tolerated = reaction
    figure('pcs_reaction_tolerated', tolerated, 'extra core cycles before the PCS stops a channel')

    result = scenarios.one_channel(switch=FixedChannel(0, pauses=[(100, 700)]), count=8, cycles=1500)
    edges = [edge for edge in result.response_edges if edge > 700]
    gaps = [b - a for a, b in zip(edges, edges[1:])]
    figure('largest_gap_after_xon', max(gaps) - 1, 'sw cycles without a line, after the pause')
    edges = scenarios.one_channel(count=8, cycles=1500).response_edges
    gaps = [b - a for a, b in zip(edges, edges[1:-1])]
    figure('largest_gap_steady', max(gaps) - 1, 'same traffic without the pause')

    for channels in (4, 16):
        result = scenarios.pool_pressure(channels)
        figure('pool_free_min_%d' % channels, result.stats.free_min, 'no grants, pool rule on')
        figure('pool_truncated_%d' % channels,
               len(result.stats.truncations) + len(result.stats.refusals))
    result = scenarios.pool_pressure(4, params=Params(pool_rule=False))
    figure('pool_free_min_no_rule', result.stats.free_min)
    figure('pool_truncated_no_rule', len(result.stats.truncations) + len(result.stats.refusals))
    figure('free_list_after_reset', 128 - 2 * CHANNELS)

    peaks = defaultdict(int)
    for seed in range(6):
        stats = scenarios.random_mix(seed, high=(120, 300, 1500)[seed % 3], order=('list', 'rr')[seed % 2]).stats
        peaks['allocations'] = max(peaks['allocations'], stats.alloc_per_cycle_peak)
        peaks['same_cycle'] += stats.same_cycle_lines
        peaks['closes'] = max(peaks['closes'], stats.closes_per_cycle_peak)
        peaks['fifo'] = max(peaks['fifo'], stats.free_fifo_peak)
    figure('allocations_per_cycle_peak', peaks['allocations'], 'end-of-cycle refills, six random runs')
    figure('same_cycle_lines', peaks['same_cycle'], 'second line taken within a cycle, same runs')
    figure('closes_per_channel_cycle_peak', peaks['closes'])
    figure('free_fifo_peak', peaks['fifo'], 'entries')
    result = scenarios.one_channel(switch=FixedChannel(0, pauses=[(100, 700)]), count=8, cycles=1500)
    figure('free_fifo_peak_after_pause', result.stats.free_fifo_peak, 'one channel, its lines read back to back')
    for pops in (1, 2):
        result = scenarios.workload(config=Config(flush=20), params=Params(free_pops=pops, free_fifo_depth=64))
        source = result.source
        span = source.last_data_cycle - source.first_data_cycle + 1
        figure('overload_reads_per_cycle_pop%d' % pops, round(result.stats.reads / span, 3),
               'DR6 at FLUSH 20, %s freed lines a cycle' % ('one', 'two')[pops - 1])
        figure('overload_fifo_peak_pop%d' % pops, result.stats.free_fifo_peak, 'unbounded free FIFO')


def bank_queues():
    section('bank write queues')
    cases = [('dr2_65', lambda p: scenarios.in_step(65, params=p)),
             ('dr2_96', lambda p: scenarios.in_step(96, params=p)),
             ('dr3_72_32', lambda p: scenarios.mix(32, params=p)),
             ('dr3_72_8', lambda p: scenarios.mix(8, params=p)),
             ('dr6_100', lambda p: scenarios.workload(params=p)),
             ('aligned_65', lambda p: scenarios.in_step(65, rounds=20, aligned=True, params=p))]
    for name, run in cases:
        peak = max(run(Params(wq_depth=64, desc_depth=(64, 64))).stats.bank_peak)
        figure('bank_peak_%s' % name, peak, 'unbounded queue')
        for depth in (3, 4):
            result = run(Params(wq_depth=depth))
            figure('bank_truncated_%s_wq%d' % (name, depth), len(result.stats.truncations))
    for high in (120, 300, 1500):
        totals = defaultdict(int)
        for seed in range(10):
            for depth in (3, 4, 5, 6):
                order = 'rr' if seed % 2 else 'list'
                result = scenarios.random_mix(seed, high=high, params=Params(wq_depth=depth), order=order)
                totals[depth] += sum(1 for entry in result.stats.truncations if entry[1] == 'bank')
        for depth in (3, 4, 5, 6):
            figure('random_%d_truncated_wq%d' % (high, depth), totals[depth],
                   'of 3000 packets of 1 to %d bytes' % high)


# Every packet costs at least five link words, from its burst control word to the next one. Only
# the burst open at the start of the window can end sooner, in its first word, and only the last
# burst of the window can end up to two words before its five are spent.
def channel_bound(slot, budget, initial_cost):
    low = -10 ** 9
    table = defaultdict(lambda: low)
    for segment in range(8):
        for flag in (0, 1):
            if flag and segment < 4:
                continue
            for claims in range(1, 9):
                end = segment + claims - 1
                this = 1 if (end < 8 and flag) else 0
                after = (segment + claims) % 8
                key = (initial_cost(claims), after, int(after != 0))
                table[key] = max(table[key], int(this == slot))
    best = [0] * (budget + 1)
    for spent in range(budget + 1):
        for segment in range(8):
            for flag in (0, 1):
                value = table[(spent, segment, flag)]
                if value == low:
                    continue
                best[spent] = max(best[spent], value)
                for claims in range(4, 17):
                    cost = claims + 1
                    if spent + cost > budget:
                        continue
                    end = segment + claims - 1
                    this = 1 if (end < 8 and flag) else 0
                    after = (segment + claims) % 8
                    key = (spent + cost, after, int(after != 0))
                    table[key] = max(table[key], value + int(this == slot))
    for spent in range(1, budget + 1):
        best[spent] = max(best[spent], best[spent - 1])
    return best


def descriptor_bound(slot, budget=400, idle_ends=True):
    best = channel_bound(slot, budget, lambda claims: max(5, claims + 1))
    # up to three claimed segments of the open burst may lie beyond its last word
    current = channel_bound(slot, budget, lambda claims: max(1, claims - 2)) if idle_ends else best
    spill = 2 if idle_ends else 0
    total = current
    for _ in range(CHANNELS - 1):
        total = [max(total[spent - part] + best[part] for part in range(spent + 1))
                 for spent in range(budget + 1)]
    return max(total[min(budget, 8 * (cycle + 1) + spill)] - cycle for cycle in range(budget // 8))


def descriptor_queues():
    section('descriptor write queues')
    figure('desc_bound_slot0', descriptor_bound(0), 'entries, worst legal sequence')
    figure('desc_bound_slot1', descriptor_bound(1))
    result = scenarios.descriptor_worst(params=Params(desc_depth=(64, 64)))
    figure('desc_seen_slot0', result.stats.desc_peak[0], 'constructed sequence, no truncation')
    figure('desc_seen_truncations', len(result.stats.truncations))
    figure('desc_write_latency_seen', result.stats.desc_latency_max, 'core cycles, port to slot write')
    peaks = [0, 0]
    for run in (lambda: scenarios.mix(32), lambda: scenarios.mix(8), lambda: scenarios.workload(),
                lambda: scenarios.short_packets()):
        stats = run().stats
        peaks = [max(peaks[0], stats.desc_peak[0]), max(peaks[1], stats.desc_peak[1])]
    figure('desc_peak_workloads', '%d/%d' % tuple(peaks), 'DR3, DR6 and short random packets')
    result = scenarios.idle_ends()
    figure('idle_end_cycles', result.stats.cycle_shapes[(2, 3, 2)], 'cycles with two starts and three ends')
    figure('idle_end_channels', len(result.stats.three_end_channels))
    figure('desc_peak_idle_ends', '%d/%d' % tuple(result.stats.desc_peak), 'no truncation: %s'
           % (not result.stats.truncations))


def flush():
    section('flush interval and read margin')
    figure('gap_dr6_cycles', 26, '16 channels, 100-byte packets')
    gap = (CHANNELS - 1) * (256 // 8 + 1) / 8
    figure('gap_burst_max_cycles', round(gap, 1), '15 other channels with 256-byte bursts')
    lines = 0
    words = 0
    for c in range(1, CHANNELS):
        claims = (9 - c % 8) % 8
        while claims < 4:
            claims += 8
        lines += (c % 8 + claims + 7) // 8
        words += claims + 1
    figure('flush_small_lines', lines, 'lines read per period for 15 flushed channels')
    figure('flush_small_words', words, 'their link words')
    for pops, capacity in ((2, CORE_PERIOD / SW_PERIOD), (1, 1.0)):
        for name, payload in (('256', 32 / 33), ('long', 1.0)):
            if capacity <= payload:
                figure('flush_guarantee_%s_pop%d' % (name, pops), 'none', 'no interval suffices')
                continue
            period = (lines - words * payload / 8) / (capacity - payload)
            figure('flush_guarantee_%s_pop%d' % (name, pops), int(period + 0.999) - 3,
                   'smallest FLUSH, %s bursts, %s freed lines a cycle'
                   % ('256-byte' if name == '256' else 'unlimited', ('one', 'two')[pops - 1]))
    for pops in (1, 2):
        for interval in (256, 512):
            result = scenarios.flush_worst(interval, params=Params(free_pops=pops))
            source = result.source
            span = source.last_data_cycle - source.first_data_cycle + 1
            key = '%d_pop%d' % (interval, pops)
            figure('flush_worst_reads_' + key, round(result.stats.reads / span, 4),
                   'lines read per core cycle, %d flushes' % result.stats.flushes)
            figure('flush_worst_xoff_' + key, result.stats.xoff_cycles[0], 'cycles of xoff on the busy channel')
            figure('flush_worst_fifo_' + key, result.stats.free_fifo_peak, 'free FIFO entries, peak')
    for interval in (256, 20):
        result = scenarios.workload(config=Config(flush=interval))
        source = result.source
        span = source.last_data_cycle - source.first_data_cycle + 1
        figure('dr6_reads_per_cycle_%d' % interval, round(result.stats.reads / span, 3))
        figure('dr6_xoff_cycles_%d' % interval, sum(result.stats.xoff_cycles))
        figure('dr6_flushes_%d' % interval, result.stats.flushes)
        figure('dr6_empty_grants_%d' % interval, result.stats.empty_grants, 'switch grants on deq_ready')
        figure('dr6_backlog_%d' % interval, result.stats.commit_backlog_peak, 'committed lines waiting, peak')
    figure('dr6_line_demand', round(CHANNELS * 13 / 8 / 28, 3), 'lines per core cycle')
    figure('dr6_empty_grant_budget', round(CORE_PERIOD / SW_PERIOD - CHANNELS * 13 / 8 / 28, 3),
           'read slots per core cycle left')


def check_reset_values():
    section('reset values')
    verdicts = {
        'line_cap': figures['lines_after_xoff'] <= RESET_FIGURES['line_cap'],
        'xoff': figures['lines_full_rate_ready'] < RESET_FIGURES['xoff'],
        'xon': figures['largest_gap_after_xon'] <= figures['largest_gap_steady'],
        'pool_xoff': figures['pool_free_min_16'] > 0 and figures['pool_free_min_4'] > 0,
        'pool_xon': RESET_FIGURES['pool_xon'] < figures['free_list_after_reset'],
        'flush': figures['dr6_flushes_256'] <= CHANNELS and figures['dr6_xoff_cycles_256'] == 0,
    }
    for name, good in verdicts.items():
        figure('reset_%s_holds' % name, good, 'reset value %d' % RESET_FIGURES[name])


def main():
    steps = {'rates': rates, 'latency': latency, 'round_trip': round_trip, 'thresholds': thresholds,
             'bank': bank_queues, 'descriptor': descriptor_queues, 'flush': flush}
    chosen = sys.argv[1:] or list(steps)
    for name in chosen:
        steps[name]()
    if not sys.argv[1:]:
        check_reset_values()


if __name__ == '__main__':
    main()
