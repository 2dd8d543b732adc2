"""Admission of a model against the gate-to-DAC deadline and the 90-cycle step.

The solve is modelled cycle by cycle after the solver's issue rule, since
one long unit takes every sum of it and the order of its beats decides dw.
"""

from dataclasses import dataclass, field

# Unit latencies of the second core, which this admission model describes
LATENCY = {
    "T_state": 4,
    "T_read": 2,
    "L_sign": 5,
    "L_n": 7,
    "L_l": 8,
    "L_g": 8,
    "L_rcp": 4,
    "L_add": 8,
    "T_y": 3,
    "T_dac": 18,
}
DEADLINE = 87
STEP_CYCLES = 90


PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3), (0, 4), (1, 4), (2, 4), (3, 4)]
TERM_I, TERM_J = [0, 0, 0, 1, 1, 2], [1, 2, 3, 2, 3, 3]
TERM_K, TERM_L = [2, 1, 1, 0, 0, 0], [3, 3, 2, 3, 2, 1]
ZERO_MINORS_M3 = {("M01", 2), ("M01", 4), ("M01", 5), ("M01", 9),
                  ("M23", 0), ("M23", 1), ("M23", 3), ("M23", 6), ("M23", 7), ("M23", 8)}
KNOWN = -100


def det_columns(d):
    return [c for c in range(5) if not ((d == 0 and c == 4) or (d > 0 and c == d - 1))]


def det_minors(d):
    columns = det_columns(d)
    needs = []
    for t in range(6):
        needs.append(("M01", PAIRS.index((columns[TERM_I[t]], columns[TERM_J[t]]))))
        needs.append(("M23", PAIRS.index((columns[TERM_K[t]], columns[TERM_L[t]]))))
    return needs


