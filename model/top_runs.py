"""Top-level bench runs: stimulus, APB scripts, expected outputs and their checks.

Reads nothing; write_top_runs() writes tests/cases/top/<run>/ (len.hex,
in.hex, out.hex, apb.hex, and lat_NN.hex for the latency run). Each run
checks what it must show and raises RunCheckFailed otherwise.
"""

import math
import os

import numpy as np

from model.fixed import default_offset
from model.settings import (APPLY, CTRL, FREQ_INIT, ID, KI, KP, LOCK_CFG, SHADOW_RESET, SLIP_CFG,
                            SLIP_COUNT, STATUS, offset_address)
from model.stimulus import REFERENCE_FREQUENCY, Stimulus
from model.streams import (Script, Stream, clk_of_pclk, continuous, freq_init_for, gapped,
                           pclk_of_clk)
from model.top import (CLK_PERIOD, DEFAULT_LATENCY, OUTPUT_CYCLE, TopModel, clk_time, pclk_cycle_after,
                       pclk_time, pulse_times, reset_time)
from model.vectors import apb_word, top_in_word, top_out_word, write_words

N_TILES = 16
N_PH = 2 * N_TILES
STREAM_START = 150
SETTLED_CLK = 250  # a STATUS or SLIP_COUNT read needs its value this long unchanged
BUSY_MARGIN = 3  # an APPLY read needs busy unchanged this many pclk edges either side
LATENCIES = range(10, 25)


class RunCheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise RunCheckFailed(message)


# OPERATIONS


def line_operation(line):
    if line.kind == "write":
        if line.pslverr:
            return 0x02
        return 0x07 if line.waited else 0x01
    if line.kind == "read":
        if line.slip_figure:
            check(not line.pslverr, "final SLIP_COUNT read errored")
            return 0x06
        if not line.compare:
            return 0x05
        return 0x04 if line.pslverr else 0x03
    if line.kind == "rst_n":
        return 0x11 if line.level else 0x10
    if line.kind == "presetn":
        return 0x13 if line.level else 0x12
    if line.kind == "rst_n_pulse":
        return 0x14
    if line.kind == "figure":
        return 0x20
    return 0xFF


def apb_words(lines):
    words = []
    for line in lines:
        operation = line_operation(line)
        if line.kind in ("write", "read"):
            check(line.completed is not None, f"APB line at {line.start} did not complete")
            words.append(apb_word(line.start, operation, line.address, line.data if line.kind == "write" else 0,
                                  line.prdata if line.kind == "read" else 0))
        elif line.kind == "figure":
            words.append(apb_word(line.start, operation, 0, line.data, line.level))
        elif line.kind == "rst_n_pulse":
            clk_cycle, offset_ps, width_ps = line.pulse
            words.append(apb_word(line.start, operation, 0, clk_cycle, (offset_ps << 16) | width_ps))
        else:
            words.append(apb_word(line.start, operation))
    return words


def timing_checks(model, lines):
    """Reads must not sit on a transition that the specification leaves open."""
    changes = np.array(model.status_changes, dtype=np.int64)
    for line in lines:
        if line.kind != "read" or line.pslverr or not line.compare:
            continue
        setup_time = pclk_time(line.start)
        if line.address in (STATUS, SLIP_COUNT):
            before = changes[[clk_time(int(k)) < setup_time for k in changes]] if len(changes) else changes
            if len(before):
                age = (setup_time - clk_time(int(before[-1]))) / 9410.0
                check(age >= SETTLED_CLK,
                      f"read of {line.address:#x} at pclk {line.start} is {age:.0f} clk cycles after a change")
        if line.address == APPLY:
            # the end of busy depends on the crossings, its start does not
            if line.prdata:
                window = model.busy_history[line.start:line.start + BUSY_MARGIN + 1]
            else:
                window = model.busy_history[max(0, line.start - BUSY_MARGIN):line.start + 1]
            check(len(set(window)) == 1, f"APPLY read at pclk {line.start} is next to the end of busy")


def expect(line, prdata=None, pslverr=None, waited=None):
    """Record what a line must give; checked after the run."""
    line.extra["expect"] = (prdata, pslverr, waited)
    return line


def check_expectations(lines):
    for line in lines:
        if "expect" not in line.extra:
            continue
        prdata, pslverr, waited = line.extra["expect"]
        where = f"{line.kind} {line.address:#05x} at pclk {line.start}"
        if prdata is not None:
            check(line.prdata == prdata, f"{where}: PRDATA {line.prdata:#x}, expected {prdata:#x}")
        if pslverr is not None:
            check(line.pslverr == pslverr, f"{where}: PSLVERR {line.pslverr}, expected {pslverr}")
        if waited is not None:
            check(line.waited == waited, f"{where}: waited {line.waited}, expected {waited}")


# RUNNING


class TopRun:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.stream = Stream(cycles)
        self.script = Script()
        self.script.release_resets()
        self.figures = {}

    def simulate(self, latency=DEFAULT_LATENCY, watch=None):
        model = TopModel(N_TILES, latency)
        if watch:
            watch(model)
        for line in self.script.lines:
            line.start = line.completed = line.prdata = line.pslverr = line.waited = None
        result = model.run(self.cycles, self.stream.valid, self.stream.data, self.script.lines,
                           self.stream.carrier)
        return model, result

    def out_words(self, result):
        return [top_out_word(int(v), d, int(s))
                for v, d, s in zip(result["out_valid"], result["out_data"], result["skip"])]

    def write(self, folder, result, extra_outputs=None):
        os.makedirs(folder, exist_ok=True)
        lines = self.script.lines
        write_words(os.path.join(folder, "len.hex"),
                    [self.cycles, len(lines), len(extra_outputs) if extra_outputs else 0], 32)
        write_words(os.path.join(folder, "in.hex"),
                    [top_in_word(int(v), d) for v, d in zip(self.stream.valid, self.stream.data)], 60)
        write_words(os.path.join(folder, "out.hex"), self.out_words(result), 60)
        write_words(os.path.join(folder, "apb.hex"), apb_words(lines), 128)
        if extra_outputs:
            for latency, words in extra_outputs.items():
                write_words(os.path.join(folder, f"lat_{latency:02d}.hex"), words, 60)


def standard_checks(run, model, result):
    check_expectations(run.script.lines)
    timing_checks(model, run.script.lines)
    for line in run.script.lines:
        if line.kind in ("read", "write"):
            check(line.completed is not None and line.completed < pclk_of_clk(run.cycles) - 2,
                  f"{run.name}: line at {line.start} does not complete inside the run")
    run.figures.update(detector=result["count"], true_slips=result["true_slips"],
                       lock=result["lock"], cycles=run.cycles,
                       pclk_lines=len(run.script.lines))


def final_reads(run, slip_figure=False, status=0x3):
    last = pclk_of_clk(run.cycles) - 40
    expect(run.script.read(last, STATUS), prdata=status, pslverr=0)
    if slip_figure:
        run.script.slip_figure(last + 6)
    else:
        run.script.read(last + 6, SLIP_COUNT)


def reference_pairs(run, start, end, seed, qam4096=True, **kwargs):
    stimulus = Stimulus(2 * (end - start), qam4096=qam4096, seed=seed, **kwargs)
    run.stream.place(stimulus, continuous(start, end))
    return stimulus


# RUNS


def run_workload(cycles=30000):
    run = TopRun("workload", cycles)
    reference_pairs(run, STREAM_START, cycles, seed=101)
    expect(run.script.read(6, ID), prdata=0x43505200 | N_TILES, pslverr=0)
    expect(run.script.read(0, CTRL), prdata=0x3)
    final_reads(run, slip_figure=True)
    run.script.figure(pclk_of_clk(cycles) - 20, 2000, cycles - 100)
    run.script.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    check(result["true_slips"] == 0, f"workload: true slips {result['true_slips']}")
    check(result["count"] == 0, f"workload: detector count {result['count']}")
    window = result["out_valid"][2000:cycles - 100]
    check(int(window.sum()) == len(window), "workload: output not valid in every cycle of the window")
    run.figures["symbols_per_cycle"] = 2.0 * window.sum() / len(window)
    return run, result, None


