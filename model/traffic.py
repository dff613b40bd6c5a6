import random
from collections import deque

from .ilrx_model import (CHANNELS, EOP_ERROR, PcsCycle, control_word, eop_format, STATUS_GOOD,
                         STATUS_ERROR)

BURST_SHORT_WORDS = 4
BURST_MAX = 256


def payload(channel, index, length):
    seed = (channel << 20) ^ (index * 2654435761)
    return bytes((seed >> (8 * (i % 4)) ^ (i * 29 + channel)) & 255 for i in range(length))


def words_of(data):
    padded = data + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], 'big') for i in range(0, len(padded), 8)]


class SourcePacket:
    __slots__ = ('channel', 'data', 'error', 'at')

    def __init__(self, channel, data, error=False, at=0):
        self.channel = channel
        self.data = data
        self.error = error
        self.at = at


class Burst:
    __slots__ = ('channel', 'sop', 'words', 'eop', 'at', 'sequence')


def packets_of(sizes, at=0):
    counters = [0] * CHANNELS
    out = []
    for channel, length in sizes:
        out.append(SourcePacket(channel, payload(channel, counters[channel], length), at=at))
        counters[channel] += 1
    return out


class LinkSource:
    def __init__(self, packets, burst_max=BURST_MAX, order='list', honour_xoff=True, unaligned=(),
                 events_per_cycle=None):
        self.order = order
        self.events_per_cycle = events_per_cycle
        self.honour_xoff = honour_xoff
        self.unaligned = set(unaligned)
        self.pending = [deque() for _ in range(CHANNELS)]
        self.sent = [[] for _ in range(CHANNELS)]
        sequence = 0
        for packet in packets:
            self.sent[packet.channel].append(packet)
            words = words_of(packet.data)
            per_burst = burst_max // 8
            for first in range(0, len(words), per_burst):
                burst = Burst()
                burst.channel = packet.channel
                burst.sop = first == 0
                burst.words = words[first:first + per_burst]
                last = first + per_burst >= len(words)
                if not last:
                    burst.eop = 0
                elif packet.error:
                    burst.eop = EOP_ERROR
                else:
                    burst.eop = eop_format(len(packet.data) - 8 * (len(words) - 1))
                burst.at = packet.at
                burst.sequence = sequence
                sequence += 1
                self.pending[packet.channel].append(burst)
        self.remaining = deque()
        self.current = None
        self.need_control = False
        self.pending_eop = 0
        self.last_burst_word = -100
        self.events = {}
        self.rotation = CHANNELS - 1
        self.last_data_cycle = -1
        self.first_data_cycle = None
        self.data_words = 0

    @classmethod
    def from_bursts(cls, bursts, **options):
        source = cls([], **options)
        open_data = [None] * CHANNELS
        counters = [0] * CHANNELS
        for sequence, (channel, sop, count, end) in enumerate(bursts):
            if sop:
                open_data[channel] = bytearray()
            data = payload(channel, 1000 + counters[channel], 8 * count)
            counters[channel] += 1
            burst = Burst()
            burst.channel = channel
            burst.sop = sop
            burst.at = 0
            burst.sequence = sequence
            if end:
                data = data[:8 * (count - 1) + end]
                burst.eop = eop_format(end)
            else:
                burst.eop = 0
            burst.words = words_of(data)
            open_data[channel] += data
            if end:
                source.sent[channel].append(SourcePacket(channel, bytes(open_data[channel])))
                open_data[channel] = None
            source.pending[channel].append(burst)
        return source

    def done(self):
        return not self.remaining and not self.need_control and not any(self.pending)

    def pick(self, k, xoff):
        best = None
        if self.order == 'rr':
            for i in range(1, CHANNELS + 1):
                c = (self.rotation + i) % CHANNELS
                if self.eligible(c, k, xoff):
                    return c
            return None
        for c in range(CHANNELS):
            if self.eligible(c, k, xoff):
                if best is None or self.pending[c][0].sequence < self.pending[best][0].sequence:
                    best = c
        return best

    def eligible(self, c, k, xoff):
        queue = self.pending[c]
        if not queue or queue[0].at > k:
            return False
        return not (self.honour_xoff and (xoff >> c) & 1)

    def try_start(self, position, k, xoff):
        if position - self.last_burst_word < BURST_SHORT_WORDS + 1:
            return None
        cycle = position // 8
        before = self.events.get(cycle, 0)
        limit = self.events_per_cycle
        if limit is not None and before >= limit:
            return None
        c = self.pick(k, xoff)
        if c is None:
            return None
        burst = self.pending[c][0]
        end = position + 1 + len(burst.words)
        # an end in an idle control word of the same cycle counts as a second event
        if limit is not None and burst.eop and end // 8 == cycle and before >= limit - 1:
            return None
        self.pending[c].popleft()
        self.rotation = c
        self.events[cycle] = before + 1
        word = control_word(1, burst.sop, self.pending_eop, c)
        self.pending_eop = 0
        self.need_control = False
        self.last_burst_word = position
        self.current = burst
        self.remaining = deque(burst.words)
        return word

    def cycle(self, k, xoff):
        words = [0] * 8
        ctrl = 0
        for w in range(8):
            position = k * 8 + w
            if self.remaining:
                words[w] = self.remaining.popleft()
                self.last_data_cycle = k
                self.data_words += 1
                if self.first_data_cycle is None:
                    self.first_data_cycle = k
                if not self.remaining:
                    self.need_control = True
                    self.pending_eop = self.current.eop
                continue
            ctrl |= 1 << w
            word = self.try_start(position, k, xoff)
            if word is not None:
                words[w] = word
                continue
            if self.need_control and self.pending_eop:
                self.events[k] = self.events.get(k, 0) + 1
            words[w] = control_word(0, 0, self.pending_eop if self.need_control else 0)
            self.pending_eop = 0
            self.need_control = False
        self.events.pop(k - 1, None)
        return PcsCycle(words, ctrl, 0, True, k not in self.unaligned)


