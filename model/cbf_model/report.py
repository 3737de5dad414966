"""Report stage: bank words, the local report packet, the abort beat and the merge check."""

BEAT_BITS = 96

# Marks and fields common to both beat kinds
FIRST_BIT = 95
LAST_BIT = 94
LINK_SHIFT = 90

# Header beat fields
TOKEN_SHIFT = 0
CHAINS_SHIFT = 8
ROWS_SHIFT = 16
STATUS_SHIFT = 32
ABORT_BIT = 36

# Angle beat fields
TONE_SHIFT = 80
CHAIN_SHIFT = 88
HELD_BIT = 92
SATURATED_BIT = 93

# Header status bits, as the decoder sets them
STATUS_SHORT = 1 << 0
STATUS_MALFORMED = 1 << 1
STATUS_CONFIG_IGNORED = 1 << 2
STATUS_TONE_OUTSIDE = 1 << 3

ANGLE_MASK = (1 << 80) - 1


def bank_words(word: int, held: bool, saturated: bool) -> tuple[int, int]:
    """Words written at the tone address of the 256x64 and the 256x32 bank macro."""
    low = word & ((1 << 64) - 1)
    high = (word >> 64) | (int(held) << 16) | (int(saturated) << 17)
    return low, high


def header_beat(link: int, token: int, chains: int, rows: int, status: int,
                abort: bool = False) -> int:
    beat = (1 << FIRST_BIT) | ((link & 3) << LINK_SHIFT)
    beat |= (token & 0xFF) << TOKEN_SHIFT
    beat |= (chains & 7) << CHAINS_SHIFT
    beat |= (rows & 0x1FF) << ROWS_SHIFT
    beat |= (status & 0xF) << STATUS_SHIFT
    if rows == 0 or abort:
        beat |= 1 << LAST_BIT
    if abort:
        beat |= 1 << ABORT_BIT
    return beat


def angle_beat(link: int, chain: int, tone: int, word: int, held: bool, saturated: bool,
               last: bool = False) -> int:
    beat = word & ANGLE_MASK
    beat |= (tone & 0xFF) << TONE_SHIFT
    beat |= (chain & 3) << CHAIN_SHIFT
    beat |= (link & 3) << LINK_SHIFT
    beat |= int(held) << HELD_BIT
    beat |= int(saturated) << SATURATED_BIT
    beat |= int(last) << LAST_BIT
    return beat


def local_packet(banks: dict, link: int, token: int, chains: int, rows: int,
                 status: int) -> list[int]:
    """The local packet: the header, then chain 0 tones 0..rows-1, chain 1, and so on.

    banks maps chain -> tone -> (word80, held, saturated). Every tone of the complete rows
    must be present; tones beyond the rows are left out.
    """
    packet = [header_beat(link, token, chains, rows, status)]
    for chain in range(chains):
        for tone in range(rows):
            word, held, saturated = banks[chain][tone]
            last = chain == chains - 1 and tone == rows - 1
            packet.append(angle_beat(link, chain, tone, word, held, saturated, last))
    return packet


def abort_beat(header: int) -> int:
    """The beat that closes a local packet cut short by the link reset."""
    return header | (1 << LAST_BIT) | (1 << ABORT_BIT)


def cut_packet(packet: list[int], sent: int) -> list[int]:
    """The packet as seen when the link reset stops it after `sent` beats (1 <= sent)."""
    if sent >= len(packet):
        return list(packet)
    return packet[:sent] + [abort_beat(packet[0])]


def decode(beat: int) -> dict:
    first = bool(beat >> FIRST_BIT & 1)
    fields = {
        "first": first,
        "last": bool(beat >> LAST_BIT & 1),
        "link": beat >> LINK_SHIFT & 3,
    }
    if first:
        fields.update(
            token=beat >> TOKEN_SHIFT & 0xFF,
            chains=beat >> CHAINS_SHIFT & 7,
            rows=beat >> ROWS_SHIFT & 0x1FF,
            status=beat >> STATUS_SHIFT & 0xF,
            abort=bool(beat >> ABORT_BIT & 1),
        )
    else:
        fields.update(
            word=beat & ANGLE_MASK,
            tone=beat >> TONE_SHIFT & 0xFF,
            chain=beat >> CHAIN_SHIFT & 3,
            held=bool(beat >> HELD_BIT & 1),
            saturated=bool(beat >> SATURATED_BIT & 1),
        )
    return fields


def split_packets(beats: list[int]) -> tuple[list[list[int]], list[int]]:
    """Cut a beat sequence into packets at each last mark; returns (packets, open tail)."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat >> LAST_BIT & 1:
            packets.append(current)
            current = []
    return packets, current


def check_merge(output: list[int], through: list[list[int]],
                local: list[list[int]]) -> list[str]:
    """Check that the south stream is the two sources' packets, whole and in source order.

    The interleaving of the two sources is free. A local packet in `local` may itself be a
    cut packet ending in its abort beat. Returns a list of faults, empty when the stream holds.
    """
    faults = []
    packets, tail = split_packets(output)
    if tail:
        faults.append(f"open packet of {len(tail)} beats at the end")
    through_next = 0
    local_next = 0
    for index, packet in enumerate(packets):
        if through_next < len(through) and packet == through[through_next]:
            through_next += 1
        elif local_next < len(local) and packet == local[local_next]:
            local_next += 1
        else:
            faults.append(f"packet {index} of {len(packet)} beats matches neither source")
    if through_next != len(through):
        faults.append(f"{len(through) - through_next} through packets missing")
    if local_next != len(local):
        faults.append(f"{len(local) - local_next} local packets missing")
    return faults


def find_cut(packet: list[int], observed: list[int]) -> int | None:
    """The beat count at which `observed` is `packet` cut by an abort, else None."""
    if observed == packet:
        return len(packet)
    sent = len(observed) - 1
    if 1 <= sent < len(packet) and observed == cut_packet(packet, sent):
        return sent
    return None
