"""Transaction-level, bit-exact model of the whole cbf macro.

Example:

    from cbf_model.top import CbfModel
    from cbf_model.decoder import header_packet, tone_packet, config_packet

    model = CbfModel()
    reports = model.run([config_packet([(3, 2)]), header_packet(7, 4, 2)] + [tone_packet(v) for v in tones])

`run(items)` takes packets (lists of beats) or single beats, a beat being (v_type, v_data, v_last),
and returns the local report packets of the soundings that closed while they were fed, each a
list of 96-bit beats (header first). Packet boundaries come from v_last alone, so a list may split
or join packets freely. `reset()` models rst_n. Between calls the decoder state can be read:
`registers` (what config packets wrote), `shadow` (what the open sounding uses), `pending_status`
(status bits gathered since the last close) and `open_sounding`. Every closed sounding is kept in
`soundings` with its angle words and flags by chain and tone, including tones outside the
complete rows.
"""

from dataclasses import dataclass

from . import report
from .align import Aligner
from .decoder import Decoder, Sounding
from .givens import compress
from .smooth import smooth_tone


@dataclass
class SoundingResult:
    sounding: Sounding
    words: dict          # chain -> tone -> (word80, held, saturated)
    packet: list         # local report packet, 96-bit beats


def _is_beat(item) -> bool:
    return isinstance(item, tuple) and len(item) == 3 and all(isinstance(x, int) for x in item)


class CbfModel:
    def __init__(self) -> None:
        self.decoder = Decoder()
        self.soundings: list[SoundingResult] = []

    def reset(self) -> None:
        """rst_n: the open sounding is lost and the registers return to their reset values."""
        self.decoder.reset()

    @property
    def registers(self) -> dict[str, int]:
        return dict(self.decoder.registers)

    @property
    def shadow(self) -> dict[str, int]:
        return dict(self.decoder.shadow)

    @property
    def pending_status(self) -> int:
        return self.decoder.pending_status

    @property
    def open_sounding(self) -> Sounding | None:
        return self.decoder.sounding

    def feed(self, v_type: int, v_data: int, v_last: int) -> list[list[int]]:
        reports = []
        for sounding in self.decoder.feed(v_type, v_data, v_last):
            result = self.process(sounding)
            self.soundings.append(result)
            reports.append(result.packet)
        return reports

    def run(self, items) -> list[list[int]]:
        reports = []
        for item in items:
            beats = [item] if _is_beat(item) else item
            for v_type, v_data, v_last in beats:
                reports += self.feed(v_type, v_data, v_last)
        return reports

    @staticmethod
    def process(sounding: Sounding) -> SoundingResult:
        """Align, smooth and compress one closed sounding and build its report packet."""
        config = sounding.config

        # Alignment in arrival order
        aligner = Aligner(config["ALIGN_THRESHOLD"], config["HOLD_LIMIT"])
        aligner.start_sounding()
        aligned = {chain: [] for chain in range(sounding.chains)}
        for chain, tone, v in sounding.received:
            aligned[chain].append(aligner.tone(chain, v))

        # Smoothing and compression of every tone that a chain received
        words = {chain: {} for chain in range(sounding.chains)}
        for chain, tones in aligned.items():
            for t, (centre, held, align_sat) in enumerate(tones):
                left = tones[t - 1][0] if t >= 1 else None
                right = tones[t + 1][0] if t + 1 < len(tones) else None
                s, smooth_sat = smooth_tone(left, centre, right, config["SMOOTH_WEIGHT"])
                word, givens_sat = compress(s)
                words[chain][t] = (word, bool(held), bool(align_sat or smooth_sat or givens_sat))

        packet = report.local_packet(words, config["LINK_ID"], sounding.token, sounding.chains,
                                     sounding.rows, sounding.status)
        return SoundingResult(sounding, words, packet)
