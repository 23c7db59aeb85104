"""Cycle-accurate model of cpr_top at its ports.

Reads nothing and writes nothing: the caller gives the per-cycle input
stream (valid, TDATA, and the known carrier phase for the true-slip count)
and an APB script; run() returns the per-cycle m_axis outputs, every APB
result and the detector figures. Both clock domains are modelled at the
flop level from the edges of the bench: clk rises at 470 + 941*k ps, pclk
at 5000.5 + 10000*m ps, and the resets change at the pclk falling edge at
10000.5 + 10000*m ps. Times are kept in units of 0.1 ps.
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


def pclk_cycle_after(time):
    """First pclk edge index whose time is after the given time."""
    return max(0, -(-(time - PCLK_FIRST) // PCLK_PERIOD))


@dataclass
class Line:
    """One APB script line: a transaction, a reset change, a figure or the end."""

    kind: str  # write, read, rst_n, presetn, figure, end
    cycle: int = 0  # earliest pclk cycle
    address: int = 0
    data: int = 0  # write data, or the reset level
    level: int = 0
    note: str = ""
    compare: bool = True
    slip_figure: bool = False
    after: int = None  # start at least this many pclk cycles after the previous line's start
    start: int = None
    completed: int = None
    prdata: int = None
    pslverr: int = None
    waited: int = None
    extra: dict = field(default_factory=dict)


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
        self.req_c1 = 0
        self.req_c2 = 0
        self.creq_c1 = 0
        self.creq_c2 = 0
        self.sack_c1 = 0
        self.sack_c2 = 0
        self.apply_ack = 0
        self.clr_ack = 0
        self.snap_req = 0
        self.snap_data = (0, 0, 0)  # held data, no reset
        self.clear_core()

        # pclk domain
        self.ps1 = 0
        self.ps2 = 0
        self.apb_rst = 1
        self.cir1 = 1
        self.cir2 = 1
        self.ack_p1 = 0
        self.ack_p2 = 0
        self.cack_p1 = 0
        self.cack_p2 = 0
        self.sreq_p1 = 0
        self.sreq_p2 = 0
        self.clear_apb()

        # records
        self.applies = []
        self.slip_events = []
        self.lock_events = []
        self.resets_seen = []
        self.status_changes = []  # clk cycles where count, lock or ready changed
        self.busy_history = []  # APPLY busy as a read samples it at each pclk edge
        self.snapshot_loads = []  # (pclk edge, data) of every snapshot the status copy loads
        self.update_log = []  # (capture cycle, e) of every loop update

    # CORE STATE

    def clear_core(self):
        self.settings = self.reset_settings
        self.pending = None  # (C, settings)
        self.fsm = None  # dict with R, C, real
        self.copy_pending = False
        self.ready = 0
        self.count = 0
        self.lock = 0
        self.nco_reg = 0
        self.scheduled = {}
        self.apply_ack = 0
        self.clr_ack = 0
        self.snap_req = 0
        self.loop.reset()
        self.bank.reset()
        self.history = []  # (carrier, nco used) of the last pairs

    def clear_apb(self):
        self.shadows = reset_shadows(self.n_tiles)
        self.apply_req = 0
        self.clr_req = 0
        self.snap_ack = 0
        self.status = (0, 0, 0)  # count, lock, ready
        self.pready_q = 0
        self.prdata_q = 0
        self.pslverr_q = 0

    def schedule(self, cycle, key, value):
        self.scheduled.setdefault(cycle, {})[key] = value

    # CLK EDGE

    def clk_edge(self, k):
        core_rst_prev = self.core_rst
        req_c2_prev = self.req_c2
        creq_c2_prev = self.creq_c2
        sack_c2_prev = self.sack_c2
        ack_prev = self.apply_ack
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
        self.req_c2 = self.req_c1
        self.req_c1 = self.apply_req
        self.creq_c2 = self.creq_c1
        self.creq_c1 = self.clr_req
        self.sack_c2 = self.sack_c1
        self.sack_c1 = self.snap_ack

        if core_rst_prev:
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

        # apply sequencer and acknowledge
        if ack_prev and not req_c2_prev:
            self.apply_ack = 0
        if self.fsm is not None and k == self.fsm["C"] + 2:
            if self.fsm["real"]:
                self.apply_ack = 1
            self.fsm = None
        if self.fsm is not None and k == self.fsm["C"] and not self.fsm["real"]:
            self.ready = 1
            self.status_changes.append(k)

        # slip-count clear
        clear_now = False
        if creq_c2_prev and not clr_ack_prev:
            clear_now = True
            self.clr_ack = 1
        elif not creq_c2_prev and clr_ack_prev:
            self.clr_ack = 0

        # status snapshot
        if not snap_req_prev and not sack_c2_prev:
            self.snap_data = (count_prev, lock_prev, ready_prev)
            self.snap_req = 1
        elif snap_req_prev and sack_c2_prev:
            self.snap_req = 0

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
        nco_new, counted, lock, e = self.loop.update(settings, offsets[0], offsets[1], sums[0], sums[1])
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
        apb_rst_prev = self.apb_rst
        ack_p2_prev = self.ack_p2
        cack_p2_prev = self.cack_p2
        sreq_p2_prev = self.sreq_p2
        cir_prev = self.cir2
        busy_prev = 1 if (self.apply_req or self.ack_p2) else 0
        clear_busy_prev = self.clr_req or self.cack_p2
        status_prev = self.status
        pready_prev = self.pready_q

        self.apb_rst = 0 if self.ps2 else 1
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

        self.busy_history.append(busy_prev)
        line = self.active_line()
        if apb_rst_prev:
            self.clear_apb()
            if line is not None and m == line.start:
                line.waited = 1
            return

        if self.apply_req and ack_p2_prev:
            self.apply_req = 0
        if self.clr_req and cack_p2_prev:
            self.clr_req = 0

        # The copy clears while the core-in-reset flag is set, so the first
        # read after the flag clears never shows status from before the reset.
        if cir_prev:
            self.status = (0, 0, 0)
        elif sreq_p2_prev and not self.snap_ack:
            self.status = self.snap_data
            self.snapshot_loads.append((m, self.snap_data))
        self.snap_ack = sreq_p2_prev

        if line is None or m < line.start:
            return
        state = (cir_prev, busy_prev, clear_busy_prev, status_prev)
        if m == line.start:
            self.evaluate(line, state)
            line.waited = 0 if self.pready_q else 1
            return
        if line.waited is None:
            line.waited = 1
        if pready_prev:
            line.completed = m
            line.prdata = self.prdata_q
            line.pslverr = self.pslverr_q
            if line.kind == "write" and not self.pslverr_q:
                self.write_effect(line)
            self.pready_q = 0
            self.prdata_q = 0
            self.pslverr_q = 0
            self.line_done(m + (GAP_AFTER_WAIT if line.waited else GAP_AFTER))
            return
        self.evaluate(line, state)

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
            if line.after is not None and self.line_index > 0:
                line.start = max(line.start, self.lines[self.line_index - 1].start + line.after)
            if line.kind in ("write", "read"):
                return
            if line.kind in ("rst_n", "presetn"):
                self.events.append((reset_time(line.start), line.kind, line.level))
                self.events.sort()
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
