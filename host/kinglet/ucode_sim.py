"""Cycle model of the scheduled core that executes encoded microprogram words, checked against the bit-exact model.

The datapath follows the scheduled core page: banked stores with their write
and read cycles, the units' latencies, one table read per lane a cycle. The
arithmetic is the bit-exact model's own, through its C interface.
"""

import argparse
import ctypes
import os
import sys

from . import converters, stimulus
from . import static_schedule as ss
from . import ucode

CORE_BASE = 0x100000
ONE = 127 << 35
HISTORY_KEPT = 6

# Bit layout of a word, typed again from the page so that the encoder's table is checked
LAYOUT = {"form": (16, 4), "n_valid": (20, 1), "n_lane": (21, 2), "n_slots": (23, 8), "n_first": (87, 2),
          "n_negate": (89, 1), "n_pass": (90, 2), "n_pass_addr": (92, 6), "n_source": (98, 3), "n_round": (101, 2),
          "n_kind": (103, 3), "n_dest": (106, 6), "n_op_dest": (112, 7), "n_late": (119, 1), "l_valid": (120, 1),
          "l_pass": (189, 2), "l_pass_addr": (191, 6), "l_last": (197, 1), "l_round": (198, 2), "l_kind": (200, 3),
          "l_vf_en": (203, 1), "l_vf_dest": (204, 6), "l_op_en": (210, 1), "l_op_dest": (211, 7),
          "l_st_en": (218, 1), "l_st_dest": (219, 6), "l_index": (225, 6), "l_late": (231, 1),
          "c_valid": (232, 1), "c_src": (233, 6), "c_mode": (239, 1), "c_dest": (240, 7), "s_valid": (247, 1),
          "s_source": (248, 3), "s_dest": (252, 7), "out_done": (259, 1),
          "step_done": (260, 1)}
LAYOUT.update({f"n_index{s}": (31 + 7 * s, 7) for s in range(8)})

# Cycles of the page's timing table
SIGN_AT, ROUNDED_AT, LONG_AT, LONG_TWO_BEATS_AT = 6, 8, 9, 10
RCP_FROM_DET, SINE_AT, WORDS_AFTER_READ = 8, 4, 2


class SimError(Exception):
    pass


def field(word, name):
    low, width = LAYOUT[name]
    return (word >> low) & ((1 << width) - 1)


def library_path():
    here = os.path.dirname(os.path.abspath(__file__))
    return os.environ.get("KINGLET_MODEL_LIB", os.path.join(here, "..", "..", "build", "sched", "libkhmodel.so"))


