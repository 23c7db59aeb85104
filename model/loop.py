"""Loop filter, NCO update, lock and slip detectors, and the true-slip count.

Reads nothing and writes nothing: the top model calls update() once per
loop update, in pair order, and schedules the register results.
"""

import math

from model.fixed import rnd, sat, signed, unwrap

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
COUNT_MAX = 65535
RUN_MAX = 65535
INTEG_MAX = (1 << 31) - 1
INTEG_MIN = -(1 << 31)
MISS_MAX = 255
LOCK_LOSS_PAIRS = 128  # bad stretches that follow the carrier reached 54 pairs
TRUE_SLIP_HOLD = 1024


class SlipDetector:
    """Tracker of the recovered phase; counts quadrant slips with hysteresis."""

    def __init__(self):
        self.average_rails = 0  # updates whose frequency average met a saturation
        self.reset()

    def reset(self):
        self.th = 0
        self.fa = 0
        self.armed = 1

    def update(self, phr, fw, settings):
        """Return 1 when this update counts a slip."""
        d = signed(phr - self.th, PHASE_BITS)
        if settings.int_clear:
            self.th = phr
            self.fa = settings.freq_init * 256
            self.armed = 0
            return 0
        counted = 0
        if self.armed and abs(d) > (1 << 21):
            counted = 1
            step = (1 << 22) if d > 0 else -(1 << 22)
            self.th = (self.th + step) & PHASE_MASK
            self.armed = 0
            d = signed(phr - self.th, PHASE_BITS)
        elif not self.armed and abs(d) < (1 << 20):
            self.armed = 1
        self.th = (self.th + rnd(self.fa, 8) + rnd(d, settings.shift_a)) & PHASE_MASK
        total = self.fa + rnd(signed(fw, PHASE_BITS) * 256 - self.fa, settings.shift_b)
        if not INTEG_MIN <= total <= INTEG_MAX:
            self.average_rails += 1
        self.fa = sat(total, 32)
        return counted


class TrueSlipCounter:
    """Quadrant of carrier phase minus recovered phase; a change counts when it holds 1,024 pairs."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.reference = None
        self.last_difference = None
        self.candidate = None
        self.candidate_length = 0
        self.slips = 0
        self.errors = []
        self.updates = 0
        self.events = []  # (update where the new quadrant began, quadrant change)

    def update(self, carrier_cycles, recovered_cycles, realign):
        """carrier and recovered phase in cycles (turns); realign restarts the reference."""
        self.updates += 1
        difference = carrier_cycles - recovered_cycles
        if self.last_difference is not None and not realign:
            difference -= round(difference - self.last_difference)
        self.last_difference = difference
        quadrant = round(4.0 * difference)
        if self.reference is None or realign:
            self.reference = quadrant
            self.candidate = None
            self.candidate_length = 0
            return
        self.errors.append(difference - self.reference / 4.0)
        if quadrant == self.reference:
            self.candidate = None
            self.candidate_length = 0
            return
        if quadrant != self.candidate:
            self.candidate = quadrant
            self.candidate_length = 0
        self.candidate_length += 1
        if self.candidate_length >= TRUE_SLIP_HOLD:
            self.slips += abs(quadrant - self.reference)
            self.events.append((self.updates - TRUE_SLIP_HOLD, quadrant - self.reference))
            self.reference = quadrant
            self.candidate = None
            self.candidate_length = 0


class Loop:
    """Second-order loop filter and NCO, with the lock and slip detectors."""

    def __init__(self, n_tiles):
        self.n_tiles = n_tiles
        self.slip = SlipDetector()
        self.true_slips = TrueSlipCounter()
        # updates that met a saturation, kept over resets for the run checks
        self.integrator_rails = {"upper": 0, "lower": 0}
        self.run_held = 0
        self.reset()

    def reset(self):
        self.integ = 0
        self.nco = 0
        self.run = 0
        self.miss = 0
        self.lock = 0
        self.lock_before = 0  # lock after the update before the last
        self.slip.reset()
        self.true_slips.last_difference = None
        self.true_slips.reference = None
        self.true_slips.candidate = None
        self.true_slips.candidate_length = 0

    def update(self, settings, offset_0, offset_1, sum_0, sum_1, back_to_back=False):
        """One loop update. Returns (new NCO phase, slip counted, lock, e).

        back_to_back: the pair of the last update was captured in the cycle
        just before this one's, so its lock is not yet in the register that
        the integrator reads, which still holds the lock of the update before.
        """
        e = unwrap(offset_0) + unwrap(offset_1)
        e_loop = 0 if settings.hold else e
        prop = e_loop * settings.kp
        iprod = e_loop * settings.ki
        lock_seen = self.lock_before if back_to_back else self.lock
        if settings.int_clear or not lock_seen:
            self.integ = settings.freq_init * 256
        else:
            total = self.integ + iprod
            if total > INTEG_MAX:
                self.integrator_rails["upper"] += 1
            elif total < INTEG_MIN:
                self.integrator_rails["lower"] += 1
            self.integ = sat(total, 32)
        fw = (rnd(self.integ, 8) + prop) & PHASE_MASK
        nco_before = self.nco
        self.nco = (self.nco + fw) & PHASE_MASK

        phr = (nco_before + e * (1 << 11)) & PHASE_MASK
        counted = self.slip.update(phr, fw, settings)

        good = (abs(unwrap(offset_0)) <= self.n_tiles and abs(unwrap(offset_1)) <= self.n_tiles
                and sum_0 <= settings.lock_threshold and sum_1 <= settings.lock_threshold)
        if good and self.run == RUN_MAX:
            self.run_held += 1
        self.run = min(self.run + 1, RUN_MAX) if good else 0
        self.miss = 0 if good else min(self.miss + 1, MISS_MAX)
        # a set and a clear in one update (only with LOCK_CFG pairs 0): the set wins
        self.lock_before = self.lock
        self.lock = int(self.run >= settings.lock_pairs or (self.lock and self.miss < LOCK_LOSS_PAIRS))
        return self.nco, counted, self.lock, e

    def track_true_slips(self, carrier_radians, nco_used, offset_0, offset_1, realign):
        if carrier_radians is None or math.isnan(carrier_radians):
            return
        recovered = nco_used / float(1 << PHASE_BITS) + (offset_0 + offset_1) / 2.0 / 4096.0
        self.true_slips.update(carrier_radians / (2 * math.pi), recovered, realign)
