"""Pin-level stimulus of the tile bench runs.

Reads nothing and writes nothing: gen_cases.py turns each run into
tests/cases/tile/<run>/ with the tile model's expected outputs.
"""

import numpy as np

from model.fixed import offset_cos_sin, pack_pair, sat
from model.stimulus import Stimulus
from model.tile import idle_inputs


class TileScript:
    """Per-cycle pin values, built from a data stream and overlaid events."""

    def __init__(self, cycles, pairs, valid):
        self.pins = []
        for k in range(cycles):
            self.pins.append(idle_inputs(sym_in_valid=int(valid[k]), sym_in_data=pack_pair(pairs[k])))

    def reset(self, start, length):
        for k in range(start, start + length):
            self.pins[k]["rst_n"] = 0

    def write(self, cycle, tile, phase, cos_value, sin_value):
        self.pins[cycle].update(cfg_wr=1, cfg_tile=tile, cfg_phase=phase,
                                cfg_cos=cos_value, cfg_sin=sin_value)

    def write_offset(self, cycle, tile, phase, offset):
        cos_value, sin_value = offset_cos_sin(offset)
        self.write(cycle, tile, phase, cos_value, sin_value)

    def apply(self, cycle, qam4096=1):
        self.pins[cycle].update(cfg_apply=1, cfg_qam=qam4096)

    def noise_on_idle_pins(self, rng):
        """Drive random values on every pin that is not being used."""
        for pins in self.pins:
            if not pins["cfg_wr"]:
                pins["cfg_tile"] = int(rng.integers(0, 16))
                pins["cfg_phase"] = int(rng.integers(0, 2))
                pins["cfg_cos"] = int(rng.integers(-2048, 2048))
                pins["cfg_sin"] = int(rng.integers(-2048, 2048))
            if not pins["cfg_apply"]:
                pins["cfg_qam"] = int(rng.integers(0, 2))


def qam_pairs(count, qam4096=True, seed=1, residual_degrees=1.0, snr_db=None):
    stimulus = Stimulus(2 * count, qam4096=qam4096, snr_db=snr_db, linewidth_t=1e-9,
                        frequency=0.0, seed=seed, phase0=np.deg2rad(residual_degrees))
    return stimulus.pairs()


def random_pairs(rng, count):
    values = rng.integers(-8192, 8192, size=(count, 2, 2))
    return [((int(v[0, 0]), int(v[0, 1])), (int(v[1, 0]), int(v[1, 1]))) for v in values]


def railed_pairs(rng, count):
    rails = np.array([-8192, 8191])
    values = rails[rng.integers(0, 2, size=(count, 2, 2))]
    return [((int(v[0, 0]), int(v[0, 1])), (int(v[1, 0]), int(v[1, 1]))) for v in values]


def zero_pairs(count):
    return [((0, 0), (0, 0))] * count


def bursty_valid(rng, cycles, on_probability=0.7, mean_burst=6):
    valid = np.zeros(cycles, dtype=np.int64)
    state = 1
    for k in range(cycles):
        if rng.random() < 1.0 / mean_burst:
            state = int(rng.random() < on_probability)
        valid[k] = state
    return valid


# RUNS


