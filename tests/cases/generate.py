#!/usr/bin/env python3
# ----------------------------------------------------------------------
# generate.py    Bench stimulus and expected outputs from the model
# ----------------------------------------------------------------------

import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import pssch as m  # noqa: E402

COMMAND = 'python3 tests/cases/generate.py'

# ----------------------------------------------------------------------
# Bench operations
# ----------------------------------------------------------------------

OP_END = 0x00
OP_SCI = 0x01
OP_LLR = 0x02
OP_CRC = 0x03
OP_FE = 0x04
OP_WAIT_CORE = 0x10
OP_WAIT_FE = 0x11
OP_SYNC = 0x12
OP_DRAIN = 0x13
OP_WAIT_LLR = 0x14
OP_WAIT_IN = 0x15
OP_CORE_RESET = 0x20
OP_CORE_RELEASE = 0x21
OP_FE_RESET = 0x22
OP_FE_RELEASE = 0x23
OP_POWER_UP = 0x24
OP_CONFIG = 0x30
OP_TIMED = 0x31
OP_WATCHDOG = 0x32
OP_HOLD = 0x33
OP_LET = 0x34
OP_MARK = 0x35
OP_LET_AFTER = 0x50

QUEUE_SCI = 1
QUEUE_LLR = 2
QUEUE_CRC = 4
QUEUE_FE = 8
QUEUE_ALL = 15
LET_FIELD = {QUEUE_SCI: 0, QUEUE_LLR: 1, QUEUE_CRC: 2}

STREAM_LLR = 0x01
STREAM_REPORT = 0x02

# Outcomes of a release that meets an ownership check
OUTCOME_OWNED = 1
OUTCOME_RELEASED = 2

# Settling times. A row is coded within 64 fe cycles of its last beat and
# then crosses in a few cycles of each clock. A configuration crosses in
# a few cycles once the write has been handled.
ROW_FE_WAIT = 72
ROW_CORE_WAIT = 60
CONFIG_WAIT = 150

# Stream timing. The first beat of a stream that owns its slot, or that
# follows a stream of the same slot and code block, may wait this many
# cycles more. A stall shows at llr_in within a few beats of its cause,
# so a timed stream also counts the stalls from TIMED_LATER_BEAT on.
FIRST_WAIT = 3
TIMED_LATER_BEAT = 8

OFFSET_RSSI = -1600
OFFSET_RSRP = -2080
CALIBRATION = (OFFSET_RSSI & 0xFFF) | ((OFFSET_RSRP & 0xFFF) << 16)