def run_qam1024(cycles=6000):
    run = TopRun("qam1024", cycles)
    reference_pairs(run, 400, cycles, seed=102, qam4096=False)
    run.script.write(6, CTRL, 0x1)
    run.script.apply(0)
    expect(run.script.read(0, CTRL), prdata=0x1)
    final_reads(run)
    run.script.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    check(result["true_slips"] == 0 and result["count"] == 0, "qam1024: slips at the reference level")
    return run, result, None


def run_gaps(cycles=7000):
    run = TopRun("gaps", cycles)
    rng = np.random.default_rng(103)
    cycle_list = gapped(rng, STREAM_START, 4000, on_probability=0.7, mean_burst=10)
    cycle_list += gapped(rng, 4600, cycles, on_probability=0.5, mean_burst=3)
    stimulus = Stimulus(2 * len(cycle_list), seed=103)
    run.stream.place(stimulus, cycle_list)
    final_reads(run)
    run.script.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    check(result["true_slips"] == 0 and result["count"] == 0, "gaps: slips")
    check(result["lock"] == 1, "gaps: not locked at the end")
    return run, result, None


def run_latency(cycles=4000):
    run = TopRun("latency", cycles)
    pairs = cycles - STREAM_START
    stimulus = Stimulus(2 * pairs, seed=104)
    step_pair = 2000
    stimulus.add_phase(2 * step_pair, np.full(1, math.radians(1.5)))
    run.stream.place(stimulus, continuous(STREAM_START, cycles))
    final_reads(run)
    run.script.end()
    outputs = {}
    results = {}
    for latency in LATENCIES:
        model, result = run.simulate(latency)
        outputs[latency] = run.out_words(result)
        results[latency] = (model, result)
    for a in LATENCIES:
        for b in LATENCIES:
            if a < b:
                check(outputs[a] != outputs[b], f"latency: outputs of {a} and {b} are equal")
    model, result = results[DEFAULT_LATENCY]
    standard_checks(run, model, result)
    check(result["lock"] == 1, "latency: not locked")
    first_difference = min(next(k for k, (x, y) in enumerate(zip(outputs[a], outputs[a + 1])) if x != y)
                           for a in range(10, 24))
    run.figures["first_difference_cycle"] = first_difference
    return run, result, outputs


def restore_offsets(script):
    for p in range(N_PH):
        script.write(0, offset_address(p), default_offset(p) & 0xFFF)


def run_apply(cycles=12000):
    run = TopRun("apply", cycles)
    stimulus = Stimulus(2 * cycles, seed=105)
    used = run.stream.place(stimulus, continuous(STREAM_START, 5000))
    run.stream.place(stimulus, continuous(7800, cycles), first_pair=used)
    s = run.script
    # gains mid-stream
    s.write(100, KP, 60)
    s.write(0, KI, 40)
    s.apply(0)
    # offset table moved by one unit, then two APPLYs back to back and a write while busy
    for p in range(1, N_PH):
        s.write(150 if p == 1 else 0, offset_address(p), (default_offset(p) + 1) & 0xFFF)
    s.apply(0)
    expect(s.read(0, APPLY), prdata=1)
    expect(s.apply(0), pslverr=0, waited=1)
    expect(s.write(0, KP, 50), pslverr=0, waited=1)
    expect(s.read(0, APPLY), prdata=0)
    s.apply(0)
    expect(s.read(0, APPLY), prdata=1)
    expect(s.read(0, KP), prdata=50)
    # QAM mode switched mid-stream on 4096 data, then back
    s.write(380, CTRL, 0x1)
    s.apply(0)
    s.write(430, CTRL, 0x3)
    s.apply(0)
    # APPLY and shadow writes with no valid input
    s.write(pclk_of_clk(5050), KP, 40)
    s.write(0, KI, 48)
    restore_offsets(s)
    s.apply(0)
    expect(s.read(0, APPLY), prdata=1)
    expect(s.read(0, APPLY), prdata=0)
    s.after(30)
    s.write(0, CTRL, 0x7)
    s.apply(0)
    expect(s.read(0, CTRL), prdata=0x7)
    expect(s.read(0, APPLY), prdata=0)
    s.after(40)
    # hold released with the stream running again
    s.write(pclk_of_clk(9000), CTRL, 0x3)
    s.apply(0)
    final_reads(run, status=None)
    s.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    check(len(model.applies) == 9, f"apply: {len(model.applies)} applies served")
    idle_applies = [a for a in model.applies if 5000 + 20 < a["C"] < 7800]
    check(len(idle_applies) == 2, "apply: the APPLYs without valid input did not complete")
    return run, result, None


def reset_pulse(script, kind, low, high):
    if kind == "rst_n":
        script.rst_n(low, 0)
        return script.rst_n(high, 1)
    script.presetn(low, 0)
    return script.presetn(high, 1)


def first_after(values, bound):
    return next(v for v in values if v > bound)


def idle_snapshot_sends(cycles):
    """clk edges of the snapshot requests in a run with no reset after power-on."""
    script = Script()
    script.release_resets()
    script.end()
    model = TopModel(N_TILES)
    stream = Stream(cycles)
    model.run(cycles, stream.valid, stream.data, script.lines, stream.carrier)
    return [k for k, _ in model.snapshot_sends]


# The second part of reset_core: rst_n pulses in mid-traffic, each but the last with no rising
# edge of clk in it. Each entry: name, nominal clk cycle, offset after that cycle's falling edge
# (ps), width (ps), rising edges held, and whether the core-in-reset flag must see the pulse
# (None: either). The pulse "load" falls 20 cycles after Q of the one before it, during its
# post-reset load.
SHORT_START = 12000
SHORT_SPACING = 1600
SHORT_PULSES = (
    ("300ps", 12400, 100, 300, 0, False),
    ("1ps", 12400 + SHORT_SPACING, 250, 1, 0, True),
    ("880ps", 12400 + 2 * SHORT_SPACING, 480, 880, 0, False),
    ("600ps", 12400 + 3 * SHORT_SPACING, 700, 600, 0, None),
    ("load", None, 300, 100, 0, None),
    ("edge", 12400 + 4 * SHORT_SPACING, 200, 500, 1, None),
)
SHORT_CYCLES = 12400 + 4 * SHORT_SPACING + 2300


def pulse_edges(clk_cycle, offset_ps, width_ps):
    """Q0, the first rising edge of clk after the pulse falls, and the rising edges it holds."""
    fall, rise = pulse_times(clk_cycle, offset_ps, width_ps)
    q0 = clk_cycle
    while clk_time(q0) < fall:
        q0 += 1
    held = 0
    while clk_time(q0 + held) < rise:
        held += 1
    return q0, held


def flag_sees(q0, rst_cycles):
    """Whether a pclk edge falls while rst is set (cycles q0 to q0 + rst_cycles - 1)."""
    return pclk_time(pclk_cycle_after(clk_time(q0))) < clk_time(q0 + rst_cycles)


def place_short_pulse(clk_cycle, offset_ps, width_ps, held, flag):
    """The first clk cycle from clk_cycle on where the pulse holds its edges and meets the flag."""
    for k in range(clk_cycle, clk_cycle + 20):
        q0, n = pulse_edges(k, offset_ps, width_ps)
        if n == held and (flag is None or flag_sees(q0, n + 2) == flag):
            return k
    raise RunCheckFailed(f"reset_core: no place for a {width_ps} ps pulse near clk {clk_cycle}")


