# INSTRUCTION FIELDS
# name: (low bit, width)
FIELDS = {
    "ctl": (77, 3),
    "target": (72, 5),
    "rel": (71, 1),
    "stat": (70, 1),
    "ld_op": (68, 2),
    "ld_dst": (64, 4),
    "st_op": (62, 2),
    "ar_op": (54, 4),
    "ar_dst": (50, 4),
    "ar_a": (46, 4),
    "ar_b": (42, 4),
    "ar_bc": (41, 1),
    "mv_op": (38, 3),
    "mv_src": (34, 4),
    "mv_dst": (30, 4),
    "mv_sel": (26, 4),
    "mv_idx": (25, 1),
    "mv_wr": (24, 1),
    "bsrc": (22, 2),
    "imm": (0, 16),
}

INSTRUCTION_BITS = 80
HALFWORDS = 5
PROGRAM_SIZE = 32

# OPERATION NAMES
CTL = {"NEXT": 0, "LOOP1": 1, "LOOP2": 2, "LOOP3": 3, "JUMP": 4, "HALT": 5}
LD = {"NONE": 0, "AG0": 1, "IMM": 2, "SAMPLE": 3}
ST = {"NONE": 0, "AG1": 1, "IMM": 2}
AR = {
    "NOP": 0, "MUL": 1, "MAC": 2, "MSU": 3, "RND": 4, "ADD": 5, "SUB": 6, "AND": 7,
    "OR": 8, "XOR": 9, "SHL": 10, "SHR": 11, "MIN": 12, "MAX": 13, "PASS": 14, "NEG": 15,
}
MV = {"NONE": 0, "BCAST": 1, "GROUP": 2, "RING": 3, "ENTRY": 4, "SENDP": 5, "SEND1": 6}
BSRC = {"SLICE": 0, "IMM": 1, "SAMPLE": 2, "ZERO": 3}

NAMED_FIELDS = {"ctl": CTL, "ld_op": LD, "st_op": ST, "ar_op": AR, "mv_op": MV, "bsrc": BSRC}

# CONFIGURATION COMMANDS
CMD_MEM = 1
CMD_PROG = 2
CMD_REG = 3
CMD_CTRL = 4

CTRL_START = 0
CTRL_HALT = 1
CTRL_STATUS = 2
CTRL_WINDOW_RESET = 3

# REG ADDRESSES
REG_AG_BASE = 0
REG_AG_POINTER = 1
REG_AG_STRIDE = 2
REG_AG_STEP = 3
REG_AG_CONTROL = 4
REG_AG1_OFFSET = 8
REG_LOOP_COUNT = 16  # loop 1; loops 2 and 3 follow
REG_WINDOW_LENGTH = 20
REG_RELEASE_STEP = 21

STATUS_PROGRAM = 1
STATUS_REQUESTED = 2
STATUS_REFUSED = 3


def encode(**fields):
    word = 0
    for name, value in fields.items():
        if name not in FIELDS:
            raise ValueError(f"unknown instruction field {name}")
        if isinstance(value, str):
            value = NAMED_FIELDS[name][value.upper()]
        low, width = FIELDS[name]
        if name == "imm":
            value &= 0xFFFF
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << low
    return word


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


def halfwords(word):
    return [(word >> (16 * h)) & 0xFFFF for h in range(HALFWORDS)]


# CONFIGURATION WORDS
def mem_word(slice_index, address, data):
    assert 0 <= slice_index < 16 and 0 <= address < 512
    return (CMD_MEM << 29) | (slice_index << 25) | (address << 16) | (data & 0xFFFF)


def prog_word(pc, halfword, data):
    assert 0 <= pc < PROGRAM_SIZE and 0 <= halfword < 8
    return (CMD_PROG << 29) | (pc << 24) | (halfword << 16) | (data & 0xFFFF)


def reg_word(address, data):
    assert 0 <= address < 32
    return (CMD_REG << 29) | (address << 16) | (data & 0xFFFF)


def ctrl_word(action, data=0):
    assert 0 <= action < 8
    return (CMD_CTRL << 29) | (action << 16) | (data & 0xFFFF)


def start(pc):
    return ctrl_word(CTRL_START, pc)


def halt():
    return ctrl_word(CTRL_HALT)


def status_request():
    return ctrl_word(CTRL_STATUS)


def window_reset():
    return ctrl_word(CTRL_WINDOW_RESET)


def prog_words(program, first=0):
    """PROG words for a list of instructions placed from PC first on."""
    words = []
    for offset, instruction in enumerate(program):
        for h, data in enumerate(halfwords(instruction)):
            words.append(prog_word(first + offset, h, data))
    return words


def ag_control(length_log2, level=0, window=False):
    assert 0 <= length_log2 <= 9 and 0 <= level <= 3
    return length_log2 | (level << 4) | (int(window) << 6)


def ag_words(generator, base=0, pointer=0, stride=0, step=0, length_log2=9, level=0, window=False):
    """REG words that set one address generator completely."""
    offset = REG_AG1_OFFSET * generator
    return [
        reg_word(offset + REG_AG_BASE, base & 0x1FF),
        reg_word(offset + REG_AG_POINTER, pointer & 0x3FF),
        reg_word(offset + REG_AG_STRIDE, stride & 0x3FF),
        reg_word(offset + REG_AG_STEP, step & 0x3FF),
        reg_word(offset + REG_AG_CONTROL, ag_control(length_log2, level, window)),
    ]


def loop_words(count1=0, count2=0, count3=0):
    return [reg_word(REG_LOOP_COUNT + i, c & 0x3FF) for i, c in enumerate((count1, count2, count3))]


def sample_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)