# ----------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, watchdog_us=200, fe_clock=True):
        self.name = name
        self.random = random.Random(seed)
        self.model = m.Model()
        self.ops = []
        self.llr_expect = []
        self.report_expect = []
        self.report_beats = {1: 0, 3: 0, 4: 0, 5: 0}
        self.reports_taken = 0
        self.llr_beats_in = 0
        self.tail_end = 0
        self.config_pending = True
        self.in_stream = False
        self.during_action = None
        self.report_marks = {}
        self.report_others = {}
        self.readies = dict(llr_out=100, report=100, llr_in=100, sci=100, crc=100, fe=100)
        self.extra_sources = {}
        self.wait_sources = set()
        self.previous_stream = None
        self.barriers = 0
        self.op(OP_WATCHDOG, watchdog_us)
        self.config()
        if not fe_clock:
            self.op(OP_FE_CLOCK, 0)
        self.op(OP_POWER_UP, 16)

    # Operations

    def op(self, code, payload=0):
        self.ops.append((code << 248) | payload)
        if code in (OP_WAIT_CORE, OP_WAIT_FE, OP_SYNC, OP_DRAIN, OP_WAIT_LLR, OP_WAIT_IN, OP_HOLD):
            self.barriers += 1

    def config(self, **readies):
        self.readies.update(readies)
        r = self.readies
        self.op(OP_CONFIG, r['llr_out'] | (r['report'] << 8) | (r['llr_in'] << 16) | (r['sci'] << 24)
                | (r['crc'] << 32) | (r['fe'] << 40))

    def wait_core(self, cycles):
        self.op(OP_WAIT_CORE, cycles)

    def wait_fe(self, cycles):
        self.op(OP_WAIT_FE, cycles)

    def drain(self, queues):
        self.op(OP_DRAIN, queues)

    def let(self, delays):
        """Releases held queues, each the given number of cycles from now."""
        payload = 0
        for queue, cycles in delays.items():
            payload |= (queue << 160) | (cycles << (16 * LET_FIELD[queue]))
        self.op(OP_LET, payload)

    def collect(self):
        for number in range(self.reports_taken, len(self.model.reports)):
            kind, words = self.model.reports[number]
            after, region = self.report_marks.get(number, (0, 0))
            other = self.report_others.get(number, 0)
            for k, word in enumerate(words):
                last = int(k == len(words) - 1)
                self.report_expect.append((STREAM_REPORT << 248) | (other << 182) | (region << 160)
                                          | (after << 128) | (kind << 72) | (last << 64) | word)
            self.report_beats[kind] += len(words)
        self.reports_taken = len(self.model.reports)

    def mark_reports(self, first, after, region=0):
        """Reports from `first` on may leave only once llr_out has sent `after` beats."""
        for number in range(first, len(self.model.reports)):
            self.report_marks[number] = (after, region)

    def sync(self, queues=QUEUE_ALL, llr=True, kinds=(1, 3, 4, 5)):
        self.collect()
        count = {kind: (self.report_beats[kind] if kind in kinds else 0) for kind in self.report_beats}
        payload = ((queues << 160) | ((len(self.llr_expect) if llr else 0) << 128) | (count[1] << 96)
                   | (count[3] << 64) | (count[4] << 32) | count[5])
        self.op(OP_SYNC, payload)

    # SCI port

    def packet(self, beats):
        for k, beat in enumerate(beats):
            self.op(OP_SCI, (int(k == len(beats) - 1) << 64) | beat)

    def sci_packet(self, beats):
        self.packet(beats)
        self.model.sci_packet(beats)
        self.collect()

    def write(self, address, data):
        self.sci_packet([m.write_packet(address, data)])
        if address in m.FE_REGISTERS:
            self.config_pending = True

    def read(self, address):
        self.sci_packet([m.read_packet(address)])

    def tick(self, subframe):
        self.sci_packet([m.tick_packet(subframe % m.SUBFRAMES)])

    def history(self, age, count):
        self.sci_packet([m.history_packet(age, count)])

    def sci(self, subframe, gap, retx, blocks, frequency=3, mcs=12, priority=2, sync=True):
        header = m.sci_header(subframe % m.SUBFRAMES, gap, retx, frequency, mcs, priority, len(blocks))
        self.sci_packet([header] + [m.sci_block(*block) for block in blocks])
        word = self.model.reports[-1][1][0]
        if sync:
            self.sync()
        return dict(event=m.bits(word, 59, 56), ident=m.bits(word, 55, 48), slot=m.bits(word, 47, 45),
                    second=m.bits(word, 44, 42), large=m.bits(word, 41, 41), combine=m.bits(word, 40, 40),
                    truncated=m.bits(word, 39, 39))

    def settle_config(self):
        if self.config_pending:
            self.sync(QUEUE_SCI, llr=False, kinds=(3, 5))
            self.wait_core(CONFIG_WAIT)
            self.model.config_arrive()
            self.config_pending = False

    # CRC port

    def crc(self, ident, slot, passed=1, ordered=True):
        # A CRC meets ticks and stream ends in no fixed order, so it waits for them
        if ordered and not self.in_stream:
            self.sync()
        word = m.crc_word(ident, slot, passed)
        self.op(OP_CRC, word)
        self.model.crc(word)
        self.collect()

    # LLR port

    def begin(self, ident, slot, combine, retx, block, llrs, measured=False, timed=False, settle=True,
              checked=False, zero_count=False, during=None, during_beat=None, holds=None, slot_tags=None,
              hold_checked=False):
        """Input beats of one code block's stream; its outputs follow from finish_stream.

        `slot_tags` gives later beats another slot field. The slot is decided
        on the first beat, so the outputs do not change. A timed stream
        starts on an idle input unless `settle` is false. `checked` makes
        llr_out back-pressure that voids a latency check of the stream an
        error. `hold_checked` holds a combining retransmission that does
        not own its slot to one cycle of llr_in_tready low after its last
        beat.
        """
        beats = [llrs[k:k + 16] for k in range(0, len(llrs), 16)]
        holds = holds or {}
        slot_tags = slot_tags or {}
        assert 0 not in slot_tags, 'the first beat names the slot'
        if timed and settle:
            self.drain(QUEUE_LLR)
            self.wait_core(24)
        source = self.llr_beats_in
        stream = self.model.open_stream(ident, slot, combine, retx, block)
        if during is not None:
            during()
        self.model.stream_beats(stream, beats, source)
        stream.source = source
        stream.measured = measured
        stream.checked = checked
        previous = self.previous_stream
        stream.behind = previous is not None and previous[0] == source - 1 and previous[3] == self.barriers
        stream.follows = stream.behind and previous[1:3] == (slot, block)

        if timed:
            self.op(OP_TIMED, self.timed_payload(stream, len(beats)))

        # Later streams look back on these beats for the latency rule
        for number, cycles in stream.extra.items():
            self.extra_sources[source + number] = cycles
        if self.may_wait(stream):
            self.wait_sources.add(source + self.waiting_beat(stream))

        expect_before = len(self.llr_expect)
        for number, lanes in enumerate(beats):
            if during is not None and number == during_beat:
                self.op(OP_WAIT_LLR, expect_before + 2)
                self.pending_during()
            count = len(lanes)
            field = 0 if (count == 16 and zero_count) else count
            user = m.llr_in_user(ident, slot_tags.get(number, slot), combine, retx, block, field)
            min_out = self.tail_end if number == 0 else 0
            last = int(number == len(beats) - 1)
            single = int(bool(last and hold_checked and combine and retx and stream.record is None))
            self.op(OP_LLR, (single << 168) | (holds.get(number, 0) << 160) | (min_out << 120)
                    | (int(number == 0) << 118) | (int(measured) << 117) | (last << 116) | (user << 96)
                    | m.lanes_word(lanes))
        self.llr_beats_in += len(beats)
        self.previous_stream = (self.llr_beats_in - 1, slot, block, self.barriers)
        return stream

    @staticmethod
    def may_wait(stream):
        return stream.record is not None or stream.follows

    @staticmethod
    def waiting_beat(stream):
        # The wait falls on the first soft-buffer access, which comes after
        # the unstored beats of a retransmission that starts at or above L
        return stream.first_stored if stream.first_stored is not None else 0

    def timed_payload(self, stream, count):
        # A stall may show a few cycles before or after its beat is taken
        extra = stream.extra
        least = sum(cycles for k, cycles in extra.items() if 1 <= k <= count - 5)
        most = sum(extra.values()) + (FIRST_WAIT if self.may_wait(stream) else 0)

        # Right behind another stream, the last stalls of that stream can
        # still show after the first beat of this one is taken
        before = range(stream.source - 5, stream.source) if stream.behind else range(0)
        most += sum(self.extra_sources.get(number, 0) for number in before)
        if any(number in self.wait_sources for number in before):
            most += FIRST_WAIT

        later = TIMED_LATER_BEAT if count >= TIMED_LATER_BEAT + 8 else 0
        later_least = sum(cycles for k, cycles in extra.items() if later + 1 <= k <= count - 5)
        later_most = sum(cycles for k, cycles in extra.items() if k >= later - 4)
        return (count | (least << 32) | (most << 48) | (stream.source << 64) | (later << 96)
                | (later_least << 112) | (later_most << 128))

    def latency_flags(self, stream, number):
        """Latency bits of the first output beat of a stream's input beat.

        The limit holds only when neither the beat nor the four beats taken
        before it at llr_in, in any stream, took an extra cycle. The first
        beat with a stored lane may wait for its words, which gives
        FIRST_WAIT cycles more to itself and the four beats behind it.
        """
        source = stream.source + number
        extra = False
        wait = False
        for earlier in range(source - 4, source + 1):
            if earlier >= stream.source:
                extra = extra or earlier - stream.source in stream.extra
                wait = wait or (earlier == stream.source + self.waiting_beat(stream) and self.may_wait(stream))
            else:
                extra = extra or earlier in self.extra_sources
                wait = wait or earlier in self.wait_sources
        if extra:
            return 0
        flags = 1 << (222 if wait else 225)
        if stream.checked:
            flags |= 1 << 173
        return flags

    def expect_words(self, stream):
        words = []
        seen = set()
        for beat in stream.outputs:
            word = (STREAM_LLR << 248) | (beat['last'] << 139)
            word |= m.llr_out_user(beat['ident'], beat['block'], beat['offset'], beat['mask'], beat['tail'],
                                   beat['uncombined']) << 96
            word |= m.lanes_word([lane if (beat['mask'] >> k) & 1 else None for k, lane in enumerate(beat['lanes'])])
            source = beat['source']
            word |= (source if source is not None else 0xFFFFF) << 228
            if source is not None and source not in seen:
                seen.add(source)
                word |= 1 << 226
                word |= self.latency_flags(stream, source - stream.source)
            if stream.measured:
                word |= 1 << 227
            words.append(word)
        return words

    def finish_stream(self, stream):
        self.model.close_stream(stream)
        self.llr_expect += self.expect_words(stream)
        self.mark_reports(stream.end_reports, len(self.llr_expect))
        self.tail_end = len(self.llr_expect) if stream.first_tail < len(stream.outputs) else 0
        self.collect()
        return stream.outputs

    def stream(self, ident, slot, combine, retx, block, llrs, **options):
        return self.finish_stream(self.begin(ident, slot, combine, retx, block, llrs, **options))

    def race(self, port, word, ident, slot, retx, block, llrs, skew=None, after_in=None, after_first=None,
             ahead=None, **options):
        """A CRC or tick that meets the ownership check of a stream's first beat.

        Either the stream owns its slot and the release waits for its last
        output beat, or the release comes first and the stream passes
        uncombined. The bench takes whichever outcome the first output beat
        shows and holds the rest of the stream and the release event to it.
        `ahead` is a stream of the same slot still in flight.
        """
        def apply(model):
            if port == QUEUE_CRC:
                model.crc(word)
            else:
                model.sci_packet([word])

        self.collect()
        reports_before = len(self.model.reports)
        released, ahead_copy = copy.deepcopy((self.model, ahead))
        apply(released)
        if ahead_copy is not None:
            released.close_stream(ahead_copy)
        late = released.open_stream(ident, slot, 1, retx, block)
        released.stream_beats(late, [llrs[k:k + 16] for k in range(0, len(llrs), 16)], self.llr_beats_in)
        released.close_stream(late)

        # Both offered at once, the release skew cycles after the first beat
        if skew is not None:
            self.op(OP_HOLD, (QUEUE_LLR | port) << 160)
        elif after_in is not None:
            self.op(OP_WAIT_IN, after_in)
        owned = self.begin(ident, slot, 1, retx, block, llrs, during=lambda: apply(self.model), **options)
        if after_first is not None:
            self.op(OP_WAIT_IN, owned.source + after_first)
        self.op(OP_CRC if port == QUEUE_CRC else OP_SCI, word | ((1 << 64) if port == QUEUE_SCI else 0))
        if skew is not None:
            self.let({QUEUE_LLR: 10, port: 10 + skew})
        if ahead is not None:
            self.finish_stream(ahead)
        self.model.close_stream(owned)
        late.source = owned.source
        late.measured = False
        late.checked = False
        late.behind = owned.behind
        late.follows = owned.follows
        assert owned.record is not None and late.record is None, 'race needs an owning stream'
        if sorted(self.model.reports[reports_before:]) != sorted(released.reports[reports_before:]):
            raise ValueError(f'{self.name}: the outcomes of a race report differently')

        first = len(self.llr_expect)
        owned_words = self.expect_words(owned)
        late_words = self.expect_words(late)
        for outcome, words in ((OUTCOME_OWNED, owned_words), (OUTCOME_RELEASED, late_words)):
            for position, word in enumerate(words):
                self.llr_expect.append(word | (outcome << 223) | (len(owned_words) << 206)
                                       | (len(late_words) << 190) | (position << 174))
        self.mark_reports(owned.end_reports, len(self.llr_expect), first + 1)
        self.tail_end = 0
        self.collect()

    def pending_during(self):
        action = self.during_action
        self.during_action = None
        action()

    def stream_with(self, action, ident, slot, combine, retx, block, llrs, at_beat=8):
        """Stream whose slot sees `action` (a CRC or a tick) while it is streaming."""
        ops_action = []

        def model_side():
            saved = self.ops
            self.ops = ops_action
            self.in_stream = True
            action()
            self.in_stream = False
            self.ops = saved

        def emit():
            self.ops.extend(ops_action)

        self.during_action = emit
        return self.stream(ident, slot, combine, retx, block, llrs, during=model_side, during_beat=at_beat)

    def llrs(self, count):
        values = []
        for _ in range(count):
            roll = self.random.random()
            if roll < 0.1:
                values.append(self.random.choice((-32, 31)))
            else:
                values.append(self.random.randint(-32, 31))
        return values

    def transport(self, event, blocks, retx, counts=None, **options):
        for r, block in enumerate(blocks):
            count = block[1] if counts is None else counts[r]
            self.stream(event['ident'], event['slot'], event['combine'], retx, r, self.llrs(count), **options)

    # Measurement

    def samples(self, amplitude):
        return [[(self.random.randint(-amplitude, amplitude), self.random.randint(-amplitude, amplitude))
                 for _ in range(2)] for _ in range(4)]

    def subframe_beats(self, number, channels=5, size=10, first=0):
        beats = []
        user = m.sample_user(number % m.SUBFRAMES, 0, 0, 0)
        beats.append((m.sample_data(self.samples(2047)), user))
        amplitudes = [self.random.choice((0, 3, 40, 300, 2047)) for _ in range(channels)]
        for s in range(channels):
            if self.random.random() < 0.25:
                continue
            prb = first + s * size + self.random.randrange(size)
            if prb >= 50:
                continue
            re = 12 * prb + 4 * self.random.randrange(3)
            for _ in range(self.random.randint(1, 2)):
                symbol = self.random.randint(1, 12)
                beats.append((m.sample_data(self.samples(amplitudes[s])), m.sample_user(number, symbol, re, 0)))
            if self.random.random() < 0.8:
                symbol = self.random.choice(m.DMRS_SYMBOLS)
                level = self.random.choice((0, 5, 60, 900))
                beats.append((m.sample_data(self.samples(level)), m.sample_user(number, symbol, re, 1)))
        # Beats that no sum takes
        ignored = [(13, 12 * self.random.randrange(50), 0), (3, 12 * self.random.randrange(50), 1),
                   (0, 4 * self.random.randrange(1, 150), 0), (5, 600 + 4 * self.random.randrange(100), 0)]
        for symbol, re, estimate in self.random.sample(ignored, 2):
            beats.append((m.sample_data(self.samples(2047)), m.sample_user(number, symbol, re, estimate)))
        head, rest = beats[0], beats[1:]
        self.random.shuffle(rest)
        return [head] + rest

    def subframe(self, number, beats=None, wait=True, before_config=False, **layout):
        if self.model.waiting_row is not None:
            raise ValueError(f'{self.name}: a row is still waiting in the crossing')
        if not before_config:
            self.settle_config()
        self.sync(QUEUE_SCI, llr=False, kinds=(5,))
        if beats is None:
            beats = self.subframe_beats(number, **layout)
        self.fe_beats(beats)
        row = None if before_config else self.model.measure(beats)
        if wait:
            self.row_wait()
            if row is not None:
                self.model.row_arrive(number % m.SUBFRAMES, row)
        return row

    def open_subframe(self, number, **layout):
        """Sends every beat of a subframe except the last, which is returned."""
        self.settle_config()
        self.sync(QUEUE_SCI, llr=False, kinds=(5,))
        beats = self.subframe_beats(number, **layout)
        self.fe_beats(beats[:-1], last=False)
        return beats[-1:]

    def fe_beats(self, beats, last=True):
        for k, (data, user) in enumerate(beats):
            flag = int(last and k == len(beats) - 1)
            self.op(OP_FE, (flag << 221) | (user << 192) | data)

    def row_wait(self):
        self.drain(QUEUE_FE)
        self.wait_fe(ROW_FE_WAIT)
        self.wait_core(ROW_CORE_WAIT)

    def measured_tick(self, number, **layout):
        self.tick(number)
        return self.subframe(number, **layout)

    def measure_setup(self, threshold=40):
        self.write(m.REG_MEAS_CAL, CALIBRATION)
        self.write(m.REG_CBR_CTRL, threshold | 0x100)

    # Resets

    def core_reset(self, skip_to=None, hold=20, first_access=True):
        if self.model.waiting_row is not None:
            raise ValueError(f'{self.name}: core reset with a row waiting')
        skip_to = len(self.llr_expect) if skip_to is None else skip_to
        self.op(OP_CORE_RESET, skip_to)
        self.model.reset_core()
        self.reports_taken = len(self.model.reports)
        self.tail_end = 0
        self.previous_stream = None
        if first_access:
            # Offered all through the reset, so taken in the first cycle after it
            self.stream(3, 0, 1, 0, 0, self.llrs(40))
            self.crc(3, 0, 1, ordered=False)
        self.op(OP_CORE_RELEASE, hold)
        self.config_pending = True

    def fe_reset(self, hold=12, first_access=True):
        if self.model.waiting_row is not None:
            raise ValueError(f'{self.name}: fe reset with a row waiting')
        self.op(OP_FE_RESET)
        self.model.reset_fe()
        if first_access:
            # Taken before the configuration returns, so it makes no row
            self.fe_beats(self.subframe_beats(0))
        self.op(OP_FE_RELEASE, hold)
        self.config_pending = True

    # Output files

    def finish(self):
        self.sync()
        self.op(OP_END)
        folder = os.path.dirname(os.path.abspath(__file__))
        header = f'// Generated by {COMMAND}; do not edit\n'
        with open(os.path.join(folder, f'{self.name}.stim.hex'), 'w') as out:
            out.write(header)
            for word in self.ops:
                out.write(f'{word:064x}\n')
        with open(os.path.join(folder, f'{self.name}.expect.hex'), 'w') as out:
            out.write(header)
            for word in self.llr_expect + self.report_expect:
                out.write(f'{word:064x}\n')
            out.write(f'{0:064x}\n')
        print(f'{self.name:16s} {len(self.ops):6d} operations {len(self.llr_expect):6d} llr_out beats '
              f'{len(self.report_expect):6d} report beats')


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_workload():
    run = Run('workload', 1)
    run.measure_setup()
    subframe = 96
    for _ in range(4):
        run.measured_tick(subframe)
        subframe += 1

    # 16QAM, one code block of K = 6,144, 21,600 LLRs a transmission
    blocks = [(18444, 21600, 378, 9601)]
    event = run.sci(100, 5, 0, blocks)
    run.stream(event['ident'], event['slot'], 1, 0, 0, run.llrs(21600))
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1
    run.sync()
    run.tick(subframe)
    subframe += 1
    paired = run.sci(105, 5, 1, blocks)
    run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(21600), measured=True, timed=True)
    for _ in range(4):
        run.measured_tick(subframe)
        subframe += 1
    run.sync()
    run.read(m.REG_STATUS)
    run.read(m.REG_CBR)
    run.history(0, 8)
    run.finish()