class Model:
    """The bit-exact model and its operators, through kh_model_c and kh_arith_c."""

    def __init__(self, path=None):
        path = path or library_path()
        if not os.path.exists(path):
            raise SimError(f"{path}: no model library (make {os.path.relpath(path)})")
        self.lib = ctypes.CDLL(path)
        u64, i32 = ctypes.c_uint64, ctypes.c_int
        self.lib.kh_model_create.restype = ctypes.c_void_p
        self.lib.kh_model_write.argtypes = [ctypes.c_void_p, ctypes.c_uint32, ctypes.c_uint32]
        self.lib.kh_model_read.argtypes = [ctypes.c_void_p, ctypes.c_uint32, ctypes.POINTER(ctypes.c_uint32)]
        self.lib.kh_model_step.argtypes = [ctypes.c_void_p, u64, ctypes.c_void_p]
        self.lib.kh_model_core_state_get.argtypes = [ctypes.c_void_p, i32, ctypes.c_void_p]
        self.lib.kh_model_destroy.argtypes = [ctypes.c_void_p]
        self.lib.kh_fdp_ref.argtypes = [i32, i32, ctypes.POINTER(u64), ctypes.POINTER(u64), i32,
                                        ctypes.POINTER(u64), ctypes.c_uint32, i32, ctypes.POINTER(u64),
                                        ctypes.POINTER(i32), ctypes.POINTER(i32)]
        self.lib.kh_rne18_ref.argtypes = [u64, ctypes.POINTER(u64), ctypes.POINTER(i32)]
        self.lib.kh_recip_ref.argtypes = [u64, ctypes.POINTER(u64), ctypes.POINTER(i32)]
        self.lib.kh_sine_ref.argtypes = [ctypes.c_uint32, ctypes.POINTER(ctypes.c_int32), ctypes.POINTER(u64)]
        self.lib.kh_table_word_ref.argtypes = [ctypes.c_uint32, i32]
        self.lib.kh_table_word_ref.restype = u64
        self.lib.kh_table_parity_ok_ref.argtypes = [u64]
        self.lib.kh_coefficient_to_word.argtypes = [ctypes.c_uint32]
        self.lib.kh_coefficient_to_word.restype = u64

    def fdp(self, long_form, products, passes, operand_mask, round_mode):
        count, npass = len(products), len(passes)
        a = (ctypes.c_uint64 * 8)(*[p[0] for p in products])
        b = (ctypes.c_uint64 * 8)(*[p[1] for p in products])
        through = (ctypes.c_uint64 * 8)(*passes)
        value, positive, overflow = ctypes.c_uint64(), ctypes.c_int(), ctypes.c_int()
        if self.lib.kh_fdp_ref(int(long_form), count, a, b, npass, through, operand_mask, round_mode,
                               ctypes.byref(value), ctypes.byref(positive), ctypes.byref(overflow)) != 0:
            raise SimError(f"kh_fdp_ref refused {count} products and {npass} pass-through terms")
        return value.value, bool(positive.value), bool(overflow.value)

    def rne18(self, x):
        value, overflow = ctypes.c_uint64(), ctypes.c_int()
        self.lib.kh_rne18_ref(x, ctypes.byref(value), ctypes.byref(overflow))
        return value.value, bool(overflow.value)

    def reciprocal(self, x):
        value, overflow = ctypes.c_uint64(), ctypes.c_int()
        self.lib.kh_recip_ref(x, ctypes.byref(value), ctypes.byref(overflow))
        return value.value, bool(overflow.value)

    def sine(self, phase):
        sample, value = ctypes.c_int32(), ctypes.c_uint64()
        self.lib.kh_sine_ref(phase & 0xFFFFFFFF, ctypes.byref(sample), ctypes.byref(value))
        return value.value

    def table_word(self, coefficient):
        return self.lib.kh_table_word_ref(coefficient, 0)

    def parity_ok(self, word):
        return bool(self.lib.kh_table_parity_ok_ref(word))

    def coefficient(self, coefficient):
        return self.lib.kh_coefficient_to_word(coefficient)


class Device:
    """One core of the bit-exact model, loaded with an image."""

    class CoreState(ctypes.Structure):
        _fields_ = [("y", ctypes.c_uint64 * 16), ("w", ctypes.c_uint64 * 4), ("dw", ctypes.c_uint64 * 4),
                    ("j", ctypes.c_uint64 * 32), ("switch_states", ctypes.c_uint32), ("status", ctypes.c_uint32)]

    def __init__(self, model, writes):
        self.model = model
        self.handle = model.lib.kh_model_create()
        self.model.lib.kh_model_write(self.handle, 0x00C, 0x2)
        for address, data in writes:
            self.write(address, data)
        self.write(0x0000, 0x8)
        self.write(0x0000, 0x1)

    def write(self, address, data):
        return self.model.lib.kh_model_write(self.handle, CORE_BASE + address, data)

    def step(self, gates):
        out = ctypes.create_string_buffer(512)
        self.model.lib.kh_model_step(self.handle, gates, out)
        state = Device.CoreState()
        self.model.lib.kh_model_core_state_get(self.handle, 0, ctypes.byref(state))
        return state

    def close(self):
        self.model.lib.kh_model_destroy(self.handle)


def negate(x):
    return x ^ (1 << 43) if (x >> 35) & 0xFF else 0


def operand_register(data):
    exponent = (data >> 17) & 0xFF
    if exponent == 0:
        return 0
    return (((data >> 25) & 1) << 43) | (exponent << 35) | ((data & 0x1FFFF) << 18)


