from .ilrx_model import CHANNELS, CORE_PERIOD, SW_PERIOD, Config, Simulator, RingRegisters
from .traffic import (LinkSource, SourcePacket, FixedChannel, ReadyRoundRobin, packets_of, payload,
                      random_sizes, scoreboard)

CORE_HZ = 1e13 / CORE_PERIOD
SW_HZ = 1e13 / SW_PERIOD
LINK_GBYTE_S = 64 * CORE_HZ / 1e9
READ_GBYTE_S = 64 * SW_HZ / 1e9


def simulate(source, switch, cycles, config=None, params=None, **options):
    result = Simulator(source, switch, config=config, params=params, **options).run(cycles)
    result.source = source
    return result


def input_rate(source):
    cycles = source.last_data_cycle - source.first_data_cycle + 1
    return 8 * source.data_words / (cycles / CORE_HZ) / 1e9


# lines out while the input runs; the last line of each channel waits for its flush
def output_rate(result):
    source = result.source
    end = (source.last_data_cycle + 1) * CORE_PERIOD / SW_PERIOD
    edges = [edge for edge in result.response_edges if edge <= end]
    return 64 * (len(edges) - 1) / ((edges[-1] - edges[0]) / SW_HZ) / 1e9


def one_channel(size=9000, count=20, channel=0, cycles=3000, config=None, params=None, switch=None):
    source = LinkSource(packets_of([(channel, size)] * count))
    return simulate(source, switch or FixedChannel(channel), cycles, config, params)


def channels_full_rate(channels, size=9000, count=10, cycles=3000, config=None, params=None):
    source = LinkSource(packets_of([(c, size) for _ in range(count) for c in range(channels)]),
                        order='rr')
    return simulate(source, ReadyRoundRobin(), cycles, config, params)