def run_workload_tail():
    run = Run('workload_tail', 12)

    # 16QAM, two code blocks of K = 4,416 in a large slot pair, L = 8,192
    blocks = [(13260, 10800, 276, 6906)] * 2
    event = run.sci(120, 4, 0, blocks)
    assert event['large'] == 1 and event['truncated'] == 1
    run.transport(event, blocks, 0)
    run.sync()
    paired = run.sci(124, 4, 1, blocks)
    assert paired['event'] == m.EVENT_PAIRED

    # The second code block waits at llr_in for the first one's tail run.
    # Its stall count is armed only once the first block's last beat is
    # taken, because the bench times one stream at a time.
    first = run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(10800), measured=True, timed=True,
                       checked=True)
    run.op(OP_WAIT_IN, run.llr_beats_in)
    second = run.stream(paired['ident'], paired['slot'], 1, 1, 1, run.llrs(10800), measured=True, timed=True,
                        settle=False, checked=True)
    assert sum(beat['tail'] for beat in first + second) == 2 * 154
    run.sync()
    run.read(m.REG_STATUS)
    run.finish()


def run_small_block():
    run = Run('small_block', 2)
    run.config(llr_out=70, report=60, llr_in=80)
    run.measure_setup()
    run.tick(40)

    # K = 40, N = 132, several laps from starts off the 16-position grid
    cases = [
        [(132, 600, 2, 68)],
        [(132, 530, 37, 101)],
        [(132, 300, 131, 65), (135, 420, 7, 70)],
        [(32, 100, 5, 21)],
        [(33, 97, 0, 17), (132, 140, 120, 40), (48, 200, 47, 0)],
    ]
    subframe = 41
    for blocks in cases:
        event = run.sci(subframe, 3, 0, blocks)
        run.transport(event, blocks, 0, zero_count=True)
        run.sync()
        paired = run.sci(subframe + 3, 3, 1, blocks)
        run.transport(paired, blocks, 1)
        run.sync()
        run.tick(subframe)
        subframe += 1

    # Retransmissions shorter than N on the smallest block
    blocks = [(132, 132, 10, 76)]
    event = run.sci(subframe, 2, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(subframe + 2, 2, 1, blocks)
    run.transport(paired, blocks, 1, counts=[70])
    run.sync()

    # Without back-pressure, split beats must cost exactly one cycle each
    run.config(llr_out=100, report=100, llr_in=100)
    blocks = [(132, 900, 2, 68)]
    event = run.sci(subframe + 1, 4, 0, blocks)
    run.stream(event['ident'], event['slot'], 1, 0, 0, run.llrs(900), timed=True)
    paired = run.sci(subframe + 5, 4, 1, blocks)
    run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(900), timed=True)
    run.sync()

    # An initial whose last beat crosses N, and a pass-through stream right
    # behind it. The four beats after the crossing are exempt from the
    # latency limit, and every later beat is held to it.
    blocks = [(132, 270, 5, 71)]
    event = run.sci(subframe + 30, 3, 0, blocks, frequency=90)
    plain = [(300, 160, 0, 150)]
    behind = run.sci(subframe + 30, 0, 0, plain, frequency=91)
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(270), checked=True)
    other = run.begin(behind['ident'], (event['slot'] + 1) % m.SLOTS, 0, 0, 0, run.llrs(160), checked=True)
    assert 16 in initial.extra and not other.extra
    assert [run.latency_flags(other, k) >> 225 & 1 for k in range(10)] == [0] * 4 + [1] * 6
    run.finish_stream(initial)
    run.finish_stream(other)
    run.sync()

    # d = 56 right behind an initial of E = 204 on the same slot. The first
    # retransmission beat revisits positions 56 to 71 while the initial's
    # last beat (positions 60 to 71) is still on its way to the window.
    blocks = [(132, 204, 9, 65)]
    event = run.sci(subframe + 31, 2, 0, blocks, frequency=92)
    paired = run.sci(subframe + 33, 2, 1, blocks, frequency=92)
    assert paired['event'] == m.EVENT_PAIRED and paired['slot'] == event['slot']
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(204), checked=True)
    retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(204), timed=True, settle=False,
                     checked=True)
    run.finish_stream(initial)
    run.finish_stream(retx)
    run.sync()

    # llr_out held low as a lap comes back to word 0 (beats 8 and 16 of the
    # initial, 4 and 12 of the retransmission with d = 66), then random
    # back-pressure over the rest
    run.config(llr_out=65, llr_in=90)
    blocks = [(132, 600, 2, 68)]
    initial_holds = [{7: 2, 15: 1}, {8: 1, 16: 3}, {8: 3, 9: 1}, {6: 4, 17: 2}]
    retx_holds = [{3: 2, 12: 1}, {4: 1, 11: 3}, {4: 3, 5: 1}, {2: 4, 13: 2}]
    for number in range(4):
        start = subframe + 10 + 3 * number
        event = run.sci(start, 2, 0, blocks)
        run.stream(event['ident'], event['slot'], 1, 0, 0, run.llrs(600), holds=initial_holds[number])
        paired = run.sci(start + 2, 2, 1, blocks)
        run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(230 + 50 * number), holds=retx_holds[number])
        run.sync()
    run.read(m.REG_STATUS)
    run.finish()