def fresh_outputs(run, first, last):
    """Outputs of a block started from reset that takes the pairs of cycles first to last
    (captured from its own first accepted cycle on), indexed like the run's."""
    probe = TopModel(N_TILES)
    script = Script()
    script.release_resets()
    script.end()
    idle = Stream(200)
    probe.run(200, idle.valid, idle.data, script.lines, idle.carrier)
    c0 = probe.core_releases[0] + N_PH + 8
    length = last - first + 1
    stream = Stream(c0 + length)
    for i in range(length):
        stream.valid[c0 + i] = run.stream.valid[first + i]
        stream.data[c0 + i] = run.stream.data[first + i]
        stream.carrier[c0 + i] = run.stream.carrier[first + i]
    for line in script.lines:
        line.start = line.completed = line.prdata = line.pslverr = line.waited = None
    model = TopModel(N_TILES)
    result = model.run(c0 + length, stream.valid, stream.data, script.lines, stream.carrier)
    return ([int(v) for v in result["out_valid"][c0:]], [int(d) for d in result["out_data"][c0:]])


def short_pulses_script(run, carrier_stimulus):
    """Second part of reset_core: the stream goes on with the same carrier, and the shadows
    return to their reset values, so that an APPLY changes no setting."""
    s = run.script
    pairs = SHORT_CYCLES - SHORT_START
    last_phase = carrier_stimulus.phase[-1]
    stimulus = Stimulus(2 * pairs, seed=117, phase0=last_phase + 2 * math.pi * 1e-6)
    run.stream.place(stimulus, continuous(SHORT_START, SHORT_CYCLES))
    s.write(pclk_of_clk(SHORT_START), KP, SHADOW_RESET[KP])
    s.write(0, KI, SHADOW_RESET[KI])
    marks = {}
    previous_q = None
    for name, nominal, offset_ps, width_ps, held, flag in SHORT_PULSES:
        if nominal is None:
            k = previous_q + 20 - 1
            check(pulse_edges(k, offset_ps, width_ps) == (previous_q + 20, held),
                  "reset_core: the pulse in the load is misplaced")
        else:
            k = place_short_pulse(nominal, offset_ps, width_ps, held, flag)
            marks[name + "_status"] = expect(s.read(pclk_of_clk(k) - 12, STATUS), prdata=0x3, pslverr=0)
        line = s.rst_n_pulse(k, offset_ps, width_ps)
        q0, n = pulse_edges(k, offset_ps, width_ps)
        previous_q = q0 + n + 2
        marks[name] = (line, q0, n, flag)
        # The flag is set at the second pclk edge after rst rises, when the first one sees it;
        # an access whose setup phase ends at that edge is refused then.
        refused_edge = pclk_cycle_after(clk_time(q0)) + 2
        if name == "300ps":
            # missed by the flag: an APPLY there is not refused and waits over the post-reset load
            marks["apply"] = expect(s.apply(refused_edge), pslverr=0, waited=0)
            expect(s.read(0, APPLY), prdata=0, pslverr=0).after = 40
        elif name == "1ps":
            # seen by the flag: a STATUS read at that edge is refused
            marks["refused"] = expect(s.read(refused_edge, STATUS), prdata=0x4, pslverr=1)
        elif name == "880ps":
            # missed by the flag: neither STATUS nor a SLIP_COUNT clear is refused
            marks["stale"] = expect(s.read(refused_edge, STATUS, compare=False), pslverr=0)
            marks["clear"] = expect(s.write(0, SLIP_COUNT, 0), pslverr=0)
        if name in ("300ps", "1ps", "880ps"):
            marks[name + "_edge"] = refused_edge
    return marks


def short_pulses_checks(run, model, result, marks):
    """Each pulse gives two cycles of rst (three for the one that holds an edge), nothing valid
    from Q0 + 1 until the eighth pair accepted from C on has passed, and then the outputs of a
    block started from reset."""
    out_valid = result["out_valid"]
    pulses = [marks[name] for name, *_ in SHORT_PULSES]
    for index, (name, *_rest) in enumerate(SHORT_PULSES):
        line, q0, held, flag = marks[name]
        q = first_after(model.core_releases, q0)
        check(q == q0 + held + 2, f"reset_core: pulse {name} gave {q - q0} cycles of rst")
        c = q + N_PH + 8
        end = pulses[index + 1][1] if index + 1 < len(pulses) else SHORT_CYCLES - 1
        quiet_end = min(c + 8 + OUTPUT_CYCLE, end + 1)
        check(not out_valid[q0 + 1:quiet_end].any(), f"reset_core: output valid after pulse {name}")
        if c + 8 + OUTPUT_CYCLE <= end:
            check(out_valid[c + 8 + OUTPUT_CYCLE] == 1, f"reset_core: no output after pulse {name}")
            fresh_valid, fresh_data = fresh_outputs(run, c, end)
            check(fresh_valid == [int(v) for v in out_valid[c:end + 1]]
                  and fresh_data == [int(d) for d in result["out_data"][c:end + 1]],
                  f"reset_core: the outputs after pulse {name} differ from a block started from reset")
        seen = any(line.start < m <= line.start + 6 for m in model.flag_clears)
        check(flag is None or seen == flag, f"reset_core: the flag {'missed' if flag else 'saw'} pulse {name}")
        run.figures.setdefault("short_pulses", []).append((name, q0, held + 2, "seen" if seen else "missed"))
    for name, line in (("300ps", marks["apply"]), ("1ps", marks["refused"]), ("880ps", marks["stale"])):
        check(line.start == marks[name + "_edge"], f"reset_core: the access after pulse {name} moved")
    check(marks["refused"].start in model.flag_clears, "reset_core: the refused read is not where the flag is set")
    # an APPLY during the missed reset waits over the post-reset load
    q = first_after(model.core_releases, marks["300ps"][1])
    served = [a for a in model.applies if a["R"] >= q]
    check(served and served[0]["R"] == q + N_PH + 10,
          "reset_core: the APPLY after the 300 ps pulse was not served at Q + N_PH + 10")
    clears = [k for k in model.clear_events if clk_of_pclk(marks["clear"].completed) - 1 < k < SHORT_CYCLES]
    check(len(clears) == 1, f"reset_core: {len(clears)} clears after the 880 ps pulse")
    # the copy of the status is not cleared: ready and lock from before the reset (the spec
    # leaves the snapshot's timing open, so the bench does not compare it)
    check(marks["stale"].prdata == 0x3, f"reset_core: STATUS {marks['stale'].prdata:#x} after the 880 ps pulse")
    run.figures["stale_status"] = marks["stale"].prdata


# PULL-IN AFTER A CORE RESET
# Each start is (seed, carrier phase in degrees, clk cycles from its reset to the next). The
# restarted reference is drawn as loopcheck.py restart --pairs 100000 draws it, so the model's
# restart figures of the same seed and phase hold here.
PULLIN_FIRST = SHORT_CYCLES
PULLIN_DRAWN = 100000
PULLIN_STARTS = ((1, -44.0, 13400), (3, 45.0, 12800))
PULLIN_TRACK = 3000  # pairs at least from the SLIP_COUNT clear to its read
PULLIN_LATE = 330  # clk cycles from the lock to the STATUS read


def pullin_part(run):
    """Core resets in mid-traffic, each followed by the reference restarted at a carrier phase.

    Returns the marks of each start; place_pullin() places the streams once the resets' timing
    is known.
    """
    s = run.script
    marks = []
    start = PULLIN_FIRST
    for seed, degrees, length in PULLIN_STARTS:
        reset_line = s.rst_n(pclk_of_clk(start), 0)
        s.rst_n(0, 1)
        end = start + length
        status = expect(s.read(pclk_of_clk(end) - 200, STATUS), prdata=0x3, pslverr=0)
        clear = expect(s.write(0, SLIP_COUNT, 0), pslverr=0)
        count = expect(s.read(pclk_of_clk(end) - 30, SLIP_COUNT), prdata=0, pslverr=0)
        marks.append({"seed": seed, "degrees": degrees, "reset": reset_line, "status": status, "clear": clear,
                      "count": count, "end": end})
        start = end
    return marks


