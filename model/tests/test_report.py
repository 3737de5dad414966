"""Report packet and merge check."""

import random

from cbf_model import report


def banks_of(chains, tones, seed=1):
    rng = random.Random(seed)
    return {
        chain: {tone: (rng.getrandbits(80), rng.random() < 0.3, rng.random() < 0.2)
                for tone in range(tones)}
        for chain in range(chains)
    }


def test_header_fields():
    beat = report.header_beat(link=2, token=0xA5, chains=4, rows=256, status=0b1001)
    assert beat == (1 << 95) | (2 << 90) | (9 << 32) | (256 << 16) | (4 << 8) | 0xA5
    assert report.decode(beat)["rows"] == 256


def test_empty_header_is_last():
    beat = report.header_beat(link=0, token=1, chains=2, rows=0, status=1)
    assert beat >> 95 & 1 and beat >> 94 & 1
    assert not beat >> 36 & 1


def test_angle_fields():
    word = (1 << 80) - 1
    beat = report.angle_beat(link=1, chain=3, tone=0x7E, word=word, held=True, saturated=False,
                             last=True)
    assert beat == word | (0x7E << 80) | (3 << 88) | (1 << 90) | (1 << 92) | (1 << 94)


def test_bank_words():
    low, high = report.bank_words((0xBEEF << 64) | 0x0123456789ABCDEF, True, True)
    assert low == 0x0123456789ABCDEF
    assert high == 0x3BEEF


def test_packet_order():
    banks = banks_of(4, 6)
    packet = report.local_packet(banks, link=1, token=7, chains=4, rows=5, status=1)
    assert len(packet) == 1 + 4 * 5
    order = [(report.decode(b)["chain"], report.decode(b)["tone"]) for b in packet[1:]]
    assert order == [(c, t) for c in range(4) for t in range(5)]
    assert [b >> 94 & 1 for b in packet] == [0] * 20 + [1]
    assert report.decode(packet[7])["word"] == banks[1][1][0]


def test_abort():
    packet = report.local_packet(banks_of(2, 3), link=3, token=9, chains=2, rows=3, status=0)
    cut = report.cut_packet(packet, 4)
    assert cut[:4] == packet[:4]
    assert cut[4] == packet[0] | (1 << 94) | (1 << 36)
    assert report.find_cut(packet, cut) == 4
    assert report.find_cut(packet, packet) == len(packet)
    assert report.find_cut(packet, packet[:4]) is None


def test_merge_check():
    local = report.local_packet(banks_of(1, 3), link=0, token=1, chains=1, rows=3, status=0)
    through = [report.local_packet(banks_of(1, 2, seed), link=1, token=seed, chains=1, rows=2,
                                   status=0) for seed in (2, 3)]
    assert report.check_merge(through[0] + local + through[1], through, [local]) == []
    split = through[0][:2] + local + through[0][2:] + through[1]
    assert report.check_merge(split, through, [local])
    assert report.check_merge(through[1] + through[0] + local, through, [local])