def word_laps(run, subframe):
    """Repetition laps over word boundaries, with four slots in flight."""
    run.config(llr_out=85, report=70, llr_in=95)
    rng = run.random

    # Lengths of every residue modulo 16, so that later laps and
    # retransmissions start beats at every lane of a word. Four slots are
    # filled, their initials sent back to back, then their retransmissions.
    lengths = [197 + 67 * k for k in range(16)]
    rng.shuffle(lengths)
    for group in range(4):
        pairs = []
        for k, n in enumerate(lengths[4 * group:4 * group + 4]):
            start_rv0 = rng.randrange(n)
            shift = 16 * rng.randrange(n // 16) + rng.randint(9, 15)
            blocks = [(n, 2 * n + rng.randrange(n), start_rv0, (start_rv0 + shift) % n)]
            if group == 3:
                blocks.append((n + 40, n + rng.randrange(n), rng.randrange(n), rng.randrange(n)))
            event = run.sci(subframe, 3, 0, blocks, frequency=16 * group + k)
            assert event['event'] == m.EVENT_ASSIGNED
            pairs.append((blocks, event))
        for blocks, event in pairs:
            run.transport(event, blocks, 0)
        run.sync()
        retransmissions = []
        for k, (blocks, _) in enumerate(pairs):
            paired = run.sci(subframe + 3, 3, 1, blocks, frequency=16 * group + k)
            assert paired['event'] == m.EVENT_PAIRED
            counts = [block[0] + rng.randrange(1, block[0]) if k != 3 else block[0] // 2 for block in blocks]
            retransmissions.append((blocks, paired, counts))
        for blocks, paired, counts in retransmissions:
            run.transport(paired, blocks, 1, counts=counts)
        run.sync()
        subframe += 4
        if group == 1:
            run.config(llr_out=60, llr_in=80)

    # Later beats tagged with another slot. The first beat names the slot
    # and the check holds to the last beat, so the lanes and the tail run
    # are those of the stream's own slot.
    run.config(llr_out=100, llr_in=100)
    first_blocks = [(700, 900, 13, 389)]
    other_blocks = [(530, 600, 301, 47)]
    first = run.sci(subframe, 2, 0, first_blocks, frequency=200)
    other = run.sci(subframe, 2, 0, other_blocks, frequency=201)
    run.transport(first, first_blocks, 0)
    run.transport(other, other_blocks, 0)
    run.sync()
    paired = run.sci(subframe + 2, 2, 1, first_blocks, frequency=200)
    run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(400), slot_tags={24: other['slot']})
    run.sync()
    paired = run.sci(subframe + 2, 2, 1, other_blocks, frequency=201)
    run.stream(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(250),
               slot_tags={number: first['slot'] for number in range(1, 16)})
    run.sync()


def run_tail_run():
    run = Run('tail_run', 3)
    run.config(llr_out=60, report=70, llr_in=90)
    run.tick(200)

    # TBS 1,032 QPSK: positions 636 to 1,655 only reach the decoder in the tail
    blocks = [(3180, 2160, 66, 1656)]
    event = run.sci(200, 4, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(204, 4, 1, blocks)
    run.transport(paired, blocks, 1)
    run.sync()

    # Unreached indices in two ranges, and a shorter retransmission
    blocks = [(3180, 2500, 100, 600)]
    event = run.sci(210, 2, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(212, 2, 1, blocks)
    run.transport(paired, blocks, 1, counts=[1000])
    run.sync()

    # Two code blocks, the second stream offered right behind the first tail
    blocks = [(700, 500, 13, 363), (760, 600, 29, 409)]
    event = run.sci(220, 6, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(226, 6, 1, blocks)
    run.transport(paired, blocks, 1, counts=[333, 257])
    run.sync()

    # Tail of a truncated block (four code blocks, share 4,096)
    blocks = [(6000, 5000, 50, 3050), (4000, 2500, 4, 2004), (5000, 1000, 0, 2500), (3000, 2600, 1, 1501)]
    event = run.sci(230, 3, 0, blocks)
    assert event['truncated'] == 1
    run.transport(event, blocks, 0)
    paired = run.sci(233, 3, 1, blocks)
    run.transport(paired, blocks, 1, counts=[1500, 900, 400, 1300])
    run.sync()

    # d = 56, so the first beat spans words 0 and 1, read after another
    # slot's traffic. A pass-through stream waits right behind the tail.
    blocks = [(640, 600, 8, 64)]
    early = run.sci(240, 6, 0, blocks)
    run.transport(early, blocks, 0)
    other = [(900, 900, 31, 481)]
    between = run.sci(241, 3, 0, other)
    run.transport(between, other, 0)
    paired = run.sci(244, 3, 1, other)
    run.transport(paired, other, 1, counts=[700])
    run.sync()
    late = run.sci(246, 6, 1, blocks)
    plain = [(200, 64, 0, 100)]
    behind = run.sci(247, 0, 0, plain)
    run.transport(late, blocks, 1, counts=[400])
    run.transport(behind, plain, 0)
    run.sync()

    # Retransmission right behind its initial, llr_out held after the
    # initial's last beat, and a passed CRC taken once the retransmission has
    # surely been checked. The release waits for the retransmission's tail.
    blocks = [(800, 600, 20, 420)]
    event = run.sci(250, 4, 0, blocks)
    paired = run.sci(254, 4, 1, blocks)
    behind = run.sci(255, 0, 0, plain)
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(600), holds={37: 24})
    retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(500))
    run.op(OP_WAIT_IN, retx.source + 6)
    run.op(OP_MARK, 1)
    run.crc(event['ident'], event['slot'], ordered=False)
    run.finish_stream(initial)
    run.finish_stream(retx)
    run.transport(behind, plain, 0)
    run.sync()

    # The same with the CRC taken right after the retransmission's first
    # beat, while llr_out holds the initial's last beats. The CRC may now
    # come before the ownership check.
    event = run.sci(256, 4, 0, blocks)
    paired = run.sci(260, 4, 1, blocks)
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(600), holds={37: 40})
    word = m.crc_word(event['ident'], event['slot'], 1)
    run.race(QUEUE_CRC, word, paired['ident'], paired['slot'], 1, 0, run.llrs(500), after_first=1, ahead=initial)
    run.op(OP_MARK, 2)
    run.sync()

    # Two code blocks, block 1 right behind block 0 (no tail), and a passed
    # CRC taken once block 1 has surely been checked
    blocks = [(400, 450, 3, 203), (420, 500, 11, 221)]
    event = run.sci(262, 5, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(267, 5, 1, blocks)
    first = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(420), holds={26: 24})
    second = run.begin(paired['ident'], paired['slot'], 1, 1, 1, run.llrs(300))
    run.op(OP_WAIT_IN, second.source + 6)
    run.op(OP_MARK, 3)
    run.crc(paired['ident'], paired['slot'], ordered=False)
    run.finish_stream(first)
    run.finish_stream(second)
    run.sync()

    # Block 0 with a tail, CRC taken right after its last beat: block 1
    # either owns the slot or passes uncombined
    event = run.sci(270, 5, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(275, 5, 1, blocks)
    first = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(250))
    run.finish_stream(first)
    word = m.crc_word(paired['ident'], paired['slot'], 1)
    run.race(QUEUE_CRC, word, paired['ident'], paired['slot'], 1, 1, run.llrs(350),
             after_in=first.source + first.beats)
    run.sync()
    run.read(m.REG_STATUS)
    word_laps(run, 280)
    run.read(m.REG_STATUS)
    behind_writeback(run, 310)
    run.read(m.REG_STATUS)
    evicted_words(run, 340)
    run.read(m.REG_STATUS)
    run.finish()


def behind_writeback(run, subframe):
    """First beats that need two unheld words while the window is dirty."""
    run.config(llr_out=100, llr_in=100)

    # Retransmission right behind its initial on one slot. The initial ends
    # on words 47, 48 and 0, and the first retransmission beat needs
    # positions 1,521 to 1,536 in words 23 and 24.
    blocks = [(3084, 6176, 40, 1561)]
    event = run.sci(subframe, 4, 0, blocks, frequency=120)
    paired = run.sci(subframe + 4, 4, 1, blocks, frequency=120)
    assert paired['event'] == m.EVENT_PAIRED and paired['slot'] == event['slot']
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(6176), checked=True)
    retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(6176), timed=True, settle=False,
                     checked=True)
    run.finish_stream(initial)
    run.finish_stream(retx)
    run.sync()

    # The same across the two slots of macro 0: an initial of N = 204 on
    # slot 0, then the retransmission of slot 1 with d = 121 (words 1 and 2)
    waiting = [(400, 400, 0, 200)]
    spare = run.sci(subframe + 10, 9, 0, waiting, frequency=121)
    other_blocks = [(300, 300, 17, 138)]
    other = run.sci(subframe + 10, 6, 0, other_blocks, frequency=122)
    assert (spare['slot'], other['slot']) == (0, 1)
    run.transport(other, other_blocks, 0)
    run.crc(spare['ident'], spare['slot'], 1)
    blocks = [(204, 416, 3, 103)]
    event = run.sci(subframe + 11, 5, 0, blocks, frequency=123)
    paired = run.sci(subframe + 16, 6, 1, other_blocks, frequency=122)
    assert event['slot'] == 0 and paired['event'] == m.EVENT_PAIRED and paired['slot'] == 1
    initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(416), checked=True)
    retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(300), timed=True, settle=False,
                     checked=True)
    run.finish_stream(initial)
    run.finish_stream(retx)
    run.crc(event['ident'], event['slot'], 1)
    run.sync()


def evicted_words(run, subframe):
    """The cases of behind_writeback on every macro, with each word read back.

    The window can replace a dirty word before writing it back, and the
    word is then written from the entry a cycle later. The evicting slot
    reads the word back, and a guard transport block stored on the other
    macro of the pair shows a write that lands there instead.
    """
    run.config(llr_out=100, llr_in=100)
    held = {}
    frequencies = iter(range(130, 256))

    def store(slot, start):
        blocks = [(3136 + 64 * slot, 3136 + 64 * slot, 7 * slot, 1500 + 41 * slot)]
        frequency = next(frequencies)
        event = run.sci(start, 12, 0, blocks, frequency=frequency)
        assert event['slot'] == slot
        run.transport(event, blocks, 0)
        run.sync()
        held[slot] = (start, frequency, blocks)

    def read_back(slot, tail=False):
        start, frequency, blocks = held.pop(slot)
        paired = run.sci(start + 12, 12, 1, blocks, frequency=frequency)
        assert paired['event'] == m.EVENT_PAIRED and paired['slot'] == slot
        count = blocks[0][0] // 3 if tail else blocks[0][0]
        run.transport(paired, blocks, 1, counts=[count])
        run.sync()

    # Retransmission right behind its initial, two laps of each. Word 47
    # is evicted at the first retransmission beat and read on its first lap.
    def evict(slot, start):
        blocks = [(3084, 6176, 40, 1561)]
        frequency = next(frequencies)
        event = run.sci(start, 4, 0, blocks, frequency=frequency)
        paired = run.sci(start + 4, 4, 1, blocks, frequency=frequency)
        assert event['slot'] == slot and paired['event'] == m.EVENT_PAIRED and paired['slot'] == slot
        initial = run.begin(event['ident'], slot, 1, 0, 0, run.llrs(6176))
        retx = run.begin(paired['ident'], slot, 1, 1, 0, run.llrs(6176), settle=False)
        run.finish_stream(initial)
        run.finish_stream(retx)
        run.sync()

    # Guards on every slot
    for slot in range(8):
        store(slot, subframe)

    # Slot 6 initial of N = 204, then slot 7 retransmission right behind
    # it, while slots 4 and 5 of the pair's other macro hold guards
    read_back(6)
    read_back(7, tail=True)
    small = [(400, 400, 0, 200)]
    spare = run.sci(subframe + 1, 9, 0, small, frequency=next(frequencies))
    other_blocks = [(300, 300, 17, 138)]
    other_frequency = next(frequencies)
    other = run.sci(subframe + 1, 6, 0, other_blocks, frequency=other_frequency)
    assert (spare['slot'], other['slot']) == (6, 7)
    run.transport(other, other_blocks, 0)
    run.crc(spare['ident'], spare['slot'], 1)
    blocks = [(204, 416, 3, 103)]
    frequency = next(frequencies)
    event = run.sci(subframe + 2, 5, 0, blocks, frequency=frequency)
    paired = run.sci(subframe + 7, 6, 1, other_blocks, frequency=other_frequency)
    assert event['slot'] == 6 and paired['event'] == m.EVENT_PAIRED and paired['slot'] == 7
    initial = run.begin(event['ident'], 6, 1, 0, 0, run.llrs(416))
    retx = run.begin(paired['ident'], 7, 1, 1, 0, run.llrs(300), settle=False)
    run.finish_stream(initial)
    run.finish_stream(retx)
    run.sync()
    again = run.sci(subframe + 7, 5, 1, blocks, frequency=frequency)
    assert again['event'] == m.EVENT_PAIRED and again['slot'] == 6
    run.transport(again, blocks, 1, counts=[150])
    run.sync()
    store(6, subframe + 8)
    store(7, subframe + 8)

    # Each even slot of a pair evicts while the other holds a guard. The
    # higher pair goes first, because a free slot below takes the SCI.
    for first, second in ((4, 6), (0, 2)):
        read_back(first)
        evict(first, subframe + 9)
        store(first, subframe + 10)
        read_back(second, tail=True)
        evict(second, subframe + 11)
        read_back(first, tail=True)

    # Remaining guards
    for slot in sorted(held):
        read_back(slot, tail=slot % 4 == 3)


def run_core_reset_cbr():
    run = Run('core_reset_cbr', 4, watchdog_us=400)
    run.config(llr_out=80, report=70, llr_in=90, fe=90)
    run.measure_setup(threshold=50)
    subframe = 4990
    for _ in range(12):
        run.measured_tick(subframe)
        subframe += 1
    blocks = [(1500, 1500, 20, 770)]
    event = run.sci(subframe, 5, 0, blocks)
    run.transport(event, blocks, 0)
    run.sync()

    # Reset with an LLR stream and a subframe under way
    run.tick(subframe)
    run.sync()
    start = len(run.llr_expect)
    run.stream(7, 2, 0, 0, 0, run.llrs(3200))
    rest = run.open_subframe(subframe)
    run.op(OP_WAIT_LLR, start + 40)
    run.core_reset(skip_to=len(run.llr_expect))
    run.read(m.REG_VERSION)
    run.fe_beats(rest)
    run.row_wait()
    run.sync()

    for address in (m.REG_SUBCH, m.REG_MEAS_CAL, m.REG_CBR_CTRL, m.REG_TRACK_CTRL, m.REG_STATUS, m.REG_CBR):
        run.read(address)
    run.history(0, 4)
    run.measure_setup(threshold=50)

    # CBR over the next 110 ticks, every row measured
    subframe += 1
    for k in range(110):
        run.measured_tick(subframe)
        subframe += 1
        if k % 25 == 24:
            run.read(m.REG_CBR)
    run.history(0, 16)
    run.history(100, 8)
    run.read(m.REG_STATUS)
    run.finish()