def place_pullin(run, marks):
    """The restarted streams, each from the first cycle of STATUS.ready after its reset.

    Each stream runs on through the next reset, whose post-reset load discards its pairs.
    The stream before the first reset is the short pulses' part, which ends before it.
    """
    model = idle_run(run)
    stimulus, first = None, None
    for mark in marks:
        q = first_after(model.core_releases, clk_of_pclk(mark["reset"].start))
        mark["load"] = q + N_PH + 8
        if stimulus is not None:
            run.stream.place(stimulus, continuous(first, mark["load"]))
        stimulus = Stimulus(2 * PULLIN_DRAWN, seed=mark["seed"], phase0=math.radians(mark["degrees"]))
        first = mark["load"]
    run.stream.place(stimulus, continuous(first, run.cycles))


def check_pullin(run, model, marks):
    """Each restart locks, STATUS reads 0x3, and SLIP_COUNT cleared after the lock reads 0."""
    figures = []
    for mark in marks:
        name = f"reset_core: the pull-in from {mark['degrees']:+.1f} deg (seed {mark['seed']})"
        locks = [k for k, value in model.lock_events if value == 1 and mark["load"] < k < mark["end"]]
        check(locks, f"{name} did not lock")
        lock = locks[0]
        drops = [k for k, value in model.lock_events if value == 0 and lock < k < mark["end"]]
        check(not drops, f"{name} lost lock at clk {drops}")
        check(clk_time(lock) < pclk_time(mark["status"].start) and mark["status"].prdata == 0x3,
              f"{name}: STATUS read {mark['status'].prdata:#x} at pclk {mark['status'].start}")
        cleared = first_after(model.clear_events, clk_of_pclk(mark["clear"].start))
        check(cleared > lock, f"{name}: SLIP_COUNT cleared before the lock")
        read = clk_of_pclk(mark["count"].start)
        check(read - cleared >= PULLIN_TRACK, f"{name}: SLIP_COUNT read {read - cleared} pairs after its clear")
        after = [k for k in model.slip_events if cleared <= k < read]
        check(not after and mark["count"].prdata == 0, f"{name}: slips counted after the lock at clk {after}")
        capture = lock - DEFAULT_LATENCY
        during = [k for k in model.slip_events if mark["load"] <= k <= lock]
        figures.append((mark["degrees"], mark["seed"], capture - mark["load"] + 1, len(during), read - cleared))
    return figures


def run_reset_core():
    cycles = PULLIN_FIRST + sum(length for _, _, length in PULLIN_STARTS) + 600
    run = TopRun("reset_core", cycles)
    carrier = reference_pairs(run, STREAM_START, SHORT_START, seed=106)
    s = run.script
    s.write(10, KP, 44)
    s.apply(0)
    # rst_n after one APPLY, with accesses while in reset and in the first cycle after it
    s.rst_n(200, 0)
    expect(s.read(0, STATUS), prdata=0x4, pslverr=1)
    s.after(3)
    expect(s.read(0, SLIP_COUNT), prdata=0, pslverr=1)
    expect(s.read(0, APPLY), prdata=0, pslverr=1)
    expect(s.write(0, APPLY, 1), pslverr=1)
    expect(s.write(0, SLIP_COUNT, 1), pslverr=1)
    expect(s.read(0, KP), prdata=44, pslverr=0)
    expect(s.write(0, KI, 52), pslverr=0)
    s.rst_n(0, 1)
    expect(s.read(0, STATUS), prdata=0x4, pslverr=1)
    expect(s.read(0, KI), prdata=52, pslverr=0)
    expect(s.read(0, STATUS), prdata=0x1, pslverr=0)
    s.after(30)
    # rst_n after a second APPLY (an even count)
    s.apply(320)
    s.rst_n(400, 0)
    s.rst_n(0, 1)
    s.after(3)
    expect(s.read(0, APPLY), pslverr=1)
    expect(s.read(0, APPLY), prdata=0, pslverr=0)
    s.after(30)
    # rst_n with an APPLY that the core has copied but not finished: served again after the reset
    s.write(470, KI, 60)
    unfinished = s.apply(0)
    s.rst_n(0, 0, at_completion=True)
    s.rst_n(0, 1)
    s.after(3)
    expect(s.read(0, APPLY), prdata=0, pslverr=1)
    # an APPLY in the first cycle after the core-in-reset flag clears: pending over the
    # post-reset load and served at Q + N_PH + 10
    s.write(530, KP, 48)
    early_reset = s.rst_n(0, 0)
    s.rst_n(0, 1)
    first_access = expect(s.apply(0), pslverr=0)
    expect(s.read(0, APPLY), prdata=1, pslverr=0)
    expect(s.read(0, APPLY), prdata=0, pslverr=0)
    s.after(40)
    # a short rst_n pulse after the acknowledge is set and before the request falls:
    # the acknowledge completes its four phases and the apply is not served again
    s.write(620, KI, 56)
    acknowledged = s.apply(0)
    after_acknowledge = s.rst_n(650, 0)
    s.rst_n(0, 1)
    expect(s.read(0, APPLY), prdata=0, pslverr=0)
    s.after(40)
    # a short rst_n pulse with the status snapshot request high
    mid_snapshot = s.rst_n(720, 0)
    s.rst_n(0, 1)
    # a short rst_n pulse with a SLIP_COUNT clear in flight: one clear, none made again
    clear = expect(s.write(0, SLIP_COUNT, 0), pslverr=0)
    s.after(40)
    s.rst_n(0, 0, at_completion=True)
    s.rst_n(0, 1)
    expect(s.write(0, SLIP_COUNT, 0), pslverr=0, waited=0)
    s.after(40)
    expect(s.read(0, SLIP_COUNT), prdata=0, pslverr=0)
    s.after(40)
    # a short pulse during the post-reset load
    s.rst_n(1000, 0)
    s.rst_n(1001, 1)
    s.rst_n(1004, 0)
    s.rst_n(1005, 1)
    marks = short_pulses_script(run, carrier)
    pullin = pullin_part(run)
    final_reads(run, status=None)
    s.end()
    place_pullin(run, pullin)

    # place the lines that depend on the crossings from a first pass
    model, _ = run.simulate()
    first_access.cycle = first_after(model.flag_clears, early_reset.start) + 1
    model, _ = run.simulate()
    for mark in pullin:
        lock = next((k for k, value in model.lock_events if value == 1 and mark["load"] < k < mark["end"]), None)
        if lock is not None:
            mark["status"].cycle = pclk_of_clk(lock + PULLIN_LATE)
    acknowledge = first_after(model.acknowledges, clk_of_pclk(acknowledged.completed))
    after_acknowledge.cycle = next(m for m in range(acknowledged.completed, acknowledged.completed + 20)
                                   if reset_time(m) > clk_time(acknowledge))
    sends = [k for k, _ in model.snapshot_sends]
    mid_snapshot.cycle = next(m for m in range(mid_snapshot.cycle, mid_snapshot.cycle + 20)
                              if any(0 < (reset_time(m) - clk_time(k)) / CLK_PERIOD < 6 for k in sends))
    model, result = run.simulate()
    standard_checks(run, model, result)

    # an apply pending over the reset is served after the post-reset load
    for request, reset, settings in ((unfinished, unfinished.completed, (44, 60)),
                                     (first_access, early_reset.start, (48, 60))):
        q = first_after(model.core_releases, clk_of_pclk(reset))
        served = [a for a in model.applies if a["R"] >= q]
        check(served and (served[0]["settings"].kp, served[0]["settings"].ki) == settings
              and served[0]["R"] == q + N_PH + 10,
              f"reset_core: the APPLY at pclk {request.start} was not served at Q + N_PH + 10")
    check(first_access.start == first_after(model.flag_clears, early_reset.start) + 1,
          "reset_core: the first access after the flag cleared is not in its first cycle")

    # the acknowledge set before the pulse completes, with no second apply
    check(pclk_time(after_acknowledge.start) <= clk_time(acknowledge) < reset_time(after_acknowledge.start),
          "reset_core: the pulse does not follow the acknowledge")
    again = [a for a in model.applies if a["R"] > acknowledge]
    check(not again or again[0]["settings"].ki != 56, "reset_core: an acknowledged APPLY was served again")

    # the snapshot handshake keeps its period through every pulse
    check([k for k, _ in model.snapshot_sends] == idle_snapshot_sends(cycles),
          "reset_core: a core reset moved the snapshot handshake")
    clears = [k for k in model.clear_events if clk_of_pclk(clear.completed) - 1 < k < SHORT_START]
    check(len(clears) == 2, f"reset_core: {len(clears)} clears for two SLIP_COUNT writes")
    first_part = [a for a in model.applies if a["R"] < SHORT_START]
    check(len(first_part) == 6, f"reset_core: {len(first_part)} applies started, expected 6")
    short_pulses_checks(run, model, result, marks)
    run.figures["applies"] = len(model.applies)
    run.figures["pullin"] = check_pullin(run, model, pullin)
    return run, result, None


