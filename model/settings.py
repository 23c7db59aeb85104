"""Register map, reset values and the settings that an APPLY copies to the core.

Reads nothing and writes nothing: used by the top model and the run scripts.
"""

from dataclasses import dataclass, field

import numpy as np

from model.fixed import default_offset, offset_cos_sin, signed

ID = 0x000
CTRL = 0x004
KP = 0x008
KI = 0x00C
FREQ_INIT = 0x010
LOCK_CFG = 0x014
SLIP_CFG = 0x018
APPLY = 0x01C
STATUS = 0x020
SLIP_COUNT = 0x024
OFFSET_BASE = 0x100

SHADOW_MASKS = {
    CTRL: 0x0000000F,
    KP: 0x0000FFFF,
    KI: 0x0000FFFF,
    FREQ_INIT: 0x00FFFFFF,
    LOCK_CFG: 0xFFFFFFFF,
    SLIP_CFG: 0x00001F1F,
}
OFFSET_MASK = 0x00000FFF

SHADOW_RESET = {
    CTRL: 0x00000003,
    KP: 0x00000028,
    KI: 0x00000030,
    FREQ_INIT: 0x00000000,
    LOCK_CFG: 0x18000400,
    SLIP_CFG: 0x0000100C,
}


def offset_address(p):
    return OFFSET_BASE + 4 * p


def reset_shadows(n_tiles):
    shadows = dict(SHADOW_RESET)
    for p in range(2 * n_tiles):
        shadows[offset_address(p)] = default_offset(p) & OFFSET_MASK
    return shadows


@dataclass
class Settings:
    """The core's copy of the shadows, with the tiles' cos and sin per test phase."""

    enable: int
    qam4096: int
    hold: int
    int_clear: int
    kp: int
    ki: int
    freq_init: int
    lock_pairs: int
    lock_threshold: int
    shift_a: int
    shift_b: int
    offsets: list
    cos_values: np.ndarray = field(repr=False)
    sin_values: np.ndarray = field(repr=False)


def settings_from_shadows(shadows, n_tiles):
    ctrl = shadows[CTRL]
    offsets = [signed(shadows[offset_address(p)], 12) for p in range(2 * n_tiles)]
    table = [offset_cos_sin(o) for o in offsets]
    return Settings(
        enable=ctrl & 1,
        qam4096=(ctrl >> 1) & 1,
        hold=(ctrl >> 2) & 1,
        int_clear=(ctrl >> 3) & 1,
        kp=shadows[KP] & 0xFFFF,
        ki=shadows[KI] & 0xFFFF,
        freq_init=signed(shadows[FREQ_INIT], 24),
        lock_pairs=shadows[LOCK_CFG] & 0xFFFF,
        lock_threshold=(shadows[LOCK_CFG] >> 16) & 0xFFFF,
        shift_a=shadows[SLIP_CFG] & 0x1F,
        shift_b=(shadows[SLIP_CFG] >> 8) & 0x1F,
        offsets=offsets,
        cos_values=np.array([c for c, _ in table], dtype=np.int64),
        sin_values=np.array([s for _, s in table], dtype=np.int64),
    )