def run_stale_slot():
    run = Run('stale_slot', 5)
    run.config(llr_out=75, report=50, llr_in=85, crc=60)
    run.tick(300)

    # Slots 0 to 4 held, X takes slot 5
    small = [(400, 400, 0, 200)]
    for k in range(5):
        run.sci(300 + k, 8, 0, small, frequency=k)
    x = run.sci(306, 8, 0, small, frequency=9)
    run.transport(x, small, 0)
    run.sync()
    run.crc(x['ident'], x['slot'], 1)
    run.sync()

    # Z reuses slot 5, then X's retransmission arrives tagged with slot 5
    z = run.sci(307, 8, 0, small, frequency=10)
    run.transport(z, small, 0)
    x_retx = run.sci(314, 8, 1, small, frequency=9)
    run.stream(x['ident'], x['slot'], 1, 1, 0, run.llrs(400))
    run.crc(x['ident'], x['slot'], 1)
    run.crc(z['ident'], z['slot'], 0)
    run.crc((z['ident'] + 1) % 256, z['slot'], 1)
    run.sync()
    run.read(m.REG_STATUS)
    z_retx = run.sci(315, 8, 1, small, frequency=10)
    run.transport(z_retx, small, 1)
    run.sync()
    run.read(m.REG_STATUS)
    assert x_retx['event'] == m.EVENT_UNPAIRED and z['slot'] == 5

    # Release the rest, then eight retransmissions that never come
    for k in range(5):
        run.crc(k, k, 1)
    run.sync()
    run.write(m.REG_TRACK_CTRL, 0x102)
    for k in range(8):
        run.sci(320, 6, 0, small, frequency=20 + k)
    run.sci(320, 6, 0, small, frequency=30)
    run.read(m.REG_STATUS)
    for subframe in range(321, 329):
        run.tick(subframe)
    run.sync()
    run.read(m.REG_STATUS)
    again = run.sci(330, 6, 0, small)
    assert again['slot'] == 0

    # CRC and expiry that meet a streaming slot wait for the stream's end
    run.transport(again, small, 0)
    run.sync()
    medium = [(2000, 2000, 5, 1005)]
    y = run.sci(331, 2, 0, medium)
    run.stream_with(lambda: run.crc(y['ident'], y['slot'], 1), y['ident'], y['slot'], 1, 0, 0, run.llrs(2000))
    run.sync()
    w = run.sci(332, 2, 0, medium)
    run.stream_with(lambda: run.tick(336), w['ident'], w['slot'], 1, 0, 0, run.llrs(2000))
    run.sync()
    run.read(m.REG_STATUS)

    # CRC pass, then expiry tick, offered from eight cycles before to three
    # after the first beat of a stream that owns its slot
    run.crc(again['ident'], again['slot'], 1)
    run.config(llr_in=100, crc=100, sci=100)
    subframe = 340
    for skew in range(-8, 4):
        initial = run.sci(subframe, 1, 0, small, frequency=60)
        word = m.crc_word(initial['ident'], initial['slot'], 1)
        run.race(QUEUE_CRC, word, initial['ident'], initial['slot'], 0, 0, run.llrs(300), skew=skew)
        run.sync()
        subframe += 1
    for skew in range(-8, 4):
        initial = run.sci(subframe, 2, 0, small, frequency=70)
        run.transport(initial, small, 0)
        paired = run.sci(subframe + 2, 2, 1, small, frequency=70)
        word = m.tick_packet(subframe + 4)
        run.race(QUEUE_SCI, word, paired['ident'], paired['slot'], 1, 0, run.llrs(250), skew=skew)
        run.sync()
        subframe += 5
    run.read(m.REG_STATUS)

    # A retransmission whose gap, frequency, mcs or priority differs from
    # the initial's in one bit is unpaired. The exact one then pairs.
    key = dict(gap=9, frequency=0xA5, mcs=0x16, priority=5)
    for field, width in (('gap', 4), ('frequency', 8), ('mcs', 5), ('priority', 3)):
        for bit in range(width):
            initial = run.sci(subframe, key['gap'], 0, small, frequency=key['frequency'], mcs=key['mcs'],
                              priority=key['priority'])
            near = dict(key)
            near[field] ^= 1 << bit
            stray = run.sci(subframe + key['gap'], near['gap'], 1, small, frequency=near['frequency'],
                            mcs=near['mcs'], priority=near['priority'])
            paired = run.sci(subframe + key['gap'], key['gap'], 1, small, frequency=key['frequency'],
                             mcs=key['mcs'], priority=key['priority'])
            assert initial['event'] == m.EVENT_ASSIGNED and stray['event'] == m.EVENT_UNPAIRED
            assert paired['event'] == m.EVENT_PAIRED
            run.crc(initial['ident'], initial['slot'], 1)
            run.sync()
            subframe += 1
    run.read(m.REG_STATUS)
    run.finish()


def run_large_block():
    run = Run('large_block', 6, watchdog_us=300)
    run.config(llr_out=80, report=60, llr_in=90)
    run.tick(500)

    # Slots 0, 2, 4 and 6 busy
    small = [(300, 300, 1, 151)]
    events = [run.sci(500, 10, 0, small, frequency=k) for k in range(8)]
    for event in events[1::2]:
        run.crc(event['ident'], event['slot'], 1)
    run.sync()
    run.read(m.REG_STATUS)

    # A large block takes slots 1 and 3
    blocks = [(6000, 6000, 7, 3007), (6200, 5000, 33, 3133)]
    large = run.sci(501, 4, 0, blocks)
    assert large['large'] == 1 and (large['slot'], large['second']) == (1, 3)
    run.transport(large, blocks, 0)
    paired = run.sci(505, 4, 1, blocks)
    run.transport(paired, blocks, 1)
    run.sync()
    run.read(m.REG_STATUS)

    # Three code blocks storing more than 16,384 positions
    for event in events[0::2]:
        run.crc(event['ident'], event['slot'], 1)
    run.sync()
    blocks = [(15372, 7200, 300, 7986)] * 3
    big = run.sci(510, 3, 0, blocks)
    assert big['truncated'] == 1
    run.transport(big, blocks, 0)
    paired = run.sci(513, 3, 1, blocks)
    run.transport(paired, blocks, 1)
    run.sync()

    # Four code blocks, share 4,096
    blocks = [(9000, 3000, 3, 4503), (9000, 2500, 100, 4600), (3000, 4500, 17, 1517), (9000, 2000, 0, 4500)]
    big = run.sci(520, 2, 0, blocks)
    run.transport(big, blocks, 0)
    paired = run.sci(522, 2, 1, blocks)
    run.transport(paired, blocks, 1)
    run.sync()

    # Retransmissions that start above L, right behind their initials. The
    # first beat passes unstored, so the first soft-buffer access falls on
    # beat 1. An initial of 16,384 ends on dirty words of the same macro,
    # so that access finds no settled entry. With d = 18,420 beat 1 also
    # crosses N and splits at L, and with d = 18,428 it starts at index 0.
    run.config(llr_out=100, llr_in=100)
    for subframe, count, start_rv2, extra in ((524, 18444, 18420, {1: 2}), (528, 16384, 18420, {1: 2}),
                                              (532, 16384, 18428, {})):
        event = run.sci(subframe, 3, 0, [(18444, count, 0, start_rv2)])
        paired = run.sci(subframe + 3, 3, 1, [(18444, 1000, 0, start_rv2)])
        assert event['large'] == 1 and paired['event'] == m.EVENT_PAIRED
        initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(count), checked=True)
        retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(1000), timed=True, settle=False,
                         checked=True)
        assert not initial.extra and retx.extra == extra
        run.finish_stream(initial)
        run.finish_stream(retx)
        run.sync()
    run.config(llr_out=80, llr_in=90)

    # Two initials for the last free slots
    for k in range(7):
        run.sci(530, 9, 0, small, frequency=40 + k)
    run.sci(531, 9, 0, blocks[:2])
    run.sci(531, 9, 0, small, frequency=50)
    run.sci(531, 9, 0, small, frequency=51)
    run.read(m.REG_STATUS)
    run.finish()


def run_subframe_wrap():
    run = Run('subframe_wrap', 7, watchdog_us=400)
    run.config(llr_out=80, report=60, sci=90)
    run.measure_setup(threshold=45)
    run.history(0, 4)

    # Ticks across 10,239 -> 0 with late, early, duplicate and stray rows
    run.tick(10230)
    run.subframe(10230)
    run.tick(10231)
    run.tick(10232)
    run.subframe(10231)
    run.tick(10233)
    run.subframe(10231)
    run.subframe(10233)
    run.subframe(10233)
    run.tick(10234)
    run.subframe(10232)
    run.subframe(10235)
    run.tick(10235)
    run.subframe(10237)
    run.tick(10236)
    run.tick(10237)
    run.subframe(10239)
    run.tick(10238)
    run.tick(10239)
    run.subframe(2)
    run.tick(0)
    run.tick(1)
    run.tick(2)
    run.subframe(0)
    run.subframe(10239)
    run.subframe(1)
    run.tick(3)
    run.subframe(3)
    run.subframe(8)
    run.tick(4)
    run.subframe(0)
    run.read(m.REG_STATUS)
    run.history(0, 16)

    # A pair whose retransmission and expiry fall after the wrap
    blocks = [(500, 500, 9, 259)]
    near = run.sci(10238, 3, 0, blocks)
    run.transport(near, blocks, 0)
    stray = run.sci(10239, 3, 0, blocks)
    paired = run.sci(1, 3, 1, blocks)
    assert paired['event'] == m.EVENT_PAIRED and stray['event'] == m.EVENT_ASSIGNED
    run.transport(paired, blocks, 1)
    run.sync()
    run.tick(5)
    run.tick(6)
    run.sync()

    # Over 1,000 ticks so that the row pointer wraps
    run.write(m.REG_CBR_CTRL, 45)
    for subframe in range(7, 1000):
        run.tick(subframe)
    run.write(m.REG_CBR_CTRL, 45 | 0x100)
    for subframe in range(1000, 1012):
        run.measured_tick(subframe)
    run.history(0, 16)
    run.history(995, 7)
    run.history(998, 5)
    run.history(999, 0)
    run.history(1000, 1)
    run.history(1023, 16)
    run.read(m.REG_CBR)
    run.read(m.REG_STATUS)
    run.finish()


