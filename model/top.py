"""Cycle-accurate model of cpr_top at its ports.

Reads nothing and writes nothing: the caller gives the per-cycle input
stream (valid, TDATA, and the known carrier phase for the true-slip count)
and an APB script; run() returns the per-cycle m_axis outputs, every APB
result and the detector figures. Both clock domains are modelled at the
flop level from the edges of the bench: clk rises at 470 + 941*k ps, pclk
at 5000.5 + 10000*m ps, and the resets change at the pclk falling edge at
10000.5 + 10000*m ps, or for an rst_n pulse at a stated time after a clk
falling edge. Times are kept in units of 0.1 ps.
"""

from dataclasses import dataclass, field

import numpy as np

from model.fixed import COS_TABLE, SIN_TABLE, pack_pair, rotate, unpack_pair
from model.loop import COUNT_MAX, PHASE_MASK, Loop
from model.settings import (APPLY, ID, OFFSET_BASE, OFFSET_MASK, SHADOW_MASKS, SLIP_COUNT,
                            STATUS, reset_shadows, settings_from_shadows)
from model.tile import tile_rotate_pair
from model.window import WindowBank

CLK_FIRST = 4700
CLK_PERIOD = 9410
CLK_HALF = 4705
PCLK_FIRST = 50005
PCLK_PERIOD = 100000
RESET_FIRST = 100005
OUTPUT_CYCLE = 13
DEFAULT_LATENCY = 15
SKIP_CYCLES = 3
GAP_AFTER = 2
GAP_AFTER_WAIT = 4


def select_winners(rounded):
    """Index of the least rounded sum per symbol slot; ties go to the lowest index."""
    winners = []
    for j in range(2):
        best = 0
        for p in range(1, rounded.shape[0]):
            if rounded[p, j] < rounded[best, j]:
                best = p
        winners.append(best)
    return winners


def clk_time(k):
    return CLK_FIRST + CLK_PERIOD * k


def pclk_time(m):
    return PCLK_FIRST + PCLK_PERIOD * m


def reset_time(m):
    return RESET_FIRST + PCLK_PERIOD * m


def clk_fall_time(k):
    """The clk falling edge inside cycle k."""
    return clk_time(k) + CLK_HALF


def pulse_times(clk_cycle, offset_ps, width_ps):
    """Times at which an rst_n pulse falls and rises: offset_ps after the clk falling edge inside
    clk_cycle, for width_ps."""
    fall = clk_fall_time(clk_cycle) + 10 * offset_ps
    return fall, fall + 10 * width_ps


