"""Microprogram of the scheduled core: store allocation, word encoding and the UCODE register writes."""

import argparse
import json
import sys
from dataclasses import dataclass, field

from . import static_schedule as ss

WORD_BITS = 261
STEP_WORDS = 96
PROLOGUE_BASE = 96
PROLOGUE_WORDS = 32
UCODE_BASE = 0x4000
UCODE_HEADER = 0x1844
REGISTERS = 9

VALUE_ENTRIES = 16
PART_ENTRIES = 16
PLAIN_OPERANDS = 64
# Entries that the six-bit address fields of the value file and the part
# memory can name. The core holds fewer, so a program allocated beyond the
# core's entries is encoded but left out, as a program that is too long is.
ADDRESS_ENTRIES = 64
BANKED_BASE = 64
BANKED_OPERANDS = 64

# Name: (lowest bit, width), as in the bit layout of the microprogram word
FIELDS = {}
for _k in range(4):
    FIELDS[f"read_en{_k}"] = (4 * _k, 1)
    FIELDS[f"read_group{_k}"] = (4 * _k + 1, 3)
FIELDS.update({
    "form": (16, 4), "n_valid": (20, 1), "n_lane": (21, 2), "n_slots": (23, 8),
    "n_first": (87, 2), "n_negate": (89, 1), "n_pass": (90, 2), "n_pass_addr": (92, 6), "n_source": (98, 3),
    "n_round": (101, 2), "n_kind": (103, 3), "n_dest": (106, 6), "n_op_dest": (112, 7), "n_late": (119, 1),
    "l_valid": (120, 1), "l_pass": (189, 2), "l_pass_addr": (191, 6), "l_last": (197, 1), "l_round": (198, 2),
    "l_kind": (200, 3), "l_vf_en": (203, 1), "l_vf_dest": (204, 6), "l_op_en": (210, 1), "l_op_dest": (211, 7),
    "l_st_en": (218, 1), "l_st_dest": (219, 6), "l_index": (225, 6), "l_late": (231, 1),
    "c_valid": (232, 1), "c_src": (233, 6), "c_mode": (239, 1), "c_dest": (240, 7),
    "s_valid": (247, 1), "s_source": (248, 3), "s_dest": (252, 7),
    "out_done": (259, 1), "step_done": (260, 1),
})
for _s in range(8):
    FIELDS[f"n_index{_s}"] = (31 + 7 * _s, 7)
for _s in range(4):
    _base = 121 + 17 * _s
    FIELDS.update({f"a_sel{_s}": (_base, 2), f"a_addr{_s}": (_base + 2, 6), f"b_sel{_s}": (_base + 8, 2),
                   f"b_addr{_s}": (_base + 10, 6), f"negate{_s}": (_base + 16, 1)})

N_FIRST = {"table": 0, "rcp": 1, "amplitude": 2}
N_ROUND = {"sign": 0, 18: 1, 36: 2}
L_ROUND = {24: 0, 36: 1, 18: 2}


class UcodeError(Exception):
    pass