def run_config(cycles=3000):
    tile_id = 5
    rng = np.random.default_rng(11)
    pairs = qam_pairs(cycles, seed=11, residual_degrees=0.4)
    script = TileScript(cycles, pairs, np.ones(cycles, dtype=np.int64))
    script.reset(0, 4)
    script.noise_on_idle_pins(rng)
    # writes to this tile and to others, then an apply
    script.write_offset(60, tile_id, 0, 12)
    script.write_offset(61, 4, 0, -200)
    script.write_offset(62, tile_id, 1, 23)
    script.write_offset(63, 6, 1, 300)
    script.write_offset(64, 0, 0, 1000)
    script.write_offset(65, 15, 1, -1000)
    script.apply(90)
    # write and apply in the same cycle: the apply takes the shadow before the write
    script.write_offset(400, tile_id, 0, -30)
    script.apply(400)
    script.apply(700)
    # a write to another tile, then an apply: nothing changes
    script.write_offset(1000, 13, 0, 512)
    script.write_offset(1001, 13, 1, 512)
    script.apply(1010)
    # back-to-back writes to one phase, the last one wins
    for k, offset in enumerate((100, -100, 7, -9)):
        script.write_offset(1300 + k, tile_id, 1, offset)
    script.apply(1304)
    script.apply(1305)
    # apply in consecutive cycles around a write
    script.write_offset(1600, tile_id, 0, 31)
    script.apply(1599)
    script.apply(1601)
    # apply with invalid cycles around it
    for k in range(1890, 1910):
        script.pins[k]["sym_in_valid"] = 0
    script.write_offset(1895, tile_id, 0, -2)
    script.write_offset(1896, tile_id, 1, 2)
    script.apply(1900)
    # a write while in reset is lost
    script.reset(2200, 3)
    script.write_offset(2201, tile_id, 0, 77)
    script.apply(2202)
    script.apply(2300)
    script.write_offset(2500, tile_id, 0, 5)
    script.write_offset(2501, tile_id, 1, -5)
    script.apply(2502)
    return tile_id, script.pins


def run_ties(cycles=2500):
    tile_id = 0
    rng = np.random.default_rng(12)
    pairs = qam_pairs(cycles, seed=12, residual_degrees=0.0)
    pairs[600:900] = zero_pairs(300)
    pairs[1200:1500] = railed_pairs(rng, 300)
    script = TileScript(cycles, pairs, np.ones(cycles, dtype=np.int64))
    script.reset(0, 3)
    # both phases at the same offset give equal sums
    script.write_offset(20, tile_id, 0, 4)
    script.write_offset(21, tile_id, 1, 4)
    script.apply(22)
    script.write_offset(1700, tile_id, 0, 0)
    script.write_offset(1701, tile_id, 1, 0)
    script.apply(1702)
    script.write_offset(2100, tile_id, 0, 1024)
    script.write_offset(2101, tile_id, 1, 0)
    script.apply(2102)
    return tile_id, script.pins


def run_saturation(cycles=2500):
    tile_id = 9
    rng = np.random.default_rng(13)
    pairs = railed_pairs(rng, cycles)
    pairs[1000:1600] = random_pairs(rng, 600)
    script = TileScript(cycles, pairs, np.ones(cycles, dtype=np.int64))
    script.reset(0, 2)
    settings = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, -2048)]
    cycle = 100
    for index, (cos_value, sin_value) in enumerate(settings):
        script.write(cycle, tile_id, index % 2, cos_value, sin_value)
        script.write(cycle + 1, tile_id, (index + 1) % 2, sin_value, cos_value)
        script.apply(cycle + 2, qam4096=index % 2)
        cycle += 300
    for offset in (512, 1536, 2048, 3584):
        script.write_offset(cycle, tile_id, 0, offset)
        script.write_offset(cycle + 1, tile_id, 1, -offset)
        script.apply(cycle + 2, qam4096=(offset >> 10) & 1)
        cycle += 120
    return tile_id, script.pins


def run_qam(cycles=3000):
    tile_id = 3
    pairs = qam_pairs(1000, qam4096=False, seed=14, residual_degrees=0.2)
    pairs += qam_pairs(1000, qam4096=True, seed=15, residual_degrees=-0.2)
    pairs += qam_pairs(1000, qam4096=False, seed=16, residual_degrees=0.3, snr_db=30.0)
    script = TileScript(cycles, pairs, np.ones(cycles, dtype=np.int64))
    script.reset(0, 4)
    script.write_offset(10, tile_id, 0, 6)
    script.write_offset(11, tile_id, 1, 14)
    script.apply(12, qam4096=0)
    # switch mode mid-stream, each switch follows the pair
    for cycle, mode in ((500, 1), (990, 1), (1000, 1), (1500, 0), (1503, 1), (2000, 0), (2400, 1), (2401, 0)):
        script.apply(cycle, qam4096=mode)
    return tile_id, script.pins