class Store:
    """Entries with the cycle of every write. A read in cycle t sees the writes up to t - delay.

    A banked store has two copies of every entry and one bank bit: a read
    takes the named copy, and a write goes to the other one, or to the named
    one while the store is direct (the prologue). A commit flips the bit.
    """

    def __init__(self, name, size, delay, banked):
        self.name, self.size, self.delay, self.banked = name, size, delay, banked
        self.copies = [[[], []] for _ in range(size)]
        self.bank = 0
        self.direct = False
        self.ports = {}

    def load(self, entry, value):
        # The load and the refresh after it leave both copies equal
        self.copies[entry] = [[(-(1 << 60), value)], [(-(1 << 60), value)]]

    def read(self, entry, cycle):
        history = self.copies[entry][self.bank if self.banked else 0]
        for at, value in reversed(history):
            if at <= cycle - self.delay:
                return value
        raise SimError(f"{self.name} entry {entry} read in cycle {cycle} before any write it can see")

    def write(self, entry, value, cycle):
        if not 0 <= entry < self.size:
            raise SimError(f"{self.name} entry {entry} out of range")
        self.ports[cycle] = self.ports.get(cycle, 0) + 1
        if self.ports[cycle] > 1:
            raise SimError(f"{self.name}: two writes in cycle {cycle}")
        copy = (self.bank if self.direct else 1 - self.bank) if self.banked else 0
        history = self.copies[entry][copy]
        history.append((cycle, value))
        del history[:-HISTORY_KEPT]

    def commit(self, flip):
        if flip and self.banked:
            self.bank ^= 1
        self.ports = {}


class Operands:
    """Operand store: logical entries 0 to 63 plain, 64 to 127 banked."""

    def __init__(self):
        self.plain = Store("operand store", 64, 2, False)
        self.banked = Store("operand store (banked)", 64, 2, True)

    def part(self, entry):
        return (self.plain, entry) if entry < 64 else (self.banked, entry - 64)

    def read(self, entry, cycle):
        store, index = self.part(entry)
        return store.read(index, cycle)

    def write(self, entry, value, cycle):
        store, index = self.part(entry)
        # One write port for both halves
        other = self.banked if store is self.plain else self.plain
        if other.ports.get(cycle):
            raise SimError(f"operand store: two writes in cycle {cycle}")
        store.write(index, value, cycle)