def encode(fields):
    word = 0
    for name, value in fields.items():
        low, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise UcodeError(f"field {name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


# Allocation

def banked_entries(image):
    """Logical operand-store entries of the operands that carry over to the next step."""
    keys = []
    for k in image.lanes:
        for h in sorted({index for row in image.rows[k] for index in row.operands if index < 8}):
            keys.append(("j", k, h))
    keys += [("u", i) for i in ss.used_sources(image)]
    keys += [("wold", c) for c in range(image.m)] + [("wp", c) for c in range(image.m)]
    if len(keys) > BANKED_OPERANDS:
        raise UcodeError(f"{image.name}: {len(keys)} banked operands, the operand store has {BANKED_OPERANDS}")
    return {key: BANKED_BASE + n for n, key in enumerate(keys)}


@dataclass
class Allocation:
    entries: dict = field(default_factory=dict)     # (store, producer) -> entry
    peaks: dict = field(default_factory=dict)


def allocate(graph, start, where):
    """Plain entries of the value file, the part memory and the operand store, by live range.

    An entry is free again in the cycle after the last issue that reads it.
    The value file and the part memory are allocated up to the range of their
    address fields, and the peaks tell whether the core holds the program.
    """
    sizes = {"value": ADDRESS_ENTRIES, "part": ADDRESS_ENTRIES, "operand": PLAIN_OPERANDS}
    last_read = {}
    for name, node in graph.nodes.items():
        for producer, via in node.inputs:
            if via in sizes:
                key = (via, producer)
                last_read[key] = max(last_read.get(key, -1), start[name] + node.beats - 1)
    ranges = {store: [] for store in sizes}
    for name, node in graph.nodes.items():
        for store in node.stores:
            if store not in sizes:
                continue
            if store == "operand" and _operand_target(node)[0] == "bank":
                continue
            written = ss.write_cycle(node, start[name], store)
            ranges[store].append((written, max(written, last_read.get((store, name), written)), name))
    allocation = Allocation()
    for store, spans in ranges.items():
        busy = {}
        peak = 0
        for written, last, name in sorted(spans, key=lambda span: (span[0], str(span[2]))):
            free = [entry for entry in range(sizes[store]) if busy.get(entry, -1) < written]
            if not free:
                live = sum(1 for end in busy.values() if end >= written)
                raise UcodeError(f"{graph.image.name} {where}: the {STORE_NAMES[store]} overflows at cycle {written}, "
                                 f"{live + 1} live entries against {sizes[store]}")
            allocation.entries[(store, name)] = free[0]
            busy[free[0]] = last
            peak = max(peak, sum(1 for end in busy.values() if end >= written))
        allocation.peaks[store] = peak
    return allocation


STORE_NAMES = {"value": "value file", "part": "part memory", "operand": "operand store"}


def _operand_target(node):
    if node.unit == "copy":
        return node.spec["op_dest"]
    if node.unit == "sine":
        return ("plain", node.name)
    return node.spec["op_dest"]


# Encoding

@dataclass
class Program:
    words: list
    allocation: Allocation
    banked: dict
    start: dict
    graph: object
    out_done: int = None
    step_done: int = None


def encode_program(graph, start, banked, where):
    allocation = allocate(graph, start, where)
    entries = allocation.entries

    def operand(ref):
        if ref[0] == "bank":
            return banked[ref[1:]]
        return entries[("operand", ref[1])]

    def value(name):
        return entries[("value", name)]

    out_done, step_done, _ = ss.strobes(graph, start)
    length = step_done + 1
    fields = [dict() for _ in range(length)]

    def put(cycle, name, data):
        here = fields[cycle]
        if name in here and here[name] != data:
            raise UcodeError(f"{graph.image.name} {where}: word {cycle} gets two values of {name}")
        here[name] = data

    for name, node in graph.nodes.items():
        t = start[name]
        spec = node.spec
        for lane, group, beat in node.table:
            put(t - ss.T_READ + beat, f"read_en{lane}", 1)
            put(t - ss.T_READ + beat, f"read_group{lane}", group)

        if node.unit == "state":
            if node.fixed is None:
                fields[t]["form"] = fields[t].get("form", 0) | (1 << node.lane)

        elif node.unit == "copy":
            put(t, "c_valid", 1)
            put(t, "c_src", spec["src"])
            if spec["mode"] == "value":
                put(t, "c_mode", 0)
                put(t, "c_dest", value(name))
            else:
                put(t, "c_mode", 1)
                put(t, "c_dest", operand(spec["op_dest"]))

        elif node.unit == "sine":
            put(t, "s_valid", 1)
            put(t, "s_source", spec["source"])
            put(t, "s_dest", operand(("plain", name)))

        elif node.unit == "N":
            if node.beats != 1:
                raise UcodeError(f"{name}: a narrow row of {node.beats} beats has no encoding")
            put(t, "n_valid", 1)
            put(t, "n_lane", spec["lane"] or 0)
            put(t, "n_slots", sum(1 << s for s in spec["slots"]))
            for s, ref in spec["slots"].items():
                put(t, f"n_index{s}", operand(ref))
            put(t, "n_first", N_FIRST[spec["first"]])
            put(t, "n_negate", int(spec["negate"]))
            if spec["pass"] is None:
                put(t, "n_pass", 0)
            elif spec["pass"] == "offset":
                put(t, "n_pass", 2)
            else:
                put(t, "n_pass", 1)
                put(t, "n_pass_addr", entries[("part", spec["pass"][1])])
            put(t, "n_source", spec["source"])
            put(t, "n_round", N_ROUND[spec["round"]])
            kind = spec["kind"]
            put(t, "n_kind", kind)
            if kind in (1, 2, 4):
                put(t, "n_dest", spec["dest"])
            elif kind == 3:
                put(t, "n_dest", entries[("part", name)])
            elif kind in (5, 6):
                put(t, "n_dest", value(name))
            if kind in (6, 7):
                put(t, "n_op_dest", operand(spec["op_dest"]))
            put(t, "n_late", int(spec["late"]))

        elif node.unit == "L":
            beats = spec["beats"]
            for b, slots in enumerate(beats):
                cycle = t + b
                put(cycle, "l_valid", 1)
                for s, product in enumerate(slots):
                    if product is None:
                        continue
                    a, b_factor, negate = product
                    if a[0] == "table":
                        if a[1] != s:
                            raise UcodeError(f"{name}: a table word of lane {a[1]} in slot {s}")
                        put(cycle, f"a_sel{s}", 1)
                        put(cycle, f"a_addr{s}", a[2])
                    elif a[0] == "vf":
                        put(cycle, f"a_sel{s}", 2)
                        put(cycle, f"a_addr{s}", value(a[1]))
                    elif a[0] == "one":
                        put(cycle, f"a_sel{s}", 3)
                    if b_factor[0] == "vf":
                        put(cycle, f"b_sel{s}", 1)
                        put(cycle, f"b_addr{s}", value(b_factor[1]))
                    elif b_factor[0] == "one":
                        put(cycle, f"b_sel{s}", 2)
                    put(cycle, f"negate{s}", int(negate))

                # Row fields on every beat; the core takes them from the last
                if spec["pass"] is not None:
                    put(cycle, "l_pass", 1 if spec["pass"][0] == "state" else 2)
                    put(cycle, "l_pass_addr", spec["pass"][1])
                put(cycle, "l_last", int(b == len(beats) - 1))
                put(cycle, "l_round", L_ROUND[spec["round"]])
                put(cycle, "l_kind", spec["kind"])
                if spec["vf"]:
                    put(cycle, "l_vf_en", 1)
                    put(cycle, "l_vf_dest", value(name))
                if spec["op_dest"] is not None:
                    put(cycle, "l_op_en", 1)
                    put(cycle, "l_op_dest", operand(spec["op_dest"]))
                if spec["st_dest"] is not None:
                    put(cycle, "l_st_en", 1)
                    put(cycle, "l_st_dest", spec["st_dest"])
                put(cycle, "l_index", spec["index"])
                put(cycle, "l_late", int(spec["late"]))

        else:
            raise UcodeError(f"{name}: unit {node.unit} has no encoding")

    if out_done is not None:
        put(out_done, "out_done", 1)
    put(step_done, "step_done", 1)
    words = [encode(f) for f in fields]
    return Program(words, allocation, banked, start, graph, out_done, step_done)


@dataclass
class Microprogram:
    image: object
    step: Program
    prologue: Program
    figures: dict

    def header(self):
        lanes = sum(1 << k for k in self.image.lanes)
        return (self.image.m | (self.image.passes << 4) | (lanes << 8) | (len(self.step.words) << 16)
                | (len(self.prologue.words) << 24))

    def store_misses(self):
        """Stores that a program needs more entries of than the core holds."""
        misses = []
        for part, program in (("step program", self.step), ("prologue", self.prologue)):
            for store, limit in (("value", VALUE_ENTRIES), ("part", PART_ENTRIES)):
                used = [entry for (kind, _), entry in program.allocation.entries.items() if kind == store]
                if used and max(used) >= limit:
                    misses.append(f"{part}: the {STORE_NAMES[store]} needs {max(used) + 1} entries against {limit}")
        return misses

    def fits(self):
        return (len(self.step.words) <= STEP_WORDS and len(self.prologue.words) <= PROLOGUE_WORDS
                and not self.store_misses())

    def memory(self):
        """All 128 words as the core holds them."""
        if not self.fits():
            raise UcodeError(f"{self.image.name}: step program of {len(self.step.words)} words (limit {STEP_WORDS}), "
                             f"prologue of {len(self.prologue.words)} (limit {PROLOGUE_WORDS})"
                             + "".join(f", {miss}" for miss in self.store_misses()))
        words = [0] * (STEP_WORDS + PROLOGUE_WORDS)
        words[:len(self.step.words)] = self.step.words
        words[PROLOGUE_BASE:PROLOGUE_BASE + len(self.prologue.words)] = self.prologue.words
        return words

    def register_writes(self):
        writes = []
        for w, word in enumerate(self.memory()):
            for i in range(REGISTERS):
                writes.append([UCODE_BASE + 0x40 * w + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF])
        writes.append([UCODE_HEADER, self.header()])
        return writes

    def summary(self):
        return {"step_words": len(self.step.words), "prologue_words": len(self.prologue.words),
                "out_done": self.step.out_done, "step_done": self.step.step_done,
                "value_peak": self.step.allocation.peaks["value"], "part_peak": self.step.allocation.peaks["part"],
                "operand_plain_peak": self.step.allocation.peaks["operand"], "operand_banked": len(self.step.banked),
                "prologue_value_peak": self.prologue.allocation.peaks["value"],
                "prologue_operand_plain_peak": self.prologue.allocation.peaks["operand"]}


# Bank rules

# State-store entries that the load writes and the refresh makes equal in both copies (j, w, dw)
LOADED_STATES = frozenset(range(32)) | frozenset(range(40, 48))


def banked_use(words):
    """Banked entries that a program reads and writes, by store."""
    reads = {"operand": set(), "state": set()}
    writes = {"operand": set(), "state": set()}
    for word in words:
        fields = decode(word)
        if fields["n_valid"]:
            reads["operand"] |= {fields[f"n_index{s}"] for s in range(8) if fields["n_slots"] >> s & 1}
            # dw goes to 44 + n_source and a source to 32 + n_source
            if fields["n_kind"] == 6:
                writes["operand"].add(fields["n_op_dest"])
                writes["state"].add(44 + (fields["n_source"] & 3))
            if fields["n_kind"] == 7:
                writes["operand"].add(fields["n_op_dest"])
                writes["state"].add(32 + fields["n_source"])
        if fields["l_valid"]:
            if fields["l_pass"] == 1:
                reads["state"].add(fields["l_pass_addr"])
            if fields["l_last"] and fields["l_op_en"]:
                writes["operand"].add(fields["l_op_dest"])
            if fields["l_last"] and fields["l_st_en"]:
                writes["state"].add(fields["l_st_dest"])
        if fields["c_valid"]:
            reads["state"].add(fields["c_src"])
            if fields["c_mode"] == 1:
                writes["operand"].add(fields["c_dest"])
        if fields["s_valid"]:
            writes["operand"].add(fields["s_dest"])
    for use in (reads, writes):
        use["operand"] = {entry for entry in use["operand"] if entry >= BANKED_BASE}
    return reads, writes


def check_banks(step_words, prologue_words, name):
    """Raise on a program that the single bank bit of each store would compute wrongly.

    A step writes the copy that is not read and its commit flips the bank, while
    the prologue writes the copy that is read and does not flip it.
    """
    step_reads, step_writes = banked_use(step_words)
    prologue_reads, prologue_writes = banked_use(prologue_words)
    for store, title in (("operand", "operand store"), ("state", "state store")):
        both = sorted(prologue_reads[store] & prologue_writes[store])
        if both:
            raise UcodeError(f"{name}: the prologue reads {title} entry {both[0]}, which it also writes into the "
                             f"copy that is read")
        unwritten = sorted(prologue_writes[store] - step_writes[store])
        if unwritten:
            raise UcodeError(f"{name}: the prologue writes {title} entry {unwritten[0]}, which the step program "
                             f"never writes, so the first commit would expose its other copy")
        formed = prologue_writes[store] | (LOADED_STATES if store == "state" else frozenset())
        unformed = sorted(step_reads[store] - formed)
        if unformed:
            raise UcodeError(f"{name}: the step program reads {title} entry {unformed[0]}, which neither the "
                             f"prologue nor the load forms")


def build(image, variant=ss.PLAN):
    if variant != ss.PLAN:
        raise UcodeError(f"variant {variant.name} has no microprogram; the core is {ss.PLAN.name}")
    graph, start, figures = ss.schedule_image(image, variant)
    banked = banked_entries(image)
    step = encode_program(graph, start, banked, "step program")
    prologue_graph, prologue_start = ss.schedule_prologue(image)
    prologue = encode_program(prologue_graph, prologue_start, banked, "prologue")
    check_banks(step.words, prologue.words, image.name)
    return Microprogram(image, step, prologue, figures)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinglet.ucode")
    parser.add_argument("images", nargs="+")
    parser.add_argument("--dump", action="store_true", help="print every word's fields")
    args = parser.parse_args(argv)
    try:
        for path in args.images:
            image = ss.read_image(path)
            program = build(image)
            print(f"{image.name}: " + json.dumps(program.summary()))
            if args.dump:
                for part, words in (("step", program.step.words), ("prologue", program.prologue.words)):
                    for t, word in enumerate(words):
                        fields = {k: v for k, v in decode(word).items() if v}
                        print(f"  {part} {t:3d}: {fields}")
    except (ss.ScheduleError, UcodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
