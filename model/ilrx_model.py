from collections import Counter, deque

# times in units of 0.1 ps
CORE_PERIOD = 8333
SW_PERIOD = 8000
LINES = 128
CHANNELS = 16
LINE_CAP_MIN = 3
POOL_XON_MAX = 96
SEGMENTS = 8
COUNT_MODULUS = 256
GRANT_TO_READ = 2
GRANT_TO_RESPONSE = 4

# as built: pcs launch edge to the pointer stage (c3), close to a ready close queue entry, and ready
# entry to the commit count; the plan had no c2 and committed at the last write
INPUT_TO_POINTER = {'built': 4, 'plan': 3}
CLOSE_WAIT = 6
COMMIT_AFTER_READY = 2

# alignment close-out, in pointer stage slots: the first close two slots after the loss, no input
# before the third, and input again from the third slot after the last close, when the close-out
# no longer holds the decoder
CLOSEOUT_DELAY = 2
LOSS_HOLD = 3
CLOSE_TO_RESUME = 3

DISCARD = -1

STATUS_GOOD = 0
STATUS_ERROR = 1
STATUS_TRUNCATED = 2
STATUS_ABORTED = 3


def control_word(burst, sop=0, eop=0, channel=0):
    return (1 << 63) | (int(burst) << 62) | (int(sop) << 61) | ((eop & 15) << 57) | ((channel & 255) << 32)


def eop_format(last_bytes):
    return 8 | (last_bytes & 7)


EOP_ERROR = 1


def descriptor_word(status, channel, start_line, start_seg, length, timestamp):
    return ((status & 3) << 62) | ((channel & 15) << 58) | ((start_line & 127) << 51) \
        | ((start_seg & 7) << 48) | ((length & 0x3FFF) << 34) | (timestamp & 0xFFFFFFFF)


def descriptor_fields(word):
    return {
        'status': (word >> 62) & 3,
        'channel': (word >> 58) & 15,
        'start_line': (word >> 51) & 127,
        'start_seg': (word >> 48) & 7,
        'length': (word >> 34) & 0x3FFF,
        'timestamp': word & 0xFFFFFFFF,
    }


class Config:
    per_channel = ('enable', 'line_cap', 'xoff', 'xon')

    def __init__(self, **values):
        self.enable = [1] * CHANNELS
        self.line_cap = [48] * CHANNELS
        self.xoff = [36] * CHANNELS
        self.xon = [28] * CHANNELS
        self.flush = 256
        self.pool_xoff = 24
        self.pool_xon = 48
        self.update(**values)

    def update(self, **values):
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            if name in self.per_channel and isinstance(value, int):
                value = [value] * CHANNELS
            setattr(self, name, list(value) if name in self.per_channel else value)

    def copy(self):
        other = Config()
        for name in self.per_channel:
            setattr(other, name, list(getattr(self, name)))
        other.flush = self.flush
        other.pool_xoff = self.pool_xoff
        other.pool_xon = self.pool_xon
        return other


class Params:
    def __init__(self, **values):
        self.wq_depth = 4
        self.desc_depth = (17, 7)
        self.free_fifo_depth = 16
        self.free_pops = 1
        self.return_delay = 0
        self.pcs_reaction = 0
        self.sw_phase = 0
        self.commit_delay = None
        self.cfg_latency = 60
        self.pipeline = 'built'

        # rules that a negative check turns off
        self.reservation = True
        self.pool_rule = True
        self.reset_stagger = True
        self.flush_stagger = True
        self.crc_check = True
        self.limit_counts = 'bursts'
        self.close_waits_for_end = True
        self.flush_to_ahead = True
        self.skip_after_two_ends = False
        self.same_cycle_line = True
        self.same_cycle_margin = 3
        self.first_word_descriptor = True
        self.disabled_close = True
        self.closeout_rate = 1
        self.closeout_waits = False
        self.reset_handshake = 'full'
        self.cfg_after_core_reset = True
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @property
    def built(self):
        return self.pipeline == 'built'

    @property
    def input_to_pointer(self):
        return INPUT_TO_POINTER[self.pipeline]


class PcsCycle:
    __slots__ = ('valid', 'words', 'ctrl', 'crc', 'aligned')

    def __init__(self, words=None, ctrl=0, crc=0, valid=True, aligned=True):
        self.valid = valid
        self.words = words if words is not None else [0] * 8
        self.ctrl = ctrl
        self.crc = crc
        self.aligned = aligned


IDLE_CYCLE = PcsCycle([control_word(0)] * 8, 0xFF)


class Packet:
    __slots__ = ('channel', 'start', 'start_line', 'start_seg', 'timestamp', 'words',
                 'last', 'errored', 'length', 'descriptor_position')

    def __init__(self, channel, start, start_line, timestamp):
        self.channel = channel
        self.start = start
        self.start_line = start_line
        self.start_seg = start % SEGMENTS
        self.timestamp = timestamp
        self.words = 0
        self.last = None
        self.errored = False
        self.length = 0
        self.descriptor_position = None


class Channel:
    __slots__ = ('index', 'pointer', 'current', 'lines', 'ahead', 'in_use', 'in_use_start', 'in_use_before',
                 'packet', 'last_packet',
                 'closed', 'idle', 'xoff', 'commit_count', 'last_commit_edge',
                 'closes_edge', 'closes_this_cycle')

    def __init__(self, index):
        self.index = index


