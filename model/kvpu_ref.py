"""Reference model of Kalimba-VPU as seen at its ports.

Unknown values (registers, accumulators and memory never written, or
damaged by a reset in mid-traffic) are held as None, and shared memory is
kept per byte so that partial AXI4 writes stay exact.
"""

import os
import re

CLUSTERS = 4
LOCAL_WORDS = 2048
SHARED_WORDS = 2048
SHARED_BYTES = SHARED_WORDS * 16
ENABLE_DEPTH = 8
M32 = 0xFFFFFFFF


def read_lanes(package=None):
    # KVPU_PACKAGE names a copy of the package with another LANES, for the lane-count sweep
    if package is None:
        package = os.environ.get("KVPU_PACKAGE")
    if package is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        package = os.path.join(root, "rtl", "kvpu_pkg.sv")
    with open(package) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError("LANES not found in " + package)
    return int(match.group(1))


LANES = read_lanes()
LANE_BITS = (LANES - 1).bit_length()

# classes
ALU, MAC, ACCRD, LOAD, STORE, MOVE, ENABLE, LOOP, NOP = range(9)

# alu functions
ADD, SUB, ADD3, SHR, ROT, EXTRACT, INSERT, LOGIC, MIN, MAX, ABSDIFF, MOVS = range(12)

# mac functions
MUL, MACC, DOT, SAD, ACCSET = range(5)

# memory modes
STRIDED, INDEXED, INDEXED_LANE = range(3)

# move directions
TO_SHARED, FROM_SHARED = range(2)

# enable functions and conditions
PUSH, ELSE, POP, CLEAR = range(4)
EQ, NE, LT, GE, LTU, GEU, TRUE, FALSE = range(8)

# loop functions
SETLEN, NEXT = range(2)

# data types: bit 2 signed, bits 1:0 size
S32, S16, S8 = 0b100, 0b101, 0b110
U32, U16, U8 = 0b000, 0b001, 0b010

# control registers
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_IRQ_ENABLE = 0x010
REG_IRQ_STATUS = 0x014
REG_COUNT_CLEAR = 0x018
REG_COUNT_OPS = 0x020
REG_COUNT_BUSY = 0x024
REG_COUNT_AXI_READ = 0x028
REG_COUNT_AXI_WRITE = 0x02C
REG_COUNT_SMEM = 0x030

KVPU_ID = 0x4B560000 + LANES * 0x100 + CLUSTERS

FIELDS = {
    "mask": (0, 4), "cls": (4, 4), "func": (8, 4), "rd": (12, 4),
    "ra": (16, 4), "rb": (20, 4), "rc": (24, 4), "ta": (28, 3),
    "tb": (31, 3), "tout": (34, 3), "sat": (37, 1), "lit": (38, 9),
    "scalar": (47, 32), "stride": (79, 16),
}