def run_fe_reset():
    run = Run('fe_reset', 8, watchdog_us=300)
    run.config(report=70, fe=85)
    run.measure_setup(threshold=35)
    subframe = 700

    # Odd number of rows, then a reset inside a subframe
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1
    run.tick(subframe)
    run.open_subframe(subframe)
    run.wait_fe(3)
    run.fe_reset()
    subframe += 1
    for _ in range(3):
        run.tick(subframe)
        subframe += 1
    run.row_wait()
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1
    run.read(m.REG_STATUS)

    # Even number of rows, then a configuration write and a reset at once
    run.measured_tick(subframe)
    subframe += 1
    run.write(m.REG_SUBCH, 8 | (6 << 4) | (2 << 10))
    run.write(m.REG_CBR_CTRL, 60 | 0x100)
    run.drain(QUEUE_SCI)
    run.fe_reset()
    run.tick(subframe)
    subframe += 1
    run.row_wait()
    for _ in range(6):
        run.measured_tick(subframe, channels=8, size=6, first=2)
        subframe += 1
    run.history(0, 16)

    # Reset with no traffic, then more rows
    run.fe_reset(first_access=False)
    for _ in range(5):
        run.measured_tick(subframe, channels=8, size=6, first=2)
        subframe += 1
    run.history(0, 8)
    run.read(m.REG_STATUS)
    run.read(m.REG_SUBCH)

    # Reset while a new layout reaches the fe domain, one fe cycle later
    # each time. The set is sent again after the reset, so the next row
    # always uses the new layout.
    wide = dict(channels=8, size=6, first=2)
    narrow = dict(channels=3, size=11, first=9)
    for delay in range(16):
        run.write(m.REG_SUBCH, narrow['channels'] | (narrow['size'] << 4) | (narrow['first'] << 10))
        run.drain(QUEUE_SCI)
        run.wait_fe(delay)
        run.fe_reset(first_access=False)
        run.measured_tick(subframe, **narrow)
        subframe += 1
        run.write(m.REG_SUBCH, wide['channels'] | (wide['size'] << 4) | (wide['first'] << 10))
        run.measured_tick(subframe, **wide)
        subframe += 1
    run.history(0, 16)
    run.read(m.REG_STATUS)
    run.finish()


def run_core_reset_rows():
    run = Run('core_reset_rows', 9, watchdog_us=300)
    run.config(report=70, llr_out=80)
    run.measure_setup(threshold=40)
    subframe = 900

    # Odd number of rows, core reset inside the next subframe
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1
    run.tick(subframe)
    rest = run.open_subframe(subframe)
    run.wait_fe(2)
    run.core_reset()
    run.fe_beats(rest)
    for address in (m.REG_VERSION, m.REG_SUBCH, m.REG_MEAS_CAL, m.REG_CBR_CTRL, m.REG_TRACK_CTRL,
                    m.REG_STATUS, m.REG_CBR):
        run.read(address)
    subframe += 1
    for _ in range(5):
        run.measured_tick(subframe)
        subframe += 1
    run.history(0, 8)
    run.read(m.REG_STATUS)

    # Even number of rows, a row that crosses before the first tick
    run.measure_setup(threshold=40)
    run.write(m.REG_SUBCH, 4 | (12 << 4) | (1 << 10))
    for _ in range(3):
        run.measured_tick(subframe, channels=4, size=12, first=1)
        subframe += 1
    run.tick(subframe)
    rest = run.open_subframe(subframe, channels=4, size=12, first=1)
    run.wait_fe(4)
    run.core_reset(first_access=False)
    run.fe_beats(rest)
    run.settle_config()
    run.subframe(subframe + 1)
    subframe += 2
    run.read(m.REG_STATUS)
    for _ in range(4):
        run.measured_tick(subframe)
        subframe += 1
    run.history(0, 6)
    run.read(m.REG_STATUS)
    run.read(m.REG_CBR)
    run.finish()


def run_registers():
    run = Run('registers', 10)
    run.config(report=25, llr_out=60)

    # Register map
    for address in range(0, 9):
        run.read(address)
    for address in range(0, 9):
        run.write(address, 0xFFFFFFFF)
    for address in range(0, 9):
        run.read(address)
    run.write(m.REG_SUBCH, 0)
    run.read(m.REG_SUBCH)
    run.write(m.REG_SUBCH, 12 | (7 << 4) | (3 << 10))
    run.write(m.REG_MEAS_CAL, CALIBRATION)
    run.write(m.REG_CBR_CTRL, 30 | 0x100)
    run.write(m.REG_TRACK_CTRL, 0x104)
    run.read(0xFF)
    run.write(0x80, 0x1234)
    run.read(0x80)

    # Out-of-range subchannel counts are taken as 1 and 8
    run.tick(10)
    run.subframe(10)
    run.write(m.REG_SUBCH, 0 | (10 << 4))
    run.tick(11)
    run.subframe(11)
    run.write(m.REG_SUBCH, 0xA5)

    # Bad packets
    for beats in ([m.put(0, 63, 60) | 5], [m.put(6, 63, 60), 1, 2], [m.put(15, 63, 60)],
                  [m.write_packet(m.REG_SUBCH, 3)] * 2, [m.tick_packet(12), 0],
                  [m.sci_header(12, 2, 0, 1, 1, 1, 2), m.sci_block(200, 200, 0, 100)],
                  [m.sci_header(12, 2, 0, 1, 1, 1, 1)] + [m.sci_block(200, 200, 0, 100)] * 2):
        run.sci_packet(beats)
    run.read(m.REG_STATUS)
    run.read(m.REG_SUBCH)

    # SCIs that get no slot, and their pass-through streams with repetition
    refused = [(31, 100, 0, 10), (200, 0, 0, 100), (200, 100, 200, 10), (200, 100, 0, 250)]
    for block in refused:
        run.sci(20, 4, 0, [block])
    plain = run.sci(20, 0, 0, [(132, 700, 3, 69)])
    run.transport(plain, [(132, 700, 3, 69)], 0)
    lone = run.sci(21, 4, 1, [(132, 300, 3, 69)])
    run.transport(lone, [(132, 300, 3, 69)], 1)

    # Every report source at once under back-pressure
    run.sync()
    run.config(report=10)
    blocks = [(400, 400, 0, 200)]
    for k in range(3):
        run.sci(30 + k, 5, 0, blocks, sync=False)
        run.read(m.REG_VERSION)
        run.history(k, 3)
        run.tick(30 + k)
        run.read(m.REG_STATUS)
    run.sync()
    run.config(report=60)

    # Release events switched off
    run.write(m.REG_TRACK_CTRL, 0x004)
    run.sync()
    run.read(m.REG_STATUS)
    for slot in range(3):
        record = run.model.slots[slot].record
        run.crc(record.owner, slot, 1)
    run.sync()
    run.wait_core(50)
    run.read(m.REG_STATUS)
    run.write(m.REG_TRACK_CTRL, 0x104)
    for subframe in range(33, 45):
        run.tick(subframe)
    run.read(m.REG_CBR)
    run.finish()


def run_random_mix():
    run = Run('random_mix', 11, watchdog_us=400)
    run.config(llr_out=55, report=45, llr_in=70, sci=70, crc=60, fe=75)
    rng = run.random
    run.measure_setup(threshold=rng.randint(20, 70))
    subframe = rng.randrange(m.SUBFRAMES)
    pending = []
    for step in range(60):
        roll = rng.random()
        if roll < 0.3:
            run.measured_tick(subframe)
            subframe += 1
        elif roll < 0.4:
            run.tick(subframe)
            subframe += 1
        elif roll < 0.7:
            count = rng.randint(1, 2)
            blocks = []
            for _ in range(count):
                n = rng.randint(32, 2000)
                blocks.append((n, rng.randint(1, 2 * n), rng.randrange(n), rng.randrange(n)))
            gap = rng.randint(0, 6)
            frequency = rng.randrange(256)
            event = run.sci(subframe, gap, 0, blocks, frequency=frequency)
            run.transport(event, blocks, 0)
            run.sync()
            if event['event'] == m.EVENT_ASSIGNED:
                pending.append((subframe, gap, frequency, blocks, event))
        elif pending:
            start, gap, frequency, blocks, event = pending.pop(rng.randrange(len(pending)))
            if rng.random() < 0.2:
                run.crc(event['ident'], event['slot'], rng.randint(0, 1))
                run.sync()
                continue
            paired = run.sci(start + gap, gap, 1, blocks, frequency=frequency)
            counts = [rng.randint(1, 2 * block[0]) for block in blocks]
            run.transport(paired, blocks, 1, counts=counts)
            run.sync()
        if step % 15 == 14:
            run.read(m.REG_STATUS)
            run.read(m.REG_CBR)
            run.history(rng.randrange(8), rng.randint(1, 4))
    run.finish()


# ----------------------------------------------------------------------
# Reset, crossing and history corner runs
# ----------------------------------------------------------------------

OP_PIN_RESET = 0x40
OP_FE_CLOCK = 0x41


def pin_reset(run, phase_ps, offered=4, hold=20):
    """Core pin asserted phase_ps after an edge, with every queue still offered.

    Report and llr_out beats expected so far may be cut by the reset. The
    bench checks that no port is open at any edge while the pin is low.
    """
    run.collect()
    count = run.report_beats
    run.op(OP_PIN_RESET, (offered << 176) | (phase_ps << 160) | (len(run.llr_expect) << 128) | (count[1] << 96)
           | (count[3] << 64) | (count[4] << 32) | count[5])
    run.model.reset_core()
    run.reports_taken = len(run.model.reports)
    run.tail_end = 0
    run.previous_stream = None
    run.stream(3, 0, 1, 0, 0, run.llrs(40))
    run.crc(3, 0, 1, ordered=False)
    run.op(OP_CORE_RELEASE, hold)
    run.config_pending = True


def run_reset_handshake():
    run = Run('reset_handshake', 13, watchdog_us=300)
    run.config(llr_out=90, report=85, llr_in=95, sci=90)
    run.measure_setup(threshold=40)
    subframe = 2000
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1

    # A stream, a history answer, register reads and a CRC in flight, with
    # the pin asserted at a different phase and moment each time
    phases = (40, 190, 330, 470, 610, 750, 880)
    for number, phase in enumerate(phases):
        run.sync()
        start = len(run.llr_expect)
        run.stream(7, 2, 0, 0, 0, run.llrs(3200))
        run.history(0, 16)
        for address in (m.REG_STATUS, m.REG_CBR, m.REG_VERSION, m.REG_SUBCH, m.REG_STATUS) * 3:
            run.read(address)
        run.crc(9, 5, 1, ordered=False)
        run.op(OP_WAIT_LLR, start + 12 + 23 * number)
        pin_reset(run, phase)

        # First accesses, then rows again
        run.read(m.REG_STATUS)
        run.history(0, 2)
        run.measure_setup(threshold=40)
        for _ in range(2):
            run.measured_tick(subframe)
            subframe += 1
    run.history(0, 4)
    run.read(m.REG_STATUS)
    run.finish()