class Stats:
    def __init__(self):
        self.bank_peak = [0] * SEGMENTS
        self.desc_peak = [0, 0]
        self.free_min = LINES
        self.free_fifo_peak = 0
        self.in_use_peak = [0] * CHANNELS
        self.alloc_per_cycle_peak = 0
        self.closes_per_cycle_peak = 0
        self.write_latency_max = 0
        self.desc_latency_max = 0
        self.truncations = []
        self.refusals = []
        self.desc_overflow = 0
        self.closeout_slots = []
        self.closeout_waits = 0
        self.round_trips = []
        self.same_cycle_lines = 0
        self.close_to_commit = []
        self.flushes = 0
        self.xoff_cycles = [0] * CHANNELS
        self.pool_xoff_cycles = 0
        self.empty_grants = 0
        self.grants = 0
        self.reads = 0
        self.deq_latency = set()
        self.commit_backlog_peak = 0
        self.violations = {}
        # accepted burst control words, packet ends and starts of each decoded cycle
        self.cycle_shapes = Counter()
        self.three_end_channels = set()

    def violation(self, name, detail=None):
        entry = self.violations.setdefault(name, [0, detail])
        entry[0] += 1


class WriteSide:
    def __init__(self, simulator):
        self.simulator = simulator
        self.params = simulator.params
        self.stats = simulator.stats
        self.config = Config()
        self.cfg_ready = False
        self.in_reset = False
        self.queue_busy = False
        self.epoch = 0
        self.counters = {'PKTS': [0] * CHANNELS, 'TRNC': [0] * CHANNELS,
                         'ERRS': [0] * CHANNELS, 'ALIGN': 0}
        self.data = [[0] * SEGMENTS for _ in range(LINES)]
        self.slots = [[0] * LINES, [0] * LINES]
        self.xoff_out = (1 << CHANNELS) - 1
        self.xoff_history = {}
        self.aligned_before = True
        self.closeout = False
        self.closeout_from = 0
        self.resume_from = 0
        self.discarding = False
        self.burst = None
        self.pool_xoff = False
        self.commit_history = [[(-1, 0)] for _ in range(CHANNELS)]
        self.fifo_read_history = [(-1, 0)]
        self.clear_queue_state(-1)

    def clear_queue_state(self, time):
        params = self.params
        if time >= 0:
            self.previous = {'next': self.next, 'ends': self.ends, 'cont': self.cont,
                             'owner': self.owner, 'committed': self.committed,
                             'last_write': self.last_write,
                             'read_flag': list(self.simulator.read.read_flag)}
            self.simulator.read.read_flag = [False] * LINES
        self.epoch += 1
        self.free = deque(range(2 * CHANNELS, LINES))
        self.incoming = deque()
        self.next = [None] * LINES
        self.ends = [0] * LINES
        self.cont = [0] * LINES
        self.owner = [-1] * LINES
        self.closed = [False] * LINES
        self.committed = [False] * LINES
        self.last_write = [0] * LINES
        self.line_epoch = [self.epoch] * LINES
        self.close_edge = [None] * LINES
        self.bank_queue = [deque() for _ in range(SEGMENTS)]
        self.desc_queue = [deque(), deque()]
        self.commits = {}
        self.pending_closes = []
        self.close_record = (None, -1)
        self.allocations = {}
        for history in self.commit_history:
            if history[-1][1]:
                history.append((time, 0))
        self.fifo_read = 0
        if self.fifo_read_history[-1][1]:
            self.fifo_read_history.append((time, 0))
        self.fifo_sync = [0, 0]
        self.channels = []
        for c in range(CHANNELS):
            channel = Channel(c)
            channel.pointer = c % SEGMENTS if params.reset_stagger else 0
            channel.current = 0
            channel.lines = {0: c, 1: CHANNELS + c}
            channel.ahead = True
            channel.in_use = 2
            channel.in_use_start = 2
            channel.in_use_before = 2
            channel.packet = None
            channel.last_packet = None
            channel.closed = 0
            channel.idle = 0
            channel.xoff = False
            channel.commit_count = 0
            channel.last_commit_edge = -1
            channel.closes_edge = None
            channel.closes_this_cycle = 0
            self.next[c] = CHANNELS + c
            self.owner[c] = c
            self.owner[CHANNELS + c] = c
            self.channels.append(channel)
        self.burst = None
        self.discarding = False
        self.closeout = False
        self.resume_from = 0
        self.pool_xoff = False

    def drop_open_packets(self):
        for channel in self.channels:
            if channel.packet is not None:
                self.counters['TRNC'][channel.index] += 1
                channel.packet = None

    def accepting(self):
        return not self.in_reset and not self.queue_busy and self.cfg_ready

    # xoff register, from the state after the previous edge
    def register_xoff(self, edge):
        config = self.config
        if not self.accepting():
            value = (1 << CHANNELS) - 1
        else:
            # as built, the counts of lines in use and free lines are registered before the xoff logic,
            # so lines taken in the last cycle show a cycle late
            taken = self.allocations.get(edge - 1, [0] * CHANNELS) if self.params.built else [0] * CHANNELS
            free = len(self.free) + sum(taken)
            if self.params.pool_rule:
                if free < config.pool_xoff:
                    self.pool_xoff = True
                elif free >= min(POOL_XON_MAX, config.pool_xon):
                    self.pool_xoff = False
            value = 0
            for channel in self.channels:
                c = channel.index
                in_use = channel.in_use - taken[c]
                if in_use >= config.xoff[c]:
                    channel.xoff = True
                elif in_use <= config.xon[c]:
                    channel.xoff = False
                if channel.xoff or not config.enable[c]:
                    value |= 1 << c
            if self.pool_xoff:
                value = (1 << CHANNELS) - 1
                self.stats.pool_xoff_cycles += 1
            for c in range(CHANNELS):
                if (value >> c) & 1:
                    self.stats.xoff_cycles[c] += 1
        self.xoff_out = value
        self.xoff_history[edge] = value
        for old in [e for e in self.allocations if e < edge]:
            del self.allocations[old]

    def xoff_seen(self, input_cycle):
        edge = input_cycle - 1 - self.params.pcs_reaction
        while edge >= 0 and edge not in self.xoff_history:
            edge -= 1
        return self.xoff_history.get(edge, (1 << CHANNELS) - 1)

    # commits and the free FIFO at a core edge
    def apply_commits(self, edge):
        for c, line in self.commits.pop(edge, ()):
            channel = self.channels[c]
            channel.commit_count = (channel.commit_count + 1) % COUNT_MODULUS
            self.commit_history[c].append((self.simulator.core_time(edge), channel.commit_count))
            self.committed[line] = True
            if self.close_edge[line] is not None:
                self.stats.close_to_commit.append(edge - self.close_edge[line])

    def free_fifo_edge(self, edge):
        fifo = self.simulator.fifo
        popped = 0
        while self.fifo_sync[1] > self.fifo_read and self.fifo_read < len(fifo.entries) \
                and popped < self.params.free_pops:
            line, c, _ = fifo.entries[self.fifo_read]
            self.fifo_read += 1
            popped += 1
            self.incoming.append((edge + 1, line, c))
        if popped:
            self.fifo_read_history.append((self.simulator.core_time(edge), self.fifo_read))
        self.fifo_sync[1] = self.fifo_sync[0]
        self.fifo_sync[0] = fifo.visible(self.simulator.core_time(edge) - self.params.return_delay * CORE_PERIOD)

    def enter_free_list(self, edge):
        while self.incoming and self.incoming[0][0] <= edge:
            _, line, c = self.incoming.popleft()
            if self.line_epoch[line] != self.epoch:
                continue
            if self.close_edge[line] is not None:
                self.stats.round_trips.append(edge - self.close_edge[line])
            self.free.append(line)
            self.channels[c].in_use -= 1
            self.owner[line] = -1

    # pointer step of input cycle k, registered at core edge k + input_to_pointer
    def step(self, k, cycle):
        edge = k + self.params.input_to_pointer
        self.edge = edge
        self.entry = edge + 1
        self.desc_entry = edge + 2 if self.params.built else edge + 1
        self.input_cycle = k
        self.taken_now = False
        active = set()
        for channel in self.channels:
            channel.closes_this_cycle = 0
            channel.in_use_before = channel.in_use_start
            channel.in_use_start = channel.in_use
        if self.accepting():
            if not cycle.aligned:
                if self.aligned_before:
                    self.counters['ALIGN'] += 1
                    if not self.closeout:
                        self.closeout = True
                        self.closeout_from = k + CLOSEOUT_DELAY
                    self.resume_from = max(self.resume_from, k + LOSS_HOLD)
                    self.burst = None
                    self.discarding = False
                self.aligned_before = False
            else:
                self.aligned_before = True
            if self.closeout and k >= self.closeout_from:
                self.close_out(k)
            if not self.closeout and k >= self.resume_from and cycle.valid and cycle.aligned:
                self.decode(cycle, active)
        self.end_of_cycle(active)
        self.commit_closes(edge - 1)

    def decode(self, cycle, active):
        config = self.config
        params = self.params
        counted = 0
        shape = [0, 0, 0]
        ended = []
        ctrl = cycle.ctrl
        crc = cycle.crc
        for w in range(8):
            word = cycle.words[w]
            if (ctrl >> w) & 1:
                burst = (word >> 62) & 1
                eop = (word >> 57) & 15
                if params.limit_counts == 'bursts':
                    counts = burst
                else:
                    counts = burst or eop
                counted += bool(counts)
                if (params.crc_check and (crc >> w) & 1) or (params.limit_counts and counts and counted >= 3):
                    for channel in self.channels:
                        if channel.packet is not None:
                            channel.packet.errored = True
                    self.discarding = True
                    continue
                self.discarding = False
                shape[0] += burst
                if eop and self.burst is not None and self.burst != DISCARD:
                    channel = self.channels[self.burst]
                    active.add(channel.index)
                    if channel.packet is not None:
                        shape[1] += 1
                        ended.append(channel.index)
                        if eop & 8:
                            self.end_packet(channel, eop & 7 or 8)
                        else:
                            channel.packet.errored = True
                            self.end_packet(channel, None)
                if burst:
                    sop = (word >> 61) & 1
                    number = (word >> 32) & 255
                    if number < CHANNELS and not config.enable[number] and params.disabled_close:
                        channel = self.channels[number]
                        active.add(number)
                        if channel.packet is not None:
                            channel.packet.errored = True
                            self.end_packet(channel, None)
                    if number >= CHANNELS or not config.enable[number]:
                        self.burst = DISCARD
                        continue
                    channel = self.channels[number]
                    active.add(number)
                    if sop:
                        if channel.packet is not None:
                            channel.packet.errored = True
                            self.end_packet(channel, None)
                        self.start_packet(channel)
                        shape[2] += 1
                    self.burst = number
                else:
                    self.burst = None
            else:
                if self.discarding or self.burst is None or self.burst == DISCARD:
                    continue
                channel = self.channels[self.burst]
                active.add(channel.index)
                if channel.packet is not None:
                    self.write_word(channel, word)
        self.stats.cycle_shapes[tuple(shape)] += 1
        if shape[1] >= 3:
            self.stats.three_end_channels.update(ended)

    def holds(self, channel, index):
        if index <= channel.current or (index == channel.current + 1 and channel.ahead):
            return True
        return index == channel.current + 1 and self.take_now(channel)

    def line_cap(self, channel):
        return max(LINE_CAP_MIN, self.config.line_cap[channel.index])

    # second line within one cycle, from the head of the free list, with the lines in use of a cycle earlier
    def take_now(self, channel):
        if self.taken_now or not self.free or not self.params.same_cycle_line:
            return False
        if channel.in_use_before + self.params.same_cycle_margin > self.line_cap(channel):
            return False
        self.taken_now = True
        self.stats.same_cycle_lines += 1
        self.allocate(channel, self.free.popleft(), self.edge)
        return True

    def claim(self, channel, index):
        if index == channel.current + 1:
            channel.current = index
            channel.ahead = False

    def start_packet(self, channel):
        start = channel.pointer
        last = start + 3 if self.params.reservation else start
        if not self.holds(channel, last // SEGMENTS):
            self.counters['TRNC'][channel.index] += 1
            self.stats.refusals.append((channel.index, self.input_cycle))
            return
        self.claim(channel, start // SEGMENTS)
        self.claim(channel, last // SEGMENTS)
        channel.packet = Packet(channel.index, start, channel.lines[start // SEGMENTS], self.input_cycle)
        self.close_check(channel)

    def write_word(self, channel, value):
        packet = channel.packet
        position = channel.pointer
        index = position // SEGMENTS
        bank = position % SEGMENTS
        if not self.holds(channel, index):
            self.truncate(channel, 'line')
            return
        queue = self.bank_queue[bank]
        entry = self.entry
        while queue and queue[0] <= entry:
            queue.popleft()
        if len(queue) >= self.params.wq_depth:
            self.truncate(channel, 'bank')
            return
        self.claim(channel, index)
        line = channel.lines[index]
        write_edge = max(entry + 1, queue[-1] + 1) if queue else entry + 1
        queue.append(write_edge)
        if len(queue) > self.stats.bank_peak[bank]:
            self.stats.bank_peak[bank] = len(queue)
        latency = write_edge - self.input_cycle
        if latency > self.stats.write_latency_max:
            self.stats.write_latency_max = latency
        self.store(line, write_edge)
        self.data[line][bank] = value
        packet.words += 1
        packet.last = position
        channel.pointer = position + 1
        self.close_check(channel)

    def store(self, line, write_edge):
        if self.closed[line] or self.committed[line]:
            self.stats.violation('write_after_close', line)
        if write_edge > self.last_write[line]:
            self.last_write[line] = write_edge

    def truncate(self, channel, cause):
        self.stats.truncations.append((channel.index, cause, self.input_cycle))
        self.end_packet(channel, None, truncated=True)

    def end_packet(self, channel, last_bytes, truncated=False):
        packet = channel.packet
        channel.packet = None
        if packet.words:
            packet.length = 8 * (packet.words - 1) + (last_bytes if last_bytes else 8)
        c = channel.index
        if self.params.reservation:
            last_claimed = packet.start + 3 if packet.last is None else max(packet.start + 3, packet.last)
        else:
            last_claimed = packet.start if packet.last is None else packet.last
        channel.pointer = last_claimed + 1
        if truncated:
            status = STATUS_TRUNCATED
            self.counters['TRNC'][c] += 1
        elif packet.errored or last_bytes is None:
            status = STATUS_ERROR
        else:
            status = STATUS_GOOD
        if packet.words == 0 and not (truncated and self.params.first_word_descriptor):
            if not truncated:
                self.counters['TRNC'][c] += 1
            self.close_check(channel)
            return
        packet.descriptor_position = last_claimed
        channel.last_packet = packet
        line = channel.lines[last_claimed // SEGMENTS]
        slot = self.ends[line]
        if slot >= 2:
            self.ends[line] = slot + 1
            self.stats.violation('third_end', line)
        else:
            word = descriptor_word(status, c, packet.start_line, packet.start_seg,
                                   packet.length, packet.timestamp)
            if self.queue_descriptor(slot, line, word):
                self.ends[line] = slot + 1
            else:
                status = None
                if not truncated:
                    self.counters['TRNC'][c] += 1
        if status == STATUS_ERROR:
            self.counters['ERRS'][c] += 1
        elif status == STATUS_GOOD:
            self.counters['PKTS'][c] += 1
        if self.params.skip_after_two_ends and self.ends[line] == 2:
            channel.pointer = (last_claimed // SEGMENTS + 1) * SEGMENTS
        self.close_check(channel)

    def desc_limit(self, slot):
        depth = self.params.desc_depth
        return depth[slot] if isinstance(depth, (tuple, list)) else depth

    # a full descriptor queue drops the packet, which only traffic outside the link rules can cause
    def queue_descriptor(self, slot, line, word):
        queue = self.desc_queue[slot]
        entry = self.desc_entry
        while queue and queue[0] <= entry:
            queue.popleft()
        if len(queue) >= self.desc_limit(slot):
            self.stats.desc_overflow += 1
            self.stats.violation('desc_overflow', line)
            return False
        write_edge = max(entry + 1, queue[-1] + 1) if queue else entry + 1
        queue.append(write_edge)
        if len(queue) > self.stats.desc_peak[slot]:
            self.stats.desc_peak[slot] = len(queue)
        latency = write_edge - self.input_cycle
        if latency > self.stats.desc_latency_max:
            self.stats.desc_latency_max = latency
        self.store(line, write_edge)
        self.slots[slot][line] = word
        return True

    def desc_room(self, slot, count=1):
        queue = self.desc_queue[slot]
        entry = self.desc_entry
        while queue and queue[0] <= entry:
            queue.popleft()
        return len(queue) + count <= self.desc_limit(slot)

    # a line closes once nothing later can land in it and the line after it is held
    def close_check(self, channel):
        boundary = channel.pointer // SEGMENTS
        packet = channel.packet
        if packet is not None and self.params.close_waits_for_end:
            last = packet.start + 3 if self.params.reservation else packet.start
            if packet.last is not None and packet.last > last:
                last = packet.last
            boundary = min(boundary, last // SEGMENTS)
        while channel.closed < boundary and (channel.closed + 1) in channel.lines:
            self.close_line(channel, channel.closed)

    def close_line(self, channel, index):
        line = channel.lines[index]
        edge = self.edge
        packet = channel.packet
        last = channel.last_packet
        end_position = (index + 1) * SEGMENTS - 1
        if packet is not None and packet.start <= end_position:
            self.cont[line] = 1
        elif last is not None and last.start <= end_position and last.descriptor_position > end_position:
            self.cont[line] = 1
        self.closed[line] = True
        self.close_edge[line] = edge
        channel.closed = index + 1
        channel.lines.pop(index - 64, None)
        if channel.closes_edge != edge:
            channel.closes_edge = edge
            channel.closes_this_cycle = 0
        channel.closes_this_cycle += 1
        if channel.closes_this_cycle > self.stats.closes_per_cycle_peak:
            self.stats.closes_per_cycle_peak = channel.closes_this_cycle
        if self.params.commit_delay is None and self.params.built:
            self.pending_closes.append((edge, channel, line))
            return
        if self.params.commit_delay is None:
            commit = max(edge + 1, self.last_write[line], channel.last_commit_edge + 1)
        else:
            commit = max(edge + self.params.commit_delay, channel.last_commit_edge + 1)
            if self.last_write[line] > commit:
                self.stats.violation('commit_before_write', line)
        channel.last_commit_edge = commit
        self.commits.setdefault(commit, []).append((channel.index, line))

    # closes of one cycle share a close queue entry, which is ready when it is CLOSE_WAIT cycles old
    # and neither descriptor queue holds a descriptor of its cycle or the next; one entry leaves a cycle
    def commit_closes(self, edge):
        waiting = []
        for close in self.pending_closes:
            if close[0] > edge:
                waiting.append(close)
                continue
            close_edge, channel, line = close
            blocking = max([queue[-1] for queue in self.desc_queue if queue] + [0])
            ready = max(close_edge + CLOSE_WAIT, blocking)
            if self.close_record[0] == close_edge:
                ready = max(ready, self.close_record[1])
            else:
                ready = max(ready, self.close_record[1] + 1)
            self.close_record = (close_edge, ready)
            commit = max(ready + COMMIT_AFTER_READY, channel.last_commit_edge + 1)
            if self.last_write[line] > commit:
                self.stats.violation('commit_before_write', line)
            channel.last_commit_edge = commit
            self.commits.setdefault(commit, []).append((channel.index, line))
        self.pending_closes = waiting

    # alignment loss closes the open packets with an error, lowest channel first, one a cycle as a
    # descriptor queue writes one; with closeout_waits a close waits while its queue has no room
    def close_out(self, k):
        done = 0
        for channel in self.channels:
            packet = channel.packet
            if packet is None:
                continue
            if done == self.params.closeout_rate:
                return
            if packet.words and self.params.closeout_waits:
                last_claimed = max(packet.start + 3, packet.last) if self.params.reservation else packet.last
                line = channel.lines[last_claimed // SEGMENTS]
                if self.ends[line] < 2 and not self.desc_room(self.ends[line]):
                    self.stats.closeout_waits += 1
                    return
            packet.errored = True
            self.end_packet(channel, None)
            self.stats.closeout_slots.append(k)
            self.resume_from = max(self.resume_from, k + CLOSE_TO_RESUME)
            done += 1
        self.closeout = False
        self.burst = None

    def end_of_cycle(self, active):
        edge = self.edge
        config = self.config
        params = self.params
        accepting = self.accepting()
        for channel in self.channels:
            if channel.index in active:
                channel.idle = 0
                continue
            channel.idle += 1
            if not accepting or channel.packet is not None or channel.idle < config.flush or not channel.ahead:
                continue
            if channel.pointer // SEGMENTS != channel.current:
                continue
            line = channel.lines[channel.current]
            if self.ends[line] == 0 or self.closed[line] or self.close_edge[line] is not None:
                continue
            self.stats.flushes += 1
            if params.flush_to_ahead:
                self.close_line(channel, channel.current)
                channel.current += 1
                channel.ahead = False
                offset = channel.index % SEGMENTS if params.flush_stagger else 0
                channel.pointer = channel.current * SEGMENTS + offset
            else:
                self.commit_partial(channel, line)
        allocations = 0
        for channel in self.channels:
            if channel.ahead or not self.free or self.in_reset or self.queue_busy:
                continue
            if channel.in_use >= self.line_cap(channel):
                continue
            line = self.free.popleft()
            self.allocate(channel, line, edge)
            allocations += 1
        if allocations > self.stats.alloc_per_cycle_peak:
            self.stats.alloc_per_cycle_peak = allocations
        free = len(self.free)
        if free < self.stats.free_min:
            self.stats.free_min = free
        for channel in self.channels:
            if channel.in_use > self.stats.in_use_peak[channel.index]:
                self.stats.in_use_peak[channel.index] = channel.in_use

    # flawed flush that publishes the line and keeps filling it, for the negative checks
    def commit_partial(self, channel, line):
        edge = self.edge
        self.close_edge[line] = edge
        commit = max(edge + 1, self.last_write[line], channel.last_commit_edge + 1)
        channel.last_commit_edge = commit
        self.commits.setdefault(commit, []).append((channel.index, line))

    def allocate(self, channel, line, edge):
        counts = self.allocations.setdefault(edge, [0] * CHANNELS)
        counts[channel.index] += 1
        index = channel.current + 1
        channel.lines[index] = line
        channel.ahead = True
        channel.in_use += 1
        self.next[channel.lines[channel.current]] = line
        self.owner[line] = channel.index
        self.ends[line] = 0
        self.cont[line] = 0
        self.closed[line] = False
        self.committed[line] = False
        self.last_write[line] = 0
        self.close_edge[line] = None
        self.line_epoch[line] = self.epoch
        self.simulator.read.read_flag[line] = False
        self.close_check(channel)

    def quiet(self):
        if self.closeout or self.commits or self.incoming or self.pending_closes:
            return False
        for channel in self.channels:
            if channel.packet is not None:
                return False
            if channel.current in channel.lines:
                line = channel.lines[channel.current]
                if self.ends[line] and not self.closed[line]:
                    return False
        return True


class FreeFifo:
    def __init__(self):
        self.entries = []
        self.times = []

    def clear(self):
        self.entries = []
        self.times = []

    def push(self, time, line, channel):
        self.entries.append((line, channel, time))
        self.times.append(time)

    def visible(self, time):
        count = len(self.times)
        while count and self.times[count - 1] >= time:
            count -= 1
        return count


class ReadSide:
    def __init__(self, simulator):
        self.simulator = simulator
        self.stats = simulator.stats
        self.read_flag = [False] * LINES
        self.in_reset = False
        self.queue_busy = False
        self.last_cont = [0] * CHANNELS
        self.abort_pending = [False] * CHANNELS
        self.ready = 0
        self.clear_queue_state()

    def clear_queue_state(self):
        self.epoch = self.simulator.write.epoch if hasattr(self.simulator, 'write') else 1
        self.head = list(range(CHANNELS))
        self.reads = [0] * CHANNELS
        self.sync = [[0] * CHANNELS, [0] * CHANNELS, [0] * CHANNELS]
        self.fifo_sync = [0, 0]
        self.pending_reads = {}
        self.pending_responses = {}
        self.history_index = [0] * CHANNELS

    def sample_commits(self, time):
        write = self.simulator.write
        self.sync[2] = self.sync[1]
        self.sync[1] = self.sync[0]
        values = []
        for c in range(CHANNELS):
            history = write.commit_history[c]
            i = self.history_index[c]
            if i >= len(history):
                i = len(history) - 1
            while i + 1 < len(history) and history[i + 1][0] < time:
                i += 1
            while i > 0 and history[i][0] >= time:
                i -= 1
            self.history_index[c] = i
            values.append(history[i][1])
        self.sync[0] = values

    def sample_fifo_read(self, time):
        history = self.simulator.write.fifo_read_history
        value = 0
        for t, count in reversed(history):
            if t < time:
                value = count
                break
        self.fifo_sync[1] = self.fifo_sync[0]
        self.fifo_sync[0] = value

    def fifo_full(self):
        return len(self.simulator.fifo.entries) - self.fifo_sync[1] >= self.simulator.params.free_fifo_depth

    # as built, R1 and deq_ready read the synchronized count through one more register
    def available(self, c):
        stage = 2 if self.simulator.params.built else 1
        return (self.sync[stage][c] - self.reads[c]) % COUNT_MODULUS

    def edge(self, n):
        simulator = self.simulator
        time = simulator.sw_time(n)
        if self.in_reset or self.queue_busy:
            self.ready = 0
            return
        self.sample_commits(time)
        self.sample_fifo_read(time)
        for line, c, _ in self.pending_reads.pop(n, ()):
            self.read_line(line, c, time, n)
        for response in self.pending_responses.pop(n, ()):
            simulator.deliver(response, n)
        channel = simulator.switch.grant(n, self.ready)
        if channel is not None:
            self.grant(channel, n)
        ready = 0
        fifo_full = self.fifo_full()
        backlog = 0
        for c in range(CHANNELS):
            waiting = self.available(c)
            backlog += waiting
            if self.abort_pending[c] or (waiting and not fifo_full):
                ready |= 1 << c
        if backlog > self.stats.commit_backlog_peak:
            self.stats.commit_backlog_peak = backlog
        self.ready = ready

    def grant(self, c, n):
        self.stats.grants += 1
        if self.abort_pending[c]:
            self.abort_pending[c] = False
            word = descriptor_word(STATUS_ABORTED, c, 0, 0, 0, 0)
            self.pending_responses.setdefault(n + GRANT_TO_RESPONSE, []).append(
                {'channel': c, 'valid': False, 'line': 0, 'data': None, 'descs': [word], 'grant': n})
            return
        if not self.available(c) or self.fifo_full():
            self.stats.empty_grants += 1
            return
        table = self.table()
        line = self.head[c]
        self.reads[c] = (self.reads[c] + 1) % COUNT_MODULUS
        following = table['next'][line]
        self.head[c] = following if following is not None else line
        self.pending_reads.setdefault(n + GRANT_TO_READ, []).append((line, c, n))

    # a grant in the synchronizer window after a write side reset still reads the old table
    def table(self):
        write = self.simulator.write
        if self.epoch == write.epoch or not hasattr(write, 'previous'):
            return {'next': write.next, 'ends': write.ends, 'cont': write.cont, 'owner': write.owner,
                    'committed': write.committed, 'last_write': write.last_write,
                    'read_flag': self.read_flag}
        return write.previous

    def read_line(self, line, c, time, n):
        write = self.simulator.write
        stats = self.stats
        table = self.table()
        read_flag = table['read_flag']
        if read_flag[line]:
            stats.violation('line_read_twice', line)
        read_flag[line] = True
        if not table['committed'][line] or table['owner'][line] != c:
            stats.violation('read_uncommitted', line)
        last_write = table['last_write'][line]
        if last_write and self.simulator.core_time(last_write) >= time:
            stats.violation('read_before_write', line)
        stats.reads += 1
        ends = min(table['ends'][line], 2)
        descs = [write.slots[s][line] for s in range(ends)]
        self.last_cont[c] = table['cont'][line]
        response = {'channel': c, 'valid': True, 'line': line, 'data': list(write.data[line]),
                    'descs': descs, 'grant': n - GRANT_TO_READ}
        self.pending_responses.setdefault(n - GRANT_TO_READ + GRANT_TO_RESPONSE, []).append(response)
        # as built, the line is pushed from R2, so its write pointer moves at the edge after the read
        push_time = time + SW_PERIOD if self.simulator.params.built else time
        self.simulator.fifo.push(push_time, line, c)
        depth = len(self.simulator.fifo.entries) - self.fifo_sync[1]
        if depth > stats.free_fifo_peak:
            stats.free_fifo_peak = depth


class Reassembler:
    def __init__(self, reservation=True):
        self.reservation = reservation
        self.lines = [[] for _ in range(CHANNELS)]
        self.packets = [[] for _ in range(CHANNELS)]
        self.line_ends = []
        self.errors = []
        self.first_edge = None
        self.last_edge = None
        self.lines_delivered = 0
        self.edges = []

    def reset(self):
        self.lines = [[] for _ in range(CHANNELS)]

    def response(self, response, edge):
        c = response['channel']
        if response['valid']:
            if self.first_edge is None:
                self.first_edge = edge
            self.last_edge = edge
            self.lines_delivered += 1
            self.edges.append(edge)
            self.lines[c].append((response['line'], response['data']))
            self.line_ends.append((c, response['line'], len(response['descs'])))
        for word in response['descs']:
            fields = descriptor_fields(word)
            fields['edge'] = edge
            if fields['status'] == STATUS_ABORTED:
                fields['data'] = b''
                self.packets[c].append(fields)
                self.lines[c] = []
                continue
            fields['data'] = self.extract(c, fields)
            self.packets[c].append(fields)

    def extract(self, c, fields):
        lines = self.lines[c]
        length = fields['length']
        words = (length + 7) // 8
        seg = fields['start_seg']
        claimed = max(3, words - 1) if self.reservation else words - 1
        start_index = len(lines) - 1 - (seg + claimed) // SEGMENTS
        if start_index < 0 or lines[start_index][0] != fields['start_line']:
            self.errors.append(('start_line', c, fields))
            return None
        out = bytearray()
        for x in range(words):
            position = seg + x
            line_index = start_index + position // SEGMENTS
            if line_index >= len(lines):
                self.errors.append(('span', c, fields))
                return None
            out += lines[line_index][1][position % SEGMENTS].to_bytes(8, 'big')
        return bytes(out[:length])


class RingRegisters:
    def __init__(self, config=None):
        self.config = config.copy() if config is not None else Config()
        self.writes = {}

    def schedule(self, edge, **values):
        self.writes.setdefault(edge, []).append(values)

    def apply(self, edge):
        for values in self.writes.get(edge, ()):
            self.config.update(**values)
        return edge in self.writes


class ResetSide:
    def __init__(self, schedule):
        self.schedule = list(schedule)
        self.level = [(-1, 0)]
        self.sync = [0, 0]
        self.previous_other = 0
        self.busy = False
        self.initiator = False
        self.domain_reset = False

    def active(self, edge):
        return any(start <= edge < start + length for start, length in self.schedule)

    def publish(self, value, time):
        if self.level[-1][1] != value:
            self.level.append((time, value))

    def sampled(self, time):
        for t, value in reversed(self.level):
            if t < time:
                return value
        return 0


class Result:
    pass


class Simulator:
    def __init__(self, source, switch, config=None, params=None, core_resets=(), sw_resets=(),
                 ring=None):
        self.params = params or Params()
        self.stats = Stats()
        self.source = source
        self.switch = switch
        self.ring = ring or RingRegisters(config)
        self.fifo = FreeFifo()
        self.read = ReadSide(self)
        self.write = WriteSide(self)
        self.reassembler = Reassembler(self.params.reservation)
        self.core_side = ResetSide(core_resets)
        self.sw_side = ResetSide(sw_resets)
        self.resets = bool(core_resets or sw_resets)
        self.cfg_transfer = None

    def core_time(self, edge):
        return edge * CORE_PERIOD

    def sw_time(self, n):
        return n * SW_PERIOD + self.params.sw_phase

    def deliver(self, response, n):
        self.stats.deq_latency.add(n - response['grant'])
        self.reassembler.response(response, n)

    # queue reset, held on each side until the other side has acknowledged
    def reset_edge(self, side, other_side, edge, time, name):
        other = side.sync[1]
        side.sync = [other_side.sampled(time), side.sync[0]]
        active = side.active(edge)
        rising = other and not side.previous_other
        side.previous_other = other
        if active and not side.domain_reset:
            side.domain_reset = True
            self.domain_reset(name)
        elif not active and side.domain_reset:
            side.domain_reset = False
            self.domain_release(name, edge)
        mode = self.params.reset_handshake
        if mode != 'full':
            side.publish(int(active), time)
            if active and not side.busy:
                side.busy = True
                self.clear_side(name, time, responder=False)
            elif not active:
                side.busy = False
            if rising and not active and mode == 'no_hold':
                self.clear_side(name, time, responder=True)
            self.set_held(name, side.busy)
            return
        if active:
            if not side.busy:
                side.busy = True
                self.clear_side(name, time, responder=False)
                side.publish(1, time)
            side.initiator = True
        elif side.busy:
            if side.initiator and other:
                side.busy = False
            elif not side.initiator and not other:
                side.busy = False
            if not side.busy:
                side.publish(0, time)
        elif rising:
            side.busy = True
            side.initiator = False
            self.clear_side(name, time, responder=True)
            side.publish(1, time)
        self.set_held(name, side.busy)

    def set_held(self, name, held):
        if name == 'core':
            self.write.queue_busy = held
        else:
            if self.read.queue_busy and not held:
                self.read.epoch = self.write.epoch
            self.read.queue_busy = held

    def domain_reset(self, name):
        if name == 'core':
            write = self.write
            write.in_reset = True
            write.config = Config()
            write.cfg_ready = False
            write.counters = {'PKTS': [0] * CHANNELS, 'TRNC': [0] * CHANNELS,
                              'ERRS': [0] * CHANNELS, 'ALIGN': 0}
            write.aligned_before = True
            self.cfg_transfer = None
        else:
            read = self.read
            read.in_reset = True
            read.last_cont = [0] * CHANNELS
            read.abort_pending = [False] * CHANNELS
            self.reassembler.reset()

    def domain_release(self, name, edge):
        if name == 'core':
            self.write.in_reset = False
            if self.params.cfg_after_core_reset:
                self.cfg_transfer = edge + self.params.cfg_latency
            else:
                self.write.config = Config()
                self.write.cfg_ready = True
        else:
            self.read.in_reset = False

    def clear_side(self, name, time, responder):
        self.fifo.clear()
        if name == 'core':
            if responder:
                self.write.drop_open_packets()
            self.write.clear_queue_state(time)
        else:
            read = self.read
            if responder and not read.in_reset:
                for c in range(CHANNELS):
                    if read.last_cont[c]:
                        read.abort_pending[c] = True
                    read.last_cont[c] = 0
            read.clear_queue_state()

    def run(self, cycles, drain=True, drain_limit=20000):
        write = self.write
        read = self.read
        write.cfg_ready = True
        write.config = self.ring.config.copy()
        core_edge = 0
        sw_edge = 0
        last_edge = cycles + self.params.input_to_pointer
        limit = last_edge + (drain_limit if drain else 0)
        quiet_since = None
        while core_edge <= limit:
            if self.core_time(core_edge) <= self.sw_time(sw_edge):
                self.core_edge(core_edge, cycles)
                if drain and core_edge > last_edge:
                    if write.quiet() and not any(read.available(c) for c in range(CHANNELS)) \
                            and not read.pending_reads and not read.pending_responses:
                        if quiet_since is None:
                            quiet_since = core_edge
                        elif core_edge - quiet_since > 20:
                            break
                    else:
                        quiet_since = None
                core_edge += 1
            else:
                self.sw_edge(sw_edge)
                sw_edge += 1
        self.last_core_edge = core_edge
        self.last_sw_edge = sw_edge
        return self.result(cycles)

    def core_edge(self, edge, cycles):
        write = self.write
        if self.ring.apply(edge) and write.cfg_ready and not write.in_reset:
            self.cfg_transfer = edge + self.params.cfg_latency
        if self.resets:
            self.reset_edge(self.core_side, self.sw_side, edge, self.core_time(edge), 'core')
        if self.cfg_transfer == edge and not write.in_reset:
            write.config = self.ring.config.copy()
            write.cfg_ready = True
        write.register_xoff(edge)
        write.apply_commits(edge)
        k = edge - self.params.input_to_pointer
        if 0 <= k < cycles:
            cycle = self.source.cycle(k, write.xoff_seen(k))
        else:
            cycle = IDLE_CYCLE
        if k >= 0:
            write.step(k, cycle)
        write.enter_free_list(edge)
        if not write.in_reset and not write.queue_busy:
            write.free_fifo_edge(edge)

    def sw_edge(self, n):
        if self.resets:
            self.reset_edge(self.sw_side, self.core_side, n, self.sw_time(n), 'sw')
        self.read.edge(n)

    def result(self, cycles):
        result = Result()
        result.stats = self.stats
        result.counters = self.write.counters
        result.packets = self.reassembler.packets
        result.line_ends = self.reassembler.line_ends
        result.reassembly_errors = self.reassembler.errors
        result.violations = self.stats.violations
        result.cycles = cycles
        result.core_edges = self.last_core_edge
        result.sw_edges = self.last_sw_edge
        result.write = self.write
        result.first_response = self.reassembler.first_edge
        result.last_response = self.reassembler.last_edge
        result.lines_delivered = self.reassembler.lines_delivered
        result.response_edges = self.reassembler.edges
        result.good_bytes = sum(p['length'] for packets in self.reassembler.packets
                                for p in packets if p['status'] == STATUS_GOOD)
        return result