def encode(**fields):
    word = 0
    for name, value in fields.items():
        lsb, width = FIELDS[name]
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def decode(word):
    return {name: (word >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in FIELDS.items()}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def type_width(code):
    return {0: 32, 1: 16, 2: 8, 3: 32}[code & 3]


def type_range(code):
    width = type_width(code)
    if code & 4:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def elements(word, width, is_signed):
    out = []
    for k in range(32 // width):
        raw = (word >> (k * width)) & ((1 << width) - 1)
        out.append(signed(raw, width) if is_signed else raw)
    return out


def join(values, width):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (k * width)
    return word


def condition(code, a, b):
    sa, sb = signed(a, 32), signed(b, 32)
    return {EQ: a == b, NE: a != b, LT: sa < sb, GE: sa >= sb,
            LTU: a < b, GEU: a >= b, TRUE: True, FALSE: False}[code]


# alu

def alu_result(op, a, b, c, lane):
    func, tout, lit = op["func"], op["tout"], op["lit"]
    width, is_signed = type_width(tout), bool(tout & 4)
    low, high = type_range(tout)
    sh = lit & 31
    pos, field_width = lit & 31, ((lit >> 5) & 15) + 1

    def fit(value):
        if op["sat"]:
            return clamp(value, low, high)
        return value

    def elementwise(fn, *words):
        columns = zip(*(elements(w, width, is_signed) for w in words))
        return join([fn(*column) for column in columns], width)

    if func > MOVS:
        return "nop"
    needs = {ADD: "ab", SUB: "ab", ADD3: "abc", SHR: "b", ROT: "b",
             EXTRACT: "b", INSERT: "ab", LOGIC: "abc", MIN: "ab", MAX: "ab",
             ABSDIFF: "ab", MOVS: ""}[func]
    operands = {"a": a, "b": b, "c": c}
    if any(operands[name] is None for name in needs):
        return None

    if func == ADD:
        return elementwise(lambda x, y: fit(x + y), a, (b << sh) & M32)
    if func == SUB:
        return elementwise(lambda x, y: fit(x - y), a, (b << sh) & M32)
    if func == ADD3:
        return elementwise(lambda x, y, z: fit(x + y + z), a, b, c)
    if func == SHR:
        value = signed(b, 32) if is_signed else b
        return (value >> sh) & M32
    if func == ROT:
        return ((b << sh) | (b >> (32 - sh))) & M32 if sh else b
    if func == EXTRACT:
        value = (b >> pos) & ((1 << field_width) - 1)
        return signed(value, field_width) & M32 if is_signed else value
    if func == INSERT:
        mask = (((1 << field_width) - 1) << pos) & M32
        return (a & ~mask & M32) | ((b << pos) & mask)
    if func == LOGIC:
        result = 0
        for k in range(32):
            index = 4 * ((a >> k) & 1) + 2 * ((b >> k) & 1) + ((c >> k) & 1)
            result |= ((lit >> index) & 1) << k
        return result
    if func == MIN:
        return elementwise(min, a, b)
    if func == MAX:
        return elementwise(max, a, b)
    if func == ABSDIFF:
        return elementwise(lambda x, y: abs(x - y), a, b)
    return (op["scalar"] + lane * signed(op["stride"], 16)) & M32


# mac

WIDE_FIELDS = [(0, 40), (40, 40)]
NARROW_FIELDS = [(0, 24), (24, 24), (48, 24), (72, 24)]


def acc_fields(acc, wide):
    layout = WIDE_FIELDS if wide else NARROW_FIELDS
    return [signed(acc >> lsb, width) for lsb, width in layout]


def acc_pack(fields, wide):
    layout = WIDE_FIELDS if wide else NARROW_FIELDS
    acc = 0
    for value, (lsb, width) in zip(fields, layout):
        value = clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)
        acc |= (value & ((1 << width) - 1)) << lsb
    return acc


def mac_result(op, a, b, acc):
    """Return the new accumulator, None when unknown, or 'nop'."""
    func, ta, tb = op["func"], op["ta"], op["tb"]
    if func > ACCSET:
        return "nop"
    wide = (ta & 3) != 2
    width = 16 if wide else 8
    field_width = 40 if wide else 24

    if func == ACCSET:
        if a is None or (wide and b is None):
            return None
        s = op["lit"] & 15
        if wide:
            return acc_pack([signed(a, 32) << s, signed(b, 32) << s], True)
        return acc_pack([x << s for x in elements(a, 8, True)], False)

    if a is None or b is None:
        return None
    xs = elements(a, width, bool(ta & 4))
    ys = elements(b, width, bool(tb & 4))
    products = [x * y for x, y in zip(xs, ys)]
    if func == MUL:
        return acc_pack(products, wide)
    if acc is None:
        return None
    fields = acc_fields(acc, wide)
    limit_low, limit_high = -(1 << (field_width - 1)), (1 << (field_width - 1)) - 1
    if func == MACC:
        fields = [clamp(f + p, limit_low, limit_high) for f, p in zip(fields, products)]
    elif func == DOT:
        fields[0] = clamp(fields[0] + sum(products), limit_low, limit_high)
    elif func == SAD:
        fields[0] = clamp(fields[0] + sum(abs(x - y) for x, y in zip(xs, ys)),
                          limit_low, limit_high)
    return acc_pack(fields, wide)


def accrd_result(op, acc):
    if acc is None:
        return None
    tout, lit = op["tout"], op["lit"]
    sh = lit & 31
    low, high = type_range(tout)
    width = type_width(tout)
    if width == 32:
        field = acc_fields(acc, True)[1 if (lit >> 5) & 1 else 0]
        return clamp(field >> sh, low, high) & M32
    if width == 16:
        return join([clamp(f >> sh, low, high) for f in acc_fields(acc, True)], 16)
    return join([clamp(f >> sh, low, high) for f in acc_fields(acc, False)], 8)


# state

class Lane:
    def __init__(self, index):
        self.index = index
        self.regs = [None] * 16
        self.acc = None
        self.enable = 1
        self.stack = []


class Cluster:
    def __init__(self, number):
        self.number = number
        self.lanes = [Lane(i) for i in range(LANES)]
        self.local = [None] * LOCAL_WORDS
        self.reset()

    def reset(self):
        for lane in self.lanes:
            lane.enable = 1
            lane.stack = []
        self.remaining = M32
        self.error = 0

    def forget(self):
        for lane in self.lanes:
            lane.regs = [None] * 16
            lane.acc = None
        self.local = [None] * LOCAL_WORDS

    def active(self, lane):
        return lane.enable == 1 and lane.index < self.remaining

    def addresses(self, op):
        out = []
        mode = op["func"]
        for lane in self.lanes:
            if not self.active(lane):
                continue
            if mode == STRIDED:
                address = op["scalar"] + lane.index * signed(op["stride"], 16)
            else:
                a = lane.regs[op["ra"]]
                if a is None:
                    raise ValueError("indexed address from an unknown register")
                address = (op["scalar"] + a) & M32
                if mode == INDEXED_LANE:
                    address = ((address << LANE_BITS) & M32) | lane.index
            out.append((lane, address % LOCAL_WORDS))
        return out

    def execute(self, op, shared):
        cls, func = op["cls"], op["func"]
        if cls == ALU:
            for lane in self.lanes:
                regs = lane.regs
                value = alu_result(op, regs[op["ra"]], regs[op["rb"]], regs[op["rc"]], lane.index)
                if value == "nop":
                    return
                if self.active(lane):
                    lane.regs[op["rd"]] = value
        elif cls == MAC:
            for lane in self.lanes:
                value = mac_result(op, lane.regs[op["ra"]], lane.regs[op["rb"]], lane.acc)
                if value == "nop":
                    return
                if self.active(lane):
                    lane.acc = value
        elif cls == ACCRD:
            for lane in self.lanes:
                if self.active(lane):
                    lane.regs[op["rd"]] = accrd_result(op, lane.acc)
        elif cls == LOAD and func <= INDEXED_LANE:
            for lane, address in self.addresses(op):
                lane.regs[op["rd"]] = self.local[address]
        elif cls == STORE and func <= INDEXED_LANE:
            for lane, address in self.addresses(op):
                self.local[address] = lane.regs[op["rb"]]
        elif cls == MOVE and func <= FROM_SHARED:
            self.move(op, shared)
        elif cls == ENABLE and func <= CLEAR:
            self.enable_op(op)
        elif cls == LOOP and func == SETLEN:
            self.remaining = op["scalar"]
        elif cls == LOOP and func == NEXT:
            self.remaining = max(0, self.remaining - LANES)

    def move(self, op, shared):
        beats = op["lit"] + 1
        row = (op["scalar"] >> 2) & 511
        start = (op["scalar"] >> 16) & 2047
        for k in range(beats):
            local_base = 4 * ((row + k) % 512)
            word = (start + k) % SHARED_WORDS
            for j in range(4):
                if op["func"] == TO_SHARED:
                    value = self.local[local_base + j]
                    for byte in range(4):
                        shared[word * 16 + 4 * j + byte] = (
                            None if value is None else (value >> (8 * byte)) & 0xFF)
                else:
                    parts = shared[word * 16 + 4 * j: word * 16 + 4 * j + 4]
                    if any(part is None for part in parts):
                        self.local[local_base + j] = None
                    else:
                        self.local[local_base + j] = sum(p << (8 * n) for n, p in enumerate(parts))

    def enable_op(self, op):
        func = op["func"]
        depth = len(self.lanes[0].stack)
        if (func == PUSH and depth == ENABLE_DEPTH) or (func in (ELSE, POP) and depth == 0):
            self.error = 1
            return
        for lane in self.lanes:
            if func == PUSH:
                a, b = lane.regs[op["ra"]], lane.regs[op["rb"]]
                code = op["lit"] & 7
                if code not in (TRUE, FALSE) and (a is None or b is None):
                    raise ValueError("PUSH compares an unknown register")
                result = condition(code, a or 0, b or 0)
                lane.stack.append(lane.enable)
                lane.enable = lane.enable & int(result)
            elif func == ELSE:
                lane.enable = lane.stack[-1] & (1 - lane.enable)
            elif func == POP:
                lane.enable = lane.stack.pop()
            else:
                lane.stack = []
                lane.enable = 1
        if func == CLEAR:
            self.error = 0


class Kvpu:
    def __init__(self):
        self.clusters = [Cluster(k) for k in range(CLUSTERS)]
        self.shared = [None] * SHARED_BYTES
        self.ctrl = 0xF
        self.irq_enable = 0
        self.reset_counters()
        self.error_bits = 0
        self.irq_status = 0

    def reset_counters(self):
        self.count_ops = 0
        self.count_axi_read = 0
        self.count_axi_write = 0
        self.count_smem = 0
        self.macs = 0

    # operation link

    def issue(self, word):
        op = decode(word)
        self.count_ops += 1
        for cluster in self.clusters:
            if not (op["mask"] >> cluster.number) & 1 or not (self.ctrl >> cluster.number) & 1:
                continue
            before = cluster.error
            if op["cls"] == MOVE and op["func"] <= FROM_SHARED:
                self.count_smem += op["lit"] + 1
            if op["cls"] == MAC and op["func"] <= DOT and (op["ta"] & 3) != 2:
                self.macs += 2 * sum(cluster.active(lane) for lane in cluster.lanes)
            cluster.execute(op, self.shared)
            if cluster.error and not before:
                self.error_bits |= 1 << cluster.number
                self.irq_status |= 2

    # shared memory over AXI4

    def shared_word(self, word):
        """Return (value, mask) of a shared word, unknown bytes masked out."""
        value = mask = 0
        for byte in range(16):
            part = self.shared[(word % SHARED_WORDS) * 16 + byte]
            if part is not None:
                value |= part << (8 * byte)
                mask |= 0xFF << (8 * byte)
        return value, mask

    def write_shared_word(self, word, value, strobe=0xFFFF):
        for byte in range(16):
            if (strobe >> byte) & 1:
                self.shared[(word % SHARED_WORDS) * 16 + byte] = (value >> (8 * byte)) & 0xFF

    def axi_read(self, address, length, size, burst):
        """Return a list of (value, mask, resp) per beat."""
        self.count_axi_read += length + 1
        out = []
        for beat in burst_addresses(address, length, size, burst):
            if beat >> 15:
                out.append((0, (1 << 128) - 1, 3))
                self.decerr()
            else:
                value, mask = self.shared_word(beat >> 4)
                out.append((value, mask, 0))
        return out

    def axi_write(self, address, length, size, burst, data, strobes):
        self.count_axi_write += length + 1
        resp = 0
        for beat, value, strobe in zip(burst_addresses(address, length, size, burst), data, strobes):
            if beat >> 15:
                resp = 3
            elif strobe:
                self.write_shared_word(beat >> 4, value, strobe)
        if resp:
            self.decerr()
        return resp

    def decerr(self):
        self.error_bits |= 0x10
        self.irq_status |= 6

    # control registers

    def lite_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        written = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
        if address == REG_CTRL:
            self.ctrl = ((self.ctrl & ~written) | (data & written)) & 0xF
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = ((self.irq_enable & ~written) | (data & written)) & 0x7
        elif address == REG_ERROR:
            self.error_bits &= ~(data & written)
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & written)
        elif address == REG_COUNT_CLEAR and data & written & 1:
            self.reset_counters()

    # resets

    def reset_core(self):
        for cluster in self.clusters:
            cluster.reset()
            cluster.forget()
        self.shared = [None] * SHARED_BYTES
        self.reset_counters()
        self.error_bits = 0
        self.irq_status = 0

    def reset_lite(self):
        self.ctrl = 0xF
        self.irq_enable = 0


def burst_addresses(address, length, size, burst):
    """Byte address of each beat under the AXI4 rules."""
    count = length + 1
    step = 1 << size
    aligned = address & ~(step - 1)
    if burst == 2 and count not in (2, 4, 8, 16):
        burst = 1
    if burst == 0:
        return [address] * count
    if burst == 1:
        return [address if k == 0 else aligned + k * step for k in range(count)]
    span = step * count
    low = address & ~(span - 1) & 0xFFFFFFFF
    out = []
    current = aligned
    for k in range(count):
        out.append(address if k == 0 else current)
        current += step
        if current >= low + span:
            current = low
    return out