def stopped_core_reset(run, ticks):
    """Core reset alone while fe_clk is stopped low, then the clock runs again."""
    run.op(OP_FE_CLOCK, 0)
    run.core_reset()
    run.read(m.REG_STATUS)
    for subframe in ticks:
        run.tick(subframe)
    run.read(m.REG_STATUS)
    run.sync()
    run.op(OP_FE_CLOCK, 1)
    run.wait_fe(40)
    run.wait_core(200)
    run.read(m.REG_STATUS)


def run_stopped_clock_reset():
    run = Run('stopped_clock_reset', 14, watchdog_us=300)
    run.config(report=80, llr_out=85)
    run.measure_setup(threshold=40)
    subframe = 1500
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1

    # Odd number of rows, later subframes ticked while the clock is stopped
    stopped_core_reset(run, (subframe + 3, subframe + 4))
    subframe += 5
    run.measure_setup(threshold=40)
    for _ in range(3):
        run.measured_tick(subframe)
        subframe += 1

    # The last row's own subframe ticked again, where a row left over from
    # before the reset would be filed
    stale = subframe - 1
    stopped_core_reset(run, (stale,))
    run.tick(stale + 1)
    run.tick(stale + 2)
    run.history(0, 3)
    run.read(m.REG_STATUS)
    run.finish()


def run_stopped_clock_power_up():
    """fe_clk never starts, so the fe flops keep their power-up values."""
    run = Run('stopped_clock_power_up', 15, fe_clock=False)
    run.config(report=80, llr_out=85, llr_in=90)
    run.read(m.REG_STATUS)
    run.read(m.REG_CBR)
    run.measure_setup(threshold=40)
    run.write(m.REG_SUBCH, 4 | (12 << 4) | (1 << 10))
    for address in (m.REG_SUBCH, m.REG_MEAS_CAL, m.REG_CBR_CTRL):
        run.read(address)

    # Core side alone: ticks, a transport block and its retransmission
    subframe = 600
    for _ in range(6):
        run.tick(subframe)
        subframe += 1
    blocks = [(1500, 1500, 20, 770)]
    event = run.sci(subframe, 4, 0, blocks)
    run.transport(event, blocks, 0)
    paired = run.sci(subframe + 4, 4, 1, blocks)
    run.transport(paired, blocks, 1)
    run.crc(paired['ident'], paired['slot'], 1)
    for _ in range(6):
        run.tick(subframe)
        subframe += 1
    run.history(0, 8)
    run.read(m.REG_STATUS)
    run.read(m.REG_CBR)
    run.finish()


def run_fe_reset_restart():
    run = Run('fe_reset_restart', 28, watchdog_us=300)
    run.config(report=80, fe=90)
    run.measure_setup(threshold=40)
    subframe = 3000
    for _ in range(2):
        run.measured_tick(subframe)
        subframe += 1

    # The shortest second reset that the bench can give lasts three fe
    # edges at the crossing reset. It ends while the answer to the dropped
    # request is still up only if it starts in the edge after the drop,
    # and then only at some phases of the two clocks, so a few gaps are
    # swept over phase steps of about 0.2 ns. The rows after each pair
    # show that the request was raised again once the answer fell.
    for phase in range(10):
        for gap in range(3):
            run.wait_fe(phase)
            run.fe_reset(first_access=False)
            run.wait_fe(gap)
            run.fe_reset(hold=0, first_access=False)
            run.measured_tick(subframe)
            run.measured_tick(subframe + 1)
            subframe += 2
            run.history(0, 2)
    run.read(m.REG_STATUS)
    run.finish()


def run_core_reset_restart():
    run = Run('core_reset_restart', 29, watchdog_us=300)
    run.config(report=80, llr_out=85)
    subframe = 3200

    # The same on the core side, where the shortest reset lasts six core
    # edges
    for phase in range(10):
        for gap in range(3):
            run.sync()
            run.wait_fe(phase)
            run.core_reset(first_access=False)
            run.wait_core(gap)
            run.core_reset(hold=0, first_access=False)
            run.measure_setup(threshold=40)
            run.measured_tick(subframe)
            run.measured_tick(subframe + 1)
            subframe += 2
            run.history(0, 2)
    run.read(m.REG_STATUS)
    run.finish()


def run_history_stall_row():
    run = Run('history_stall_row', 16)
    run.config(report=90)
    run.measure_setup(threshold=40)
    subframe = 3100
    for _ in range(20):
        run.measured_tick(subframe)
        subframe += 1

    # Row t crosses and row t + 1 is made while a 16-row answer waits for
    # report_tready. Closed rows are asked for, so the answer does not
    # depend on when row t is filed.
    run.tick(subframe)
    run.sync()
    run.config(report=0)
    run.history(3, 16)
    run.drain(QUEUE_SCI)
    run.wait_core(20)
    run.subframe(subframe)
    run.subframe(subframe + 1)
    run.config(report=90)
    run.tick(subframe + 1)
    run.tick(subframe + 2)
    run.history(0, 4)
    run.read(m.REG_STATUS)
    run.finish()


def steady_beats(run, number):
    """24 beats whose PRBs fall in one subchannel under every layout used here.

    PRBs 1 to 5 modulo 6, below 48, map to the same subchannel with 8
    subchannels of 6 PRBs from PRB 0 or from PRB 1, so the row does not
    depend on which layout a beat meets.
    """
    beats = [(m.sample_data(run.samples(2047)), m.sample_user(number % m.SUBFRAMES, 0, 0, 0))]
    prbs = [6 * s + run.random.randint(1, 5) for s in range(8)]
    prbs += [6 * run.random.randrange(8) + run.random.randint(1, 5) for _ in range(7)]
    for prb in prbs:
        re = 12 * prb + 4 * run.random.randrange(3)
        amplitude = run.random.choice((3, 40, 300, 2047))
        beats.append((m.sample_data(run.samples(amplitude)), m.sample_user(number, run.random.randint(1, 12), re, 0)))
    for prb in prbs[:8]:
        re = 12 * prb + 4 * run.random.randrange(3)
        symbol = run.random.choice(m.DMRS_SYMBOLS)
        beats.append((m.sample_data(run.samples(run.random.choice((5, 60, 900)))), m.sample_user(number, symbol, re, 1)))
    head, rest = beats[0], beats[1:]
    run.random.shuffle(rest)
    return [head] + rest


def all_sensed(row):
    return all(m.bits(row, 16 * s + 15, 16 * s + 15) for s in range(8))


def run_subch_write_row():
    run = Run('subch_write_row', 17, watchdog_us=300)
    run.config(report=90)
    run.measure_setup(threshold=40)
    layouts = (8 | (6 << 4) | (0 << 10), 8 | (6 << 4) | (1 << 10))
    run.write(m.REG_SUBCH, layouts[0])
    subframe = 4200
    for _ in range(3):
        run.measured_tick(subframe, beats=steady_beats(run, subframe))
        subframe += 1

    # A SUBCH write taken at sci, then a subframe's first beat a few fe
    # cycles later, over a sweep of delays and both clock phases
    for number in range(16):
        run.tick(subframe)
        run.drain(QUEUE_SCI)
        run.wait_core(30)
        run.write(m.REG_SUBCH, layouts[(number + 1) % 2])
        run.drain(QUEUE_SCI)
        run.wait_fe(number % 8)
        beats = steady_beats(run, subframe)
        run.fe_beats(beats)
        before = run.model.measure(beats)
        run.model.config_arrive()
        row = run.model.measure(beats)
        assert row == before and all_sensed(row)
        run.config_pending = False
        run.row_wait()
        run.model.row_arrive(subframe, row)
        run.history(0, 1)
        subframe += 1
    run.read(m.REG_STATUS)
    run.finish()


def crc_after_output(run, ident, slot, cycles):
    """Passed CRC taken `cycles` after the last llr_out beat expected so far."""
    word = m.crc_word(ident, slot, 1)
    run.op(OP_HOLD, QUEUE_CRC << 160)
    run.op(OP_CRC, word)
    run.op(OP_LET_AFTER, (QUEUE_CRC << 160) | ((cycles - 1) << 32) | len(run.llr_expect))
    run.model.crc(word)
    run.collect()


def expiry_with_crc(run, subframe, ident, slot, skew):
    """Expiry tick and passed CRC for one slot, the CRC taken `skew` cycles after the tick.

    The two ports reach the tracker in no fixed order, so the one release
    event may name either cause.
    """
    word = m.crc_word(ident, slot, 1)
    packet = m.tick_packet(subframe % m.SUBFRAMES)
    run.sync()
    first = len(run.model.reports)
    other = copy.deepcopy(run.model)
    other.crc(word)
    other.sci_packet([packet])
    run.op(OP_HOLD, (QUEUE_SCI | QUEUE_CRC) << 160)
    run.packet([packet])
    run.op(OP_CRC, word)
    run.let({QUEUE_SCI: 10, QUEUE_CRC: 10 + skew})
    run.model.sci_packet([packet])
    run.model.crc(word)
    events = [report for report in run.model.reports[first:] if report[0] == m.REPORT_EVENT]
    assert len(events) == 1 and len(other.reports) == len(run.model.reports)
    for number in range(first, len(run.model.reports)):
        word, alternative = run.model.reports[number][1][0], other.reports[number][1][0]
        if word != alternative:
            run.report_others[number] = (1 << 18) | (m.bits(alternative, 59, 56) << 14) | m.bits(alternative, 38, 25)
    run.collect()


def run_release_once():
    run = Run('release_once', 20)
    run.config(llr_out=100, llr_in=100, crc=100)
    run.tick(600)

    # E = 300 over N = 200 leaves no tail run, so the release follows the
    # last stream beat. A passed CRC taken just after it must add no event.
    initial_blocks = [(200, 200, 5, 105)]
    retx_blocks = [(200, 300, 5, 105)]
    subframe = 601
    for cycles in range(1, 6):
        event = run.sci(subframe, 4, 0, initial_blocks)
        run.transport(event, initial_blocks, 0)
        paired = run.sci(subframe + 4, 4, 1, retx_blocks)
        assert paired['event'] == m.EVENT_PAIRED
        run.transport(paired, retx_blocks, 1)
        crc_after_output(run, paired['ident'], paired['slot'], cycles)
        run.sync()
        run.read(m.REG_STATUS)
        subframe += 1
    run.finish()


