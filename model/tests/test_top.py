"""Decoder framing, registers and status, and the whole-macro model."""

import random

from cbf_model import decoder as D
from cbf_model import report


def tone(rng):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(2)]


def feed(dec, packets):
    closed = []
    for packet in packets:
        for v_type, v_data, v_last in packet:
            closed += dec.feed(v_type, v_data, v_last)
    return closed


def test_beat_packing_round_trip():
    rng = random.Random(1)
    v = tone(rng)
    packet = D.tone_packet(v)
    assert [b[2] for b in packet] == [0, 0, 0, 1]
    assert D.tone_from_beats([b[1] for b in packet]) == v
    assert D.unpack_beat(D.pack_beat([(-2048, 2047), (-1, 0)])) == [(-2048, 2047), (-1, 0)]


def test_header_fields():
    (beat,) = D.header_packet(5, 4, 16)
    assert beat == (D.HEADER, 0x0F0205, 1)


def test_tone_order_and_full_close():
    rng = random.Random(2)
    dec = D.Decoder()
    tones = [tone(rng) for _ in range(8)]
    closed = feed(dec, [D.header_packet(1, 4, 2)] + [D.tone_packet(v) for v in tones])
    assert len(closed) == 1
    s = closed[0]
    assert [(c, t) for c, t, _ in s.received] == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1)]
    assert s.rows == 2 and s.status == 0 and s.flushed
    assert dec.sounding is None


def test_short_sounding_rows_and_flush_counts():
    rng = random.Random(3)
    dec = D.Decoder()
    closed = feed(dec, [D.header_packet(1, 4, 8)] + [D.tone_packet(tone(rng)) for _ in range(10)]
                  + [D.header_packet(2, 1, 1)])
    s = closed[0]
    assert s.status == D.STATUS_SHORT
    assert s.rows == 2
    assert [s.tones_of(c) for c in range(4)] == [3, 3, 2, 2]
    assert dec.sounding.token == 2


def test_header_without_tones():
    dec = D.Decoder()
    closed = feed(dec, [D.header_packet(1, 2, 4), D.header_packet(2, 2, 4)])
    assert closed[0].rows == 0 and not closed[0].flushed and closed[0].status == D.STATUS_SHORT


def test_malformed_packets():
    rng = random.Random(4)
    dec = D.Decoder()
    good = D.tone_packet(tone(rng))
    feed(dec, [good])
    assert dec.pending_status == D.STATUS_TONE_OUTSIDE
    feed(dec, [D.header_packet(1, 1, 4)])
    feed(dec, [[(D.TONE, 1, 0), (D.TONE, 2, 1)]])                     # early v_last
    feed(dec, [[(D.TONE, k, int(k == 5)) for k in range(6)]])           # late v_last
    feed(dec, [[(D.RESERVED, 0, 1)]])
    feed(dec, [D.header_packet(2, 4, 4, chain_code=3)])
    feed(dec, [[(D.HEADER, 0, 0), (D.HEADER, 0, 1)]])
    assert dec.sounding.token == 1 and dec.sounding.count == 0
    assert dec.pending_status == D.STATUS_TONE_OUTSIDE | D.STATUS_DROPPED
    feed(dec, [good])
    closed = feed(dec, [D.config_packet([(9, 1)]), D.header_packet(3, 1, 1)])
    assert closed[0].status == D.STATUS_SHORT | D.STATUS_DROPPED | D.STATUS_TONE_OUTSIDE | D.STATUS_UNKNOWN_REGISTER
    assert closed[0].count == 1
    assert dec.pending_status == 0


def test_mixed_packet():
    dec = D.Decoder()
    feed(dec, [[(D.CONFIG, 3 << 16 | 1, 0), (D.TONE, 2 << 16 | 5, 0), (D.CONFIG, 1 << 16 | 7, 1)]])
    assert dec.registers["SMOOTH_WEIGHT"] == 1
    assert dec.registers["HOLD_LIMIT"] == 3 and dec.registers["ALIGN_THRESHOLD"] == 0
    assert dec.pending_status == D.STATUS_DROPPED


def test_config_takes_effect_at_header():
    dec = D.Decoder()
    feed(dec, [D.header_packet(1, 1, 4), D.config_packet([(0, 3), (1, 0x1_2345), (2, 9), (3, 6)])])
    assert dec.registers == {"LINK_ID": 3, "ALIGN_THRESHOLD": 0x2345, "HOLD_LIMIT": 1, "SMOOTH_WEIGHT": 6}
    assert dec.sounding.config == D.reset_registers()
    feed(dec, [D.header_packet(2, 1, 4)])
    assert dec.sounding.config == dec.registers == dec.shadow


def test_reset_clears_everything():
    dec = D.Decoder()
    feed(dec, [D.config_packet([(3, 1)]), D.header_packet(1, 1, 4), [(D.TONE, 0, 0)], D.config_packet([(7, 0)])])
    dec.reset()
    assert dec.sounding is None and dec.pending_status == 0 and dec.registers == D.reset_registers()
    closed = feed(dec, [[(D.TONE, 0, 0), (D.TONE, 0, 0), (D.TONE, 0, 1)]])
    assert closed == [] and dec.pending_status == D.STATUS_DROPPED


def test_whole_model_report():
    from cbf_model.top import CbfModel
    rng = random.Random(5)
    model = CbfModel()
    packets = [D.config_packet([(0, 2), (3, 2)]), D.header_packet(9, 2, 3)]
    packets += [D.tone_packet(tone(rng)) for _ in range(5)] + [D.header_packet(10, 1, 1)]
    reports = model.run(packets)
    assert len(reports) == 1
    packet = reports[0]
    head = report.decode(packet[0])
    assert (head["link"], head["token"], head["chains"], head["rows"], head["status"]) == (2, 9, 2, 2, D.STATUS_SHORT)
    beats = [report.decode(b) for b in packet[1:]]
    assert [(b["chain"], b["tone"]) for b in beats] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert beats[-1]["last"] and not any(b["last"] for b in beats[:-1])
    assert set(model.soundings[0].words[0]) == {0, 1, 2}
    assert model.open_sounding.token == 10