def run_reset_apb(cycles=10000):
    run = TopRun("reset_apb", cycles)
    reference_pairs(run, STREAM_START, cycles, seed=107)
    s = run.script
    s.write(10, KP, 44)
    s.write(0, LOCK_CFG, 0x20000200)
    s.apply(0)
    # presetn after one APPLY; the first access after it waits for the synchroniser
    s.presetn(200, 0)
    s.presetn(0, 1)
    s.after(3)
    expect(s.read(0, KP), prdata=SHADOW_RESET[KP], pslverr=0, waited=1)
    expect(s.read(0, LOCK_CFG), prdata=SHADOW_RESET[LOCK_CFG], pslverr=0, waited=0)
    s.read(0, STATUS, compare=False)
    expect(s.read(0, STATUS), prdata=0x3, pslverr=0)
    s.after(30)
    # presetn after a second and a third APPLY (odd and even counts)
    s.write(300, KP, 36)
    s.apply(0)
    s.presetn(400, 0)
    s.presetn(0, 1)
    s.write(0, KI, 44)
    s.write(0, KP, 36)
    s.apply(0)
    s.apply(0)
    s.presetn(500, 0)
    s.presetn(0, 1)
    s.after(4)
    expect(s.read(0, KI), prdata=SHADOW_RESET[KI], waited=1)
    # presetn with an APPLY in flight that the core has copied: the reset is held until busy
    # clears, and the first access in the first cycle after it sees the reset shadows
    s.write(560, KI, 40)
    copied = s.apply(0)
    s.presetn(0, 0, at_completion=True)
    s.presetn(0, 1)
    first_access = expect(s.read(0, KI), prdata=SHADOW_RESET[KI], pslverr=0, waited=0)
    expect(s.read(0, APPLY), prdata=0)
    s.after(40)
    # presetn with an APPLY that the core has not copied yet: the request stands over a core
    # reset and presetn falls during the post-reset load
    s.write(640, KP, 100)
    s.rst_n(0, 0)
    expect(s.apply(0), pslverr=0)
    s.rst_n(0, 1)
    pending_reset = s.presetn(0, 0)
    s.presetn(0, 1)
    expect(s.read(0, KP), prdata=SHADOW_RESET[KP], pslverr=0, waited=1)
    expect(s.read(0, APPLY), prdata=0)
    s.after(40)
    # a SLIP_COUNT clear across presetn completes
    clear = expect(s.write(720, SLIP_COUNT, 0), pslverr=0)
    s.presetn(0, 0, at_completion=True)
    s.presetn(0, 1)
    expect(s.write(0, SLIP_COUNT, 0), pslverr=0)
    # presetn while the core is in reset: both domains in reset clear the request
    dropped = s.write(780, KP, 100)
    s.rst_n(800, 0)
    expect(s.apply(0), pslverr=0)
    s.presetn(0, 0)
    s.presetn(0, 1)
    s.after(3)
    s.rst_n(0, 1)
    s.after(10)
    expect(s.read(0, APPLY), prdata=0)
    s.after(40)
    expect(s.read(0, KP), prdata=SHADOW_RESET[KP])
    final_reads(run, status=None)
    s.end()

    model, _ = run.simulate()
    first_access.cycle = first_after(model.apb_releases, copied.completed) + 1
    model, result = run.simulate()
    standard_checks(run, model, result)

    # the apply that the core had copied completes and holds the reset past the synchroniser
    after_copy = [a for a in model.applies if a["R"] > clk_of_pclk(copied.start)]
    check(after_copy and after_copy[0]["settings"].ki == 40, "reset_apb: the copied APPLY did not complete")
    release = first_after(model.apb_releases, copied.completed)
    check([m for m in model.apb_held_cycles if copied.completed < m < release],
          "reset_apb: the reset was not held while the copied APPLY was busy")
    check(first_access.start == release + 1, "reset_apb: the first access is not in the first cycle after reset")

    # the apply that the core had not copied is served with the shadows it was issued with
    presetn_start = pclk_time(pending_reset.start + 1)
    late = [a for a in model.applies if clk_time(a["R"]) > presetn_start and a["R"] < clk_of_pclk(clear.start)]
    check(len(late) == 1 and late[0]["settings"].kp == 100,
          "reset_apb: the APPLY issued before presetn was not served with its shadows")
    release = first_after(model.apb_releases, pending_reset.start)
    check([m for m in model.apb_held_cycles if pending_reset.start < m < release],
          "reset_apb: the reset was not held while the pending APPLY was busy")

    clears = [k for k in model.clear_events if clk_of_pclk(clear.start) <= k < clk_of_pclk(dropped.start)]
    check(len(clears) == 2, f"reset_apb: {len(clears)} clears for two SLIP_COUNT writes")
    check(all(a["R"] < clk_of_pclk(dropped.start) for a in model.applies),
          "reset_apb: an apply was served after both resets dropped it")
    run.figures["applies"] = [(a["R"], a["settings"].kp, a["settings"].ki) for a in model.applies]
    return run, result, None


def run_flat(cycles=73000):
    run = TopRun("flat", cycles)
    stimulus = reference_pairs(run, STREAM_START, 7000, seed=108)
    rng = np.random.default_rng(108)
    zero_start, zero_end = STREAM_START + 2500, STREAM_START + 3100
    rail_start, rail_end = STREAM_START + 4500, STREAM_START + 5100
    for k in range(zero_start, zero_end):
        run.stream.overwrite(k, ((0, 0), (0, 0)))
    for k in range(rail_start, rail_end):
        v = [int(x) for x in rng.choice([-8192, 8191], size=4)]
        run.stream.overwrite(k, ((v[0], v[1]), (v[2], v[3])))
    s = run.script
    expect(s.read(pclk_of_clk(zero_end) - 5, STATUS), prdata=0x1)
    expect(s.read(pclk_of_clk(rail_end) - 5, STATUS), prdata=0x1)
    expect(s.read(pclk_of_clk(7000) - 40, STATUS), prdata=0x3)
    s.read(pclk_of_clk(7000) - 34, SLIP_COUNT)
    # zero input under a threshold that passes it, for longer than the lock run counter counts
    long_start = 7000
    long_end = long_start + 65700
    s.write(pclk_of_clk(7000) - 28, LOCK_CFG, 0x80000400)
    threshold = s.apply(0)
    for k in range(long_start, long_end):
        run.stream.valid[k] = 1
        run.stream.overwrite(k, ((0, 0), (0, 0)))
    final_reads(run)
    s.end()
    model, result = run.simulate()
    for first, last in ((zero_start, zero_end), (rail_start, rail_end), (long_start, long_end)):
        inside = [e for k, e in model.update_log if first + 17 <= k < last]
        check(len(inside) > 300 and all(e == 0 for e in inside), "flat: phase error inside a flat burst")
    check(result["true_slips"] == 0 and result["count"] == 0, "flat: slips")
    switched = [a["C"] for a in model.applies if a["R"] > clk_of_pclk(threshold.start)]
    check(switched and switched[0] < long_start, "flat: the threshold switched after the long zero burst began")
    check(model.loop.run_held > 0, "flat: the lock run counter did not reach 65,535")
    standard_checks(run, model, result)
    run.figures["run_held"] = model.loop.run_held
    del stimulus
    return run, result, None