def pclk_cycle_after(time):
    """First pclk edge index whose time is after the given time."""
    return max(0, -(-(time - PCLK_FIRST) // PCLK_PERIOD))


@dataclass
class Line:
    """One APB script line: a transaction, a reset change, a figure or the end."""

    kind: str  # write, read, rst_n, presetn, rst_n_pulse, figure, end
    cycle: int = 0  # earliest pclk cycle
    address: int = 0
    data: int = 0  # write data, or the reset level
    level: int = 0
    note: str = ""
    compare: bool = True
    slip_figure: bool = False
    after: int = None  # start at least this many pclk cycles after the previous line's start
    at_completion: bool = False  # a reset line in the cycle in which the transfer before it completes
    start: int = None
    completed: int = None
    prdata: int = None
    pslverr: int = None
    waited: int = None
    extra: dict = field(default_factory=dict)
    pulse: tuple = None  # rst_n_pulse: (clk cycle, offset in ps after its falling edge, width in ps)


class TopModel:
    def __init__(self, n_tiles=16, loop_latency=DEFAULT_LATENCY):
        assert 12 <= n_tiles <= 16
        assert 10 <= loop_latency <= 24
        self.n_tiles = n_tiles
        self.n_ph = 2 * n_tiles
        self.loop_latency = loop_latency
        self.loop = Loop(n_tiles)
        self.bank = WindowBank(self.n_ph)
        self.reset_settings = settings_from_shadows(reset_shadows(n_tiles), n_tiles)

        # pins
        self.rst_n = 0
        self.presetn = 0

        # clk domain control
        self.rs1 = 0
        self.rs2 = 0
        self.core_rst = 1
        self.prs_c1 = 1  # APB reset synchronised into clk, for the handshake senders
        self.prs_c2 = 1
        self.req_c1 = 0
        self.req_c2 = 0
        self.creq_c1 = 0
        self.creq_c2 = 0
        self.sack_c1 = 0
        self.sack_c2 = 0
        self.apply_ack = 0  # sending flops of the clk side
        self.clr_ack = 0
        self.snap_req = 0
        self.snap_data = (0, 0, 0)  # held data, no reset
        self.clear_core()

        # pclk domain
        self.ps1 = 0
        self.ps2 = 0
        self.apb_rst = 1  # plain flop, held after the synchroniser releases while an apply is busy
        self.cir1 = 1
        self.cir2 = 1
        self.ack_p1 = 0
        self.ack_p2 = 0
        self.cack_p1 = 0
        self.cack_p2 = 0
        self.sreq_p1 = 0
        self.sreq_p2 = 0
        self.apply_req = 0  # sending flops of the pclk side
        self.clr_req = 0
        self.snap_ack = 0
        self.shadows = reset_shadows(self.n_tiles)
        self.clear_apb()

        # records
        self.applies = []
        self.acknowledges = []  # clk cycles in which apply_ack rises
        self.slip_events = []
        self.clear_events = []  # clk cycles in which a SLIP_COUNT clear reaches the count
        self.lock_events = []
        self.resets_seen = []
        self.status_changes = []  # clk cycles where count, lock or ready changed
        self.busy_history = []  # APPLY busy as a read samples it at each pclk edge
        self.snapshot_loads = []  # (pclk edge, data) of every snapshot the status copy loads
        self.snapshot_sends = []  # (clk edge, data) of every snapshot the core raises its request with
        self.shadow_resets = []  # pclk edges at which the shadows take their reset values
        self.apb_reset_cycles = []  # pclk cycles in which the APB domain is in reset
        self.apb_held_cycles = []  # pclk cycles held in reset after the synchroniser released
        self.apb_releases = []  # first pclk cycle out of each APB reset
        self.core_releases = []  # Q of each core reset
        self.requests_seen = []  # clk cycles in which the apply request's second synchroniser flop rises
        self.flag_clears = []  # pclk edges at which the core-in-reset flag clears
        self.update_log = []  # (capture cycle, e) of every loop update

    # CORE STATE

    def clear_core(self):
        """Core registers at reset; the handshake senders are not among them."""
        self.settings = self.reset_settings
        self.pending = None  # (C, settings)
        self.fsm = None  # dict with R, C, real
        self.copy_pending = False
        self.apply_done = 0
        self.ready = 0
        self.count = 0
        self.lock = 0
        self.nco_reg = 0
        self.scheduled = {}
        self.loop.reset()
        self.bank.reset()
        self.history = []  # (carrier, nco used) of the last pairs
        self.last_update = None  # capture cycle of the last loop update

    def clear_apb(self):
        """pclk registers at reset; the senders and the shadows are not among them."""
        self.status = (0, 0, 0)  # count, lock, ready
        self.pready_q = 0
        self.prdata_q = 0
        self.pslverr_q = 0

    def schedule(self, cycle, key, value):
        self.scheduled.setdefault(cycle, {})[key] = value

    # CLK EDGE

    def clk_edge(self, k):
        core_rst_prev = self.core_rst
        both_prev = core_rst_prev and self.prs_c2
        req_c2_prev = self.req_c2
        creq_c2_prev = self.creq_c2
        sack_c2_prev = self.sack_c2
        ack_prev = self.apply_ack
        done_prev = self.apply_done
        clr_ack_prev = self.clr_ack
        snap_req_prev = self.snap_req
        count_prev = self.count
        lock_prev = self.lock
        ready_prev = self.ready

        # reset synchroniser and plain flop
        self.core_rst = 0 if self.rs2 else 1
        self.rs2 = self.rs1 if self.rst_n else 0
        self.rs1 = 1 if self.rst_n else 0

        # two-flop synchronisers from pclk (no reset)
        self.prs_c2 = self.prs_c1
        self.prs_c1 = self.apb_rst
        self.req_c2 = self.req_c1
        self.req_c1 = self.apply_req
        self.creq_c2 = self.creq_c1
        self.creq_c1 = self.clr_req
        self.sack_c2 = self.sack_c1
        self.sack_c1 = self.snap_ack
        if self.req_c2 and not req_c2_prev:
            self.requests_seen.append(k)

        # handshake senders: a core reset alone leaves them running
        clear_now = False
        if both_prev:
            self.apply_ack = 0
            self.clr_ack = 0
            self.snap_req = 0
            if not snap_req_prev and not sack_c2_prev:
                self.snap_data = (0, 0, 0)
        else:
            if done_prev:
                self.apply_ack = 1
                self.acknowledges.append(k)
            elif ack_prev and not req_c2_prev:
                self.apply_ack = 0
            self.clr_ack = creq_c2_prev
            clear_now = creq_c2_prev and not clr_ack_prev and not core_rst_prev
            if not snap_req_prev and not sack_c2_prev:
                # the core sends the reset values of the status while in reset
                self.snap_data = (0, 0, 0) if core_rst_prev else (count_prev, lock_prev, ready_prev)
                self.snap_req = 1
                self.snapshot_sends.append((k, self.snap_data))
            elif snap_req_prev and sack_c2_prev:
                self.snap_req = 0

        if core_rst_prev:
            if not self.core_rst:
                self.core_releases.append(k)
            if (count_prev, lock_prev, ready_prev) != (0, 0, 0):
                self.status_changes.append(k)
            self.clear_core()
            self.out_valid[k] = 0
            self.out_data[k] = 0
            if not self.core_rst:
                self.start_load(k, real=False)
            return

        # shadows copied at the edge after R
        if self.copy_pending:
            self.copy_pending = False
            new_settings = settings_from_shadows(self.shadows, self.n_tiles)
            self.pending = (self.fsm["C"], new_settings)
            self.applies.append({"R": self.fsm["R"], "C": self.fsm["C"], "settings": new_settings})

        # apply sequencer: done flop in C + 1, acknowledge at C + 2
        self.apply_done = 0
        if self.fsm is not None and k == self.fsm["C"] + 1 and self.fsm["real"]:
            self.apply_done = 1
        if self.fsm is not None and k == self.fsm["C"] + 2:
            self.fsm = None
        if self.fsm is not None and k == self.fsm["C"] and not self.fsm["real"]:
            self.ready = 1
            self.status_changes.append(k)

        # capture and the datapath of the captured pair
        nco_used = self.nco_reg
        self.capture(k, nco_used)

        # registers that hold updates in cycle k
        updates = self.scheduled.pop(k, None)
        self.out_valid[k] = 0
        self.out_data[k] = 0
        if updates:
            if "out" in updates:
                self.out_valid[k] = 1
                self.out_data[k] = updates["out"]
            if "nco" in updates:
                self.nco_reg = updates["nco"]
                if updates["slip"]:
                    self.count = min(self.count + 1, COUNT_MAX)
                    self.slip_events.append(k)
                if updates["lock"] != self.lock:
                    self.lock_events.append((k, updates["lock"]))
                self.lock = updates["lock"]
        if clear_now:
            self.count = 0
            self.clear_events.append(k)
        if (self.count, self.lock, self.ready) != (count_prev, lock_prev, ready_prev):
            self.status_changes.append(k)

        # sequencer start: R is the first idle cycle with the request held
        if self.fsm is None and not self.apply_ack and self.req_c2:
            self.start_load(k, real=True)

    def start_load(self, r_cycle, real):
        c_cycle = r_cycle + self.n_ph + 8
        self.fsm = {"R": r_cycle, "C": c_cycle, "real": real}
        if real:
            self.copy_pending = True

    def capture(self, k, nco_used):
        if self.pending is not None and k >= self.pending[0]:
            self.settings = self.pending[1]
            self.pending = None
        settings = self.settings
        if not (self.in_valid[k] and self.ready and settings.enable):
            return
        pair = unpack_pair(int(self.in_data[k]))
        c = int(COS_TABLE[nco_used >> 12])
        s = int(SIN_TABLE[nco_used >> 12])
        derotated = tuple(rotate(i, q, c, s) for i, q in pair)
        rotated, distances = tile_rotate_pair(derotated, settings.cos_values, settings.sin_values,
                                              settings.qam4096)
        self.history.append((self.in_carrier[k], nco_used))
        if len(self.history) > 9:
            self.history.pop(0)
        result = self.bank.push(rotated, distances)
        if result is None:
            return
        _, rounded, delayed = result
        winners = select_winners(rounded)
        out_pair = tuple((int(delayed[winners[j], j, 0]), int(delayed[winners[j], j, 1])) for j in range(2))
        self.schedule(k + OUTPUT_CYCLE, "out", pack_pair(out_pair))
        offsets = [settings.offsets[p] for p in winners]
        sums = [int(rounded[winners[j], j]) for j in range(2)]
        back_to_back = self.last_update == k - 1
        self.last_update = k
        nco_new, counted, lock, e = self.loop.update(settings, offsets[0], offsets[1], sums[0], sums[1],
                                                     back_to_back)
        delayed_carrier, delayed_nco = self.history[0]
        realign = bool(settings.int_clear)
        self.loop.track_true_slips(delayed_carrier, delayed_nco, offsets[0], offsets[1], realign)
        self.update_log.append((k, e))
        target = k + self.loop_latency
        self.schedule(target, "nco", nco_new)
        self.scheduled[target]["slip"] = counted
        self.scheduled[target]["lock"] = lock

    # PCLK EDGE

    def pclk_edge(self, m):
        in_reset_prev = self.apb_rst
        cir_prev = self.cir2
        both_prev = in_reset_prev and cir_prev
        ack_p2_prev = self.ack_p2
        cack_p2_prev = self.cack_p2
        sreq_p2_prev = self.sreq_p2
        snap_ack_prev = self.snap_ack
        busy_prev = 1 if (self.apply_req or self.ack_p2) else 0
        clear_busy_prev = self.clr_req or self.cack_p2
        status_prev = self.status
        pready_prev = self.pready_q

        self.apb_rst = 1 if (not self.ps2 or (in_reset_prev and busy_prev)) else 0
        if self.apb_rst and self.ps2:
            self.apb_held_cycles.append(m)
        if in_reset_prev and not self.apb_rst:
            self.apb_releases.append(m)
        self.ps2 = self.ps1 if self.presetn else 0
        self.ps1 = 1 if self.presetn else 0

        self.ack_p2 = self.ack_p1
        self.ack_p1 = self.apply_ack
        self.cack_p2 = self.cack_p1
        self.cack_p1 = self.clr_ack
        self.sreq_p2 = self.sreq_p1
        self.sreq_p1 = self.snap_req
        self.cir2 = self.cir1
        self.cir1 = self.core_rst
        if cir_prev and not self.cir2:
            self.flag_clears.append(m)

        # handshake senders: an APB reset alone leaves them running
        if both_prev:
            self.apply_req = 0
            self.clr_req = 0
            self.snap_ack = 0
        else:
            if self.apply_req and ack_p2_prev:
                self.apply_req = 0
            if self.clr_req and cack_p2_prev:
                self.clr_req = 0
            self.snap_ack = sreq_p2_prev

        # The shadows wait for the apply in flight, so the core never copies
        # shadows that are changing.
        if in_reset_prev and not busy_prev:
            self.shadows = reset_shadows(self.n_tiles)
            self.shadow_resets.append(m)

        self.busy_history.append(busy_prev)
        if in_reset_prev:
            self.apb_reset_cycles.append(m - 1)
        elif cir_prev:
            # The copy clears while the core-in-reset flag is set, so the first
            # read after the flag clears never shows status from before the reset.
            self.status = (0, 0, 0)
        elif sreq_p2_prev and not snap_ack_prev:
            self.status = self.snap_data
            self.snapshot_loads.append((m, self.snap_data))

        line = self.active_line()
        if line is None or m < line.start:
            if in_reset_prev:
                self.clear_apb()
            return
        if m == line.start:
            if in_reset_prev:
                line.waited = 1
                self.clear_apb()
                return
            self.evaluate(line, (cir_prev, busy_prev, clear_busy_prev, status_prev))
            line.waited = 0 if self.pready_q else 1
            return
        if line.waited is None:
            line.waited = 1
        if pready_prev:
            # A transfer whose access phase meets the first reset cycle still
            # completes on the bus, but the write strobe is held off.
            line.completed = m
            line.prdata = self.prdata_q
            line.pslverr = self.pslverr_q
            if line.kind == "write" and not self.pslverr_q and not in_reset_prev:
                self.write_effect(line)
            self.pready_q = 0
            self.prdata_q = 0
            self.pslverr_q = 0
            if in_reset_prev:
                self.clear_apb()
            self.line_done(m + (GAP_AFTER_WAIT if line.waited else GAP_AFTER))
            return
        if in_reset_prev:
            self.clear_apb()
            return
        self.evaluate(line, (cir_prev, busy_prev, clear_busy_prev, status_prev))

    def read_value(self, address, state):
        """(PSLVERR, PRDATA) of a read from the flops as they are before the edge."""
        cir, busy, _, status = state
        mapped, core_register = self.decode(address)
        if not mapped:
            return 1, 0
        if core_register and cir:
            return 1, (0x4 if address == STATUS else 0)
        if address == ID:
            return 0, 0x43505200 | self.n_tiles
        if address == APPLY:
            return 0, busy
        if address == STATUS:
            count, lock, ready = status
            return 0, (ready & 1) | ((lock & 1) << 1) | ((cir & 1) << 2)
        if address == SLIP_COUNT:
            return 0, status[0] & 0xFFFF
        return 0, self.shadows[address]

    def decode(self, address):
        if address & 3:
            return False, False
        if address in (APPLY, STATUS, SLIP_COUNT):
            return True, True
        if address == ID or address in SHADOW_MASKS:
            return True, False
        if OFFSET_BASE <= address < OFFSET_BASE + 4 * self.n_ph:
            return True, False
        return False, False

    def evaluate(self, line, state):
        cir, busy, clear_busy, _ = state
        address = line.address
        if line.kind == "read":
            error, data = self.read_value(address, state)
            self.pready_q = 1
            self.prdata_q = data
            self.pslverr_q = error
            return
        mapped, core_register = self.decode(address)
        error = (not mapped) or address in (ID, STATUS) or (core_register and cir)
        ready = 1
        if not error:
            if address == SLIP_COUNT:
                ready = 0 if clear_busy else 1
            else:
                ready = 0 if busy else 1
        self.pready_q = ready
        self.prdata_q = 0
        self.pslverr_q = 1 if error else 0

    def write_effect(self, line):
        address = line.address
        if address == APPLY:
            self.apply_req = 1
        elif address == SLIP_COUNT:
            self.clr_req = 1
        elif address in SHADOW_MASKS:
            self.shadows[address] = line.data & SHADOW_MASKS[address]
        else:
            self.shadows[address] = line.data & OFFSET_MASK

    # APB MASTER (the bench)

    def active_line(self):
        if self.line_index >= len(self.lines):
            return None
        line = self.lines[self.line_index]
        if line.kind in ("write", "read"):
            return line
        return None

    def line_done(self, earliest):
        self.line_index += 1
        self.earliest = earliest
        self.place_lines()

    def place_lines(self):
        """Give the next lines their start cycles; reset lines become timed events."""
        while self.line_index < len(self.lines):
            line = self.lines[self.line_index]
            line.start = max(line.cycle, self.earliest)
            if line.at_completion and self.line_index > 0:
                previous = self.lines[self.line_index - 1]
                assert line.kind in ("rst_n", "presetn") and previous.completed is not None
                line.start = max(line.cycle, previous.completed)
            if line.after is not None and self.line_index > 0:
                line.start = max(line.start, self.lines[self.line_index - 1].start + line.after)
            if line.kind in ("write", "read"):
                return
            if line.kind in ("rst_n", "presetn"):
                if line.kind == "rst_n":
                    assert reset_time(line.start) > self.pulse_end, "rst_n line inside an rst_n pulse"
                self.events.append((reset_time(line.start), line.kind, line.level))
                self.events.sort()
                self.earliest = line.start + 1
            elif line.kind == "rst_n_pulse":
                # The line starts at the last pclk falling edge at or before the fall, so the
                # bench's script reaches it in order; the pulse itself is timed from clk.
                fall, rise = pulse_times(*line.pulse)
                line.start = (fall - RESET_FIRST) // PCLK_PERIOD
                assert line.start >= max(line.cycle, self.earliest), "rst_n pulse before the line before it"
                assert fall > self.pulse_end and rise > fall
                self.events.append((fall, "rst_n", 0))
                self.events.append((rise, "rst_n", 1))
                self.events.sort()
                self.pulse_end = rise
                self.earliest = line.start + 1
            else:
                self.earliest = line.start + 1
            self.line_index += 1

    def reset_event(self, kind, level):
        if kind == "rst_n":
            self.rst_n = level
            if not level:
                self.rs1 = 0
                self.rs2 = 0
        else:
            self.presetn = level
            if not level:
                self.ps1 = 0
                self.ps2 = 0
        self.resets_seen.append((kind, level))

    # RUN

    def run(self, cycles, valid, tdata, lines, carrier=None):
        self.in_valid = np.asarray(valid, dtype=np.int64)
        self.in_data = list(tdata)
        self.in_carrier = list(carrier) if carrier is not None else [float("nan")] * cycles
        self.out_valid = np.zeros(cycles, dtype=np.int64)
        self.out_data = [0] * cycles
        self.lines = lines
        self.line_index = 0
        self.earliest = 0
        self.events = []
        self.pulse_end = 0
        self.place_lines()
        k = 0
        m = 0
        end_time = clk_time(cycles - 1)
        while k < cycles:
            t_clk = clk_time(k)
            t_pclk = pclk_time(m)
            t_event = self.events[0][0] if self.events else None
            if t_event is not None and t_event < t_clk and t_event < t_pclk:
                _, kind, level = self.events.pop(0)
                self.reset_event(kind, level)
            elif t_clk < t_pclk:
                self.clk_edge(k)
                k += 1
            else:
                if t_pclk <= end_time:
                    self.pclk_edge(m)
                m += 1
        self.pclk_cycles = m
        skip = np.zeros(cycles, dtype=np.int64)
        skip[:SKIP_CYCLES] = 1
        return {
            "out_valid": self.out_valid,
            "out_data": self.out_data,
            "skip": skip,
            "lines": lines,
            "count": self.count,
            "true_slips": self.loop.true_slips.slips,
            "lock": self.lock,
        }