def run_gaps(cycles=4000):
    tile_id = 12
    rng = np.random.default_rng(17)
    pairs = qam_pairs(cycles, seed=17, residual_degrees=-0.3)
    valid = bursty_valid(rng, cycles, on_probability=0.6, mean_burst=5)
    valid[3000:3200] = 0
    valid[3500:] = (rng.random(cycles - 3500) < 0.5).astype(np.int64)
    script = TileScript(cycles, pairs, valid)
    script.reset(0, 3)
    script.write_offset(30, tile_id, 0, -26)
    script.write_offset(31, tile_id, 1, 24)
    script.apply(32)
    script.write_offset(2000, tile_id, 0, 8)
    script.apply(2001)
    return tile_id, script.pins


def run_reset(cycles=3000):
    tile_id = 7
    rng = np.random.default_rng(18)
    pairs = qam_pairs(cycles, seed=18, residual_degrees=0.2)
    valid = np.ones(cycles, dtype=np.int64)
    valid[1400:1500] = bursty_valid(rng, 100)
    script = TileScript(cycles, pairs, valid)
    script.reset(0, 5)
    script.write_offset(40, tile_id, 0, 20)
    script.write_offset(41, tile_id, 1, -20)
    script.apply(42, qam4096=0)
    # one-cycle reset with results flowing
    script.reset(300, 1)
    # reset right after a write, before the apply
    script.write_offset(600, tile_id, 0, 9)
    script.reset(601, 2)
    script.apply(610)
    # reset in the cycle of an apply
    script.write_offset(900, tile_id, 1, -9)
    script.apply(905)
    script.reset(905, 1)
    # reset while the window fills, then a long reset
    script.reset(913, 1)
    script.reset(1200, 40)
    # reset inside gaps
    script.reset(1450, 2)
    # pin noise while in reset
    for k in range(1200, 1240):
        script.pins[k].update(cfg_wr=1, cfg_tile=tile_id, cfg_phase=k & 1,
                              cfg_cos=int(rng.integers(-2048, 2048)),
                              cfg_sin=int(rng.integers(-2048, 2048)), cfg_apply=1, cfg_qam=0)
    script.reset(2500, 1)
    script.reset(2502, 1)
    return tile_id, script.pins


def run_random(cycles=6000):
    tile_id = 10
    rng = np.random.default_rng(19)
    pairs = qam_pairs(cycles, seed=19, residual_degrees=0.1)
    pairs[2000:2400] = random_pairs(rng, 400)
    pairs[4000:4200] = railed_pairs(rng, 200)
    valid = bursty_valid(rng, cycles, on_probability=0.8, mean_burst=20)
    script = TileScript(cycles, pairs, valid)
    script.reset(0, 3)
    script.noise_on_idle_pins(rng)
    for k in range(10, cycles):
        draw = rng.random()
        if draw < 0.02:
            tile = tile_id if rng.random() < 0.5 else int(rng.integers(0, 16))
            if rng.random() < 0.7:
                script.write_offset(k, tile, int(rng.integers(0, 2)), int(rng.integers(-40, 41)))
            else:
                script.write(k, tile, int(rng.integers(0, 2)), int(rng.integers(-2048, 2048)),
                             int(rng.integers(-2048, 2048)))
        elif draw < 0.03:
            script.apply(k, qam4096=int(rng.random() < 0.7))
        elif draw < 0.0315:
            script.reset(k, int(rng.integers(1, 4)))
    return tile_id, script.pins


TILE_RUNS = {
    "config": run_config,
    "ties": run_ties,
    "saturation": run_saturation,
    "qam": run_qam,
    "gaps": run_gaps,
    "reset": run_reset,
    "random": run_random,
}