FREQ_OFFSET = 5e-5  # cycles per symbol
QUADRANT_WORD = 0x400000  # pi/2 per pair: the NCO turns every pair by a quadrant, which the slicer does not see
FREQ_EXCURSION_PAIRS = 2500
FREQ_SECOND_PART = 16000
FREQ_SECOND_EXCURSION = 22600


def excursion_ramp(pairs):
    return np.linspace(0.0, math.radians(70.0), 2 * pairs)


def arming_watch(arming):
    """A watch for simulate() that records the detector's arming after each loop update."""
    def watch(model):
        detector = model.loop.slip
        update = detector.update

        def watched(phr, fw, settings):
            counted = update(phr, fw, settings)
            arming.append(detector.armed)
            return counted
        detector.update = watched
    return watch


def run_freq(cycles=25600):
    """Two int_clear releases on one carrier with a large frequency offset.

    First part: FREQ_INIT 2 % above the offset, released; then a 70° carrier excursion over 2,500
    pairs, which the loop follows and the detector counts once. Second part: SLIP_COUNT cleared,
    int_clear with FREQ_INIT a quadrant per pair above the first, released. The loop stays locked,
    because the extra pi/2 per pair turns every pair by a whole quadrant, and the release counts no
    slip. The detector re-arms after about 2**A * ln(4) pairs (5,679 with A 12 and FREQ_INIT at
    the loop's word, 5,296 here); the same excursion then moves the recovered phase by 70°. Its lag passes pi/4 once, the tracker moves by pi/2 to
    a lag near -pi/4, and the lag returns within pi/8 without passing pi/4 again, so it counts once.
    """
    run = TopRun("freq", cycles)
    first = Stimulus(2 * (FREQ_SECOND_PART - 400), seed=109, frequency=FREQ_OFFSET)
    first_excursion = 10400
    first.add_phase(2 * (first_excursion - 400), excursion_ramp(FREQ_EXCURSION_PAIRS))
    run.stream.place(first, continuous(400, FREQ_SECOND_PART))
    # the same carrier goes on, with its phase and the first excursion carried over
    second = Stimulus(2 * (cycles - FREQ_SECOND_PART), seed=117, frequency=FREQ_OFFSET,
                      phase0=first.phase[-1] + 2 * math.pi * FREQ_OFFSET)
    second.add_phase(2 * (FREQ_SECOND_EXCURSION - FREQ_SECOND_PART), excursion_ramp(FREQ_EXCURSION_PAIRS))
    run.stream.place(second, continuous(FREQ_SECOND_PART, cycles))

    s = run.script
    s.acquire(6, freq_init_for(FREQ_OFFSET * 1.02))
    s.write(pclk_of_clk(2400), CTRL, 0x3)
    s.apply(0)
    expect(s.read(pclk_of_clk(first_excursion) - 10, SLIP_COUNT), prdata=0)
    expect(s.read(0, STATUS), prdata=0x3)
    first_count = expect(s.read(pclk_of_clk(FREQ_SECOND_PART) - 40, SLIP_COUNT), prdata=1)
    s.write(0, SLIP_COUNT, 0)
    fast_word = QUADRANT_WORD + freq_init_for(FREQ_OFFSET * 1.02)
    s.acquire(pclk_of_clk(FREQ_SECOND_PART), fast_word)
    s.write(pclk_of_clk(FREQ_SECOND_PART + 400), CTRL, 0x3)
    release = s.apply(0)
    release_count = expect(s.read(pclk_of_clk(FREQ_SECOND_PART + 1000), SLIP_COUNT), prdata=0)
    expect(s.read(0, STATUS), prdata=0x3)
    last = pclk_of_clk(cycles) - 40
    expect(s.read(last, STATUS), prdata=0x3)
    final_count = expect(s.read(last + 6, SLIP_COUNT), prdata=1)
    s.end()
    arming = []
    model, result = run.simulate(watch=arming_watch(arming))

    # first part: no slip at the release, one for the excursion
    first_slips = [k for k in model.slip_events if k < clk_of_pclk(first_count.start)]
    check(len(first_slips) == 1 and first_slips[0] > first_excursion and first_count.prdata == 1,
          f"freq: the first excursion counted at {first_slips}")

    # second part: the release counts nothing while the detector is disarmed
    switch = next(a for a in model.applies if a["R"] > clk_of_pclk(release.start))["C"]
    released = [(k, armed) for (k, _), armed in zip(model.update_log, arming) if k >= switch]
    release_slips = [k for k in model.slip_events if switch <= k < FREQ_SECOND_EXCURSION]
    check(not release_slips and release_count.prdata == 0,
          f"freq: the int_clear release with FREQ_INIT {fast_word:#x} counted slips at clk {release_slips}")
    rearm = next((n for n, (_, armed) in enumerate(released) if armed), None)
    check(rearm is not None and released[rearm][0] < FREQ_SECOND_EXCURSION,
          "freq: the detector had not re-armed when the second excursion began")

    # then a real excursion is counted once
    second_slips = [k for k in model.slip_events if k >= FREQ_SECOND_EXCURSION]
    check(len(second_slips) == 1 and final_count.prdata == 1,
          f"freq: the second excursion counted at {second_slips}, SLIP_COUNT {final_count.prdata}")
    check(result["true_slips"] == 0, f"freq: true slips {result['true_slips']}")
    standard_checks(run, model, result)
    run.figures.update(rearm_updates=rearm + 1, rearm_clk=released[rearm][0], release_clk=switch,
                       slips=len(model.slip_events))
    return run, result, None


def run_apb(cycles=6000):
    run = TopRun("apb", cycles)
    reference_pairs(run, STREAM_START, cycles, seed=110)
    s = run.script
    # reset values
    expect(s.read(8, ID), prdata=0x43505200 | N_TILES, pslverr=0)
    for address, value in SHADOW_RESET.items():
        expect(s.read(0, address), prdata=value, pslverr=0)
    expect(s.read(0, APPLY), prdata=0, pslverr=0)
    expect(s.read(0, STATUS), prdata=0x1, pslverr=0)
    expect(s.read(0, SLIP_COUNT), prdata=0, pslverr=0)
    for p in range(N_PH):
        expect(s.read(0, offset_address(p)), prdata=default_offset(p) & 0xFFF, pslverr=0)
    # write and read back, unused bits read 0
    masks = {CTRL: 0xF, KP: 0xFFFF, KI: 0xFFFF, FREQ_INIT: 0xFFFFFF, LOCK_CFG: 0xFFFFFFFF, SLIP_CFG: 0x1F1F}
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A):
        for address, mask in masks.items():
            s.write(0, address, pattern)
            expect(s.read(0, address), prdata=pattern & mask, pslverr=0)
        for p in (0, 1, N_PH - 1):
            s.write(0, offset_address(p), pattern)
            expect(s.read(0, offset_address(p)), prdata=pattern & 0xFFF)
    for address, value in SHADOW_RESET.items():
        s.write(0, address, value)
    for p in (0, 1, N_PH - 1):
        s.write(0, offset_address(p), default_offset(p) & 0xFFF)
    # errors: unmapped, unaligned, OFFSET out of range, read-only
    for address in (0x028, 0x0FC, 0x100 + 4 * N_PH, 0x1FC, 0x800, 0xFFC, 0x006, 0x103):
        expect(s.read(0, address), prdata=0, pslverr=1)
        expect(s.write(0, address, 0x123), pslverr=1)
    expect(s.write(0, ID, 0), pslverr=1)
    expect(s.write(0, STATUS, 0x7), pslverr=1)
    expect(s.read(0, ID), prdata=0x43505200 | N_TILES)
    expect(s.read(0, offset_address(N_PH - 1)), prdata=default_offset(N_PH - 1) & 0xFFF)
    s.read(0, STATUS)
    # slip-count clear: a second write waits for the first to finish
    expect(s.write(0, SLIP_COUNT, 0), pslverr=0, waited=0)
    expect(s.write(0, SLIP_COUNT, 0xFFFF), pslverr=0, waited=1)
    expect(s.read(0, SLIP_COUNT), prdata=0)
    # core registers while the core is in reset
    s.rst_n(0, 0)
    expect(s.read(0, STATUS), prdata=0x4, pslverr=1)
    s.after(3)
    expect(s.read(0, APPLY), prdata=0, pslverr=1)
    expect(s.read(0, SLIP_COUNT), prdata=0, pslverr=1)
    expect(s.write(0, APPLY, 1), pslverr=1)
    expect(s.write(0, SLIP_COUNT, 1), pslverr=1)
    expect(s.read(0, ID), prdata=0x43505200 | N_TILES, pslverr=0)
    expect(s.read(0, CTRL), prdata=0x3, pslverr=0)
    s.rst_n(0, 1)
    expect(s.read(0, STATUS), prdata=0x4, pslverr=1)
    expect(s.read(0, STATUS), prdata=0x1, pslverr=0)
    s.after(30)
    expect(s.read(0, APPLY), prdata=0, pslverr=0)
    final_reads(run, status=None)
    s.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    check(len(model.applies) == 0, "apb: an apply took place")
    return run, result, None