def solver_times(m, ties, gterm_reads, long_latency, recip_latency, two_beat_ties=None, read_latency=3):
    """dw and w in cycles after lanes_final.

    ties are the entries 4r + c with a tie term, two_beat_ties those whose G
    sum takes two beats (all of them unless given), gterm_reads the residual
    row of each g-term read in read order.
    """
    two_beat_ties = set(ties) if two_beat_ties is None else set(two_beat_ties)
    small, third = m <= 2, m == 3
    entries = [4 * r + c for r in range(m) for c in range(m)]
    ready = {}
    for e in range(16):
        if e not in entries:
            ready[("G", e)] = ready[("R", e)] = KNOWN
    for r in range(m, 4):
        ready[("res", r)] = KNOWN
    for r in range(4):
        if r >= m or r not in gterm_reads:
            ready[("gt", r)] = KNOWN
    if third:
        for key in ZERO_MINORS_M3:
            ready[key] = KNOWN
        ready[("N", 3)] = KNOWN

    # Scheduled operations: name, beats, inputs, priority, chosen a cycle early on rcp
    ops = {}

    def add(name, beats, needs, priority, early=False):
        ops[name] = dict(beats=beats, needs=needs, priority=priority, early=early)

    for index, e in enumerate(ties):
        add(("G", e), 2 if e in two_beat_ties else 1, [("chosen", ("R", e))], index)
    for r in range(m):
        add(("res", r), 2, [("R", 4 * r + c) for c in range(4)] + [("gt", r)], 10 + r)
    for q, name in ((0, "M01"), (1, "M23")):
        rows = (2 * q, 2 * q + 1)
        for p in range(6):
            a, b = PAIRS[p]
            if small and (q == 1 or p != 0) or third and (name, p) in ZERO_MINORS_M3:
                continue
            add((name, p), 1, [("G", 4 * r + a) for r in rows] + [("G", 4 * r + b) for r in rows], 20 + 6 * q + p)
    for q, name, base in ((1, "M23", 40), (0, "M01", 50)):
        rows = (2 * q, 2 * q + 1)
        for p in range(6, 10):
            a = PAIRS[p][0]
            if small and (q == 1 or p not in (6, 7)) or third and (name, p) in ZERO_MINORS_M3:
                continue
            add((name, p), 1, [("G", 4 * r + a) for r in rows] + [("res", r) for r in rows], base + p)
    if not small:
        for d in range(5):
            if not (third and d == 4):
                add(("det", d), 1 if third else 2, det_minors(d), 60 + d)
    for c in range(m):
        add(("scale", c), 1, [("N", c), ("rcp", 0)], 70 + c, early=True)

    returns = {}
    chosen = {}
    read_return = {e: i + read_latency for i, e in enumerate(entries)}
    gterm_left = {r: gterm_reads.count(r) for r in range(4)}
    gterm_queue = list(gterm_reads)
    next_read = len(entries)
    sums_done = 0
    row0_chosen = None
    vadd_queue = []
    pick, free = None, 0

    for t in range(400):
        for name, cycle in returns.items():
            if cycle == t:
                ready[name] = t

        # Results that stand for others
        if small:
            for source, target in ((("M01", 0), ("det", 0)), (("M01", 7), ("N", 0)), (("M01", 6), ("N", 1))):
                if source in ready:
                    ready.setdefault(target, ready[source])
            ready[("N", 2)] = ready[("N", 3)] = KNOWN
        else:
            for d in range(1, 5):
                if ("det", d) in ready:
                    ready.setdefault(("N", d - 1), ready[("det", d)])
        if ("det", 0) in ready and ("rcp", 0) not in returns:
            returns[("rcp", 0)] = ready[("det", 0)] + recip_latency

        # g-term reads, after the G reads and once row 0 is under way
        row0_ties_chosen = all(("G", e) in chosen and chosen[("G", e)] < t for e in ties if e < 4)
        if t >= next_read and gterm_queue and row0_chosen is not None and row0_chosen < t and row0_ties_chosen:
            r = gterm_queue.pop(0)
            gterm_left[r] -= 1
            if gterm_left[r] == 0:
                returns[("gt", r)] = t + read_latency
            next_read = t + 1

        # Choice in cycle t, acceptance at t + 1 or when the unit is free
        if pick is None:
            def has(need, early):
                if need[0] == "chosen":
                    return need[1] in chosen
                if need in ready:
                    return True
                return early and need[0] == "rcp" and returns.get(need) == t + 1

            if sums_done < len(entries) and read_return[entries[sums_done]] <= t:
                e = entries[sums_done]
                sums_done += 1
                pick = dict(name=("R", e), beats=1, also=None if e in ties else ("G", e))
                if sums_done == m:
                    row0_chosen = t
            elif vadd_queue and vadd_queue[0][1] <= t + 1:
                c, _ = vadd_queue.pop(0)
                pick = dict(name=("w", c), beats=1, also=None)
            else:
                candidates = [n for n, op in ops.items() if all(has(x, op["early"]) for x in op["needs"])]
                if candidates:
                    name = min(candidates, key=lambda n: ops[n]["priority"])
                    pick = dict(name=name, beats=ops.pop(name)["beats"], also=None)
            if pick is not None:
                chosen[pick["name"]] = t
        if pick is not None and max(t + 1, free) == t + 1:
            name = pick["name"]
            done = t + pick["beats"] + long_latency
            returns[name] = done
            if pick["also"]:
                returns[pick["also"]] = done
            if name[0] == "scale":
                vadd_queue.append((name[1], done))
            free = t + 1 + pick["beats"]
            pick = None

    dw = max(returns[("scale", c)] for c in range(m)) + 1
    w = max(returns[("w", c)] for c in range(m)) + 1
    return dw, w


def issue(terms):
    return 1 if terms <= 4 else 2


@dataclass
class LaneRows:
    passes: list = field(default_factory=list)     # term counts
    outputs: list = field(default_factory=list)    # (terms, w terms)
    history: list = field(default_factory=list)    # (terms, w terms)


def gterm_reads_of(gterms, m):
    """Residual row of each g-term read, in read order.

    gterms holds (row, slot, lane, word) per g-term. The g-terms of a row
    that sit in the slot of their own lane and read the same word share one
    read. A plain count per row is taken as one read each.
    """
    reads = []
    for r in range(m):
        if isinstance(gterms[r], int):
            reads += [r] * gterms[r]
            continue
        shared = {word for _, slot, lane, word in gterms[r] if slot == lane}
        alone = [term for term in gterms[r] if term[1] != term[2]]
        reads += [r] * (len(shared) + len(alone))
    return reads