def in_step(size, rounds=40, aligned=False, cycles=None, params=None):
    packets = []
    start = 0
    if aligned:
        packets = [SourcePacket(c, payload(c, 100, 8 * (8 + (-c) % 8)), at=8 * c) for c in range(CHANNELS)]
        start = 8 * CHANNELS + 12
    packets += packets_of([(c, size) for _ in range(rounds) for c in range(CHANNELS)], at=start)
    source = LinkSource(packets)
    cycles = cycles or start + rounds * CHANNELS * (size // 8 + 3) // 8 + 400
    return simulate(source, ReadyRoundRobin(), cycles, params=params)


def mix(small, rounds=30, params=None):
    sizes = [(c, size) for _ in range(rounds) for size in (72, small) for c in range(CHANNELS)]
    source = LinkSource(packets_of(sizes))
    return simulate(source, ReadyRoundRobin(), rounds * 40 * CHANNELS // 8 + 400, params=params)


def pause_past_flush(config=None, params=None):
    config = config or Config()
    pause = config.flush + 50
    first = packets_of([(2, 100)])
    later = [SourcePacket(2, payload(2, 1, 16), at=pause), SourcePacket(2, payload(2, 2, 100), at=pause + 1)]
    source = LinkSource(first + later)
    return simulate(source, ReadyRoundRobin(), pause + 200, config, params)


def line_aligned(count=60, params=None):
    packets = [SourcePacket(c, payload(c, 0, 8 * (8 + (-c) % 8)), at=8 * c) for c in range(CHANNELS) if c % 8]
    packets += packets_of([(c, 64) for _ in range(count // CHANNELS + 1) for c in range(CHANNELS)], at=140)
    source = LinkSource(packets)
    return simulate(source, ReadyRoundRobin(), 1200, params=params)


def queue_full_at_boundary(params=None):
    config = Config(line_cap=4)
    bursts = [(0, 1, 32, 0), (0, 0, 4, 8)]
    source = LinkSource.from_bursts(bursts)
    switch = ReadyRoundRobin(pauses=[(0, 300)])
    return simulate(source, switch, 40, config, params)


def workload(size=100, rounds=60, config=None, params=None, switch=None):
    sizes = [(c, size) for _ in range(rounds) for c in range(CHANNELS)]
    source = LinkSource(packets_of(sizes))
    cycles = rounds * CHANNELS * ((size + 7) // 8 + 1) // 8 + 300
    return simulate(source, switch or ReadyRoundRobin(), cycles, config, params)


def short_packets(seed=3, count=2500, params=None):
    sizes = random_sizes(seed, count, low=1, high=40)
    source = LinkSource(packets_of(sizes), order='rr')
    return simulate(source, ReadyRoundRobin(), count * 6 // 8 + 300, params=params)


# After a 9-word packet every 29-word packet starts at word 2 and puts the next burst control word
# at word 0. A 3-word and a 1-word packet then end in idle control words at words 4 and 7, so that
# cycle holds two starts and three ends. Each round is a multiple of eight link words.
def idle_ends(rounds=2, params=None):
    sizes = [(CHANNELS - 1, 72)]
    for _ in range(rounds):
        for unit in range(CHANNELS):
            for role, size in enumerate((225, 20, 5)):
                sizes.append(((3 * unit + role) % CHANNELS, size))
        sizes += [(c, 700) for c in range(CHANNELS)]
        sizes += [(c, 40) for c in range(CHANNELS)]
        sizes += [(c, 1 + c) for c in range(CHANNELS)]
    source = LinkSource(packets_of(sizes))
    return simulate(source, ReadyRoundRobin(), rounds * 500 + 400, params=params)


def pool_pressure(channels=4, pause=900, params=None, config=None):
    sizes = [(c, 1500) for _ in range(30) for c in range(channels)]
    source = LinkSource(packets_of(sizes), order='rr')
    switch = ReadyRoundRobin(pauses=[(0, pause)])
    return simulate(source, switch, 1700, config, params)


def restart_after_flush(size=65, rounds=12, config=None, params=None):
    config = config or Config()
    first = packets_of([(c, 24) for c in range(CHANNELS)])
    start = config.flush + 120
    later = [SourcePacket(p.channel, p.data, at=start)
             for p in packets_of([(c, size) for _ in range(rounds) for c in range(CHANNELS)])]
    source = LinkSource(first + later)
    return simulate(source, ReadyRoundRobin(), start + rounds * CHANNELS * 2 + 300, config, params)


def resets(core=(), sw=(), seed=1, params=None):
    sizes = random_sizes(seed, 300, channels=range(6), low=40, high=600)
    source = LinkSource(packets_of(sizes), order='rr')
    return simulate(source, ReadyRoundRobin(), 3000, params=params, core_resets=core, sw_resets=sw)


def config_during_reset(params=None, channel=5):
    first = packets_of([(c, 200) for _ in range(10) for c in (1, channel)])
    later = packets_of([(c, 200) for _ in range(10) for c in (1, channel)], at=600)
    source = LinkSource(first + later, order='rr', honour_xoff=False)
    ring = RingRegisters()
    enable = [1] * CHANNELS
    enable[channel] = 0
    ring.schedule(402, enable=enable)
    result = simulate(source, ReadyRoundRobin(), 1500, params=params, core_resets=[(400, 10)], ring=ring)
    result.late = {c: [p for p in result.packets[c] if p['timestamp'] >= 600] for c in (1, channel)}
    return result


def descriptor_worst(params=None):
    bursts = []
    for c in range(CHANNELS):
        first_words = 1 + c % 4
        start = 8 - first_words
        bursts.append((c, 1, 8 + (start - c % 8) % 8, 0))
    for c in range(CHANNELS):
        bursts.append((c, 0, 1 + c % 4, 8))
        bursts.append((c, 1, 4, 8))
        bursts.append((c, 1, 5, 8))
    source = LinkSource.from_bursts(bursts)
    return simulate(source, ReadyRoundRobin(), 200, params=params)


def flush_worst(flush, periods=6, params=None, slack=6):
    period = flush + slack
    packets = [SourcePacket(0, payload(0, i, 9000)) for i in range(40)]
    counters = [0] * CHANNELS
    for p in range(periods):
        for c in range(1, CHANNELS):
            claims = (9 - c % 8) % 8
            while claims < 4:
                claims += 8
            packets.append(SourcePacket(c, payload(c, counters[c], 8 * claims), at=p * period + 16 * c))
            counters[c] += 1
    source = LinkSource(packets, order='rr')
    return simulate(source, ReadyRoundRobin(), period * periods, Config(flush=flush), params)


def alignment_loss(cycles=(300, 301, 302), seed=5):
    sizes = random_sizes(seed, 200, channels=range(8), low=40, high=400)
    source = LinkSource(packets_of(sizes), order='rr', unaligned=cycles)
    return simulate(source, ReadyRoundRobin(), 1500)


def random_mix(seed, count=300, high=300, params=None, order='list'):
    source = LinkSource(packets_of(random_sizes(seed, count, high=high)), order=order)
    return simulate(source, ReadyRoundRobin(), count * (high // 16 + 4) // 8 + 600, params=params)


def problems(result, allow_loss=False):
    return scoreboard(result, result.source, allow_loss)
