# ----------------------------------------------------------------------
# selftest.py    Hand-computed checks of the model arithmetic
# ----------------------------------------------------------------------

import math
import sys

from model import pssch as m


def check(name, got, want):
    if got != want:
        print(f'FAIL {name}: got {got}, want {want}')
        return 1
    return 0


def main():
    failures = 0

    # Logarithm table
    for f in range(16):
        failures += check(f'F[{f}]', m.LOG_FRACTION[f], int(math.floor(16 * math.log2(1 + f / 16) + 0.5)))
    failures += check('lg(1)', m.log2_sixteenths(1), 0)
    failures += check('lg(2)', m.log2_sixteenths(2), 16)
    failures += check('lg(3)', m.log2_sixteenths(3), 25)
    failures += check('lg(4)', m.log2_sixteenths(4), 32)
    failures += check('lg(1000)', m.log2_sixteenths(1000), 159)
    failures += check('lg(2^36)', m.log2_sixteenths(1 << 36), 576)

    # Levels and codes
    # lg(10^6) = 16*19 + F[14] = 319, and 319*771 >> 8 = 960 sixteenths (60 dB)
    failures += check('P(10^6, 1, 0)', m.level(10 ** 6, 1, 0), 960)
    failures += check('S-RSSI 60 dB, offset -100 dB', m.rssi_code(10 ** 6, 1, -1600), 61)
    failures += check('S-RSSI -6 dB', m.rssi_code(1, 4, 0), 94)
    failures += check('S-RSSI clamp high', m.rssi_code(10 ** 6, 1, 0), 101)
    failures += check('S-RSSI clamp low', m.rssi_code(1, 4, -2048), 0)
    failures += check('RSRP 60 dB, offset -130 dB', m.rsrp_code(10 ** 6, 1, -2080), 71)
    failures += check('RSRP clamp high', m.rsrp_code(10 ** 6, 1, 0), 97)

    # CBR code
    failures += check('CBR 0/0', m.cbr_code(0, 0), 0)
    failures += check('CBR 1/3', m.cbr_code(1, 3), 33)
    failures += check('CBR 800/800', m.cbr_code(800, 800), 100)

    # Combining and requantization
    failures += check('y(31, 7)', m.combined(31, 7), 31)
    failures += check('v(31)', m.requantized(31), 7)
    failures += check('y(-32, -8)', m.combined(-32, -8), -32)
    failures += check('v(-32)', m.requantized(-32), -8)
    failures += check('y(5, -2)', m.combined(5, -2), -3)
    failures += check('v(-3)', m.requantized(-3), -1)
    failures += check('v(2)', m.requantized(2), 1)
    failures += check('v(1)', m.requantized(1), 0)
    failures += check('v(-2)', m.requantized(-2), 0)
    failures += check('v(-6)', m.requantized(-6), -1)

    # Tail runs: TBS 1,032 QPSK case, positions 636 to 1,655 stay unsent
    failures += check('tail N=3180', m.tail_ranges((1656 - 66) % 3180, 2160, 3180, 2160), [(570, 1590)])
    failures += check('tail wrap', m.tail_ranges(10, 50, 100, 90), [(60, 90), (0, 10)])
    failures += check('tail empty', m.tail_ranges(10, 100, 100, 100), [])

    # Slot sizing: three code blocks of 7,200 stored share 16,384
    model = m.Model()
    model.tick(0)
    header = m.sci_header(0, 4, 0, 1, 2, 3, 3)
    blocks = [m.sci_block(15372, 7200, 0, 7700) for _ in range(3)]
    model.sci([header] + blocks)
    word = model.reports[-1][1][0]
    failures += check('event', m.bits(word, 59, 56), m.EVENT_ASSIGNED)
    failures += check('large', m.bits(word, 41, 41), 1)
    failures += check('second slot', m.bits(word, 44, 42), 1)
    failures += check('truncated', m.bits(word, 39, 39), 1)
    record = model.slots[0].record
    failures += check('share', [block.base for block in record.blocks], [0, 5440, 10880])
    failures += check('stored', [block.stored for block in record.blocks], [5440] * 3)

    # A retransmission right behind its initial, CRC pass while both stream
    model = m.Model()
    model.tick(0)
    block = [m.sci_block(400, 400, 0, 200)]
    model.sci([m.sci_header(10, 2, 0, 1, 2, 3, 1)] + block)
    model.sci([m.sci_header(12, 2, 1, 1, 2, 3, 1)] + block)
    initial = model.open_stream(0, 0, 1, 0, 0)
    model.stream_beats(initial, [[1] * 16] * 25)
    retx = model.open_stream(0, 0, 1, 1, 0)
    model.stream_beats(retx, [[2] * 16] * 10)
    model.crc(m.crc_word(0, 0, 1))
    model.close_stream(initial)
    failures += check('slot kept while the retransmission streams', model.slots[0].state, 'paired')
    outputs = model.close_stream(retx)
    failures += check('retransmission combined', outputs[0]['uncombined'], 0)
    failures += check('retransmission tail', sum(beat['tail'] for beat in outputs), 16)
    model.tick(20)
    events = [m.bits(words[0], 59, 56) for kind, words in model.reports if kind == m.REPORT_EVENT]
    failures += check('events, release once by CRC', events, [m.EVENT_ASSIGNED, m.EVENT_PAIRED, m.EVENT_CRC])
    failures += check('slot free', model.slots[0].state, 'free')

    # Beat 5 splits at L = 90; beat 6 also crosses N, so it takes two extra cycles
    model = m.Model()
    model.tick(0)
    model.sci([m.sci_header(0, 2, 0, 1, 2, 3, 1), m.sci_block(100, 90, 0, 40)])
    stream = model.open_stream(0, 0, 1, 0, 0)
    model.stream_beats(stream, [[0] * 16] * 6 + [[0] * 10])
    failures += check('extra cycles', stream.extra, {5: 1, 6: 2})

    if failures:
        print(f'model self-test: {failures} failed')
        return 1
    print('model self-test: all passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
