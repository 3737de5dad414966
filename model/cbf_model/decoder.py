"""Packet decoder of the V stream: framing, registers, tone counting and sounding close."""

from dataclasses import dataclass, field

# Packet types (v_type)
TONE = 0
CONFIG = 1
HEADER = 2
RESERVED = 3

# Register map: address -> (name, width, reset value)
REGISTERS = {
    0: ("LINK_ID", 2, 0),
    1: ("ALIGN_THRESHOLD", 16, 0),
    2: ("HOLD_LIMIT", 3, 3),
    3: ("SMOOTH_WEIGHT", 3, 4),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

# Sounding status bits (report header)
STATUS_SHORT = 1
STATUS_DROPPED = 2
STATUS_UNKNOWN_REGISTER = 4
STATUS_TONE_OUTSIDE = 8

# Header fields
CHAIN_CODES = {0: 1, 1: 2, 2: 4}
CHAIN_CODE = {chains: code for code, chains in CHAIN_CODES.items()}

ELEMENT_BITS = 12


def _signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _unsigned(value: int, bits: int) -> int:
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} bits signed")
    return value & ((1 << bits) - 1)


def reset_registers() -> dict[str, int]:
    return {name: reset for name, _, reset in REGISTERS.values()}


# Beat builders; a beat is (v_type, v_data, v_last)

def header_packet(token: int, chains: int, tones: int, chain_code: int | None = None) -> list[tuple[int, int, int]]:
    """One header beat. chain_code overrides the code of `chains` (3 is reserved)."""
    code = CHAIN_CODE[chains] if chain_code is None else chain_code
    if not 1 <= tones <= 256:
        raise ValueError("tones must be 1..256")
    data = (token & 0xFF) | (code & 3) << 8 | (tones - 1) << 16
    return [(HEADER, data, 1)]


def config_packet(writes: list[tuple[int, int]]) -> list[tuple[int, int, int]]:
    """One beat for each (address, value) pair, v_last on the last."""
    beats = []
    for index, (address, value) in enumerate(writes):
        data = (value & 0xFFFF) | (address & 0xFF) << 16
        beats.append((CONFIG, data, int(index == len(writes) - 1)))
    return beats


def pack_beat(pair: list[tuple[int, int]]) -> int:
    (ai, aq), (bi, bq) = pair
    return (_unsigned(ai, ELEMENT_BITS) | _unsigned(aq, ELEMENT_BITS) << 12
            | _unsigned(bi, ELEMENT_BITS) << 24 | _unsigned(bq, ELEMENT_BITS) << 36)


def unpack_beat(data: int) -> list[tuple[int, int]]:
    return [(_signed(data, 12), _signed(data >> 12, 12)),
            (_signed(data >> 24, 12), _signed(data >> 36, 12))]


def tone_packet(v: list[list[tuple[int, int]]]) -> list[tuple[int, int, int]]:
    """Four beats of a 4x2 matrix v[column][element] = (i, q)."""
    words = [pack_beat(v[column][2 * beat:2 * beat + 2]) for column in range(2) for beat in range(2)]
    return [(TONE, word, int(index == 3)) for index, word in enumerate(words)]


def tone_from_beats(words: list[int]) -> list[list[tuple[int, int]]]:
    return [unpack_beat(words[2 * column]) + unpack_beat(words[2 * column + 1]) for column in range(2)]


@dataclass
class Sounding:
    """One sounding from its header to its close."""
    token: int
    chains: int
    tones: int
    config: dict[str, int]
    received: list = field(default_factory=list)   # (chain, tone, v) in arrival order
    status: int = 0
    closed: bool = False

    @property
    def count(self) -> int:
        return len(self.received)

    @property
    def full(self) -> bool:
        return self.count == self.chains * self.tones

    @property
    def rows(self) -> int:
        """Complete tone rows (tone k of every chain)."""
        return self.count // self.chains

    @property
    def flushed(self) -> bool:
        return self.count > 0

    def tones_of(self, chain: int) -> int:
        """T, the number of tones that `chain` received."""
        return self.rows + (1 if chain < self.count % self.chains else 0)


class Decoder:
    """Beat-by-beat model of the decoder.

    feed() takes one beat and returns the soundings that it closed (none or one). The register
    file (`registers`, what config packets write), the shadow copy the open sounding uses
    (`shadow`), the status bits gathered since the last close (`pending_status`) and the open
    sounding (`sounding`, None outside one) can be read between beats.
    """

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        """rst_n: registers to reset values, packet framing and sounding state cleared."""
        self.registers = reset_registers()
        self.shadow = reset_registers()
        self.pending_status = 0
        self.sounding: Sounding | None = None
        self._packet: list[tuple[int, int, int]] = []
        self._mixed = False

    def feed(self, v_type: int, v_data: int, v_last: int) -> list[Sounding]:
        closed = []
        if not self._packet:
            self._mixed = False
        elif v_type != self._packet[0][0]:
            self._mixed = True
        self._packet.append((v_type, v_data, v_last))
        kind = self._packet[0][0]

        # Config beats apply one by one as they arrive
        if kind == CONFIG and not self._mixed:
            self._write(v_data)

        if v_last:
            packet = self._packet
            self._packet = []
            if kind == TONE:
                closed += self._tone(packet)
            elif kind == HEADER:
                closed += self._header(packet)
            elif kind == RESERVED or self._mixed:
                self.pending_status |= STATUS_DROPPED
        return closed

    def _write(self, data: int) -> None:
        address = data >> 16 & 0xFF
        if address not in REGISTERS:
            self.pending_status |= STATUS_UNKNOWN_REGISTER
            return
        name, width, _ = REGISTERS[address]
        self.registers[name] = data & ((1 << width) - 1)

    def _tone(self, packet) -> list[Sounding]:
        sounding = self.sounding
        if self._mixed or len(packet) != 4:
            self.pending_status |= STATUS_DROPPED
            return []
        if sounding is None:
            self.pending_status |= STATUS_TONE_OUTSIDE
            return []
        chain = sounding.count % sounding.chains
        tone = sounding.count // sounding.chains
        sounding.received.append((chain, tone, tone_from_beats([data for _, data, _ in packet])))
        if sounding.full:
            return [self._close(0)]
        return []

    def _header(self, packet) -> list[Sounding]:
        data = packet[0][1]
        code = data >> 8 & 3
        if self._mixed or len(packet) != 1 or code not in CHAIN_CODES:
            self.pending_status |= STATUS_DROPPED
            return []
        closed = []
        if self.sounding is not None:
            closed.append(self._close(STATUS_SHORT))
        self.shadow = dict(self.registers)
        self.sounding = Sounding(token=data & 0xFF, chains=CHAIN_CODES[code], tones=(data >> 16 & 0xFF) + 1,
                                 config=dict(self.shadow))
        return closed

    def _close(self, status: int) -> Sounding:
        sounding = self.sounding
        sounding.status = self.pending_status | status
        sounding.closed = True
        self.pending_status = 0
        self.sounding = None
        return sounding
