#!/usr/bin/env python3
"""Write the testbench scripts and expected results into tests/cases/.

Each run of the testbench reads tests/cases/<test>.hex, a list of 320-bit
entries that the testbench interprets in order:

    [319:312] command   [311:288] argument   [287:256] address
    [255:128] a         [127:0]   b

The expected values come from the reference model in kvpu_ref.py.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kvpu_ref as ref
from kvpu_ref import encode, join

# script commands
END = 0x00
OP = 0x01
WAIT = 0x02
WAIT_IDLE = 0x03
AXI_READ = 0x04
BEAT = 0x05
AXI_WRITE = 0x06
WDATA = 0x07
AXI_WAIT = 0x08
LITE_WRITE = 0x09
LITE_READ = 0x0A
PHASE = 0x0B
DMA = 0x0C
RESET = 0x0D
TRAFFIC_END = 0x0E
FIGURE = 0x0F
IRQ_LEVEL = 0x10
HEADER = 0x11
CLEAR_RACE = 0x12
W1C_RACE = 0x13
LITE_HALF = 0x14
LITE_QUIET = 0x15
AXI_GROUP = 0x16
POLL_SHARED = 0x17
LITE_STREAM = 0x18

HEADER_MAGIC = 0x4B565055

# axi argument flags
ASYNC = 1 << 17
THROTTLE = 1 << 18

# burst types
FIXED, INCR, WRAP = 0, 1, 2

FULL = (1 << 128) - 1

# memory plan: local words 0 to 1023 hold test data, 1024 to 1535 stage
# register loads and 1536 up stage register dumps; shared words 0 to 127
# stage register loads and 1024 up receive dumps
LOCAL_INIT = 1024
LOCAL_DUMP = 1536
SHARED_INIT = 0
SHARED_DUMP = 1024

TESTS = ["alu", "mac", "enable", "memory", "move", "axi", "lite",
         "reset_core", "reset_lite", "reset_both", "workload"]


class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ref.Kvpu()
        self.entries = []
        self.phases = []
        self.phase_number = 0
        self.entry(HEADER, address=HEADER_MAGIC, a=ref.KVPU_ID)

    # raw entries

    def entry(self, command, argument=0, address=0, a=0, b=0):
        self.entries.append((command, argument & 0xFFFFFF, address & ref.M32, a & FULL, b & FULL))

    def phase(self, text):
        self.phase_number += 1
        self.entry(PHASE, address=self.phase_number)
        self.phases.append((self.phase_number, text))

    def wait(self, cycles):
        self.entry(WAIT, address=cycles)

    def wait_idle(self, mask=0x1F):
        self.entry(WAIT_IDLE, address=mask)
        self.model.irq_status |= 1

    # operation link

    def op(self, background=False, **fields):
        fields.setdefault("mask", 0xF)
        word = encode(**fields)
        self.model.issue(word)
        self.entry(OP, int(background), a=word)
        return word

    def alu(self, func, rd, ra=0, rb=0, rc=0, tout=ref.S32, sat=0, lit=0, scalar=0, stride=0, mask=0xF):
        return self.op(cls=ref.ALU, func=func, rd=rd, ra=ra, rb=rb, rc=rc, tout=tout, sat=sat,
                       lit=lit, scalar=scalar, stride=stride, mask=mask)

    def movs(self, rd, scalar, stride=0, mask=0xF):
        return self.alu(ref.MOVS, rd, scalar=scalar, stride=stride, mask=mask)

    def mac(self, func, ra, rb, ta=ref.S16, tb=ref.S16, lit=0, mask=0xF):
        return self.op(cls=ref.MAC, func=func, ra=ra, rb=rb, ta=ta, tb=tb, lit=lit, mask=mask)

    def accrd(self, rd, tout, sh=0, high=0, mask=0xF):
        return self.op(cls=ref.ACCRD, rd=rd, tout=tout, lit=(sh & 31) | (high << 5), mask=mask)

    def load(self, rd, scalar, stride=1, mode=ref.STRIDED, ra=0, mask=0xF, background=False):
        return self.op(background, cls=ref.LOAD, func=mode, rd=rd, ra=ra, scalar=scalar, stride=stride, mask=mask)

    def store(self, rb, scalar, stride=1, mode=ref.STRIDED, ra=0, mask=0xF):
        return self.op(cls=ref.STORE, func=mode, rb=rb, ra=ra, scalar=scalar, stride=stride, mask=mask)

    def move(self, direction, local_word, shared_word, beats, mask):
        scalar = ((shared_word & 2047) << 16) | (local_word & 2047)
        return self.op(cls=ref.MOVE, func=direction, scalar=scalar, lit=beats - 1, mask=mask)

    def enable(self, func, ra=0, rb=0, cond=ref.TRUE, mask=0xF):
        return self.op(cls=ref.ENABLE, func=func, ra=ra, rb=rb, lit=cond, mask=mask)

    def setlen(self, count, mask=0xF):
        return self.op(cls=ref.LOOP, func=ref.SETLEN, scalar=count, mask=mask)

    def next(self, mask=0xF):
        return self.op(cls=ref.LOOP, func=ref.NEXT, mask=mask)

    # axi4

    @staticmethod
    def axi_argument(length, size, burst, ident, flags=0):
        return (length & 0xFF) | (size << 8) | (burst << 11) | (ident << 13) | flags

    def axi_read(self, address, length=0, size=4, burst=INCR, ident=0, flags=0, either=None):
        beats = self.model.axi_read(address, length, size, burst)
        self.entry(AXI_READ, self.axi_argument(length, size, burst, ident, flags), address)
        for index, (value, mask, resp) in enumerate(beats):
            if either is not None and index in either:
                # the testbench compares both outcomes over the whole word
                assert mask == FULL, f"read 0x{address:08x} beat {index}: undefined bytes {~mask & FULL:032x}"
                self.entry(BEAT, resp | 4, a=either[index][0], b=either[index][1])
            else:
                self.entry(BEAT, resp, a=value, b=mask)
        return beats

    def axi_write(self, address, data, strobes=None, length=None, size=4, burst=INCR, ident=0,
                  flags=0, apply=True):
        if length is None:
            length = len(data) - 1
        if strobes is None:
            strobes = [0xFFFF] * (length + 1)
        if apply:
            resp = self.model.axi_write(address, length, size, burst, data, strobes)
        else:
            resp = 0
            self.model.count_axi_write += length + 1
        self.entry(AXI_WRITE, self.axi_argument(length, size, burst, ident, flags) | (resp << 19), address)
        for value, strobe in zip(data, strobes):
            self.entry(WDATA, a=value, b=strobe)

    def axi_wait(self):
        self.entry(AXI_WAIT)

    # axi4-lite

    def lite_write(self, address, data, strobe=0xF, skew=0, late_ready=False):
        self.entry(LITE_WRITE, skew | (4 if late_ready else 0), address, a=(data & ref.M32) | (strobe << 32))
        self.model.lite_write(address, data, strobe)

    def lite_read(self, address, expected, mask=ref.M32, late_ready=False):
        self.entry(LITE_READ, 4 if late_ready else 0, address, a=expected, b=mask)

    def lite_range(self, address, low, high):
        self.entry(LITE_READ, 1, address, a=low, b=high)

    def irq_level(self, level):
        self.entry(IRQ_LEVEL, level)

    def clear_race(self, lead):
        # the counts after the race depend on where the clear lands, so clear again
        self.entry(CLEAR_RACE, address=lead)
        self.lite_write(ref.REG_COUNT_CLEAR, 1)

    def w1c_race(self, register, bit, trials):
        self.entry(W1C_RACE, trials, register, a=bit)
        self.model.count_axi_read += trials
        self.model.decerr()

    def lite_half(self, kind, address=0, data=0):
        self.entry(LITE_HALF, kind, address, a=data)

    def lite_stream_read(self, address, expected, count):
        self.entry(LITE_STREAM, count, address, b=expected)

    def lite_stream_write(self, address, data, count):
        self.entry(LITE_STREAM, count | 0x100, address, a=data)
        self.model.lite_write(address, data)

    def lite_quiet(self, cycles):
        self.entry(LITE_QUIET, address=cycles)

    def axi_group(self, bursts):
        """Send bursts of one direction back to back, each a dict of axi_read or axi_write arguments."""
        self.entry(AXI_GROUP, len(bursts))
        for burst in bursts:
            if "data" in burst:
                self.axi_write(**burst)
            else:
                self.axi_read(**burst)

    def poll_shared(self, word, allowance=None):
        value, _ = self.model.shared_word(word)
        self.entry(POLL_SHARED, int(allowance is not None), word * 16, a=value, b=allowance or 0)
        self.model.count_axi_read += 1

    # data

    def word32(self):
        choice = self.rng.random()
        if choice < 0.15:
            return self.rng.choice([0, 1, ref.M32, 0x7FFFFFFF, 0x80000000, 0x7FFF7FFF, 0x80008000,
                                    0x7F7F7F7F, 0x80808080, 0xFFFF0001, 0x00FF00FF])
        if choice < 0.3:
            parts = [self.rng.choice([0, 1, 0x7F, 0x80, 0xFF, 0xFE, self.rng.getrandbits(8)])
                     for _ in range(4)]
            return sum(p << (8 * k) for k, p in enumerate(parts))
        return self.rng.getrandbits(32)

    def word128(self):
        return sum(self.word32() << (32 * k) for k in range(4))

    # register load and dump through the memories

    def init_registers(self, registers, values=None):
        """Load random values into the named registers of every lane and cluster."""
        count = max(registers) + 1
        beats = (count * ref.LANES + 3) // 4
        data = []
        # moves still in flight may read the staging words, and the AXI4 port is not ordered against them
        self.wait_idle()
        for cluster in range(ref.CLUSTERS):
            words = [values(cluster, lane, register) if values else self.word32()
                     for register in range(count) for lane in range(ref.LANES)]
            words += [0] * (4 * beats - len(words))
            for beat in range(beats):
                data.append(sum(words[4 * beat + j] << (32 * j) for j in range(4)))
        self.axi_write(SHARED_INIT * 16, data)
        for cluster in range(ref.CLUSTERS):
            self.move(ref.FROM_SHARED, LOCAL_INIT, SHARED_INIT + beats * cluster, beats, 1 << cluster)
        for register in registers:
            self.load(register, LOCAL_INIT + ref.LANES * register)

    def dump_registers(self, registers, clusters=range(ref.CLUSTERS)):
        """Store registers, move them out and read them back over AXI4."""
        self.enable(ref.CLEAR)
        self.setlen(ref.M32)
        for index, register in enumerate(registers):
            self.store(register, LOCAL_DUMP + ref.LANES * index)
        beats = (ref.LANES * len(registers) + 3) // 4
        self.dump_local(LOCAL_DUMP, beats, clusters)

    def dump_local(self, local_word, beats, clusters=range(ref.CLUSTERS), idle_mask=0x1F):
        for index, cluster in enumerate(clusters):
            self.move(ref.TO_SHARED, local_word, SHARED_DUMP + beats * index, beats, 1 << cluster)
        self.wait_idle(idle_mask)
        self.read_shared(SHARED_DUMP, beats * len(list(clusters)))

    def read_shared(self, word, count, flags=0):
        while count > 0:
            length = min(count, 256 - (word % 256))
            self.axi_read(word * 16, length - 1, flags=flags)
            word += length
            count -= length

    # resets

    def reset(self, which, hold, delay=0, traffic=(), loop=False, ctrl=0xF):
        argument = which | (4 if loop else 0)
        self.entry(RESET, argument, hold, a=(delay & ref.M32) | (ctrl << 32), b=ref.KVPU_ID)
        for word in traffic:
            self.entry(OP, a=word)
        self.entry(TRAFFIC_END)
        model = self.model
        if which & 1:
            model.reset_core()
            if which == 1:
                model.ctrl = ctrl
        else:
            for word in traffic:
                model.issue(word)
        if which & 2:
            model.reset_lite()
        # the testbench probes each released port in the first cycle
        if which & 1:
            model.issue(encode(cls=ref.NOP, mask=0xF))
            model.count_axi_read += 1

    # output

    def write(self, path, generator):
        lines = ["// generated by %s from the reference model, do not edit" % generator,
                 "// test %s, %d entries" % (self.name, len(self.entries) + 1)]
        for number, text in self.phases:
            lines.append("// phase %d: %s" % (number, text))
        for command, argument, address, a, b in self.entries + [(END, 0, 0, 0, 0)]:
            lines.append("%02x%06x%08x%032x%032x" % (command, argument, address, a, b))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# tests


def test_alu(s):
    s.phase("load sources r0 to r7")
    s.init_registers(list(range(8)))

    s.phase("element-wise functions over every type")
    types = [ref.S32, ref.U32, ref.S16, ref.U16, ref.S8, ref.U8, 0b111, 0b011]
    ops = []
    for func in (ref.ADD, ref.SUB, ref.ADD3):
        for tout in types:
            for sat in (0, 1):
                ops.append(dict(func=func, tout=tout, sat=sat))
    for func in (ref.MIN, ref.MAX, ref.ABSDIFF):
        for tout in types:
            ops.append(dict(func=func, tout=tout))
    for tout in (ref.S32, ref.U32):
        for _ in range(2):
            ops.append(dict(func=ref.SHR, tout=tout))
        ops.append(dict(func=ref.ROT, tout=tout))
        ops.append(dict(func=ref.EXTRACT, tout=tout))
        ops.append(dict(func=ref.EXTRACT, tout=tout | 1))
        ops.append(dict(func=ref.INSERT, tout=tout))
        ops.append(dict(func=ref.LOGIC, tout=tout))
        ops.append(dict(func=ref.LOGIC, tout=tout))
    ops.append(dict(func=ref.MOVS, tout=ref.S32))
    ops.append(dict(func=12, tout=ref.S32))
    ops.append(dict(func=15, tout=ref.S32))
    for batch in range(0, len(ops), 8):
        group = ops[batch:batch + 8]
        for index, fields in enumerate(group):
            ra, rb, rc = (s.rng.randrange(8) for _ in range(3))
            lit = s.rng.getrandbits(9)
            if fields["func"] == ref.LOGIC:
                lit = s.rng.choice([0x96, 0xE8, 0xCA, 0x80, 0xFE, 0x1AC])
            s.alu(rd=8 + index, ra=ra, rb=rb, rc=rc, lit=lit, scalar=s.word32(),
                  stride=s.rng.getrandbits(16), **fields)
        s.dump_registers(list(range(8, 16)))

    s.phase("shift-and-add")
    s.movs(1, 1)
    s.movs(2, 1)
    s.alu(ref.ADD, 4, 1, 2, lit=4, tout=ref.U32)
    s.alu(ref.ADD, 5, 1, 2, lit=31, tout=ref.S16, sat=1)
    s.alu(ref.SUB, 6, 4, 2, lit=2, tout=ref.U8, sat=1)

    s.phase("dependent operations back to back")
    s.movs(3, 0x1000, 3)
    s.movs(7, 0x70000000, 0x1111)
    s.alu(ref.ADD, 8, 2, 3, tout=ref.U32)
    s.alu(ref.ADD, 9, 8, 7, tout=ref.U32)
    s.alu(ref.ADD3, 10, 9, 8, 9, tout=ref.S16, sat=1)
    s.alu(ref.SHR, 11, 0, 10, lit=3, tout=ref.S32)
    s.store(11, 200)
    s.load(12, 200)
    s.alu(ref.ADD, 13, 12, 12, lit=1, tout=ref.U32)
    s.load(14, 201, stride=-1)
    s.store(14, 300)
    s.dump_registers(list(range(1, 15)))

    s.phase("load, alu and read-out writing back in consecutive cycles")
    s.init_registers([0, 1, 2])
    s.mac(ref.ACCSET, 1, 2, ta=ref.S32, lit=3)
    s.store(0, 400)
    s.load(3, 400)
    s.alu(ref.ADD, 4, 1, 2, tout=ref.U32)
    s.accrd(5, ref.S16, sh=2)
    s.load(6, 400, stride=2)
    s.alu(ref.ADD, 6, 1, 2, tout=ref.U32)
    s.accrd(6, ref.S32, sh=1)
    s.load(7, 400)
    s.accrd(7, ref.U32, high=1)
    s.alu(ref.SUB, 7, 7, 2, tout=ref.U32)
    s.load(8, 400)
    s.alu(ref.MIN, 9, 8, 1, tout=ref.S8)
    s.accrd(8, ref.S8)
    s.alu(ref.ADD, 10, 8, 9, tout=ref.U16)
    s.dump_registers(list(range(11)))


def test_mac(s):
    s.phase("load sources r0 to r7")
    s.init_registers(list(range(8)))

    s.phase("multiply and accumulate over every type")
    wide_types = [ref.S16, ref.U16, ref.S32, 0b011]
    narrow_types = [ref.S8, ref.U8]
    cases = []
    for ta in wide_types + narrow_types:
        for tb in (ref.S16, ref.U16) if ta in wide_types else (ref.S8, ref.U8):
            for func in (ref.MUL, ref.MACC, ref.DOT, ref.SAD):
                cases.append((ta, tb, func))
    slot = 0
    for ta, tb, func in cases:
        wide = (ta & 3) != 2
        s.mac(ref.ACCSET, s.rng.randrange(8), s.rng.randrange(8), ta=ta, lit=s.rng.randrange(16))
        s.mac(func, s.rng.randrange(8), s.rng.randrange(8), ta=ta, tb=tb)
        s.mac(ref.MACC, s.rng.randrange(8), s.rng.randrange(8), ta=ta, tb=tb)
        if wide:
            s.accrd(8 + slot, s.rng.choice([ref.S32, ref.U32]), sh=s.rng.randrange(12),
                    high=s.rng.randrange(2))
            s.accrd(9 + slot, s.rng.choice([ref.S16, ref.U16]), sh=s.rng.randrange(24))
        else:
            s.accrd(8 + slot, s.rng.choice([ref.S8, ref.U8]), sh=s.rng.randrange(8))
            s.accrd(9 + slot, s.rng.choice([ref.S8, ref.U8]), sh=s.rng.randrange(16, 24))
        slot += 2
        if slot == 8:
            s.dump_registers(list(range(8, 16)))
            slot = 0
    if slot:
        s.dump_registers(list(range(8, 16)))

    s.phase("saturation of wide and narrow fields")
    s.movs(0, 0x7FFFFFFF)
    s.movs(1, 0x80000000)
    s.movs(2, 0x7FFF7FFF)
    s.movs(3, 0x80808080)
    s.mac(ref.ACCSET, 0, 1, ta=ref.S32, lit=15)
    s.accrd(8, ref.S32, sh=8)
    s.accrd(9, ref.S32, sh=8, high=1)
    s.mac(ref.MACC, 2, 2, ta=ref.S16, tb=ref.S16)
    s.accrd(10, ref.S16, sh=24)
    s.mac(ref.ACCSET, 3, 3, ta=ref.S8, lit=15)
    for _ in range(66):
        s.mac(ref.DOT, 3, 3, ta=ref.S8, tb=ref.S8)
    s.accrd(11, ref.S8, sh=16)
    s.accrd(12, ref.U8, sh=15)
    s.mac(ref.MUL, 3, 2, ta=ref.S8, tb=ref.U8)
    s.accrd(13, ref.S8, sh=7)
    s.mac(ref.ACCSET, 1, 1, ta=ref.S16, lit=15)
    s.mac(ref.MACC, 2, 3, ta=ref.S16, tb=ref.S16)
    s.accrd(14, ref.S32, sh=31)
    s.accrd(15, ref.U16, sh=0)
    s.dump_registers(list(range(8, 16)))

    s.phase("saturation by accumulation in both directions")
    s.movs(4, 0x7F7F7F7F)
    s.movs(5, 0x80018001)
    s.mac(ref.ACCSET, 0, 1, ta=ref.S32, lit=8)
    s.mac(ref.MACC, 2, 2, ta=ref.S16, tb=ref.S16)
    s.accrd(8, ref.S32, sh=8)
    s.mac(ref.MACC, 2, 5, ta=ref.S16, tb=ref.S16)
    s.accrd(9, ref.S32, sh=8, high=1)
    s.mac(ref.DOT, 2, 5, ta=ref.S16, tb=ref.S16)
    s.accrd(10, ref.S16, sh=24)
    s.mac(ref.ACCSET, 3, 3, ta=ref.S8, lit=15)
    for _ in range(66):
        s.mac(ref.DOT, 3, 4, ta=ref.S8, tb=ref.S8)
    s.accrd(11, ref.S8, sh=16)
    s.mac(ref.MACC, 3, 4, ta=ref.S8, tb=ref.U8)
    s.accrd(12, ref.S8, sh=16)
    s.mac(ref.SAD, 3, 4, ta=ref.U8, tb=ref.S8)
    s.accrd(13, ref.U8, sh=10)
    s.dump_registers(list(range(8, 14)))

    s.phase("accumulate saturation of every narrow field, both signs")
    # neighbouring fields saturate in opposite directions
    s.movs(0, 0x807F807F)
    s.movs(1, 0x7F807F80)
    s.movs(2, 0xFFFFFFFF)
    for source, first in ((0, 8), (1, 11)):
        s.mac(ref.ACCSET, source, 2, ta=ref.S8, lit=15)
        for _ in range(132):
            s.mac(ref.MACC, source, 2, ta=ref.S8, tb=ref.U8)
        s.accrd(first, ref.S8, sh=16)
        s.accrd(first + 1, ref.S32, sh=8)
        s.accrd(first + 2, ref.S32, sh=8, high=1)
    s.dump_registers(list(range(8, 14)))

    s.phase("accumulate saturation of both wide fields, both signs")
    s.movs(3, 0x7FFFFFFF)
    s.movs(4, 0x80000001)
    s.movs(5, 0x80007FFF)
    s.movs(6, 0x7FFF7FFF)
    s.movs(7, 0x7FFF8000)
    for high, low, multiplier, first in ((3, 4, 5, 8), (4, 3, 7, 12)):
        s.mac(ref.ACCSET, high, low, ta=ref.S32, lit=8)
        s.mac(ref.MACC, multiplier, 6, ta=ref.S16, tb=ref.S16)
        s.accrd(first, ref.S32, sh=8)
        s.accrd(first + 1, ref.S32, sh=8, high=1)
        s.mac(ref.MACC, multiplier, 6, ta=ref.S16, tb=ref.S16)
        s.accrd(first + 2, ref.S16, sh=24)
        s.accrd(first + 3, ref.S32)
    s.dump_registers(list(range(8, 16)))

    s.phase("back-to-back accumulate and read-out")
    s.init_registers(list(range(8)))
    s.mac(ref.MUL, 0, 1)
    s.mac(ref.MACC, 2, 3)
    s.mac(ref.DOT, 4, 5)
    s.accrd(8, ref.S32)
    s.mac(ref.SAD, 6, 7, ta=ref.U16, tb=ref.U16)
    s.accrd(9, ref.S32, high=1)
    s.accrd(10, ref.S16, sh=4)
    s.mac(ref.MUL, 8, 9, ta=ref.U8, tb=ref.S8)
    s.accrd(11, ref.S8, sh=1)
    s.mac(ref.MACC, 11, 0, ta=ref.S8, tb=ref.S8)
    s.accrd(12, ref.S8)
    s.mac(7, 0, 1)
    s.accrd(13, ref.U8)
    s.dump_registers(list(range(8, 14)))

    s.phase("absolute differences of close values")
    bases = {}

    def close(cluster, lane, register):
        base = bases.setdefault((cluster, lane, register // 2), s.word32())
        if register % 2 == 0:
            return base
        if register < 4:
            parts = [((base >> (8 * k)) + s.rng.randrange(-31, 32)) & 0xFF for k in range(4)]
            return join(parts, 8)
        parts = [((base >> (16 * k)) + s.rng.randrange(-31, 32)) & 0xFFFF for k in range(2)]
        return join(parts, 16)

    s.init_registers(list(range(8)), close)
    s.movs(8, 0)
    cases = [(ta, tb, ra, rb) for ta, tb in [(ref.S8, ref.S8), (ref.U8, ref.U8), (ref.S8, ref.U8), (ref.U8, ref.S8)]
             for ra, rb in [(0, 1), (1, 0), (2, 3), (3, 2)]]
    cases += [(ta, tb, ra, rb) for ta, tb in [(ref.S16, ref.S16), (ref.U16, ref.U16), (ref.S16, ref.U16),
                                              (ref.U16, ref.S16)]
              for ra, rb in [(4, 5), (5, 4), (6, 7), (7, 6)]]
    for batch in range(0, len(cases), 7):
        group = cases[batch:batch + 7]
        s.mac(ref.ACCSET, 8, 8, ta=group[0][0])
        for slot, (ta, tb, ra, rb) in enumerate(group):
            s.mac(ref.SAD, ra, rb, ta=ta, tb=tb)
            s.accrd(9 + slot, ref.S32)
        s.dump_registers(list(range(9, 9 + len(group))))

    s.phase("dot products read out in full")

    def dot_sources(cluster, lane, register):
        if register < 4:
            return s.word32()
        low = 0xC0 if register < 6 else 0x80
        return join([s.rng.randrange(low, 0x100) for _ in range(4)], 8)

    s.init_registers(list(range(8)), dot_sources)
    s.movs(8, 0)
    narrow = [(ref.S8, ref.S8), (ref.U8, ref.U8), (ref.S8, ref.U8), (ref.U8, ref.S8)]
    wide = [(ref.S16, ref.S16), (ref.U16, ref.U16), (ref.S16, ref.U16), (ref.U16, ref.S16)]
    cases = [(ta, tb, ra, rb) for ta, tb in narrow for ra, rb in [(0, 1), (2, 3), (4, 5), (6, 7)]]
    cases += [(ta, tb, ra, rb) for ta, tb in wide for ra, rb in [(0, 2), (4, 6)]]
    for batch in range(0, len(cases), 7):
        group = cases[batch:batch + 7]
        for slot, (ta, tb, ra, rb) in enumerate(group):
            s.mac(ref.ACCSET, 8, 8, ta=ta)
            s.mac(ref.DOT, ra, rb, ta=ta, tb=tb)
            s.accrd(9 + slot, ref.S32)
        s.dump_registers(list(range(9, 9 + len(group))))


def test_enable(s):
    s.phase("prefill and lane index")
    s.init_registers(list(range(4)))
    s.movs(4, 0, 1)
    s.movs(5, 3)
    s.movs(6, 5)
    s.movs(7, 6)
    s.movs(14, 0x5A5A0000, 0x101)
    for region in range(40):
        s.store(14, 8 * region)

    s.phase("nested pushes to depth 8 with stores at each level")
    conditions = [(ref.GE, 4, 5), (ref.LT, 4, 7), (ref.NE, 4, 6), (ref.GEU, 0, 1),
                  (ref.LTU, 2, 3), (ref.EQ, 4, 4), (ref.TRUE, 0, 0), (ref.LT, 0, 1)]
    for depth, (cond, ra, rb) in enumerate(conditions):
        s.enable(ref.PUSH, ra, rb, cond)
        s.movs(15, 0x1000 * (depth + 1), 1)
        s.store(15, 16 * depth)

    s.phase("overflow on cluster 0")
    s.enable(ref.PUSH, 4, 5, ref.FALSE, mask=0x1)
    s.store(4, 16 * 8)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x1, 0x1F)

    s.phase("else and pop back to the top")
    for depth in range(8):
        s.enable(ref.ELSE)
        s.movs(15, 0x20000 * (depth + 1), 3)
        s.store(15, 16 * 9 + depth)
        s.enable(ref.POP)
        s.alu(ref.ADD, 13, 4, 15, tout=ref.U32)
        s.store(13, 256 + 8 * depth)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x1, 0x1F)

    s.phase("error bits are set on the rising edge of a cluster's flag")
    s.lite_write(ref.REG_ERROR, 0x1)
    s.lite_read(ref.REG_ERROR, 0x0, 0x1F)
    s.enable(ref.PUSH, 4, 5, ref.TRUE, mask=0x1)
    s.enable(ref.POP, mask=0x1)
    s.enable(ref.POP, mask=0x1)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x0, 0x1F)
    s.enable(ref.CLEAR, mask=0x1)
    s.enable(ref.POP, mask=0x1)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x1, 0x1F)

    s.phase("underflow on clusters 1 and 2")
    s.enable(ref.ELSE, mask=0x2)
    s.enable(ref.POP, mask=0x4)
    s.store(4, 16 * 11)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x7, 0x1F)
    s.dump_local(0, 80)

    s.phase("push followed at once by a store")
    s.movs(14, 0x33330000, 7)
    s.enable(ref.PUSH, 4, 6, ref.GE)
    s.store(14, 900)
    s.enable(ref.PUSH, 0, 1, ref.LTU)
    s.store(4, 910)
    s.enable(ref.ELSE)
    s.store(14, 920)
    s.enable(ref.POP)
    s.enable(ref.POP)
    s.store(2, 930)

    s.phase("array end with setlen and next")
    s.enable(ref.CLEAR)
    s.wait_idle()
    s.lite_write(ref.REG_ERROR, 0xF)
    s.lite_read(ref.REG_ERROR, 0x0, 0x1F)
    s.movs(14, 0x44440000, 1)
    s.setlen(13)
    s.store(14, 940)
    s.next()
    s.store(4, 950)
    s.next()
    s.store(14, 960)
    s.next()
    s.alu(ref.ADD, 4, 4, 14, tout=ref.U32)
    s.setlen(3, mask=0x5)
    s.setlen(6, mask=0xA)
    s.enable(ref.PUSH, 4, 5, ref.NE)
    s.store(14, 970)
    s.next(mask=0x3)
    s.store(4, 980)
    s.enable(ref.POP)
    s.setlen(ref.LANES * 3 + 1)
    for step in range(4):
        s.store(14, 990 + 8 * step, stride=1)
        s.next()
    s.enable(ref.CLEAR)
    s.setlen(ref.M32)
    s.dump_local(896, 32)
    s.dump_registers([4])

    s.phase("accumulators under enables and array end")
    s.movs(4, 0, 1)
    s.movs(5, 3)
    for register in range(9, 14):
        s.movs(register, 0x900 + register, 0x10)
    s.mac(ref.ACCSET, 0, 1, ta=ref.S32, lit=2)
    s.enable(ref.PUSH, 4, 5, ref.GE)
    s.mac(ref.MACC, 2, 3, ta=ref.S16, tb=ref.U16)
    s.accrd(9, ref.S32, sh=2)
    s.enable(ref.ELSE)
    s.mac(ref.MUL, 1, 2, ta=ref.S8, tb=ref.S8)
    s.accrd(10, ref.S8)
    s.enable(ref.POP)
    s.setlen(6)
    s.mac(ref.DOT, 0, 3, ta=ref.U16, tb=ref.S16)
    s.accrd(11, ref.S16, sh=3)
    s.setlen(2, mask=0x5)
    s.mac(ref.ACCSET, 3, 0, ta=ref.S16, lit=1)
    s.accrd(12, ref.S32, high=1)
    s.setlen(ref.M32)
    s.accrd(13, ref.S32, sh=1)
    s.dump_registers(list(range(9, 14)))


def test_memory(s):
    s.phase("prefill local memory")
    s.axi_write(0, [s.word128() for _ in range(128)])
    s.move(ref.FROM_SHARED, 0, 0, 128, 0xF)
    s.init_registers(list(range(4)))

    s.phase("unit-stride and strided loads")
    strides = [1, 2, 3, 4, 5, -1, -4, 0, 8, 33, 64, -60]
    for index, stride in enumerate(strides):
        low, high = max(0, -7 * stride), 512 - max(0, 7 * stride)
        s.load(4 + index, s.rng.randrange(low, high), stride=stride)
    s.dump_registers(list(range(4, 16)))

    s.phase("gather, all lanes on one bank, back-to-back loads")
    offsets = lambda cluster, lane, register: {
        0: s.rng.randrange(512), 1: 4 * s.rng.randrange(127), 2: lane, 3: 8 * lane}[register]
    s.init_registers(list(range(4)), offsets)
    s.load(4, 0, mode=ref.INDEXED, ra=0)
    s.load(5, 3, mode=ref.INDEXED, ra=1)
    s.load(6, 100, mode=ref.INDEXED, ra=2)
    s.load(7, 200, mode=ref.INDEXED, ra=3)
    s.load(8, 7, mode=ref.INDEXED_LANE, ra=2)
    s.load(9, 12, stride=4)
    s.load(10, 1, stride=0)
    s.alu(ref.ADD, 11, 10, 9, tout=ref.U32)
    s.load(12, 5, mode=ref.INDEXED, ra=3)
    s.load(13, 6, mode=ref.INDEXED, ra=3)
    s.load(14, 7, mode=ref.INDEXED, ra=3)
    s.alu(ref.ADD3, 15, 12, 13, 14, tout=ref.U8)
    s.dump_registers(list(range(4, 16)))

    s.phase("strided stores, scatter and equal addresses")
    s.init_registers(list(range(4, 12)))
    s.store(4, 300, stride=1)
    s.store(5, 310, stride=3)
    s.store(6, 350, stride=-2)
    s.store(7, 360, stride=0)
    s.store(8, 370, stride=4)
    s.store(9, 400, mode=ref.INDEXED, ra=2)
    s.store(10, 410, mode=ref.INDEXED, ra=3)
    s.store(11, 55, mode=ref.INDEXED_LANE, ra=2)
    s.movs(12, 0, 0)
    s.store(4, 500, mode=ref.INDEXED, ra=12)
    s.store(5, 501, mode=ref.INDEXED, ra=12)
    s.store(6, 502, mode=ref.INDEXED, ra=12)
    s.load(13, 500, stride=0)
    s.store(13, 505)
    s.dump_local(296, 56)

    s.phase("address wrap")
    s.store(6, 2044, stride=1)
    s.store(7, 5, stride=-2)
    s.load(8, 2045, stride=3)
    s.dump_local(0, 4)
    s.dump_local(2032, 4)
    s.dump_registers([8])

    s.phase("load after a bank conflict, four and all lanes")
    s.setlen(4)
    s.load(4, 64, stride=1)
    s.load(5, 72, stride=1)
    s.load(6, 80, stride=4)
    s.setlen(ref.M32)
    s.load(7, 96, stride=1)
    s.load(8, 104, stride=1)
    s.load(9, 112, stride=4)
    s.dump_registers(list(range(4, 10)))

    s.phase("lane index in the low address bits")
    s.movs(12, 0, 1)
    s.movs(13, 37)
    s.movs(14, 0x1F0, 1)
    s.movs(15, 0xABCD0000, 1)
    for base in range(600, 608, ref.LANES):
        s.store(15, base)
    s.store(4, 38, mode=ref.INDEXED_LANE, ra=13)
    s.store(5, 0, mode=ref.INDEXED_LANE, ra=14)
    s.load(6, 38, mode=ref.INDEXED_LANE, ra=13)
    s.load(7, 3, mode=ref.INDEXED_LANE, ra=12)
    s.load(8, 0, mode=ref.INDEXED_LANE, ra=14)
    s.dump_local(600, 2)
    s.dump_local(1920, 2 * ref.LANES + 1)
    s.dump_registers([6, 7, 8])


def test_move(s):
    s.phase("prefill local memory and registers")
    s.axi_write(0, [s.word128() for _ in range(256)])
    for cluster in range(ref.CLUSTERS):
        s.move(ref.FROM_SHARED, 0, 64 * cluster, 64, 1 << cluster)
    s.init_registers(list(range(8)))

    s.phase("store, move out, load on overlapping ranges")
    s.store(0, 0)
    s.move(ref.TO_SHARED, 0, 1536, 8, 0xF & 0x1)
    s.store(1, 0)
    s.load(8, 4)
    s.move(ref.TO_SHARED, 0, 1544, 8, 0x2)
    s.store(2, 24)
    s.load(9, 28)
    s.wait_idle()
    s.read_shared(1536, 16)

    s.phase("load, move in, load on overlapping ranges")
    s.load(10, 128)
    s.move(ref.FROM_SHARED, 128, 1536, 4, 0x1)
    s.load(11, 128)
    s.load(12, 136, stride=-1)
    s.move(ref.FROM_SHARED, 200, 1540, 8, 0x6)
    s.store(3, 204)
    s.load(13, 202)

    s.phase("disjoint ranges while the mover runs")
    s.move(ref.TO_SHARED, 1024, 1600, 32, 0x1)
    s.move(ref.FROM_SHARED, 1024, 64, 64, 0x2)
    s.store(4, 300)
    s.load(14, 304, stride=3)
    s.alu(ref.ADD, 15, 14, 4, tout=ref.U32)
    s.store(15, 310, stride=5)
    s.mac(ref.MACC, 14, 15)
    s.store(5, 1536)
    s.load(7, 1030)
    s.wait_idle()
    s.read_shared(1600, 32)
    s.dump_registers(list(range(8, 16)))
    s.dump_local(256, 32)
    s.dump_local(1024, 32, [1])

    s.phase("row and shared address wrap")
    s.move(ref.TO_SHARED, 4 * 510, 2046, 4, 0x4)
    s.move(ref.FROM_SHARED, 4 * 510, 1700, 4, 0x8)
    s.wait_idle()
    s.read_shared(2046, 2)
    s.read_shared(0, 2)
    s.dump_local(0, 2, [3])
    s.dump_local(4 * 510, 2, [3])

    s.phase("512-beat move of cluster 2; move out, poll, move in by the others")
    s.move(ref.TO_SHARED, 0, 512, 512, 0x4)
    for trial, (source, target) in enumerate([(0, 1), (1, 3), (3, 0)]):
        shared = 1800 + 64 * trial
        s.axi_write(shared * 16, [s.word128() for _ in range(16)])
        s.store(trial + 4, 800, mask=0xB)
        s.move(ref.TO_SHARED, 800, shared, 16, 1 << source)
        s.wait_idle(0x1B)
        s.move(ref.FROM_SHARED, 1280, shared, 16, 1 << target)
        s.wait_idle(0x1B)
        s.dump_local(1280, 16, [target], idle_mask=0x1B)
    s.wait_idle()
    s.read_shared(512, 64)
    s.read_shared(768, 64)
    s.read_shared(960, 64)

    s.phase("store right behind a move out of the same row")
    s.setlen(4)
    s.movs(6, 0x5EED0000, 1)
    s.load(9, 0)
    s.move(ref.TO_SHARED, 0, 0, 1, 0x1)
    s.store(6, 0)
    s.setlen(ref.M32)
    s.wait_idle()
    s.read_shared(0, 1)
    s.dump_local(0, 1, [0])
    s.dump_registers([9])

    s.phase("move in across banks while AXI4 reads keep one bank busy")
    s.axi_write(0, [s.word128() for _ in range(2)])
    s.axi_read(0, 255, burst=FIXED, ident=2, flags=ASYNC)
    s.wait(6)
    s.move(ref.FROM_SHARED, 0, 0, 2, 0x1)
    s.wait_idle()
    s.axi_wait()
    s.dump_local(0, 2, [0])

    s.phase("block mover against an all-bank load stream")
    beats = 32
    s.axi_write(1300 * 16, [s.word128() for _ in range(beats)])
    s.move(ref.FROM_SHARED, 800, 1300, beats, 0x1)
    for loaded in (False, True):
        s.axi_write(1200 * 16, [s.word128() for _ in range(beats)])
        s.wait_idle()
        old = s.model.shared_word(1200 + beats - 1)[0]
        s.move(ref.TO_SHARED, 800, 1200, beats, 0x1)
        assert s.model.shared_word(1200 + beats - 1)[0] != old
        if loaded:
            for index in range(300):
                s.load(8 + index % 8, (ref.LANES * index) % 512, mask=0x1, background=True)
        # each beat may wait four cycles for the lanes; two polls of slack
        s.poll_shared(1200 + beats - 1, 4 * beats + 24 if loaded else None)
        s.wait_idle()
    s.read_shared(1200, beats)
    s.dump_registers(list(range(8, 16)), [0])


def test_axi(s):
    s.phase("incr bursts and 256 beats")
    data = [s.word128() for _ in range(256)]
    s.axi_write(0x1000, data, ident=3)
    s.axi_read(0x1000, 255, ident=5)
    s.axi_read(0x1800, 63, ident=6, flags=THROTTLE)
    s.axi_write(0x0000, [s.word128() for _ in range(16)], ident=1)
    s.axi_write(0x2000, [s.word128()], ident=15)
    s.axi_read(0x0000, 0, ident=2)
    s.axi_read(0x0010, 14, ident=4)
    s.axi_read(0x2000, 1, ident=9)

    s.phase("narrow sizes and partial strobes")
    for size in range(5):
        step = 1 << size
        beats = 8
        base = 0x3000 + 0x100 * size + (step if size < 4 else 0)
        addresses = ref.burst_addresses(base, beats - 1, size, INCR)
        strobes = []
        for address in addresses:
            lanes = ((1 << step) - 1) << (address & 15 & ~(step - 1))
            strobes.append(lanes & 0xFFFF & (0xFFFF if s.rng.random() < 0.7 else 0x5A5A))
        s.axi_write(base, [s.word128() for _ in range(beats)], strobes, size=size, ident=size)
        s.axi_read(base, beats - 1, size=size, ident=size)
    s.axi_write(0x3800, [s.word128() for _ in range(4)], [0x000F, 0xF000, 0x0000, 0x8001])
    s.axi_read(0x3800, 3)

    s.phase("throttled write and a read beside a write")
    s.axi_write(0x2400, [s.word128() for _ in range(24)], ident=10, flags=THROTTLE)
    s.axi_read(0x2400, 23, ident=11, flags=THROTTLE)
    s.axi_write(0x2800, [s.word128() for _ in range(48)], ident=12, flags=ASYNC)
    s.axi_read(0x1000, 47, ident=13)
    s.axi_wait()
    s.axi_read(0x2800, 47, ident=14)

    s.phase("fixed and wrap bursts")
    s.axi_write(0x4000, [s.word128() for _ in range(4)], [0xFFFF, 0x00FF, 0x0F00, 0x8000],
                burst=FIXED, ident=7)
    s.axi_read(0x4000, 3, burst=FIXED, ident=7)
    for count in (2, 4, 8, 16):
        base = 0x5000 + 0x200 * count + 16 * (count // 2 + 1) % (16 * count)
        s.axi_write(base, [s.word128() for _ in range(count)], burst=WRAP, ident=count % 16)
        s.axi_read(base, count - 1, burst=WRAP, ident=count % 16)
        s.axi_read(base & ~(16 * count - 1), count - 1)
    addresses = ref.burst_addresses(0x4104, 7, 2, WRAP)
    s.axi_write(0x4104, [s.word128() for _ in range(8)],
                [0xF << (address & 12) for address in addresses], size=2, burst=WRAP, ident=12)
    s.axi_read(0x4100, 1)
    s.axi_write(0x6030, [s.word128() for _ in range(3)], burst=WRAP, ident=1)
    s.axi_read(0x6020, 5)

    s.phase("bursts across a 4 KB boundary and past the end of the memory")
    s.axi_write(0x0FE0, [s.word128() for _ in range(4)], ident=5)
    s.axi_read(0x0FC0, 7, ident=6)
    s.axi_write(0x7FE0, [s.word128() for _ in range(4)], ident=7)
    s.axi_read(0x7FD0, 4, ident=8)

    s.phase("decode errors")
    s.axi_read(0x8000, 3, ident=1)
    s.axi_write(0x8000, [s.word128() for _ in range(2)], ident=2)
    s.axi_read(0xFFFF0000, 0, ident=3)
    s.axi_write(0x12340010, [s.word128()], ident=4)
    s.axi_read(0x7FF0, 0, ident=5)
    s.axi_read(0x0000, 15)
    s.axi_write(0x7FD0, [s.word128() for _ in range(6)], [0x00F0, 0, 0xFFFF, 0x0F0F, 0, 0x8001], ident=6,
                flags=THROTTLE)
    s.axi_write(0x7FF0, [s.word128() for _ in range(3)], [0x0FF0, 0x00FF, 0], burst=FIXED, ident=7)
    s.axi_read(0x7FD0, 2, ident=8)

    s.phase("write posted before the read that feeds it")
    for trial, (source, target, length) in enumerate([(0x1000, 0x6800, 15), (0x1100, 0x1080, 7),
                                                      (0x1000, 0x0000, 63), (0x0000, 0x0000, 0)]):
        s.entry(DMA, Script.axi_argument(length, 4, INCR, trial + 1), source, a=target)
        values = s.model.axi_read(source, length, 4, INCR)
        s.model.axi_write(target, length, 4, INCR, [v for v, _, _ in values], [0xFFFF] * (length + 1))
        for beat, (value, mask, resp) in enumerate(values):
            for byte in range(16):
                if not (mask >> (8 * byte)) & 1:
                    s.model.shared[(target >> 4) * 16 + 16 * beat + byte] = None
        s.axi_read(target, length)

    s.phase("partial strobes racing a block move")
    # every local word that the moves copy is written first
    s.init_registers(list(range(8)))
    for register in range(8):
        s.store(register, ref.LANES * register)
    for trial, delay in enumerate([0, 8, 16, 17, 18, 19, 20, 21, 22, 23, 24, 40]):
        cluster = trial % 4
        shared = 1500 + 16 * trial
        word = shared + 3 + trial % 4
        strobe = [0x000F, 0x00F0, 0x0F0F, 0x8001, 0xF000, 0x0FF0][trial % 6]
        value = s.word128()
        s.move(ref.TO_SHARED, 0, shared, 8, 1 << cluster)
        after_move = s.model.shared_word(word)[0]
        merged = 0
        for byte in range(16):
            source = value if (strobe >> byte) & 1 else after_move
            merged |= source & (0xFF << (8 * byte))
        s.wait(delay)
        s.axi_write(word * 16, [value], [strobe], flags=ASYNC, apply=False)
        s.wait_idle()
        s.axi_wait()
        s.axi_read(word * 16, 0, either={0: (after_move, merged)})
        for byte in range(16):
            s.model.shared[word * 16 + byte] = None

    s.phase("read after the write response")
    values = [s.word128() for _ in range(4)]
    s.axi_write(0x7400, values, ident=8)
    s.axi_read(0x7400, 3, ident=9)

    s.phase("partial-strobe write to shared word 1 against a move out of cluster 0")
    s.store(0, 0)
    s.store(1, 3)
    for delay in range(0, 32, 4):
        value = s.word128()
        s.axi_write(16, [s.word128()])
        s.move(ref.TO_SHARED, 0, 0, 2, 0x1)
        after_move = s.model.shared_word(1)[0]
        merged = (after_move & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
        s.wait(delay)
        s.axi_write(16, [value], [0x000F], flags=ASYNC, apply=False)
        s.wait_idle()
        s.axi_wait()
        s.axi_read(16, 0, either={0: (after_move, merged)})
        for byte in range(16):
            s.model.shared[16 + byte] = None

    s.phase("several bursts outstanding in each direction")
    s.axi_group([dict(address=0x6400 + 0x100 * k, data=[s.word128() for _ in range(k + 2)], ident=k)
                 for k in range(4)])
    s.axi_group([dict(address=0x6400 + 0x100 * k, length=k + 1, ident=4 + k) for k in range(4)]
                + [dict(address=0x9000, length=1, ident=8), dict(address=0x6400, length=0, ident=9)])
    s.axi_group([dict(address=0x6800, data=[s.word128()], ident=1),
                 dict(address=0x8800, data=[s.word128() for _ in range(2)], ident=2),
                 dict(address=0x6810, data=[s.word128() for _ in range(3)], strobes=[0x00FF, 0, 0xF00F], ident=3)])
    s.axi_read(0x6800, 3)


def test_lite(s):
    s.phase("identity and plain registers")
    s.lite_read(ref.REG_ID, ref.KVPU_ID)
    s.lite_read(ref.REG_CTRL, 0xF)
    s.lite_read(ref.REG_STATUS, 0)
    s.lite_read(ref.REG_ERROR, 0)
    s.lite_read(ref.REG_IRQ_ENABLE, 0)
    s.lite_read(ref.REG_IRQ_STATUS, 0)
    for counter in range(ref.REG_COUNT_OPS, ref.REG_COUNT_SMEM + 4, 4):
        s.lite_read(counter, 0)
    s.lite_write(ref.REG_CTRL, 0xA)
    s.lite_read(ref.REG_CTRL, 0xA)
    s.lite_write(ref.REG_CTRL, 0xFFFFFF05, strobe=0xE)
    s.lite_read(ref.REG_CTRL, 0xA)
    s.lite_write(ref.REG_CTRL, 0x5, strobe=0x1)
    s.lite_read(ref.REG_CTRL, 0x5)
    s.lite_write(ref.REG_ID, 0)
    s.lite_read(ref.REG_ID, ref.KVPU_ID)
    s.lite_write(0x040, 0x12345678)
    s.lite_read(0x040, 0)
    s.lite_read(0xFFC, 0)
    s.lite_read(ref.REG_CTRL | 3, 0x5)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x7)
    s.lite_read(ref.REG_IRQ_ENABLE, 0x7)
    s.lite_write(ref.REG_CTRL, 0x3, skew=1)
    s.lite_read(ref.REG_CTRL, 0x3, late_ready=True)
    s.lite_write(ref.REG_CTRL, 0xC, skew=2, late_ready=True)
    s.lite_read(ref.REG_CTRL, 0xC)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x2, skew=1, late_ready=True)
    s.lite_read(ref.REG_IRQ_ENABLE, 0x2, late_ready=True)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x7, skew=2)
    s.lite_write(ref.REG_CTRL, 0xF)

    s.phase("counters against known event counts")
    s.init_registers(list(range(8)))
    s.wait_idle(0x3F)
    s.lite_write(ref.REG_COUNT_CLEAR, 1)
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.lite_write(ref.REG_ERROR, 0x1F)
    s.lite_read(ref.REG_COUNT_BUSY, 0)
    s.lite_read(ref.REG_IRQ_STATUS, 0)
    s.irq_level(0)
    for _ in range(17):
        s.alu(ref.ADD, 5, 1, 2, tout=ref.U32)
    s.move(ref.TO_SHARED, 0, 1200, 9, 0x3)
    s.move(ref.FROM_SHARED, 1024, 1300, 5, 0x4)
    s.op(cls=ref.NOP, mask=0xF)
    s.wait_idle(0x3F)
    s.axi_read(0x1000, 6)
    s.axi_write(0x1000, [s.word128() for _ in range(3)])
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
    s.lite_read(ref.REG_COUNT_AXI_READ, s.model.count_axi_read)
    s.lite_read(ref.REG_COUNT_AXI_WRITE, s.model.count_axi_write)
    s.lite_read(ref.REG_COUNT_SMEM, s.model.count_smem)
    s.lite_range(ref.REG_COUNT_BUSY, 20, 400)
    s.lite_read(ref.REG_IRQ_STATUS, 0x1, 0x7)
    s.irq_level(1)

    s.phase("disabled clusters drop their operations")
    s.lite_write(ref.REG_CTRL, 0x9)
    s.lite_write(ref.REG_COUNT_CLEAR, 1)
    s.movs(6, 0x600DF00D, 0x10)
    s.movs(7, 0xBAD00000, 1, mask=0x6)
    s.move(ref.TO_SHARED, 0, 1400, 3, 0x2)
    s.wait_idle()
    s.lite_write(ref.REG_CTRL, 0xF)
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
    s.wait_idle()
    s.lite_read(ref.REG_COUNT_SMEM, 0)
    s.dump_registers([6, 7])

    s.phase("error and decode-error interrupts")
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x6)
    s.lite_read(ref.REG_IRQ_STATUS, 0)
    s.irq_level(0)
    s.enable(ref.POP, mask=0x8)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0x8)
    s.lite_read(ref.REG_IRQ_STATUS, 0x2, 0x6)
    s.irq_level(1)
    s.enable(ref.CLEAR, mask=0x8)
    s.wait_idle()
    s.lite_write(ref.REG_ERROR, 0x8)
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.lite_read(ref.REG_ERROR, 0)
    s.irq_level(0)
    s.axi_read(0x9000, 1)
    s.lite_read(ref.REG_ERROR, 0x10)
    s.lite_read(ref.REG_IRQ_STATUS, 0x6, 0x6)
    s.irq_level(1)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x1)
    s.lite_write(ref.REG_ERROR, 0x10)
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.irq_level(0)
    s.lite_read(ref.REG_ERROR, 0)

    s.phase("single decode errors at either clk_lite phase")
    for delay in range(4):
        s.lite_write(ref.REG_ERROR, 0x1F)
        s.lite_write(ref.REG_IRQ_STATUS, 0x7)
        s.wait(delay)
        s.axi_read(0x10000 + 16 * delay, 0, ident=delay)
        s.lite_read(ref.REG_ERROR, 0x10)
        s.lite_read(ref.REG_IRQ_STATUS, 0x6, 0x6)
    s.lite_write(ref.REG_ERROR, 0x1F)
    s.lite_write(ref.REG_IRQ_ENABLE, 0)

    s.phase("status while work is in flight")
    s.move(ref.TO_SHARED, 0, 0, 512, 0x4)
    s.lite_read(ref.REG_STATUS, 0x4, 0x4)
    s.wait_idle()
    s.lite_read(ref.REG_STATUS, 0)
    s.axi_read(0x0000, 255, flags=ASYNC | THROTTLE)
    s.wait(40)
    s.lite_read(ref.REG_STATUS, 0x20, 0x20)
    s.axi_wait()
    s.wait_idle(0x3F)
    s.lite_read(ref.REG_COUNT_AXI_READ, s.model.count_axi_read)

    s.phase("operation held in the dispatcher behind a full queue")
    s.move(ref.TO_SHARED, 0, 0, 128, 0x1)
    for index in range(24):
        s.load(8 + index % 4, 4 * index, mask=0x1, background=True)
    s.wait(30)
    s.lite_read(ref.REG_STATUS, 0x11, 0x11)
    s.wait_idle()
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)

    s.phase("lite transfers offered back to back")
    s.lite_stream_read(ref.REG_ID, ref.KVPU_ID, 8)
    s.lite_stream_write(ref.REG_IRQ_ENABLE, 0x5, 8)
    s.lite_stream_read(ref.REG_IRQ_ENABLE, 0x5, 4)
    s.lite_stream_write(ref.REG_CTRL, 0xF, 4)
    s.lite_quiet(8)

    s.phase("counter clear in the cycle of a counted event")
    s.wait_idle(0x3F)
    s.clear_race(20)
    s.clear_race(21)

    s.phase("W1C write in the cycle in which its event recurs")
    s.lite_write(ref.REG_IRQ_ENABLE, 0)
    s.w1c_race(ref.REG_ERROR, 0x10, 24)
    s.w1c_race(ref.REG_IRQ_STATUS, 0x4, 24)
    s.lite_read(ref.REG_ERROR, s.model.error_bits)
    s.lite_read(ref.REG_IRQ_STATUS, s.model.irq_status, 0x6)
    s.lite_write(ref.REG_ERROR, 0x1F)
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.lite_read(ref.REG_ERROR, 0)
    s.lite_read(ref.REG_IRQ_STATUS, 0)


def setup_traffic(s, count, with_memory=True):
    words = []
    for index in range(count):
        kind = index % 5
        if kind == 0:
            words.append(encode(cls=ref.ALU, func=ref.ADD, rd=8 + index % 4, ra=1, rb=2, tout=ref.U32, mask=0xF))
        elif kind == 1:
            words.append(encode(cls=ref.MAC, func=ref.MACC, ra=1, rb=2, ta=ref.S16, tb=ref.S16, mask=0xF))
        elif kind == 2 and with_memory:
            words.append(encode(cls=ref.STORE, rb=3, scalar=8 * (index % 8), stride=1, mask=0x7))
        elif kind == 3 and with_memory:
            cluster = index % 3
            words.append(encode(cls=ref.MOVE, func=ref.TO_SHARED, scalar=((1900 + 16 * cluster) << 16),
                                lit=15, mask=1 << cluster))
        else:
            words.append(encode(cls=ref.ACCRD, rd=12 + index % 4, tout=ref.S32, lit=index % 8, mask=0xF))
    return words


def post_reset_checks(s):
    s.init_registers(list(range(4)))
    s.alu(ref.ADD, 4, 1, 2, lit=4, tout=ref.U32)
    s.mac(ref.MUL, 1, 2)
    s.accrd(5, ref.S32, sh=3)
    s.dump_registers(list(range(6)))


def test_reset_core(s):
    s.phase("traffic before the reset")
    s.init_registers(list(range(4)))
    s.lite_write(ref.REG_IRQ_ENABLE, 0x3)
    s.lite_write(ref.REG_CTRL, 0xB)
    s.wait_idle()

    s.phase("core reset in mid-traffic with lite traffic")
    s.reset(1, 40, delay=30, traffic=setup_traffic(s, 25), loop=True, ctrl=0xE)
    s.lite_read(ref.REG_CTRL, 0xE)
    s.lite_read(ref.REG_IRQ_ENABLE, 0x3)
    s.lite_write(ref.REG_CTRL, 0xF)

    s.phase("operation after the reset")
    post_reset_checks(s)
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
    s.lite_read(ref.REG_ERROR, 0)

    s.phase("second core reset while idle")
    s.reset(1, 12, ctrl=0x5)
    s.lite_read(ref.REG_CTRL, 0x5)
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
    s.lite_write(ref.REG_CTRL, 0xF)
    post_reset_checks(s)

    s.phase("core reset while every cluster is busy with its error flag set")
    s.enable(ref.POP)
    s.move(ref.TO_SHARED, 0, 0, 512, 0xF)
    s.wait(24)
    s.lite_read(ref.REG_ERROR, 0xF, 0x1F)
    s.lite_read(ref.REG_STATUS, 0xF, 0xF)
    s.reset(1, 12, ctrl=0xF)
    s.lite_read(ref.REG_STATUS, 0)

    s.phase("cluster error flags rise again after the reset")
    s.enable(ref.POP)
    s.wait_idle()
    s.lite_read(ref.REG_ERROR, 0xF, 0x1F)
    s.lite_read(ref.REG_IRQ_STATUS, 0x2, 0x6)
    s.enable(ref.CLEAR)
    s.wait_idle()
    s.lite_write(ref.REG_ERROR, 0x1F)
    s.lite_write(ref.REG_IRQ_STATUS, 0x7)
    s.lite_read(ref.REG_ERROR, 0)
    post_reset_checks(s)


def test_reset_lite(s):
    s.phase("setup")
    s.init_registers(list(range(4)))
    s.mac(ref.ACCSET, 1, 2, ta=ref.S32)
    s.lite_write(ref.REG_CTRL, 0x7)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x5)
    s.movs(6, 0x11110000, 1, mask=0x8)
    s.wait_idle()
    s.lite_write(ref.REG_COUNT_CLEAR, 1)

    s.phase("lite reset while the core runs")
    # cluster 3 stays out of the traffic because its enable changes with the reset
    traffic = [(word & ~0xF) | (word & 0x7) for word in setup_traffic(s, 60)]
    s.reset(2, 30, delay=20, traffic=traffic)
    s.lite_read(ref.REG_CTRL, 0xF)
    s.lite_read(ref.REG_IRQ_ENABLE, 0)
    s.wait_idle()
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)

    s.phase("reset values used by the core")
    s.movs(6, 0x22220000, 1, mask=0x8)
    s.wait_idle()
    s.dump_registers([6])
    s.dump_registers(list(range(8, 16)))
    s.dump_local(0, 16)

    s.phase("second lite reset while idle")
    s.lite_write(ref.REG_CTRL, 0x3)
    s.reset(2, 10)
    s.lite_read(ref.REG_CTRL, 0xF)
    post_reset_checks(s)

    s.phase("lite transactions in flight dropped at rst_lite_n")
    for kind, address, data in [(0, ref.REG_IRQ_ENABLE, 0), (1, 0, 0x5), (2, ref.REG_CTRL, 0),
                                (3, ref.REG_CTRL, 0x2)]:
        s.lite_half(kind, address, data)
        s.reset(2, 12)
        s.lite_quiet(24)
        s.lite_write(ref.REG_CTRL, 0x6)
        s.lite_read(ref.REG_CTRL, 0x6)
        s.lite_read(ref.REG_IRQ_ENABLE, 0)
        s.lite_write(ref.REG_CTRL, 0xF)


def test_reset_both(s):
    s.phase("traffic before the reset")
    s.init_registers(list(range(4)))
    s.lite_write(ref.REG_CTRL, 0x3)
    s.lite_write(ref.REG_IRQ_ENABLE, 0x7)

    s.phase("both resets in mid-traffic, released together")
    s.reset(3, 30, delay=25, traffic=setup_traffic(s, 20), loop=True)
    s.lite_read(ref.REG_ID, ref.KVPU_ID)
    s.lite_read(ref.REG_CTRL, 0xF)
    s.lite_read(ref.REG_IRQ_ENABLE, 0)
    s.lite_read(ref.REG_IRQ_STATUS, 0, 0x6)
    s.lite_read(ref.REG_COUNT_OPS, s.model.count_ops)
    s.irq_level(0)

    s.phase("operation after the reset")
    post_reset_checks(s)

    s.phase("short reset of both while idle")
    s.reset(3, 4)
    post_reset_checks(s)


def test_workload(s, mac_ops=1000, load_ops=200):
    s.phase("load sources and prefill local memory")
    s.axi_write(SHARED_DUMP * 16, [s.word128() for _ in range(256)])
    s.move(ref.FROM_SHARED, 0, SHARED_DUMP, 256, 0xF)
    s.init_registers(list(range(8)))
    s.mac(ref.ACCSET, 0, 1, ta=ref.S32)
    s.wait_idle(0x3F)
    s.lite_write(ref.REG_COUNT_CLEAR, 1)

    s.phase("packed 16-bit multiply-accumulate on every cluster")
    before = s.model.macs
    for index in range(mac_ops):
        ra, rb = index % 8, (index * 3 + 1) % 8
        s.mac(ref.MACC, ra, rb, ta=ref.S16 if index % 2 else ref.U16, tb=ref.S16)
    s.wait_idle()
    macs_per_lane = (s.model.macs - before) // (ref.CLUSTERS * ref.LANES)
    s.entry(FIGURE, 0, ref.REG_COUNT_BUSY, a=macs_per_lane)
    s.accrd(8, ref.S32, sh=4)
    s.accrd(9, ref.S32, sh=4, high=1)
    s.accrd(10, ref.S16, sh=20)
    s.dump_registers([8, 9, 10])

    s.phase("unit-stride loads on every cluster")
    s.wait_idle(0x3F)
    s.lite_write(ref.REG_COUNT_CLEAR, 1)
    for index in range(load_ops):
        s.load(8 + index % 8, (ref.LANES * index) % 1024)
    s.wait_idle()
    s.entry(FIGURE, 1, ref.REG_COUNT_BUSY, a=load_ops * ref.LANES)
    s.dump_registers(list(range(8, 16)))


BUILDERS = {
    "alu": test_alu, "mac": test_mac, "enable": test_enable, "memory": test_memory,
    "move": test_move, "axi": test_axi, "lite": test_lite, "reset_core": test_reset_core,
    "reset_lite": test_reset_lite, "reset_both": test_reset_both, "workload": test_workload,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("tests", nargs="*", default=TESTS)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.tests:
        script = Script(name, seed=1000 + TESTS.index(name))
        BUILDERS[name](script)
        script.write(os.path.join(args.out, name + ".hex"), "model/gen_cases.py")


if __name__ == "__main__":
    main()
