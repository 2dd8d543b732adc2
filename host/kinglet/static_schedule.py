"""Static schedule of one step of the scheduled core: operation graph, list scheduler and checker."""

import argparse
import itertools
import json
import sys
from dataclasses import dataclass, field

from . import schedule

T_STATE = 4
T_READ = 2
L_SIGN = 5
L_N = 7
L_L = 8
L_RCP = 7
L_ADDER = 6
T_Y = 3
T_DAC = 9
DEADLINE = schedule.DEADLINE
STEP_CYCLES = schedule.STEP_CYCLES
OPERAND_ENTRIES = 64
VALUE_ENTRIES = 32
HORIZON = 600

# Reads from a store: in the cycle after the write for LUT RAM, one more for
# the operand store, which is an EBR with a registered read
HOP = {"bus": 0, "sign": 0, "value": 1, "pass": 1, "operand": 2}


class ScheduleError(Exception):
    pass


@dataclass(frozen=True)
class Variant:
    narrow_slots: int = 8
    long_units: int = 1
    adder: bool = False
    sine_unit: bool = False
    bank_rule: bool = True

    @property
    def name(self):
        return (f"n{self.narrow_slots}-l{self.long_units}" + ("-add" if self.adder else "")
                + ("-sine" if self.sine_unit else "") + ("" if self.bank_rule else "-anybank"))

    def units(self):
        counts = {"N": 1, "L": self.long_units, "rcp": 1}
        if self.adder:
            counts["adder"] = 1
        if self.sine_unit:
            counts["sine"] = 1
        return counts

    def ports(self):
        # One write port of the L value stores for each unit that mainly fills
        # them. N's results for L share those ports.
        return {"operand": 1, "pass": 1, "value": self.long_units + (1 if self.adder else 0)}


VARIANTS = [Variant(n, l, a, s) for n in (8, 4) for l in (1, 2) for a in (False, True) for s in (False, True)]
SECOND_CORE = Variant(4, 1, False, True)


def variant_named(name):
    words = name.split("-")
    options = {"add": False, "sine": False, "anybank": False}
    try:
        slots, units = {"n8": 8, "n4": 4}[words[0]], {"l1": 1, "l2": 2}[words[1]]
        for word in words[2:]:
            if word not in options or options[word]:
                raise KeyError(word)
            options[word] = True
    except (KeyError, IndexError):
        raise ScheduleError(f"unknown variant {name}: n8 or n4, l1 or l2, then any of add, sine, anybank") from None
    return Variant(slots, units, options["add"], options["sine"], not options["anybank"])


# Image

@dataclass
class Row:
    kind: str
    count: int
    first: int
    destination: int
    operands: list

    @property
    def group(self):
        return self.first // 8

    @property
    def w_terms(self):
        return [index - 16 for index in self.operands if 16 <= index < 20]


@dataclass
class Image:
    name: str
    m: int
    passes: int
    lanes: list
    rows: dict
    gterms: list
    ties: set
    sine: list
    constant: list

    def with_passes(self, passes):
        return Image(self.name, self.m, passes, self.lanes, self.rows, self.gterms, self.ties, self.sine, self.constant)


KINDS = {1: "PASS", 2: "OUT", 3: "HIST"}


def image_from_writes(writes, name="image"):
    registers = {}
    for address, data in writes:
        registers[address] = data
    if 0x0010 not in registers:
        raise ScheduleError(f"{name}: no CONFIG write")
    config = registers[0x0010]
    m = min(max(config & 7, 1), 4)
    passes = min(max((config >> 4) & 7, 2), 4)
    lanes = [k for k in range(4) if config >> (8 + k) & 1]

    rows = {}
    for k in lanes:
        rows[k] = []
        for q in range(32):
            base = 0x2000 + 0x200 * k + 0x10 * q
            control = registers.get(base, 0)
            if control & 3 == 0:
                continue
            count = ((control >> 2) & 7) + 1
            packed = registers.get(base + 4, 0) | (registers.get(base + 8, 0) << 32)
            operands = [(packed >> (8 * t)) & 0xFF for t in range(count)]
            rows[k].append(Row(KINDS[control & 3], count, (control >> 5) & 0x3F, control >> 11, operands))

    gterms = []
    for r in range(4):
        terms = []
        for t in range(4):
            data = registers.get(0x1200 + 4 * (4 * r + t), 0)
            lane = (data >> 1) & 3
            if data & 1 and r < m and lane in lanes:
                terms.append((lane, (data >> 3) & 0x3F, (data >> 9) & 0xF))
        gterms.append(terms)

    ties = {(r, c) for r in range(m) for c in range(m) if registers.get(0x1580 + 4 * (4 * r + c), 0) >> 23 & 0xFF}
    modes = [registers.get(0x1300 + 0x20 * i, 0) & 1 for i in range(8)]
    return Image(name, m, passes, lanes, rows, gterms, ties,
                 [i for i in range(8) if modes[i]], [i for i in range(8) if not modes[i]])


