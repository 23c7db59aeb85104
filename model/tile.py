"""Cycle-accurate model of cpr_tile at its pins.

Reads nothing and writes nothing: the caller gives one dictionary of pin
values per clk cycle (the values sampled at the edge that starts the
cycle) and gets the outputs held during that cycle.
"""

import numpy as np

from model.fixed import distance, pack_symbol, rotate, unpack_pair
from model.window import WindowBank

RESET_COS = 2047
RESET_SIN = 0

INPUT_FIELDS = ("rst_n", "sym_in_valid", "sym_in_data", "cfg_wr", "cfg_tile",
                "cfg_phase", "cfg_cos", "cfg_sin", "cfg_apply", "cfg_qam")


def idle_inputs(**values):
    pins = dict.fromkeys(INPUT_FIELDS, 0)
    pins["rst_n"] = 1
    pins.update(values)
    return pins


def tile_rotate_pair(pair, cos_values, sin_values, qam4096):
    """Rotate both symbols of a pair by each phase's offset and slice them.

    Returns rotated (phases, 2, 2) and distances (phases, 2).
    """
    phases = len(cos_values)
    rotated = np.zeros((phases, 2, 2), dtype=np.int64)
    distances = np.zeros((phases, 2), dtype=np.int64)
    for j in range(2):
        i_in, q_in = pair[j]
        i_out, q_out = rotate(np.int64(i_in), np.int64(q_in), cos_values, sin_values)
        rotated[:, j, 0] = i_out
        rotated[:, j, 1] = q_out
        distances[:, j] = distance(i_out, q_out, qam4096)
    return rotated, distances


class TileModel:
    """One tile: two test phases, shadow and active settings, six cycles pin to pin."""

    STAGES = 4

    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.input_register = idle_inputs(rst_n=0)
        self.clear()

    def clear(self):
        self.shadow_cos = [RESET_COS, RESET_COS]
        self.shadow_sin = [RESET_SIN, RESET_SIN]
        self.active_cos = [RESET_COS, RESET_COS]
        self.active_sin = [RESET_SIN, RESET_SIN]
        self.active_qam = 1
        self.stages = [None] * self.STAGES
        self.bank = WindowBank(2)
        self.res_valid = 0
        self.res_wsum = 0
        self.res_sym = 0

    def outputs(self):
        return {"res_valid": self.res_valid, "res_wsum": self.res_wsum, "res_sym": self.res_sym}

    def edge(self, pins):
        """Advance one rising edge; pins are sampled at this edge."""
        held = self.input_register
        self.input_register = dict(pins)
        if not held["rst_n"]:
            self.clear()
            return self.outputs()

        # window stage and output register
        item = self.stages[-1]
        self.res_valid = 0
        if item is not None:
            result = self.bank.push(item[0], item[1])
            if result is not None:
                _, rounded, delayed = result
                self.res_valid = 1
                wsum = 0
                sym = 0
                field = 0
                for phase in range(2):
                    for j in range(2):
                        wsum |= int(rounded[phase, j]) << (16 * field)
                        sym |= pack_symbol(delayed[phase, j, 0], delayed[phase, j, 1]) << (28 * field)
                        field += 1
                self.res_wsum = wsum
                self.res_sym = sym

        # rotation, slice and distance of the pair in the input register
        entering = None
        if held["sym_in_valid"]:
            pair = unpack_pair(held["sym_in_data"])
            cos_values = np.array(self.active_cos, dtype=np.int64)
            sin_values = np.array(self.active_sin, dtype=np.int64)
            entering = tile_rotate_pair(pair, cos_values, sin_values, self.active_qam)
        self.stages = [entering] + self.stages[:-1]

        # configuration: the apply copies the shadow as it was before this edge
        shadow_cos = list(self.shadow_cos)
        shadow_sin = list(self.shadow_sin)
        if held["cfg_wr"] and held["cfg_tile"] == self.tile_id:
            self.shadow_cos[held["cfg_phase"]] = held["cfg_cos"]
            self.shadow_sin[held["cfg_phase"]] = held["cfg_sin"]
        if held["cfg_apply"]:
            self.active_cos = shadow_cos
            self.active_sin = shadow_sin
            self.active_qam = held["cfg_qam"]
        return self.outputs()


def run_tile(tile_id, inputs):
    """Run a list of per-cycle pin dictionaries; return per-cycle outputs and the skip flags."""
    tile = TileModel(tile_id)
    outputs = []
    skip = []
    reset_acted = False
    for index, pins in enumerate(inputs):
        # the input register is unknown before the first edge
        if index > 0 and not tile.input_register["rst_n"]:
            reset_acted = True
        outputs.append(tile.edge(pins))
        skip.append(0 if reset_acted else 1)
    return outputs, skip
