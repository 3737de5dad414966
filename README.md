# Bontebok-CBF

Bontebok-CBF is the compressed-beamforming smoother of a Wi-Fi 7 station SoC, hardened as an
arrayable ASAP7 macro (`cbf`) for 960 MHz. For every grouped tone it aligns the phase of each
column of the 4x2 steering matrix to the previous tone, smooths the columns over three tones,
compresses the result into the ten Givens angles of the 802.11 compressed feedback, stores one
sounding of angle words in four SRAM banks and reads them out onto a 96-bit report bus that
runs north to south through the three abutted instances of the column (`cbf_column`).

The specification is [doc/specification.rst](doc/specification.rst), the port-level behaviour
[doc/interface.rst](doc/interface.rst), and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

STATUS_PLACEHOLDER
