import random

from vdsp_asm import AR, BSRC, CTL, LD, MV, ST, decode

SLICES = 16
PROGRAM_SIZE = 32
WINDOW_OFFSETS = (0, 4, 1, 5, 2, 6, 3, 7)  # o_j of SRAM j
INSTRUCTION_LIMIT = 400000

ISSUED = "issued"
BLOCKED = "blocked"
HALTED = "halted"

WRITTEN = "written"
DROPPED = "dropped"
WAITING = "waiting"

# INPUT AND OUTPUT RECORDS
IN_SAMPLE = 0
IN_CONFIG = 1
IN_IDLE = 2
IN_WAIT = 3
IN_RESET = 4
IN_RESET_TRAFFIC = 5
IN_END = 15

OUT_WORD = 0
OUT_STATUS = 1
OUT_BOUNDARY = 2
OUT_END = 3

STATUS_COMPARED = 0xF07F0000  # kind, running, dropped


class CaseError(Exception):
    pass


# FIXED-POINT ARITHMETIC
def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >> 39 else value


def round_accumulator(acc):
    return sat16((acc + (1 << 13)) >> 14)


def alu(op, a, b, amount):
    if op == AR["ADD"]:
        return sat16(a + b)
    if op == AR["SUB"]:
        return sat16(a - b)
    if op == AR["AND"]:
        return s16(a & b)
    if op == AR["OR"]:
        return s16(a | b)
    if op == AR["XOR"]:
        return s16(a ^ b)
    if op == AR["SHL"]:
        return sat16(a << amount)
    if op == AR["SHR"]:
        return a >> amount
    if op == AR["MIN"]:
        return min(a, b)
    if op == AR["MAX"]:
        return max(a, b)
    if op == AR["PASS"]:
        return a
    if op == AR["NEG"]:
        return sat16(-a)
    raise ValueError(op)


class AddressGenerator:
    def __init__(self):
        self.base = 0
        self.pointer = 0
        self.start = 0
        self.stride = 0
        self.step = 0
        self.length_log2 = 0
        self.level = 0
        self.window = False

    def address(self):
        if self.length_log2 > 9:
            raise CaseError(f"address generator length 2^{self.length_log2} is outside the specification")
        return (self.base + (self.pointer & ((1 << self.length_log2) - 1))) & 0x1FF

    def advance(self, used, finished_level):
        if self.level and finished_level == self.level:
            self.start = (self.start + self.step) & 0x3FF
            self.pointer = self.start
        elif used:
            self.pointer = (self.pointer + self.stride) & 0x3FF