# DETECTORS AND SETTINGS AT THEIR LIMITS

RAILED_PAIR = ((8191, 8191), (8191, 8191))
# Railed windows sum to 0x7C08 rounded (32 * (63**2 + 63**2) / 8), above this threshold and
# not above it with bit 6 set.
RAILED_THRESHOLD = 0x7C00
PENDING_LOCK_CFG = 0x18000010  # 16 pairs
PENDING_SLIP_CFG = 0x0000000C  # A 12, B 0
FROZEN_SLIP_CFG = 0x00001F1F  # A and B 31: the tracker keeps its phase error and its frequency
EXCURSION_DEGREES = 70.0
EXCURSION_PAIRS = 2000


def detect_build(places):
    """The detect run for the given placement of the lines that depend on crossings."""
    cycles = 16700
    run = TopRun("detect", cycles)
    s = run.script
    marks = {}
    reference = Stimulus(2 * cycles, seed=112)

    # lock threshold just below the sum of a railed window
    used = run.stream.place(reference, continuous(STREAM_START, 2200))
    for k in range(2200, 2800):
        run.stream.valid[k] = 1
        run.stream.overwrite(k, RAILED_PAIR)
    run.stream.place(reference, continuous(2800, 6200), first_pair=used)
    s.write(pclk_of_clk(1700), LOCK_CFG, (RAILED_THRESHOLD << 16) | 0x40)
    s.apply(0)
    marks["railed_status"] = expect(s.read(pclk_of_clk(2700), STATUS), prdata=0x1)
    s.write(pclk_of_clk(2850), LOCK_CFG, SHADOW_RESET[LOCK_CFG])
    s.apply(0)

    # int_clear with frequency words beyond pi/4 per pair, and the integrator on both rails
    s.acquire(pclk_of_clk(3200), 0x400000)
    s.write(pclk_of_clk(3500), CTRL, 0x3)
    marks["release"] = s.apply(0)
    marks["release_count"] = expect(s.read(pclk_of_clk(3900), SLIP_COUNT), prdata=0)
    s.acquire(pclk_of_clk(4000), 0x7FFFFF)
    s.write(pclk_of_clk(4300), CTRL, 0x3)
    s.apply(0)
    s.acquire(pclk_of_clk(4650), 0x800000)
    s.write(pclk_of_clk(4950), CTRL, 0x3)
    s.apply(0)
    s.acquire(pclk_of_clk(5300), 0)
    s.write(pclk_of_clk(5600), CTRL, 0x3)
    s.apply(0)
    s.read(pclk_of_clk(6000), SLIP_COUNT)

    # an APPLY pending across a core reset, with its own lock run and frequency average
    s.write(pclk_of_clk(6250), LOCK_CFG, PENDING_LOCK_CFG)
    s.write(0, SLIP_CFG, PENDING_SLIP_CFG)
    s.apply(0)
    marks["pending_reset"] = s.rst_n(0, 0, at_completion=True)
    s.rst_n(0, 1)
    if "pending_q" in places:
        q = places["pending_q"]
        c_load = q + N_PH + 8
        c_apply = c_load + N_PH + 10
        clean = Stimulus(2 * (c_apply - c_load), seed=113, linewidth_t=0.0, frequency=0.0,
                         phase0=math.radians(1.2))
        run.stream.place(clean, continuous(c_load, c_apply))
        resume = c_apply + 600
        after = Stimulus(2 * 2700, seed=114, phase0=math.radians(1.2))
        run.stream.place(after, continuous(resume, resume + 2700))
        marks["pending_status"] = expect(s.read(pclk_of_clk(c_apply + 380), STATUS), prdata=0x1)
        s.write(0, SLIP_CFG, FROZEN_SLIP_CFG)
        marks["freeze"] = s.apply(0)
        s.read(pclk_of_clk(resume + 2650), SLIP_COUNT)
        s.write(0, SLIP_CFG, SHADOW_RESET[SLIP_CFG])
        s.write(0, LOCK_CFG, SHADOW_RESET[LOCK_CFG])
        s.apply(0)
        marks["pending_window"] = (c_load, c_apply, resume)

    # an APPLY that reaches the core during the post-reset load, then a slow slip
    for name, reset_clk in (("load_a", 10000), ("load_b", 13300)):
        shift = places.get(name + "_shift", 0)
        reset_line = s.rst_n(pclk_of_clk(reset_clk) + shift, 0)
        s.rst_n(0, 1)
        first_access = expect(s.apply(0), pslverr=0)
        if name + "_flag" in places:
            first_access.cycle = places[name + "_flag"] + 1
        start = reset_clk + 200
        stimulus = Stimulus(2 * 3000, seed=115 if name == "load_a" else 116)
        stimulus.add_phase(2 * 400, np.linspace(0.0, math.radians(EXCURSION_DEGREES), 2 * EXCURSION_PAIRS))
        run.stream.place(stimulus, continuous(start, start + 2900))
        marks[name] = (reset_line, first_access, start)
        marks[name + "_count"] = expect(s.read(pclk_of_clk(start + 2850), SLIP_COUNT), prdata=1)

    final_reads(run, status=None)
    s.end()
    return run, marks


def idle_run(run):
    """The run's script on an idle stream, for the timing of its lines."""
    model = TopModel(N_TILES)
    for line in run.script.lines:
        line.start = line.completed = line.prdata = line.pslverr = line.waited = None
    stream = Stream(run.cycles)
    model.run(run.cycles, stream.valid, stream.data, run.script.lines, stream.carrier)
    return model