def read_image(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise ScheduleError(f"{path}: {error}") from None
    if "writes" not in data:
        raise ScheduleError(f"{path}: no register writes")
    name = data.get("meta", {}).get("name", path)
    return image_from_writes(data["writes"], name)


# Graph

@dataclass
class Node:
    name: tuple
    unit: str              # N, L, adder, rcp, sine, copy, state
    beats: int = 1
    latency: int = 0
    inputs: list = field(default_factory=list)      # (producer, via)
    table: list = field(default_factory=list)       # (lane, group, beat)
    stores: tuple = ()                              # written at the result cycle
    overwrites: tuple = None                        # carried entry replaced by the result
    role: str = "work"                              # output, work
    fixed: int = None
    lane: int = None


@dataclass
class Graph:
    image: Image
    variant: Variant
    nodes: dict = field(default_factory=dict)
    constants: dict = field(default_factory=dict)   # store -> count of entries live all step

    def add(self, node):
        if node.name in self.nodes:
            raise ScheduleError(f"node {node.name} twice")
        self.nodes[node.name] = node
        return node


def carried(*name):
    return ("in",) + name


ONE, ZERO = "one", "zero"


def pack_residual(r, terms, m, bank_rule=True):
    """Beats of a residual row and the beat of each g-term.

    Slot s of L takes bank s or s + 4, so two g-terms whose words agree mod 4
    cannot share a beat, and a lane reads one group a beat. Where that needs
    more beats than the terms alone, the row takes them.
    """
    least = (len(terms) + m + 3) // 4
    for beats in range(least, len(terms) + 2):
        for choice in itertools.product(range(beats), repeat=len(terms)):
            fits = True
            for beat in range(beats):
                here = [term for term, b in zip(terms, choice) if b == beat]
                slots = [word % 4 for _, word, _ in here] if bank_rule else []
                groups = {}
                for lane, word, _ in here:
                    groups.setdefault(lane, set()).add(word // 8)
                if len(set(slots)) < len(slots) or any(len(g) > 1 for g in groups.values()):
                    fits = False
            if fits:
                return beats, list(choice)
    raise ScheduleError(f"residual row {r}: its g-terms cannot be packed")


def build_graph(image, variant):
    """Every operation of one step, with its unit, beats, latency and inputs."""
    graph = Graph(image, variant)
    add = graph.add
    m = image.m
    narrow = "N"

    def narrow_beats(terms):
        return 1 if terms <= variant.narrow_slots else 2

    def table_beats(lane, group, beats):
        return [(lane, group, b) for b in range(beats)]

    def operand_input(k, index, stage):
        if index < 8:
            return (carried("jop", k, index), "operand")
        if index < 16:
            if index - 8 in image.sine:
                return (carried("uop", index - 8), "operand")
            return None
        if index < 20 and index - 16 < m:
            c = index - 16
            if stage == "pre":
                return (carried("wp", c), "operand")
            if stage == "first":
                return (carried("wold", c), "operand")
            return (("copy", "wnew", c), "operand")
        return None

    # Lane states and pre-solve passes
    final = {}
    for k in image.lanes:
        state = add(Node(("state", k, 0), "state", latency=1, fixed=T_STATE - 1, lane=k)).name
        passes = [row for row in image.rows[k] if row.kind == "PASS"]
        for p in range(1, image.passes):
            if not passes:
                break
            signs = []
            for q, row in enumerate(passes):
                beats = narrow_beats(row.count)
                inputs = [(state, "state")]
                inputs += [x for x in (operand_input(k, i, "pre") for i in row.operands) if x]
                signs.append(add(Node(("pass", k, p, q), narrow, beats, L_SIGN, inputs,
                                      table_beats(k, row.group, beats), lane=k)).name)
            state = add(Node(("state", k, p), "state", latency=1, inputs=[(s, "sign") for s in signs],
                             lane=k)).name
        final[k] = state

    # G and R sums
    sum_unit, sum_latency = ("adder", L_ADDER) if variant.adder else ("L", L_L)
    entry = {}
    r_entry = {}
    for r in range(m):
        for c in range(m):
            reads = [(k, (r * m + c) // 8, 0) for k in image.lanes]
            inputs = [(final[k], "state") for k in image.lanes]
            if (r, c) in image.ties:
                r_entry[(r, c)] = add(Node(("R", r, c), sum_unit, 1, sum_latency, list(inputs), list(reads),
                                           ("value",))).name
                entry[(r, c)] = add(Node(("G", r, c), sum_unit, 1, sum_latency, list(inputs), list(reads),
                                         ("value",))).name
            else:
                entry[(r, c)] = r_entry[(r, c)] = add(Node(("G", r, c), sum_unit, 1, sum_latency, list(inputs),
                                                           list(reads), ("value",))).name

    # Residual rows
    residual = {}
    for r in range(m):
        terms = image.gterms[r]
        beats, choice = pack_residual(r, terms, m, variant.bank_rule)
        inputs = [(r_entry[(r, c)], "value") for c in range(m)] + [(carried("wval", c), "value") for c in range(m)]
        reads = []
        for (lane, word, index), beat in zip(terms, choice):
            inputs.append((final[lane], "state"))
            if index < 8:
                inputs.append((carried("jval", lane, index), "value"))
            elif index - 8 in image.sine:
                inputs.append((carried("uval", index - 8), "value"))
            if (lane, word // 8, beat) not in reads:
                reads.append((lane, word // 8, beat))
        residual[r] = add(Node(("res", r), "L", beats, L_L, inputs, reads, ("value",))).name

    # Solve matrix, with identity rows below m
    def a(row, column):
        if row >= m:
            return ONE if column == row else ZERO
        if column == 4:
            return residual[row]
        return entry[(row, column)] if column < m else ZERO

    # Minors; one that is a single product with 1.0 is the other factor, exactly
    minor = {}
    for name, rows in (("M01", (0, 1)), ("M23", (2, 3))):
        i, j = rows
        for a_col, b_col in schedule.PAIRS:
            terms = [(x, y) for x, y in ((a(i, a_col), a(j, b_col)), (a(i, b_col), a(j, a_col)))
                     if ZERO not in (x, y)]
            if not terms:
                minor[(name, a_col, b_col)] = ZERO
            elif len(terms) == 1 and ONE in terms[0]:
                other = terms[0][1] if terms[0][0] == ONE else terms[0][0]
                minor[(name, a_col, b_col)] = other
            else:
                minor[(name, a_col, b_col)] = ("minor", name, a_col, b_col)

    def need_minor(key):
        value = minor[key]
        if isinstance(value, tuple) and value[0] == "minor" and value not in graph.nodes:
            _, name, a_col, b_col = value
            rows = (0, 1) if name == "M01" else (2, 3)
            inputs = []
            for x in (a(rows[0], a_col), a(rows[1], b_col), a(rows[0], b_col), a(rows[1], a_col)):
                if x not in (ONE, ZERO) and (x, "value") not in inputs:
                    inputs.append((x, "value"))
            add(Node(value, "L", 1, L_L, inputs, stores=("value",)))
        return value

    determinant = {}
    for d in range(m + 1):
        columns = schedule.det_columns(d)
        terms = []
        for t in range(6):
            top = minor[("M01", columns[schedule.TERM_I[t]], columns[schedule.TERM_J[t]])]
            bottom = minor[("M23", columns[schedule.TERM_K[t]], columns[schedule.TERM_L[t]])]
            if ZERO not in (top, bottom):
                terms.append((("M01", columns[schedule.TERM_I[t]], columns[schedule.TERM_J[t]]),
                              ("M23", columns[schedule.TERM_K[t]], columns[schedule.TERM_L[t]])))
        if not terms:
            raise ScheduleError(f"{image.name}: determinant {d} is identically zero")
        if len(terms) == 1 and ONE in (minor[terms[0][0]], minor[terms[0][1]]):
            top, bottom = terms[0]
            determinant[d] = need_minor(bottom) if minor[top] == ONE else need_minor(top)
            continue
        inputs = []
        for top, bottom in terms:
            for key in (top, bottom):
                value = need_minor(key)
                if value != ONE and (value, "value") not in inputs:
                    inputs.append((value, "value"))
        determinant[d] = add(Node(("det", d), "L", (len(terms) + 3) // 4, L_L, inputs, stores=("value",))).name

    # Reciprocal straight from the determinant's result, rounded at its input
    add(Node(("rne", "det"), "round", 1, 0, [(determinant[0], "bus")]))
    add(Node(("rcp",), "rcp", 1, L_RCP, [(("rne", "det"), "bus")], stores=("operand",)))

    # Scale on N, then w
    for c in range(m):
        add(Node(("copy", "numerator", c), "copy", inputs=[(determinant[c + 1], "bus")], stores=("operand",)))
        add(Node(("scale", c), narrow, 1, L_N, [(("copy", "numerator", c), "operand"), (("rcp",), "operand")],
                 stores=("operand", "value")))
        add(Node(("w", c), "L", 1, L_L, [(("scale", c), "value"), (carried("wval", c), "value")],
                 stores=("value",), overwrites=carried("wval", c), role="output"))

    # OUT and HIST rows in two parts, and the post-solve pass
    history_rows = {}
    for k in image.lanes:
        for q, row in enumerate(image.rows[k]):
            if row.kind == "HIST" and row.destination < 8:
                history_rows[(k, row.destination)] = q
    for k in image.lanes:
        for q, row in enumerate(image.rows[k]):
            if row.kind == "PASS":
                continue
            beats = narrow_beats(row.count)
            inputs = [(final[k], "state")] + [x for x in (operand_input(k, i, "first") for i in row.operands) if x]
            live = row.kind == "OUT" and row.destination < 16 or history_rows.get((k, row.destination)) == q
            second = bool(row.w_terms) and any(c < m for c in row.w_terms)
            if row.kind == "OUT":
                stores = ("pass",) if second else ()
            else:
                stores = ("pass",) if second else ("value",)
            role = "output" if row.kind == "OUT" and not second and live else "work"
            part = add(Node(("first", k, q), narrow, beats, L_N, inputs, table_beats(k, row.group, beats),
                            stores, role=role, lane=k)).name
            if second:
                inputs = [(final[k], "state"), (part, "pass")] + [(("scale", c), "operand") for c in row.w_terms if c < m]
                role = "output" if row.kind == "OUT" and live else "work"
                part = add(Node(("second", k, q), narrow, 1, L_N, inputs, table_beats(k, row.group, 1),
                                ("value",) if row.kind == "HIST" else (), role=role, lane=k)).name
            if row.kind == "HIST" and live:
                h = row.destination
                add(Node(("j", k, h), "L", 1, L_L, [(part, "value"), (carried("jval", k, h), "value")],
                         stores=("value",), overwrites=carried("jval", k, h)))

    for k in image.lanes:
        signs = []
        passes = [row for row in image.rows[k] if row.kind == "PASS"]
        for q, row in enumerate(passes):
            beats = narrow_beats(row.count)
            inputs = [(final[k], "state")] + [x for x in (operand_input(k, i, "post") for i in row.operands) if x]
            signs.append(add(Node(("post", k, q), narrow, beats, L_SIGN, inputs, table_beats(k, row.group, beats),
                                  lane=k)).name)
        if signs:
            add(Node(("natural", k), "state", latency=1, inputs=[(s, "sign") for s in signs], lane=k))

    # Sources for the next step
    source_unit = "sine" if variant.sine_unit else narrow
    for i in image.sine:
        add(Node(("sine", i), source_unit, 1, L_N, stores=("value",), overwrites=carried("uval", i)))
    graph.constants = {"operand": 2 * len(image.sine), "value": 0}

    # Copies into the operand store, only of entries that some row reads
    readers = {}
    for node in graph.nodes.values():
        for producer, via in node.inputs:
            readers.setdefault(producer, []).append(node.name)
    for c in range(m):
        if readers.get(("copy", "wnew", c)) is not None or any(
                16 + c in row.operands for k in image.lanes for row in image.rows[k] if row.kind == "PASS"):
            add(Node(("copy", "wnew", c), "copy", inputs=[(("w", c), "bus")], stores=("operand",)))
        if readers.get(carried("wold", c)):
            add(Node(("copy", "wold", c), "copy", inputs=[(("w", c), "bus")], stores=("operand",),
                     overwrites=carried("wold", c)))
        if readers.get(carried("wp", c)):
            add(Node(("wp", c), "L", 1, L_L, [(("w", c), "value"), (("scale", c), "value")], stores=("value",)))
            add(Node(("copy", "wp", c), "copy", inputs=[(("wp", c), "bus")], stores=("operand",),
                     overwrites=carried("wp", c)))
    for k in image.lanes:
        for h in range(8):
            if readers.get(carried("jop", k, h)) and ("j", k, h) in graph.nodes:
                add(Node(("copy", "j", k, h), "copy", inputs=[(("j", k, h), "bus")], stores=("operand",),
                         overwrites=carried("jop", k, h)))
    for i in image.sine:
        if readers.get(carried("uop", i)):
            add(Node(("copy", "u", i), "copy", inputs=[(("sine", i), "bus")], stores=("operand",),
                     overwrites=carried("uop", i)))
    for i in image.constant:
        operand = any(8 + i in row.operands for k in image.lanes for row in image.rows[k])
        value = any(index == 8 + i for terms in image.gterms for _, _, index in terms)
        graph.constants["operand"] += int(operand)
        graph.constants["value"] += int(value)

    return graph


# Timing rules shared by the scheduler's edges

def done(node, start):
    return start + node.beats - 1 + node.latency


def edges(graph):
    """(producer, consumer, delta): consumer start >= producer start + delta."""
    out = []
    readers = {}
    for node in graph.nodes.values():
        for producer, via in node.inputs:
            if producer[0] == "in":
                readers.setdefault(producer, []).append(node.name)
                continue
            before = graph.nodes[producer]
            if via == "state":
                delta = before.beats - 1 + before.latency + T_READ
            else:
                delta = before.beats - 1 + before.latency + HOP[via]
            out.append((producer, node.name, delta))
    for node in graph.nodes.values():
        if node.overwrites:
            for reader in readers.get(node.overwrites, []):
                if reader != node.name:
                    last = graph.nodes[reader].beats - 1
                    out.append((reader, node.name, last - (node.beats - 1 + node.latency)))
    return out


def priorities(graph, links):
    """Deadline path first, by its length to out_done, then the rest by their length to the end."""
    successors = {name: [] for name in graph.nodes}
    for producer, consumer, delta in links:
        successors[producer].append((consumer, delta))
    order = topological(graph, links)
    to_out, to_end = {}, {}
    for name in reversed(order):
        node = graph.nodes[name]
        tail = node.beats - 1 + node.latency + T_Y
        out = tail if node.role == "output" else None
        end = tail
        for consumer, delta in successors[name]:
            if to_out.get(consumer) is not None:
                out = max(out if out is not None else -HORIZON, delta + to_out[consumer])
            end = max(end, delta + to_end[consumer])
        to_out[name], to_end[name] = out, end
    return {name: (0, -to_out[name]) if to_out[name] is not None else (1, -to_end[name]) for name in graph.nodes}


def topological(graph, links):
    incoming = {name: 0 for name in graph.nodes}
    successors = {name: [] for name in graph.nodes}
    for producer, consumer, _ in links:
        incoming[consumer] += 1
        successors[producer].append(consumer)
    ready = [name for name, count in incoming.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for consumer in successors[name]:
            incoming[consumer] -= 1
            if incoming[consumer] == 0:
                ready.append(consumer)
    if len(order) != len(graph.nodes):
        raise ScheduleError("the operation graph has a cycle")
    return order


def reservations(node, start):
    """Resources a node holds when it starts at start: (resource, cycle, tag)."""
    held = []
    if node.unit in ("N", "L", "adder", "rcp", "sine"):
        held += [(node.unit, start + b, None) for b in range(node.beats)]
    elif node.unit == "state":
        held.append((("state", node.lane), start, None))
    for lane, group, beat in node.table:
        held.append((("table", lane), start - T_READ + beat, group))
    for store in node.stores:
        held.append((("write", store), done(node, start), None))
    return held


def list_schedule(graph):
    """Cycle-driven list scheduling; returns the start cycle of every node."""
    links = edges(graph)
    rank = priorities(graph, links)
    predecessors = {name: [] for name in graph.nodes}
    for producer, consumer, delta in links:
        predecessors[consumer].append((producer, delta))
    capacity = dict(graph.variant.units())
    for store, ports in graph.variant.ports().items():
        capacity[("write", store)] = ports
    use = {}
    groups = {}
    start = {}

    def fits(node, cycle):
        for resource, at, tag in reservations(node, cycle):
            if at < 0:
                return False
            if resource[0] == "table":
                if groups.get((resource, at), tag) != tag:
                    return False
            elif use.get((resource, at), 0) >= capacity.get(resource, 1):
                return False
        return True

    def place(node, cycle):
        for resource, at, tag in reservations(node, cycle):
            if resource[0] == "table":
                groups[(resource, at)] = tag
            else:
                use[(resource, at)] = use.get((resource, at), 0) + 1
        start[node.name] = cycle

    for node in graph.nodes.values():
        if node.fixed is not None:
            place(node, node.fixed)
    waiting = sorted((name for name in graph.nodes if name not in start), key=lambda n: (rank[n], n))
    for cycle in range(HORIZON):
        if not waiting:
            break
        # Again after a placement, for chains of zero delay within the cycle
        placed = True
        while placed:
            placed = False
            for name in list(waiting):
                if any(p not in start for p, _ in predecessors[name]):
                    continue
                if max([start[p] + delta for p, delta in predecessors[name]] + [0]) > cycle:
                    continue
                node = graph.nodes[name]
                if fits(node, cycle):
                    place(node, cycle)
                    waiting.remove(name)
                    placed = True
    if waiting:
        raise ScheduleError(f"{len(waiting)} operations not placed within {HORIZON} cycles, first {waiting[0]}")
    return start


# Checker, written apart from the scheduler's edges: it replays the events

def check(graph, start, limits=True):
    """List of broken rules of a schedule; empty when it is legal."""
    errors = []
    nodes = graph.nodes
    for name in nodes:
        if name not in start:
            errors.append(f"{name} not placed")
    if errors:
        return errors
    finish = {name: start[name] + node.beats - 1 + node.latency for name, node in nodes.items()}

    # Units, write ports and table groups
    counts = {}
    capacity = graph.variant.units()
    ports = graph.variant.ports()
    tables = {}
    for name, node in nodes.items():
        if node.fixed is not None and start[name] != node.fixed:
            errors.append(f"{name} moved from its fixed cycle {node.fixed}")
        if node.unit in capacity:
            for b in range(node.beats):
                counts[(node.unit, start[name] + b)] = counts.get((node.unit, start[name] + b), 0) + 1
        elif node.unit not in ("copy", "state", "round"):
            errors.append(f"{name} on unit {node.unit}, which the variant does not have")
        if node.unit == "state":
            key = (("state", node.lane), start[name])
            counts[key] = counts.get(key, 0) + 1
        for store in node.stores:
            key = (("write", store), finish[name])
            counts[key] = counts.get(key, 0) + 1
        for lane, group, beat in node.table:
            cycle = start[name] - T_READ + beat
            if cycle < 0:
                errors.append(f"{name} reads lane {lane} before the step")
            tables.setdefault((lane, cycle), set()).add(group)
    for (resource, cycle), count in sorted(counts.items(), key=str):
        if isinstance(resource, tuple) and resource[0] == "write":
            limit = ports[resource[1]]
        elif isinstance(resource, tuple):
            limit = 1
        else:
            limit = capacity[resource]
        if count > limit:
            errors.append(f"{resource} used {count} times in cycle {cycle}, limit {limit}")
    for (lane, cycle), found in sorted(tables.items()):
        if len(found) > 1:
            errors.append(f"lane {lane} reads groups {sorted(found)} in cycle {cycle}")

    # Values read after they are written
    later_states = {}
    for name, node in nodes.items():
        if name[0] == "state":
            later_states.setdefault(node.lane, []).append(finish[name])
    for name, node in nodes.items():
        first_read = start[name]
        for producer, via in node.inputs:
            if producer[0] == "in":
                continue
            if producer not in nodes:
                errors.append(f"{name} reads {producer}, which is not in the graph")
                continue
            written = finish[producer]
            source = nodes[producer]
            if via == "state":
                reads = [start[name] - T_READ + beat for lane, _, beat in node.table if lane == source.lane]
                if not reads or min(reads) < written:
                    errors.append(f"{name} reads lane {source.lane} before its state from {producer} (cycle {written})")
                after = [cycle for cycle in later_states[source.lane] if cycle > written]
                if reads and after and max(reads) >= min(after):
                    errors.append(f"{name} reads lane {source.lane} after the state that {producer} formed was replaced")
            elif via in ("bus", "sign"):
                if first_read < written:
                    errors.append(f"{name} takes {producer} in cycle {first_read}, before its result in {written}")
                if via == "bus" and first_read > written and "value" not in source.stores:
                    errors.append(f"{name} takes {producer} in cycle {first_read}, after it left the bus")
            elif via in ("value", "pass"):
                if via not in source.stores:
                    errors.append(f"{name} reads {producer} from the {via} store, which it is not written to")
                if first_read <= written:
                    errors.append(f"{name} reads {producer} in cycle {first_read}, not after its write in {written}")
            elif via == "operand":
                if "operand" not in source.stores:
                    errors.append(f"{name} reads {producer} from the operand store, which it is not written to")
                if first_read - 1 <= written:
                    errors.append(f"{name} addresses {producer} in cycle {first_read - 1}, not after its write in {written}")

    # Carried entries replaced only after their last read
    for name, node in nodes.items():
        if not node.overwrites:
            continue
        for other, reader in nodes.items():
            if other != name and any(p == node.overwrites for p, _ in reader.inputs):
                last = start[other] + reader.beats - 1
                if finish[name] < last:
                    errors.append(f"{name} replaces {node.overwrites[1:]} in cycle {finish[name]}, "
                                  f"before {other} reads it in cycle {last}")

    if limits:
        times = figures(graph, start)
        if times["dac"] > DEADLINE:
            errors.append(f"DAC write at cycle {times['dac']}, limit {DEADLINE}")
        if times["end"] > STEP_CYCLES:
            errors.append(f"step work ends at cycle {times['end']}, limit {STEP_CYCLES}")
    return errors


# Figures

def live_peak(graph, start, store):
    """Largest number of entries of a store that hold a value needed later in the step."""
    nodes = graph.nodes
    finish = {name: start[name] + node.beats - 1 + node.latency for name, node in nodes.items()}
    span = max([STEP_CYCLES] + [finish[n] + 1 for n in nodes])
    live = [graph.constants.get(store, 0)] * span
    last_read = {}
    for name, node in nodes.items():
        for producer, via in node.inputs:
            if via == store or via == "bus" and store == "value" and producer[0] != "in":
                cycle = start[name] + node.beats - 1
                last_read[producer] = max(last_read.get(producer, -1), cycle)
    overwritten = {}
    for name, node in nodes.items():
        if store in node.stores:
            key = node.overwrites or name
            overwritten[key] = finish[name]
            end = span if node.overwrites else last_read.get(name, finish[name])
            for cycle in range(finish[name], min(end + 1, span)):
                live[cycle] += 1
    for producer, cycle in last_read.items():
        if producer[0] == "in":
            for at in range(0, cycle + 1):
                live[at] += 1
            if producer not in overwritten:
                for at in range(cycle + 1, span):
                    live[at] += 1
    return max(live)


def figures(graph, start):
    nodes = graph.nodes
    finish = {name: start[name] + node.beats - 1 + node.latency for name, node in nodes.items()}
    m = graph.image.m
    final = max(finish[name] for name in nodes if name[0] == "state" and
                not any(other[0] == "state" and other[1] == name[1] and other[2] > name[2] for other in nodes))
    out_done = max(finish[name] for name, node in nodes.items() if node.role == "output") + T_Y
    end = max(finish.values()) + T_Y
    actions = [start[name] + b for name, node in nodes.items() for b in range(node.beats)]
    actions += [start[name] - T_READ + beat for name, node in nodes.items() for _, _, beat in node.table]
    busy = {unit: sum(node.beats for node in nodes.values() if node.unit == unit) for unit in ("N", "L", "adder")}
    return {
        "final_state": final,
        "dw": max(finish[("scale", c)] for c in range(m)) + 1,
        "w": max(finish[("w", c)] for c in range(m)) + 1,
        "out_done": out_done,
        "dac": out_done + T_DAC,
        "end": end,
        "admitted": out_done + T_DAC <= DEADLINE and end <= STEP_CYCLES,
        "value_peak": live_peak(graph, start, "value"),
        "operand_peak": live_peak(graph, start, "operand"),
        "words": max(actions + [out_done]) + 1,
        "busy_N": busy["N"],
        "busy_L": busy["L"],
        "busy_adder": busy["adder"],
    }


def critical_chain(graph, start):
    """Operations on the path that sets out_done, latest first, each with the one it waited for."""
    nodes = graph.nodes
    links = edges(graph)
    finish = {name: start[name] + node.beats - 1 + node.latency for name, node in nodes.items()}
    outputs = [name for name, node in nodes.items() if node.role == "output"]
    name = max(outputs, key=lambda n: finish[n])
    chain = []
    while name is not None:
        tight = [(start[producer] + delta, producer) for producer, consumer, delta in links if consumer == name]
        bound = max(tight)[0] if tight else 0
        chain.append((name, start[name], finish[name], start[name] - bound))
        name = max(tight)[1] if tight else None
    return chain


def schedule_image(image, variant, passes=None):
    graph = build_graph(image if passes is None else image.with_passes(passes), variant)
    start = list_schedule(graph)
    errors = check(graph, start, limits=False)
    if errors:
        raise ScheduleError(f"{image.name} {variant.name}: the schedule breaks {len(errors)} rules, first: {errors[0]}")
    return graph, start, figures(graph, start)


def compare_second_core(image):
    """dw after the final state: this schedule in the second core's units against solver_times."""
    ties = sorted(4 * r + c for r, c in image.ties)
    detail = [[(r, t, lane, word) for t, (lane, word, _) in enumerate(image.gterms[r])] for r in range(image.m)]
    reads = schedule.gterm_reads_of(detail, image.m)
    second, _ = schedule.solver_times(image.m, ties, reads, L_L, L_RCP, read_latency=T_READ + 1)
    _, _, times = schedule_image(image, SECOND_CORE)
    return {"static": times["dw"] - times["final_state"], "second": second}


COLUMNS = ["final_state", "dw", "w", "out_done", "dac", "end", "admitted", "value_peak", "operand_peak",
           "words", "busy_N", "busy_L"]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinglet.static_schedule")
    parser.add_argument("images", nargs="+")
    parser.add_argument("--variant", action="append", help="variant name, such as n8-l1 or n4-l2-add-sine")
    parser.add_argument("--passes", type=int, action="append", help="pass count instead of the image's")
    parser.add_argument("--markdown", action="store_true", help="print a table for the run record")
    parser.add_argument("--chain", action="store_true", help="print the chain of operations that sets out_done")
    args = parser.parse_args(argv)

    try:
        variants = [variant_named(v) for v in args.variant] if args.variant else VARIANTS
        if args.markdown:
            print("| Image | m | P | Variant | " + " | ".join(COLUMNS) + " |")
            print("|" + "---|" * (len(COLUMNS) + 4))
        for path in args.images:
            image = read_image(path)
            for passes in args.passes or [image.passes]:
                if not 2 <= passes <= 4:
                    raise ScheduleError(f"pass count {passes} out of 2 to 4")
                for variant in variants:
                    graph, start, times = schedule_image(image, variant, passes)
                    marked = f"{passes}" + ("*" if passes == image.passes else "")
                    cells = ["yes" if times[c] is True else "no" if times[c] is False else str(times[c]) for c in COLUMNS]
                    if args.markdown:
                        print(f"| {image.name} | {image.m} | {marked} | {variant.name} | " + " | ".join(cells) + " |")
                    else:
                        print(f"{image.name} m={image.m} P={marked} {variant.name}: "
                              + ", ".join(f"{c} {v}" for c, v in zip(COLUMNS, cells)))
                    if args.chain:
                        for name, begin, end, wait in critical_chain(graph, start):
                            print(f"    {begin:4d} {end:4d} {wait:3d}  {name}")
            if not args.markdown:
                comparison = compare_second_core(image)
                print(f"{image.name}: dw after the final state, {SECOND_CORE.name} {comparison['static']}, "
                      f"solver_times {comparison['second']}")
    except ScheduleError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