class Array:
    def __init__(self, register_count=8, seed=0, limit=INSTRUCTION_LIMIT):
        if not 1 <= register_count <= 16:
            raise ValueError(register_count)
        self.register_count = register_count
        self.limit = limit

        # Storage that reset keeps starts with random contents, so a case that
        # reads it before writing it gives different words for two seeds.
        rng = random.Random(seed)
        self.registers = [[s16(rng.getrandbits(16)) for _ in range(16)] for _ in range(SLICES)]
        self.accumulators = [wrap40(rng.getrandbits(40)) for _ in range(SLICES)]
        self.memory = [[s16(rng.getrandbits(16)) for _ in range(512)] for _ in range(SLICES)]
        self.program = [rng.getrandbits(80) for _ in range(PROGRAM_SIZE)]
        self.sample_register = s16(rng.getrandbits(16))

        self.outputs = []
        self.issued = 0
        self.reset()

    def reset(self):
        self.running = False
        self.pc = 0
        self.counters = [0, 0, 0]
        self.counts = [0, 0, 0]
        self.staged_pc = None
        self.staged = {}
        self.generators = [AddressGenerator(), AddressGenerator()]
        self.window_log2 = 0
        self.release_step = 0
        self.wp = 0
        self.rp = 0
        self.dropped = 0

    # REGISTER FILES
    def read(self, slice_index, register):
        return self.registers[slice_index][register] if register < self.register_count else 0

    def write(self, slice_index, register, value):
        if register < self.register_count:
            self.registers[slice_index][register] = value

    # WINDOW
    def window_length(self):
        if self.window_log2 > 9:
            raise CaseError(f"window length 2^{self.window_log2} is outside the specification")
        return 1 << max(3, self.window_log2)

    def fill(self):
        return (self.wp - self.rp) & 0x3FF

    def window_hold(self, pointer):
        distance = (pointer + 8 - self.wp) & 0x3FF
        return 0 < distance < 512

    def offer_sample(self, word):
        length = self.window_length()
        if self.fill() == length:
            if self.running:
                return WAITING
            self.dropped = min(127, self.dropped + 1)
            return DROPPED
        for j, offset in enumerate(WINDOW_OFFSETS):
            address = (self.wp - offset) % length
            self.memory[2 * j][address] = s16(word)
            self.memory[2 * j + 1][address] = s16(word >> 16)
        self.wp = (self.wp + 1) & 0x3FF
        return WRITTEN

    # STATUS
    def status(self, kind, running, pc, low):
        word = (kind << 29) | (int(running) << 28) | ((pc & 31) << 23) | (self.dropped << 16) | (low & 0xFFFF)
        self.outputs.append((word, 1, 0))

    # CONFIGURATION
    def configure(self, word):
        command = (word >> 29) & 7
        data = word & 0xFFFF
        if command == 1:
            slice_index = (word >> 25) & 15
            address = (word >> 16) & 0x1FF
            self.memory[slice_index][address] = s16(data)
        elif command == 2:
            self.program_word(word)
        elif command == 3:
            self.register_word((word >> 16) & 31, data)
        elif command == 4:
            action = (word >> 16) & 7
            if action == 0:
                self.running = True
                self.pc = data & 31
                self.counters = [0, 0, 0]
            elif action == 1:
                self.running = False
            elif action == 2:
                self.status(2, self.running, self.pc, self.fill())
            elif action == 3:
                self.wp = 0
                self.rp = 0
                self.dropped = 0
            else:
                raise CaseError(f"CTRL action {action} is not defined")

    def program_word(self, word):
        if self.running:
            self.status(3, True, self.pc, (word >> 16) & 0x1FFF)
            return
        pc = (word >> 24) & 31
        halfword = (word >> 16) & 7
        if halfword > 4:
            raise CaseError(f"PROG halfword {halfword} is not defined")
        if self.staged_pc != pc:
            self.staged = {}
            self.staged_pc = pc
        self.staged[halfword] = word & 0xFFFF
        if len(self.staged) == 5:
            self.program[pc] = sum(self.staged[h] << (16 * h) for h in range(5))
            self.staged = {}
            self.staged_pc = None

    def register_word(self, address, data):
        if address < 5 or 8 <= address < 13:
            generator = self.generators[address >> 3]
            field = address & 7
            if field == 0:
                generator.base = data & 0x1FF
            elif field == 1:
                generator.pointer = data & 0x3FF
                generator.start = data & 0x3FF
            elif field == 2:
                generator.stride = data & 0x3FF
            elif field == 3:
                generator.step = data & 0x3FF
            else:
                generator.length_log2 = data & 15
                generator.level = (data >> 4) & 3
                generator.window = bool((data >> 6) & 1) and address == 4
        elif 16 <= address <= 18:
            self.counts[address - 16] = data & 0x3FF
        elif address == 20:
            self.window_log2 = data & 15
        elif address == 21:
            self.release_step = data & 0x3FF

    # SEQUENCER
    def step(self):
        if not self.running:
            return HALTED
        if self.issued >= self.limit:
            raise CaseError("program does not stop")

        pc = self.pc
        f = decode(self.program[pc])
        ag0, ag1 = self.generators
        uses_ag0 = f["ld_op"] in (LD["AG0"], LD["SAMPLE"])
        uses_ag1 = f["st_op"] == ST["AG1"]
        if uses_ag0 and ag0.window and self.window_hold(ag0.pointer):
            return BLOCKED
        self.issued += 1

        source_register = f["mv_src"]
        select = f["mv_sel"]
        if f["mv_idx"]:
            index = (((source_register << 4) | select) + self.counters[0]) & 0xFF
            source_register = index >> 4
            select = index & 15

        load_address = None
        if uses_ag0:
            load_address = ag0.address()
        elif f["ld_op"] == LD["IMM"]:
            load_address = f["imm"] & 0x1FF
        store_address = None
        if uses_ag1:
            store_address = ag1.address()
        elif f["st_op"] == ST["IMM"]:
            store_address = f["imm"] & 0x1FF

        # move and store source read
        moved = [self.read(s, source_register) for s in range(SLICES)]

        # load
        if load_address is not None:
            loaded = [self.memory[s][load_address] for s in range(SLICES)]
            if f["ld_op"] == LD["SAMPLE"]:
                self.sample_register = loaded[f["ld_dst"]]
            else:
                for s in range(SLICES):
                    self.write(s, f["ld_dst"], loaded[s])

        # broadcast
        broadcast = 0
        mv_op = f["mv_op"]
        if mv_op in (MV["BCAST"], MV["ENTRY"]):
            bsrc = f["bsrc"]
            if bsrc == BSRC["SLICE"]:
                broadcast = moved[select]
            elif bsrc == BSRC["IMM"]:
                broadcast = s16(f["imm"])
            elif bsrc == BSRC["SAMPLE"]:
                broadcast = self.sample_register

        # arithmetic operand read
        ar_op = f["ar_op"]
        operand_a = [self.read(s, f["ar_a"]) for s in range(SLICES)]
        if f["ar_bc"]:
            operand_b = [broadcast] * SLICES
        else:
            operand_b = [self.read(s, f["ar_b"]) for s in range(SLICES)]

        # move write and sends
        words = []
        destination = f["mv_dst"]
        if mv_op == MV["BCAST"] and f["mv_wr"]:
            for s in range(SLICES):
                self.write(s, destination, broadcast)
        elif mv_op == MV["GROUP"]:
            for s in range(SLICES):
                self.write(s, destination, moved[(s & 12) | (select & 3)])
        elif mv_op == MV["RING"]:
            for s in range(SLICES):
                self.write(s, destination, moved[(s - 1) % SLICES])
        elif mv_op == MV["ENTRY"]:
            for s in range(SLICES):
                self.write(s, destination, broadcast if s == 0 else moved[s - 1])
        elif mv_op == MV["SENDP"]:
            pair = select & 1
            for p in range(4):
                even = moved[4 * p + 2 * pair] & 0xFFFF
                odd = moved[4 * p + 2 * pair + 1] & 0xFFFF
                words.append(((odd << 16) | even, 0, int(p == 3)))
        elif mv_op == MV["SEND1"]:
            value = moved[select] & 0xFFFF
            words.append((value << 16 if destination & 1 else value, 0, 1))

        # arithmetic
        if ar_op in (AR["MUL"], AR["MAC"], AR["MSU"]):
            for s in range(SLICES):
                product = operand_a[s] * operand_b[s]
                if ar_op == AR["MUL"]:
                    self.accumulators[s] = wrap40(product)
                elif ar_op == AR["MAC"]:
                    self.accumulators[s] = wrap40(self.accumulators[s] + product)
                else:
                    self.accumulators[s] = wrap40(self.accumulators[s] - product)
        elif ar_op == AR["RND"]:
            for s in range(SLICES):
                self.write(s, f["ar_dst"], round_accumulator(self.accumulators[s]))
        elif ar_op != AR["NOP"]:
            for s in range(SLICES):
                self.write(s, f["ar_dst"], alu(ar_op, operand_a[s], operand_b[s], f["ar_b"]))

        # store, after the load of the same instruction has read
        if store_address is not None:
            for s in range(SLICES):
                self.memory[s][store_address] = moved[s]

        # output words: sends first, then the status word
        self.outputs.extend(words)
        if f["stat"]:
            self.status(1, True, pc, self.fill())

        if f["rel"]:
            self.rp = (self.rp + self.release_step) & 0x3FF

        # loops, jumps and the address generators
        ctl = f["ctl"]
        finished_level = 0
        next_pc = pc + 1
        if CTL["LOOP1"] <= ctl <= CTL["LOOP3"]:
            level = ctl - 1
            if self.counters[level] < self.counts[level]:
                self.counters[level] += 1
                next_pc = f["target"]
            else:
                self.counters[level] = 0
                finished_level = ctl
        elif ctl == CTL["JUMP"]:
            next_pc = f["target"]
        elif ctl == CTL["HALT"]:
            self.running = False
        ag0.advance(uses_ag0, finished_level)
        ag1.advance(uses_ag1, finished_level)
        self.pc = next_pc & 31
        return ISSUED

    def run(self, budget=None):
        """Issue until the program halts or waits for a window sample, or budget instructions."""
        count = 0
        while budget is None or count < budget:
            result = self.step()
            if result != ISSUED:
                return result
            count += 1
        return ISSUED