def run_release_expiry():
    run = Run('release_expiry', 21)
    run.config(sci=100, crc=100)
    run.write(m.REG_TRACK_CTRL, 0x100)
    run.tick(700)

    # Margin 0, so the tick of subframe n + gap expires the slot, with a
    # passed CRC from three cycles before the tick to twelve after
    blocks = [(400, 400, 0, 200)]
    subframe = 701
    for skew in range(-3, 13):
        event = run.sci(subframe, 2, 0, blocks)
        assert event['event'] == m.EVENT_ASSIGNED
        expiry_with_crc(run, subframe + 2, event['ident'], event['slot'], skew)
        run.sync()
        run.read(m.REG_STATUS)
        subframe += 3
    run.finish()


def run_second_slot_stream():
    run = Run('second_slot_stream', 22)
    run.config(llr_out=100, llr_in=100)
    run.tick(800)

    # Stored counts 4,283 + 4,646 = 8,929, so slots 0 and 1
    blocks = [(5823, 4283, 2216, 5170), (8445, 4646, 5830, 6662)]
    event = run.sci(801, 3, 0, blocks)
    assert event['large'] == 1 and (event['slot'], event['second']) == (0, 1)
    run.transport(event, blocks, 0)
    paired = run.sci(804, 3, 1, blocks)
    assert paired['event'] == m.EVENT_PAIRED and paired['second'] == 1

    # Tagged with the second slot, which no stream owns
    stray = run.stream(paired['ident'], paired['second'], 1, 1, 0, run.llrs(485), timed=True, hold_checked=True)
    assert len(stray) == 31 and all(beat['uncombined'] for beat in stray)
    run.sync()

    # The stored copy is untouched for the retransmission itself
    run.transport(paired, blocks, 1)
    run.sync()
    run.read(m.REG_STATUS)
    run.finish()


def run_combiner_waits():
    run = Run('combiner_waits', 23)
    run.config(llr_out=100, llr_in=100)
    run.tick(900)

    # B in slot 0 with its initial sent, A in slot 1 of the same macro
    b_blocks = [(757, 757, 51, 660)]
    a_blocks = [(1099, 85, 839, 666), (1674, 15, 315, 25)]
    b_event = run.sci(901, 4, 0, b_blocks)
    run.transport(b_event, b_blocks, 0)
    a_event = run.sci(902, 6, 0, a_blocks)
    b_paired = run.sci(905, 4, 1, b_blocks)
    assert (b_event['slot'], a_event['slot']) == (0, 1) and b_paired['event'] == m.EVENT_PAIRED

    # A's two initials and B's retransmission with no idle cycle between
    run.drain(QUEUE_LLR)
    run.wait_core(24)
    first = run.begin(a_event['ident'], a_event['slot'], 1, 0, 0, run.llrs(85), checked=True)
    second = run.begin(a_event['ident'], a_event['slot'], 1, 0, 1, run.llrs(15), checked=True)
    retx = run.begin(b_paired['ident'], b_paired['slot'], 1, 1, 0, run.llrs(757), checked=True)
    assert (first.beats, second.beats, retx.beats) == (6, 1, 48) and retx.first_stored == 0
    for stream in (first, second, retx):
        run.finish_stream(stream)
    run.sync()
    run.read(m.REG_STATUS)
    run.finish()


def run_wait_after_crossing():
    run = Run('wait_after_crossing', 24)
    run.config(llr_out=100, llr_in=100)
    run.tick(1000)

    # N = 519, d = 503, retransmission right behind another slot's
    # initial. The initials end with a beat that crosses N, or with none.
    blocks = [(519, 519, 0, 503)]
    subframe = 1001
    for other_blocks in ([(90, 100, 0, 10)], [(70, 150, 0, 10)], [(200, 250, 0, 10)], [(100, 90, 0, 10)]):
        event = run.sci(subframe, 4, 0, blocks, frequency=1)
        run.transport(event, blocks, 0)
        other = run.sci(subframe + 1, 6, 0, other_blocks, frequency=2)
        paired = run.sci(subframe + 4, 4, 1, [(519, 700, 0, 503)], frequency=1)
        assert paired['event'] == m.EVENT_PAIRED and other['slot'] != paired['slot']
        run.drain(QUEUE_LLR)
        run.wait_core(24)
        ahead = run.begin(other['ident'], other['slot'], 1, 0, 0, run.llrs(other_blocks[0][1]), checked=True)
        retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(700), checked=True)
        assert retx.extra == {33: 1}
        run.finish_stream(ahead)
        run.finish_stream(retx)
        run.crc(other['ident'], other['slot'], 1)
        run.sync()
        subframe += 8
    run.read(m.REG_STATUS)
    run.finish()


def run_follow_wait():
    run = Run('follow_wait', 25)
    run.config(llr_out=100, llr_in=100)
    run.tick(1100)

    # N = 988, d = 444, retransmission right behind its own initial, whose
    # last beats land on or near the words that the first retransmission
    # beat reads
    subframe = 1101
    for count in (452, 460, 476, 524, 988, 1432):
        event = run.sci(subframe, 4, 0, [(988, count, 0, 444)])
        paired = run.sci(subframe + 4, 4, 1, [(988, 988, 0, 444)])
        assert paired['event'] == m.EVENT_PAIRED and paired['slot'] == event['slot']
        initial = run.begin(event['ident'], event['slot'], 1, 0, 0, run.llrs(count), checked=True)
        retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(988), timed=True, settle=False,
                         checked=True)
        assert retx.follows
        run.finish_stream(initial)
        run.finish_stream(retx)
        run.sync()
        subframe += 8
    run.read(m.REG_STATUS)
    run.finish()


def run_unowned_hold():
    run = Run('unowned_hold', 26)
    run.config(llr_out=100, llr_in=100)
    run.tick(1200)

    # Combining retransmissions that do not own their slot: a code block
    # beyond C, a slot freed by CRC, a free slot, and a stale identifier
    # right behind an owning stream
    blocks = [(519, 519, 0, 503)]
    subframe = 1201
    for count in (5, 16, 40, 100):
        event = run.sci(subframe, 4, 0, blocks)
        run.transport(event, blocks, 0)
        paired = run.sci(subframe + 4, 4, 1, blocks)
        assert paired['event'] == m.EVENT_PAIRED
        run.stream(paired['ident'], paired['slot'], 1, 1, 1, run.llrs(count), timed=True, hold_checked=True)
        run.stream(paired['ident'], 7, 1, 1, 0, run.llrs(count), timed=True, hold_checked=True)
        owner = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(519))
        stale = run.begin((paired['ident'] + 9) % 256, paired['slot'], 1, 1, 0, run.llrs(count), hold_checked=True)
        run.finish_stream(owner)
        run.finish_stream(stale)
        run.sync()
        again = run.sci(subframe + 1, 4, 0, blocks)
        run.crc(again['ident'], again['slot'], 1)
        run.stream(again['ident'], again['slot'], 1, 1, 0, run.llrs(count), timed=True, hold_checked=True)
        run.sync()
        subframe += 8
    run.read(m.REG_STATUS)
    run.finish()


def run_stored_after_gap():
    run = Run('stored_after_gap', 27)
    run.config(llr_out=100, llr_in=100)
    run.tick(1300)

    # Retransmissions in slot 0 with L = N - 16 and d = N - 32, right
    # behind initials in slot 1 of the same macro. A stored beat is followed
    # by an unstored beat that ends exactly at N and by stored beats from
    # index 0, and none of them splits or crosses. The initials' words still
    # fill the window at the wrap. Only the first beat may wait, so the
    # fourth beat after the wrap is held to the latency limit.
    subframe = 1301
    for n, ahead_blocks in ((464, [(1099, 85, 839, 666), (1674, 15, 315, 25)]),
                            (212, [(300, 40, 0, 0)]),
                            (520, [(300, 70, 0, 0), (200, 20, 0, 0)])):
        blocks = [(n, n - 16, 0, n - 32)]
        event = run.sci(subframe, 4, 0, blocks)
        run.transport(event, blocks, 0)
        ahead = run.sci(subframe + 1, 6, 0, ahead_blocks)
        paired = run.sci(subframe + 4, 4, 1, [(n, n, 0, n - 32)])
        assert (event['slot'], ahead['slot']) == (0, 1) and paired['event'] == m.EVENT_PAIRED

        run.drain(QUEUE_LLR)
        run.wait_core(24)
        initials = [run.begin(ahead['ident'], ahead['slot'], 1, 0, r, run.llrs(block[1]), checked=True)
                    for r, block in enumerate(ahead_blocks)]
        retx = run.begin(paired['ident'], paired['slot'], 1, 1, 0, run.llrs(n), checked=True)
        assert retx.first_stored == 0 and all(number > 8 for number in retx.extra)
        assert run.latency_flags(retx, 5) >> 225 & 1
        for stream in initials + [retx]:
            run.finish_stream(stream)
        run.crc(ahead['ident'], ahead['slot'], 1)
        run.sync()
        subframe += 8
    run.read(m.REG_STATUS)
    run.finish()


def run_subframes_back_to_back():
    """Subframes whose beats follow one another with no gap.

    Each subframe's first beat is offered in the cycle after the previous
    subframe's last beat has been taken, so it waits at fe_sample while the
    previous row's codes are computed (interface specification 9.4) and must not
    reach the sums before they have been read. Three ticks open the three
    rows first, so every row is filed as it crosses.
    """
    run = Run('subframes_back_to_back', 28, watchdog_us=300)
    run.config(report=80)
    run.measure_setup(threshold=40)
    subframe = 5100
    for chain, fe_ready in enumerate((100, 100, 60)):
        run.config(fe=fe_ready)
        numbers = [subframe + k for k in range(3)]
        for number in numbers:
            run.tick(number)
        run.settle_config()
        run.sync(QUEUE_SCI, llr=False, kinds=(5,))
        layout = dict(channels=8, size=6) if chain == 1 else {}
        rows = []
        for number in numbers:
            beats = run.subframe_beats(number, **layout)
            # Enough beats that the previous row has crossed before this
            # one is coded, so that no row is discarded in the fe domain
            assert len(beats) >= 8, (number, len(beats))
            run.fe_beats(beats)
            rows.append(run.model.measure(beats))
        run.row_wait()
        for number, row in zip(numbers, rows):
            assert row is not None and row != 0
            run.model.row_arrive(number, row)
        run.history(0, 3)
        subframe += 3
    run.read(m.REG_STATUS)
    run.finish()


RUNS = [run_workload, run_small_block, run_tail_run, run_core_reset_cbr, run_stale_slot, run_large_block,
        run_subframe_wrap, run_fe_reset, run_core_reset_rows, run_registers, run_random_mix, run_workload_tail,
        run_reset_handshake, run_stopped_clock_reset, run_stopped_clock_power_up, run_history_stall_row,
        run_subch_write_row, run_release_once, run_release_expiry, run_second_slot_stream, run_combiner_waits, run_wait_after_crossing,
        run_follow_wait, run_unowned_hold, run_stored_after_gap, run_fe_reset_restart, run_core_reset_restart,
        run_subframes_back_to_back]


def main():
    for build in RUNS:
        build()


if __name__ == '__main__':
    main()