class Core:
    def __init__(self, model, writes, step_words, prologue_words):
        self.model = model
        self.registers = {}
        for address, data in writes:
            self.registers[address] = data
        self.table = {}
        for address, data in self.registers.items():
            if 0x10000 <= address < 0x10000 + 4 * 4 * 4096:
                self.table[(address - 0x10000) // 4] = model.table_word(data)
        self.step_words = step_words
        self.prologue_words = prologue_words
        self.state_store = Store("state store", 64, 2, True)
        self.value_file = Store("value file", 64, 1, False)
        self.part_memory = Store("part memory", 64, 1, False)
        self.operands = Operands()
        self.phase = [self.registers.get(0x1314 + 0x20 * i, 0) for i in range(8)]
        self.y = [0] * 16
        self.state_register = 0
        self.halted = False
        self.fault = 0
        self.streams = []
        self.beats = 0
        self.out_done = None

    def reg(self, offset):
        return self.registers.get(offset, 0)

    def pair(self, offset):
        return self.reg(offset) | (self.reg(offset + 4) & 0xFFF) << 32

    def write(self, offset, data):
        self.registers[offset] = data
        if 0x1314 <= offset < 0x1400 and (offset - 0x1300) % 0x20 == 0x14:
            self.phase[(offset - 0x1300) // 0x20] = data

    # Initial-state load and prologue

    def load(self):
        m = min(max(self.reg(0x10) & 7, 1), 4)
        self.state_store.bank = 0
        for entry in range(64):
            self.state_store.load(entry, 0)
        for k in range(4):
            for h in range(8):
                self.state_store.load(8 * k + h, self._zero(self.pair(0x1440 + 8 * (8 * k + h))))
        for c in range(4):
            self.state_store.load(40 + c, self._zero(self.pair(0x1400 + 8 * c)) if c < m else 0)
        self.operands.banked.bank = 0
        self.natural = self.reg(0x1540)
        self.run(self.prologue_words, 0, prologue=True)

    @staticmethod
    def _zero(x):
        return x if (x >> 35) & 0xFF else 0

    # One program

    def lane_state(self, k, gates, natural):
        state = 0
        for i in range(6):
            reg = self.reg(0x1000 + 4 * (8 * k + i))
            line = (reg >> 8) & 63
            gate = line < 36 and (gates >> line) & 1
            bit = (natural >> (8 * k + i)) & 1
            on = {1: gate, 2: bit, 3: gate or bit}.get(reg & 3, 0)
            state |= int(bool(on)) << i
        return state

    def coefficient(self, lane, state, word, flags, late):
        table = self.table.get(4096 * lane + 64 * state + word)
        if table is None:
            table = self.model.table_word(0)
        if not self.model.parity_ok(table):
            flags["parity" + late] = True
        coefficient = ((table & 0xFF) | ((table >> 9) & 0xFF) << 8 | ((table >> 18) & 0xFF) << 16
                       | ((table >> 27) & 0xFF) << 24)
        if (coefficient >> 23) & 0xFF == 0xFF:
            flags["overflow" + late] = True
        return self.model.coefficient(coefficient)

    def run(self, words, gates, prologue=False):
        model = self.model
        config = self.reg(0x10)
        lanes = [k for k in range(4) if config >> (8 + k) & 1]
        base = self.cycle_base = getattr(self, "cycle_base", 0) + 1000
        for store in (self.state_store, self.operands.banked):
            store.direct = prologue
        flags = {}
        states = {k: [(base + 1, self.lane_state(k, gates, self.natural) if k in lanes else 0)] for k in range(4)}
        signs, next_bits = [], {}
        reads = {}
        rcp = [(base - (1 << 40), None)]
        long_row = []
        l_busy = None
        history = []
        presented = []
        step_done = None
        writes_until = base

        def note(cycle):
            nonlocal writes_until
            writes_until = max(writes_until, cycle)

        def state_at(k, cycle):
            value = None
            for at, state in states[k]:
                if at <= cycle:
                    value = state
            return value

        def natural_at(cycle):
            n = self.natural
            for at, lane, switch, bit in signs:
                if at <= cycle:
                    mask = 1 << (8 * lane + switch)
                    n = (n | mask) if bit else (n & ~mask)
            return n

        def overflow(flag, late):
            if flag:
                flags["overflow" + late] = True

        for t, word in enumerate(words):
            cycle = base + t

            # Table reads
            for k in range(4):
                if word >> (4 * k) & 1:
                    reads[(k, cycle + WORDS_AFTER_READ)] = (state_at(k, cycle), (word >> (4 * k + 1)) & 7)

            # N issue
            if field(word, "n_valid"):
                late = "_late" if field(word, "n_late") else ""
                lane = field(word, "n_lane")
                slots = field(word, "n_slots")
                first = field(word, "n_first")
                source = field(word, "n_source")
                products = []
                for s in range(8):
                    if not slots >> s & 1:
                        continue
                    if s == 0 and first == 1:
                        a = None
                        for at, value in rcp:
                            if at <= cycle:
                                a = value
                        if a is None:
                            raise SimError(f"word {t}: rcp taken in cycle {t} before it is ready")
                    elif s == 0 and first == 2:
                        a = operand_register(self.reg(0x130C + 0x20 * source))
                    else:
                        if (lane, cycle) not in reads:
                            raise SimError(f"word {t}: N takes lane {lane} words that no read delivers")
                        state, group = reads[(lane, cycle)]
                        a = self.coefficient(lane, state, 8 * group + s, flags, late)
                    if s == 0 and field(word, "n_negate"):
                        a = negate(a)
                    products.append((a, self.operands.read(field(word, f"n_index{s}"), cycle)))
                passes, mask = [], 0
                if field(word, "n_pass") == 1:
                    passes.append(self.part_memory.read(field(word, "n_pass_addr"), cycle))
                elif field(word, "n_pass") == 2:
                    passes.append(operand_register(self.reg(0x1310 + 0x20 * source)))
                    mask = 1
                mode = {0: 0, 1: 1, 2: 3}[field(word, "n_round")]
                value, positive, flag = model.fdp(False, products, passes, mask, mode)
                kind = field(word, "n_kind")
                dest = field(word, "n_dest")
                if mode:
                    overflow(flag, late)
                x = cycle + (SIGN_AT if mode == 0 else ROUNDED_AT)
                if kind == 1:
                    signs.append((x, lane, dest, positive))
                elif kind == 2:
                    next_bits[(lane, dest)] = positive
                elif kind == 3:
                    self.part_memory.write(dest, value, x)
                elif kind == 4:
                    presented.append((x + 1, dest, value))
                elif kind == 5:
                    self.value_file.write(dest, value, x)
                elif kind == 6:
                    self.value_file.write(dest, value, x)
                    rounded, flag = model.rne18(value)
                    overflow(flag, late)
                    self.operands.write(field(word, "n_op_dest"), rounded, x + 1)
                    self.state_store.write(44 + source, value, x)
                elif kind == 7:
                    if self.reg(0x1300 + 0x20 * source) & 1 == 0:
                        value = self._zero(self.pair(0x1304 + 0x20 * source))
                    rounded, flag = model.rne18(value)
                    overflow(flag, late)
                    self.state_store.write(32 + source, value, x)
                    self.operands.write(field(word, "n_op_dest"), rounded, x + 1)
                note(x + 1 if kind in (6, 7) else x)

            # L beat, never in the cycle after a two-beat row, when the unit runs its second half
            if field(word, "l_valid") and cycle == l_busy:
                raise SimError(f"word {t}: L beat in the cycle after a two-beat row")
            if field(word, "l_valid"):
                late = "_late" if field(word, "l_late") else ""
                for s in range(4):
                    a_sel, b_sel = field_slot(word, s, "a_sel"), field_slot(word, s, "b_sel")
                    if a_sel == 0 or b_sel == 0:
                        continue
                    if a_sel == 1:
                        if (s, cycle) not in reads:
                            raise SimError(f"word {t}: L slot {s} takes lane {s} words that no read delivers")
                        state, group = reads[(s, cycle)]
                        a = self.coefficient(s, state, 8 * group + field_slot(word, s, "a_addr") % 8, flags, late)
                    elif a_sel == 2:
                        a = self.value_file.read(field_slot(word, s, "a_addr"), cycle)
                    else:
                        a = ONE
                    b = self.value_file.read(field_slot(word, s, "b_addr"), cycle) if b_sel == 1 else ONE
                    if field_slot(word, s, "negate"):
                        a = negate(a)
                    long_row.append((a, b))
                self.beats += 1
                if field(word, "l_last"):
                    passes = []
                    if field(word, "l_pass") == 1:
                        passes.append(self.state_store.read(field(word, "l_pass_addr"), cycle))
                    elif field(word, "l_pass") == 2:
                        tie = self.reg(0x1580 + 4 * (field(word, "l_pass_addr") & 15))
                        if (tie >> 23) & 0xFF == 0xFF:
                            flags["overflow" + late] = True
                        passes.append(self.model.coefficient(tie))
                    mode = {0: 2, 1: 3, 2: 1}[field(word, "l_round")]
                    value, _, flag = model.fdp(True, long_row, passes, 0, mode)
                    overflow(flag, late)
                    x = cycle + (LONG_TWO_BEATS_AT if self.beats > 1 else LONG_AT)
                    l_busy = cycle + 1 if self.beats > 1 else None
                    long_row, self.beats = [], 0
                    kind = field(word, "l_kind")
                    if kind == 1:
                        if (value >> 35) & 0xFF == 0 or value >> 43:
                            flags["det"] = True
                            rcp.append((x + RCP_FROM_DET, 0))
                        else:
                            reciprocal, flag = model.reciprocal(value)
                            overflow(flag, "")
                            rcp.append((x + RCP_FROM_DET, reciprocal))
                    elif kind == 2:
                        presented.append((x + 1, field(word, "l_index"), value))
                    elif kind == 3:
                        history.append((x, field(word, "l_index"), value))
                    if field(word, "l_vf_en"):
                        self.value_file.write(field(word, "l_vf_dest"), value, x)
                    if field(word, "l_op_en"):
                        rounded, flag = model.rne18(value)
                        overflow(flag, late)
                        self.operands.write(field(word, "l_op_dest"), rounded, x + 1)
                    if field(word, "l_st_en"):
                        self.state_store.write(field(word, "l_st_dest"), value, x)
                    note(x + field(word, "l_op_en"))

            # Copy from the state store
            if field(word, "c_valid"):
                value = self.state_store.read(field(word, "c_src"), cycle)
                if field(word, "c_mode") == 0:
                    self.value_file.write(field(word, "c_dest") & 63, value, cycle)
                else:
                    rounded, flag = model.rne18(value)
                    overflow(flag, "")
                    self.operands.write(field(word, "c_dest"), rounded, cycle + 1)
                note(cycle + field(word, "c_mode"))

            # Sine value
            if field(word, "s_valid"):
                source = field(word, "s_source")
                phase = self.phase[source]
                self.operands.write(field(word, "s_dest"), model.sine(phase), cycle + SINE_AT)
                note(cycle + SINE_AT)

            # New lane states, with the signs that arrive in this cycle
            form = field(word, "form")
            if form:
                n = natural_at(cycle)
                for k in range(4):
                    if form >> k & 1:
                        states[k].append((cycle + 1, self.lane_state(k, gates, n) if k in lanes else 0))

            if field(word, "out_done"):
                self.out_done = t
            if field(word, "step_done"):
                step_done = t
                break

        if step_done is None:
            raise SimError("the program has no step_done")
        if long_row:
            raise SimError("an L row without its last beat")
        if writes_until > base + step_done:
            raise SimError(f"a write lands in cycle {writes_until - base}, after step_done in {step_done}")

        # History terms leave after out_done, one a cycle
        out_done = getattr(self, "out_done", None) if not prologue else None
        stream = sorted(presented)
        last = (base + out_done) if out_done is not None else base
        for x, index, value in sorted(history):
            last = max(x + 1, last + 1)
            stream.append((last, index, value))
        if out_done is not None and any(at > base + out_done - 1 for at, index, _ in presented):
            raise SimError("a y or w is presented after the cycle before out_done")
        if stream and max(at for at, _, _ in stream) > base + step_done:
            raise SimError("a history term leaves after step_done")
        self.streams.append([(at - base, index, value) for at, index, value in stream])

        # Commit
        early = any(flags.get(k) for k in ("parity", "overflow", "det"))
        code = ((1 if flags.get("parity") or flags.get("parity_late") else 0)
                | (2 if flags.get("det") else 0)
                | (4 if flags.get("overflow") or flags.get("overflow_late") else 0))
        # The prologue wrote into the copies that are read, so it never flips
        flip = code == 0 and not prologue
        for store in (self.state_store, self.value_file, self.part_memory, self.operands.plain, self.operands.banked):
            store.commit(flip)
        if code:
            self.fault = code
            self.halted = True
            return code, early
        n = natural_at(base + len(words) + 100)
        for (lane, switch), bit in next_bits.items():
            mask = 1 << (8 * lane + switch)
            n = (n | mask) if bit else (n & ~mask)
        self.natural = n
        if not prologue:
            for _, index, value in stream:
                if index < 16:
                    self.y[index] = value
            self.state_register = sum(state_at(k, base + len(words) + 100) << (8 * k) for k in range(4))
        return 0, False

    def step(self, gates):
        # Every phase advances at the start of every step the core computes
        for i in range(8):
            self.phase[i] = (self.phase[i] + self.reg(0x1318 + 0x20 * i)) & 0xFFFFFFFF
        self.out_done = None
        return self.run(self.step_words, gates)

    def w(self, c):
        return self.state_store.read(40 + c, 1 << 62)

    def dw(self, c):
        return self.state_store.read(44 + c, 1 << 62)

    def j(self, k, h):
        return self.state_store.read(8 * k + h, 1 << 62)


def field_slot(word, s, name):
    base = 121 + 17 * s
    low, width = {"a_sel": (0, 2), "a_addr": (2, 6), "b_sel": (8, 2), "b_addr": (10, 6), "negate": (16, 1)}[name]
    return (word >> (base + low)) & ((1 << width) - 1)


def compare(model, writes, step_words, prologue_words, gate_words, source_writes=(), long_step=False):
    """Run the executor and the bit-exact model side by side; returns (steps compared, first difference)."""
    device = Device(model, writes)
    core = Core(model, writes, step_words, prologue_words)
    timed = sorted(source_writes)
    try:
        core.load()
        for n, gates in enumerate(gate_words):
            gates = int(gates)
            for step, address, data in timed:
                if step == n:
                    core.write(address - CORE_BASE, data)
                if step + 1 == n:
                    device.write(address - CORE_BASE, data)
            expected = device.step(gates)
            code, _ = core.step(gates)
            if code != (expected.status >> 8) & 0xFF:
                return n, f"step {n}: fault code {code:#x}, model {(expected.status >> 8) & 0xFF:#x}"
            if code:
                return n + 1, None
            for at, index, value in core.streams[-1]:
                if index < 16:
                    want, what = expected.y[index], f"y{index}"
                elif index < 20:
                    want, what = expected.w[index - 16], f"w{index - 16}"
                else:
                    want, what = expected.j[index - 32], f"j{(index - 32) // 8}.{(index - 32) % 8}"
                if value != want:
                    return n, f"step {n}: {what} on its stream in cycle {at} is {value:#013x}, model {want:#013x}"
            checks = [(f"y{o}", core.y[o], expected.y[o]) for o in range(16)]
            checks += [(f"w{c}", core.w(c), expected.w[c]) for c in range(4)]
            checks += [(f"dw{c}", core.dw(c), expected.dw[c]) for c in range(4)]
            checks += [(f"j{k}.{h}", core.j(k, h), expected.j[8 * k + h]) for k in range(4) for h in range(8)]
            checks += [("STATE", core.state_register, expected.switch_states)]
            for what, got, want in checks:
                if got != want:
                    return n, f"step {n}: {what} is {got:#x}, model {want:#x}"
            if not long_step and core.step_words and len(core.step_words) > ss.STEP_CYCLES:
                return n, f"step program of {len(core.step_words)} words exceeds the step"
        return len(gate_words), None
    except SimError as error:
        return None, f"executor: {error}"
    finally:
        device.close()


def image_writes(path):
    import json
    with open(path) as handle:
        data = json.load(handle)
    return [tuple(w) for w in data["writes"] if w[0] != 0x0000]


def run_image(model, path, steps, converter=None, long_step=False, program=None):
    writes = image_writes(path)
    image = ss.image_from_writes(writes, os.path.basename(path))
    program = program or ucode.build(image)
    if converter:
        gate_words = stimulus.sample(converters.edges(converter, steps * 960e-9 + 1e-6), steps)
        timed = converters.source_writes(converter, steps * 960e-9)
    else:
        gate_words = [0] * steps
        timed = []
    compared, difference = compare(model, writes, program.step.words, program.prologue.words, gate_words, timed,
                                   long_step)
    return image, program, compared, difference


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinglet.ucode_sim")
    parser.add_argument("image")
    parser.add_argument("--steps", type=int, default=200)
    parser.add_argument("--converter", help="name of the test converter whose gate stimulus and source writes to use")
    parser.add_argument("--long-step", action="store_true", help="run a step program longer than 90 cycles")
    args = parser.parse_args(argv)
    try:
        model = Model()
        image, program, compared, difference = run_image(model, args.image, args.steps, args.converter,
                                                         args.long_step)
    except (SimError, ss.ScheduleError, ucode.UcodeError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if difference:
        print(f"FAIL {image.name}: {difference}")
        return 1
    print(f"{image.name}: {compared} steps equal to the model (step program {len(program.step.words)} words, "
          f"prologue {len(program.prologue.words)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
