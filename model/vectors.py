"""Hex word packing for the bench vector files of tests/cases.

Reads nothing: gen_cases.py calls write_words to write the files.
"""


def tile_in_word(pins):
    word = pins["sym_in_data"] & ((1 << 56) - 1)
    word |= (pins["cfg_qam"] & 1) << 56
    word |= (pins["cfg_apply"] & 1) << 57
    word |= (pins["cfg_sin"] & 0xFFF) << 58
    word |= (pins["cfg_cos"] & 0xFFF) << 70
    word |= (pins["cfg_phase"] & 1) << 82
    word |= (pins["cfg_tile"] & 0xF) << 83
    word |= (pins["cfg_wr"] & 1) << 87
    word |= (pins["rst_n"] & 1) << 88
    word |= (pins["sym_in_valid"] & 1) << 89
    return word


def tile_out_word(outputs, skip):
    word = outputs["res_sym"] & ((1 << 112) - 1)
    word |= (outputs["res_wsum"] & ((1 << 64) - 1)) << 112
    word |= (outputs["res_valid"] & 1) << 176
    word |= (skip & 1) << 177
    return word


def top_in_word(valid, tdata):
    return (tdata & ((1 << 56) - 1)) | ((valid & 1) << 56)


def top_out_word(valid, tdata, skip):
    return (tdata & ((1 << 56) - 1)) | ((valid & 1) << 56) | ((skip & 1) << 57)


def apb_word(cycle, operation, address=0, write_data=0, read_data=0):
    word = read_data & 0xFFFFFFFF
    word |= (write_data & 0xFFFFFFFF) << 32
    word |= (address & 0xFFF) << 76
    word |= (operation & 0xFF) << 88
    word |= (cycle & 0xFFFFFFFF) << 96
    return word


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