def run_detect():
    """Settings and detectors at their limits: each case below has its own check."""
    # The lines that depend on the crossings are placed from runs of the script alone, which
    # has the same timing without the stream. The second reset moves by a pclk cycle until
    # its APPLY reaches the core at the other parity.
    places = {}
    for attempt in range(12):
        for _ in range(2):
            run, marks = detect_build(places)
            model = idle_run(run)
            check(all(line.start is not None for line in run.script.lines),
                  "detect: a line of the script never started")
            places["pending_q"] = first_after(model.core_releases, clk_of_pclk(marks["pending_reset"].start))
            for name in ("load_a", "load_b"):
                places[name + "_flag"] = first_after(model.flag_clears, marks[name][0].start)
        arrivals = {}
        for name in ("load_a", "load_b"):
            reset_line, first_access, _ = marks[name]
            q = first_after(model.core_releases, clk_of_pclk(reset_line.start))
            arrivals[name] = (q, first_after(model.requests_seen, clk_of_pclk(first_access.start)))
        if len({(x - q) % 2 for q, x in arrivals.values()}) == 2:
            break
        places["load_b_shift"] = places.get("load_b_shift", 0) + 1
    run, marks = detect_build(places)
    model, result = run.simulate()

    # railed stretch: every winner is offset 0 with the railed sum, and lock falls
    railed = [(k, e) for k, e in model.update_log if 2200 + 16 <= k < 2800]
    check(len(railed) == 584 and all(e == 0 for _, e in railed), "detect: phase error inside the railed stretch")
    check(any(value == 1 and k < 2200 for k, value in model.lock_events),
          "detect: not locked before the railed stretch")
    check(marks["railed_status"].prdata == 0x1, "detect: lock held over the railed stretch")

    # int_clear sets the tracker without the advance, so the first update after its release
    # sees the whole frequency word of pi/2 per pair; the clear leaves the detector disarmed,
    # so that update counts nothing
    rails = model.loop.integrator_rails
    check(rails["upper"] > 0 and rails["lower"] > 0, f"detect: integrator rails {rails}")
    release = next(a for a in model.applies if a["R"] > clk_of_pclk(marks["release"].start))
    first_slips = [k for k in model.slip_events if release["C"] <= k < clk_of_pclk(marks["release_count"].start)]
    check(not first_slips and marks["release_count"].prdata == 0,
          f"detect: the int_clear release counted at {first_slips}")

    # every APPLY that waits over a post-reset load is served at Q + N_PH + 10
    loads = {"pending": places["pending_q"]}
    arrivals = {}
    for name in ("load_a", "load_b"):
        reset_line, first_access, _ = marks[name]
        loads[name] = first_after(model.core_releases, clk_of_pclk(reset_line.start))
        arrivals[name] = first_after(model.requests_seen, clk_of_pclk(first_access.start))
        check(loads[name] < arrivals[name] < loads[name] + N_PH + 10,
              f"detect: the {name} APPLY reached the core outside the load")
    served = {name: next((a for a in model.applies if a["R"] >= q), None) for name, q in loads.items()}
    check(all(served[name] and served[name]["R"] == q + N_PH + 10 for name, q in loads.items()),
          "detect: an APPLY over a post-reset load was not served at Q + N_PH + 10")

    # until the pending APPLY switches, the reset settings hold: no lock after 34 updates
    c_load, c_apply, resume = marks["pending_window"]
    check(served["pending"]["C"] == c_apply and served["pending"]["settings"].lock_pairs == 16
          and served["pending"]["settings"].shift_b == 0, "detect: the pending APPLY switched at another pair")
    window = [k for k, _ in model.update_log if c_load <= k < c_apply]
    check(len(window) == N_PH + 10 - 8, f"detect: {len(window)} updates before the pending APPLY switched")
    frozen = next((a for a in model.applies if a["R"] > clk_of_pclk(marks["freeze"].start)), None)
    check(frozen and frozen["C"] < resume, "detect: the tracker froze after the stream resumed")
    check(not [k for k in model.slip_events if resume <= k < resume + 2700],
          "detect: a slip counted while the tracker was frozen")
    check(marks["pending_status"].prdata == 0x1, "detect: locked before the pending APPLY switched")

    # a slow slip after each APPLY that arrived during the load, at both parities of the
    # distance from Q, since the sequencer takes the shadows on arrival
    for name in ("load_a", "load_b"):
        start = marks[name][2]
        slips = [k for k in model.slip_events if start <= k < start + 2900]
        check(len(slips) == 1 and marks[name + "_count"].prdata == 1,
              f"detect: the slow slip after the {name} APPLY counted {len(slips)} times")
    distances = {name: arrivals[name] - loads[name] for name in arrivals}
    check(len({d % 2 for d in distances.values()}) == 2, f"detect: APPLY arrivals {distances} of one parity")

    standard_checks(run, model, result)
    run.figures.update(slips=len(model.slip_events), integrator_rails=dict(rails), arrivals=distances)
    return run, result, None


STRESS_START = 200


def stress_stream(seed, snr_db, lead, noisy, tail, frequency=REFERENCE_FREQUENCY):
    """Reference 4096-QAM stream with noisy pairs at snr_db after lead pairs, then tail pairs."""
    cycles = STRESS_START + lead + noisy + tail
    stream = Stream(cycles)
    stimulus = Stimulus(2 * (cycles - STRESS_START), seed=seed, frequency=frequency)
    stimulus.set_snr(2 * lead, 2 * (lead + noisy), snr_db)
    stream.place(stimulus, continuous(STRESS_START, cycles))
    return stream, cycles


STRESS_LEAD = 1500  # pairs before the first excursion: the loop has locked
STRESS_EXCURSIONS = (80.0, -80.0, 80.0)  # degrees of carrier phase, each over STRESS_RAMP pairs
STRESS_RAMP = 3200
STRESS_SPACING = 5000  # pairs from one excursion's start to the next: the detector has re-armed
STRESS_TAIL = 1000


def excursion_stream(seed, excursions=STRESS_EXCURSIONS):
    """Reference 4096-QAM stream whose carrier makes linear excursions after STRESS_LEAD pairs.

    Returns the stream, its cycles and the first cycle of each excursion.
    """
    cycles = STRESS_START + STRESS_LEAD + STRESS_SPACING * len(excursions) + STRESS_TAIL
    stream = Stream(cycles)
    stimulus = Stimulus(2 * (cycles - STRESS_START), seed=seed)
    starts = []
    for n, degrees in enumerate(excursions):
        pair = STRESS_LEAD + n * STRESS_SPACING
        stimulus.add_phase(2 * pair, np.linspace(0.0, math.radians(degrees), 2 * STRESS_RAMP))
        starts.append(STRESS_START + pair)
    stream.place(stimulus, continuous(STRESS_START, cycles))
    return stream, cycles, starts


def run_stress(seed=6):
    """Slips provoked by carrier excursions at the reference level, each counted once.

    A stretch of low SNR, which provoked the slips of release 1.2, no longer does:
    the integrator is held while the loop is out of lock (reference model notes,
    section Slips). Each excursion of 80 degrees over 3,200 pairs moves the recovered
    phase, which the loop follows, past pi/4 of the detector's tracker.
    """
    stream, cycles, starts = excursion_stream(seed)
    run = TopRun("stress", cycles)
    run.stream = stream
    s = run.script
    final = s.read(pclk_of_clk(cycles) - 60, SLIP_COUNT)
    s.write(0, SLIP_COUNT, 0)
    s.after(2)
    expect(s.read(0, SLIP_COUNT), prdata=0)
    s.after(30)
    s.end()
    model, result = run.simulate()
    standard_checks(run, model, result)
    detector = final.prdata
    run.figures.update(slip_count_read=detector, detector_counted=len(model.slip_events), seed=seed,
                       slip_clk=list(model.slip_events))
    check(detector > 0, "stress: no slip provoked")
    check(len(model.slip_events) == detector,
          f"stress: SLIP_COUNT {detector} but the detector counted {len(model.slip_events)}")
    ends = starts[1:] + [cycles]
    counted = [len([k for k in model.slip_events if first <= k < last]) for first, last in zip(starts, ends)]
    check(counted == [1] * len(starts), f"stress: the excursions counted {counted} slips")
    drops = [k for k, value in model.lock_events if value == 0]
    check(not drops, f"stress: lock lost at clk {drops}")
    return run, result, None


TOP_RUNS = {
    "workload": run_workload,
    "qam1024": run_qam1024,
    "gaps": run_gaps,
    "latency": run_latency,
    "apply": run_apply,
    "reset_core": run_reset_core,
    "reset_apb": run_reset_apb,
    "flat": run_flat,
    "freq": run_freq,
    "stress": run_stress,
    "apb": run_apb,
    "detect": run_detect,
}


def write_top_runs(cases, chosen=()):
    failures = []
    total = 0
    for name, builder in TOP_RUNS.items():
        if chosen and name not in chosen:
            continue
        try:
            run, result, outputs = builder()
        except RunCheckFailed as error:
            failures.append(f"{name}: {error}")
            print(f"top/{name}: FAILED {error}", flush=True)
            continue
        folder = os.path.join(cases, "top", name)
        run.write(folder, result, outputs)
        total += run.cycles
        figures = " ".join(f"{k} {v}" for k, v in run.figures.items())
        print(f"top/{name}: {figures}", flush=True)
    print(f"top: {total} clk cycles written")
    if failures:
        raise SystemExit("gen_cases: " + "; ".join(failures))