def parse_token(token, counter):
    crc = token.endswith('!')
    token = token.rstrip('!')
    if token.startswith('d'):
        if '=' in token:
            return int(token.split('=')[1], 16), False, crc
        return (0xD0000000 << 32) | counter, False, crc
    burst = token[0] == 'B'
    rest = token[1:]
    channel = 0
    digits = ''
    while rest and rest[0].isdigit():
        digits += rest[0]
        rest = rest[1:]
    if burst:
        channel = int(digits)
    sop = 0
    eop = 0
    while rest:
        if rest[0] == 's':
            sop = 1
            rest = rest[1:]
        elif rest.startswith('ex'):
            eop = EOP_ERROR
            rest = rest[2:]
        elif rest[0] == 'e':
            eop = eop_format(int(rest[1]))
            rest = rest[2:]
        else:
            raise ValueError(token)
    return control_word(burst, sop, eop, channel), True, crc


def parse_case(text):
    cycles = []
    counter = 0
    for raw in text.splitlines():
        line = raw.split('#')[0].split()
        if not line:
            continue
        repeat = 1
        if line[0].startswith('x') and line[0][1:].isdigit():
            repeat = int(line[0][1:])
            line = line[1:]
        aligned = True
        valid = True
        if line and line[0] == 'unaligned':
            aligned = False
            line = line[1:]
        if line == ['-']:
            valid = False
            line = []
        line = line + ['I'] * (8 - len(line))
        for _ in range(repeat):
            words = []
            ctrl = 0
            crc = 0
            for w, token in enumerate(line):
                counter += 1
                word, is_ctrl, error = parse_token(token, counter)
                words.append(word)
                ctrl |= int(is_ctrl) << w
                crc |= int(error) << w
            cycles.append(PcsCycle(words, ctrl, crc, valid, aligned))
    return cycles


class CaseSource:
    def __init__(self, cycles):
        self.cycles = cycles

    def cycle(self, k, xoff):
        if k < len(self.cycles):
            return self.cycles[k]
        return PcsCycle([control_word(0)] * 8, 0xFF)


class ReadyRoundRobin:
    def __init__(self, pauses=(), channels=range(CHANNELS)):
        self.last = CHANNELS - 1
        self.pauses = list(pauses)
        self.channels = set(channels)

    def paused(self, n):
        return any(start <= n < end for start, end in self.pauses)

    def grant(self, n, ready):
        if self.paused(n):
            return None
        for i in range(1, CHANNELS + 1):
            c = (self.last + i) % CHANNELS
            if (ready >> c) & 1 and c in self.channels:
                self.last = c
                return c
        return None


class FixedChannel:
    def __init__(self, channel, pauses=()):
        self.channel = channel
        self.pauses = list(pauses)

    def grant(self, n, ready):
        if any(start <= n < end for start, end in self.pauses):
            return None
        return self.channel


def scoreboard(result, source, allow_loss=False):
    problems = []
    for c in range(CHANNELS):
        sent = source.sent[c]
        got = result.packets[c]
        if not allow_loss:
            if len(got) != len(sent):
                problems.append((c, 'count', len(sent), len(got)))
                continue
            for packet, fields in zip(sent, got):
                status = STATUS_ERROR if packet.error else STATUS_GOOD
                expected = packet.data if not packet.error else packet.data + bytes(-len(packet.data) % 8)
                if fields['status'] != status or fields['data'] != expected:
                    problems.append((c, 'packet', fields['status'], len(packet.data), fields['length']))
            continue
        position = 0
        for fields in got:
            if fields['status'] != STATUS_GOOD:
                continue
            while position < len(sent) and sent[position].data != fields['data']:
                position += 1
            if position == len(sent):
                problems.append((c, 'good packet not sent', fields['length']))
            else:
                position += 1
    return problems


def random_sizes(seed, count, channels=range(CHANNELS), low=1, high=300):
    generator = random.Random(seed)
    channels = list(channels)
    return [(generator.choice(channels), generator.randint(low, high)) for _ in range(count)]