# PLAYING A CASE
# A policy decides how far the program gets between input words and where a
# reset lands. Eager is the reference: the program runs as far as it can go
# before every input word. The others give the interleavings that gaps and
# backpressure can produce, so a case whose words depend on timing shows up
# as a difference between policies.
class Eager:
    def budget(self):
        return None

    def lost_before_reset(self):
        return 0

    def traffic_cut(self, length):
        return length, 0


class Lazy(Eager):
    def budget(self):
        return 0

    def traffic_cut(self, length):
        return 0, 0


class Shuffled(Eager):
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def budget(self):
        return self.rng.choice([0, 0, 1, 2, 3, 5, 8, 20, 60, None])

    def lost_before_reset(self):
        return self.rng.choice([0, 0, 1, 2])

    def traffic_cut(self, length):
        return self.rng.randint(0, length), self.rng.choice([0, 1])


def _lost_records(records, policy):
    lost = set()
    for index, (kind, _) in enumerate(records):
        if kind != IN_RESET:
            continue
        count = policy.lost_before_reset()
        back = index - 1
        while count and back >= 0 and records[back][0] in (IN_SAMPLE, IN_CONFIG):
            lost.add(back)
            back -= 1
            count -= 1
    return lost


def play(records, register_count=8, seed=0, policy=None, finish=True, limit=INSTRUCTION_LIMIT, stats=None):
    """Output words of a case, one list per stretch between resets."""
    policy = policy or Eager()
    array = Array(register_count, seed, limit)
    segments = [[]]

    def collect():
        segments[-1].extend(array.outputs)
        array.outputs.clear()

    def run(budget=None):
        array.run(budget)
        collect()

    def word(kind, value):
        run(policy.budget())
        if kind == IN_CONFIG:
            array.configure(value)
        else:
            while array.offer_sample(value) == WAITING:
                if array.run(1) == BLOCKED:
                    raise CaseError("sample waits on a full window while the program waits for a sample")
        collect()

    def reset():
        collect()
        array.reset()
        segments.append([])

    lost = _lost_records(records, policy)
    index = 0
    ended = False
    while index < len(records):
        kind, value = records[index]
        if kind in (IN_SAMPLE, IN_CONFIG):
            if index not in lost:
                word(kind, value)
        elif kind == IN_IDLE:
            pass
        elif kind == IN_WAIT:
            run()
            if len(segments[-1]) < value:
                raise CaseError(f"record {index} waits for {value} words, the model gives {len(segments[-1])}")
        elif kind == IN_RESET:
            run(policy.budget())
            reset()
        elif kind == IN_RESET_TRAFFIC:
            idle = index + 1
            while idle < len(records) and records[idle][0] != IN_IDLE:
                if records[idle][0] not in (IN_SAMPLE, IN_CONFIG):
                    raise CaseError("a reset in traffic must be followed by words and then an idle record")
                idle += 1
            if idle == len(records):
                raise CaseError("a reset in traffic needs an idle record after its words")
            traffic = records[index + 1:idle]
            cut, dropped = policy.traffic_cut(len(traffic))
            for kind_t, value_t in traffic[:cut]:
                word(kind_t, value_t)
            run(policy.budget())
            reset()
            for kind_t, value_t in traffic[cut + dropped:]:
                word(kind_t, value_t)
            index = idle
        elif kind == IN_END:
            run()
            ended = True
            break
        else:
            raise CaseError(f"record type {kind}")
        index += 1

    if finish and not ended:
        raise CaseError("case has no end record")
    run()
    if stats is not None:
        stats["issued"] = array.issued
    return segments


def compared(word):
    data, user, last = word
    if user:
        return (data & STATUS_COMPARED, user, last)
    return word


def output_records(segments):
    lines = []
    for number, segment in enumerate(segments):
        for data, user, last in segment:
            kind = OUT_STATUS if user else OUT_WORD
            lines.append((kind << 34) | (last << 33) | (user << 32) | data)
        lines.append((OUT_BOUNDARY if number < len(segments) - 1 else OUT_END) << 34)
    return lines


def read_records(path):
    records = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            records.append((value >> 32, value & 0xFFFFFFFF))
    return records


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Expected output records for an input case file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--register-count", type=int, default=8)
    args = parser.parse_args()
    for line in output_records(play(read_records(args.input), args.register_count)):
        print(f"{line:09x}")