def timeline(lanes, m, gterms, passes, latency=LATENCY, ties=()):
    """Cycle of every milestone of one step, counted from the gate sample.

    gterms is per residual row either a count or a list of (row, slot, lane,
    word), ties the entries 4r + c with a tie term. Every tie entry is taken
    to need a G sum of two beats, its worst case.
    """
    T = latency
    ready = T["T_state"]

    # Pre-solve passes, lanes side by side
    lane_final = []
    for lane in lanes:
        length = T["T_read"] + sum(issue(t) for t in lane.passes) + T["L_sign"] if lane.passes else 0
        lane_final.append(ready + (passes - 1) * length)
    final = max(lane_final) if lane_final else ready

    # Interface solve on the long unit
    reads = gterm_reads_of(gterms, m)
    solve_dw, solve_w = solver_times(m, list(ties), reads, T["L_l"], T["L_rcp"], read_latency=T["T_read"] + 1)
    dw = final + solve_dw
    w = final + solve_w

    # Lane rows after the solver's table reads, first parts, then second parts
    # after dw. The new w reaches the lanes' operand memories one unknown a
    # cycle, two cycles after the solver has it, and only then can the
    # post-solve pass read it. History terms leave one a cycle after out_done.
    last_output = w
    end = w
    for lane in lanes:
        cursor = final + m * m + len(reads)
        first_done = []
        for terms, _ in lane.outputs + lane.history:
            first_done.append(cursor + T["T_read"] + issue(terms) - 1 + T["L_n"])
            cursor += issue(terms)
        second = max([cursor] + first_done + [dw])
        rows = len(lane.outputs)
        for index, (terms, w_terms) in enumerate(lane.outputs):
            if w_terms:
                done = second + T["T_read"] + issue(w_terms) - 1 + T["L_n"]
                second += issue(w_terms)
            else:
                done = first_done[index]
            last_output = max(last_output, done)
        for index, (terms, w_terms) in enumerate(lane.history):
            if w_terms:
                done = second + T["T_read"] + issue(w_terms) - 1 + T["L_n"]
                second += issue(w_terms)
            else:
                done = first_done[rows + index]
            end = max(end, done + 1 + T["L_add"])
        if lane.passes:
            cursor = max(second, w + m + 2)
            for terms in lane.passes:
                cursor += issue(terms)
            end = max(end, cursor - 1 + T["T_read"] + T["L_sign"] + 1)
    history = sum(len(lane.history) for lane in lanes)
    end = max(end, last_output + 1 + history)
    last_output += T["T_y"]
    end += T["T_y"]
    dac = last_output + T["T_dac"]
    return {
        "state": ready,
        "final_state": final,
        "dw": dw,
        "w": w,
        "last_output": last_output,
        "dac": dac,
        "end": end,
    }


def admit(lanes, m, gterms, passes, ties=()):
    times = timeline(lanes, m, gterms, passes, ties=ties)
    times["deadline"] = DEADLINE
    times["step"] = STEP_CYCLES
    times["passes"] = passes
    times["admitted"] = times["dac"] <= DEADLINE and times["end"] <= STEP_CYCLES
    return times


def largest_pass(lanes, m, gterms, ties=()):
    """Largest P from 2 to 4 that the model admits, or 0."""
    best = 0
    for passes in (2, 3, 4):
        if admit(lanes, m, gterms, passes, ties)["admitted"]:
            best = passes
    return best


def largest_sizes():
    """Largest count of PASS rows per lane that every P admits, by row width.

    The reference load is four lanes, m = 4, four g-terms on every residual
    row, and per lane two OUT rows and two HIST rows of four terms with w.
    """
    table = []
    for passes in (2, 3, 4):
        for width in (4, 8):
            best = -1
            for count in range(0, 7):
                lane = LaneRows([width] * count, [(4, 4)] * 2, [(4, 4)] * 2)
                if admit([lane] * 4, 4, [4] * 4, passes)["admitted"]:
                    best = count
            table.append({"passes": passes, "width": width, "pass_rows": best})
    return table
