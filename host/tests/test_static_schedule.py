import pytest

from kinglet import static_schedule as ss
from kinglet.static_schedule import (Graph, Image, Node, ScheduleError, Variant, build_graph, check,
                                     image_from_writes, list_schedule, schedule_image, variant_named)
from support import compile_text, converter_text


def graph_of(nodes, variant=Variant()):
    graph = Graph(None, variant)
    for node in nodes:
        graph.add(node)
    return graph


def scheduled(nodes, variant=Variant()):
    graph = graph_of(nodes, variant)
    start = list_schedule(graph)
    assert check(graph, start, limits=False) == []
    return graph, start


@pytest.fixture(scope="module")
def forced():
    writes, _ = compile_text(converter_text("forced"))
    return image_from_writes(writes, "forced")


# Small graphs with a known optimum

def test_chain_through_the_value_store():
    # Each result is written at issue + 7 and read a cycle later
    nodes = [Node(("a",), "N", latency=7, stores=("value",)),
             Node(("b",), "N", latency=7, inputs=[(("a",), "value")], stores=("value",)),
             Node(("c",), "N", latency=7, inputs=[(("b",), "value")], role="output")]
    _, start = scheduled(nodes)
    assert [start[("a",)], start[("b",)], start[("c",)]] == [0, 8, 16]


def test_operand_store_costs_one_more_cycle():
    nodes = [Node(("a",), "N", latency=7, stores=("operand",)),
             Node(("b",), "N", latency=7, inputs=[(("a",), "operand")], role="output")]
    _, start = scheduled(nodes)
    assert start[("b",)] == 9


def test_one_row_a_cycle_and_two_beats_on_four_slots():
    rows = [Node((f"row{i}",), "N", 2, 7, role="output") for i in range(3)]
    _, start = scheduled(rows, Variant(narrow_slots=4))
    assert sorted(start.values()) == [0, 2, 4]
    _, start = scheduled([Node((f"row{i}",), "N", 1, 7, role="output") for i in range(4)])
    assert sorted(start.values()) == [0, 1, 2, 3]


def test_deadline_path_goes_first():
    # Three fillers and a chain of two on one L: the chain head must take
    # cycle 0, so its tail issues at 9 and the output is done at 17
    nodes = [Node((f"fill{i}",), "L", latency=8, stores=("value",)) for i in range(3)]
    nodes += [Node(("head",), "L", latency=8, stores=("value",)),
              Node(("tail",), "L", latency=8, inputs=[(("head",), "value")], role="output")]
    graph, start = scheduled(nodes)
    assert start[("head",)] == 0 and start[("tail",)] == 9
    assert sorted(start[(f"fill{i}",)] for i in range(3)) == [1, 2, 3]


def test_longest_path_first():
    # Two chains to out_done on one L; the longer (z) must start at 0 to be
    # done at 26, and the short one fills cycle 1
    nodes = [Node(("z1",), "L", latency=8, stores=("value",)),
             Node(("z2",), "L", latency=8, inputs=[(("z1",), "value")], stores=("value",)),
             Node(("z3",), "L", latency=8, inputs=[(("z2",), "value")], role="output"),
             Node(("b1",), "L", latency=8, role="output")]
    _, start = scheduled(nodes)
    assert [start[("z1",)], start[("b1",)], start[("z2",)], start[("z3",)]] == [0, 1, 9, 18]


def test_two_long_units():
    nodes = [Node((f"sum{i}",), "L", 2, 8, role="output") for i in range(4)]
    _, start = scheduled(nodes, Variant(long_units=2))
    assert sorted(start.values()) == [0, 0, 2, 2]


def test_one_group_a_lane_a_cycle():
    # The G read and the N row read lane 0 two cycles before they issue
    apart = [Node(("g",), "L", latency=8, table=[(0, 0, 0), (1, 0, 0)], role="output"),
             Node(("row",), "N", latency=7, table=[(0, 1, 0)], role="output")]
    _, start = scheduled(apart)
    assert sorted(start.values()) == [2, 3]
    shared = [Node(("g",), "L", latency=8, table=[(0, 0, 0), (1, 0, 0)], role="output"),
              Node(("row",), "N", latency=7, table=[(0, 0, 0)], role="output")]
    _, start = scheduled(shared)
    assert sorted(start.values()) == [2, 2]


def test_one_operand_write_a_cycle():
    # Two copies of one result: the first takes it off the bus, the second
    # a cycle later from the value store
    nodes = [Node(("w",), "L", latency=8, stores=("value",), role="output"),
             Node(("copy1",), "copy", inputs=[(("w",), "bus")], stores=("operand",)),
             Node(("copy2",), "copy", inputs=[(("w",), "bus")], stores=("operand",))]
    _, start = scheduled(nodes)
    assert sorted([start[("copy1",)], start[("copy2",)]]) == [8, 9]


def test_carried_entry_replaced_after_its_last_read():
    # The reader issues at 5 behind its own input; the new value may only
    # land from then on, so the writer issues no earlier than 5 - 7
    nodes = [Node(("late",), "N", latency=2, stores=("value",)),
             Node(("reader",), "N", latency=7, inputs=[(("late",), "value"), (("in", "x"), "operand")],
                  role="output"),
             Node(("writer",), "N", latency=7, stores=("operand",), overwrites=("in", "x"))]
    graph, start = scheduled(nodes)
    assert start[("reader",)] == 3
    assert start[("writer",)] + 7 >= start[("reader",)]
    start[("writer",)] = start[("reader",)] - 8
    assert any("replaces" in error for error in check(graph, start, limits=False))


# Checker on planted faults

def test_checker_rejects_a_node_one_cycle_early(forced):
    graph, start, _ = schedule_image(forced, variant_named("n8-l1"))
    assert check(graph, start) == []
    bad = dict(start)
    bad[("scale", 0)] -= 1
    errors = check(graph, bad, limits=False)
    assert any("addresses" in error and "scale" in error for error in errors), errors


def test_checker_rejects_two_rows_in_one_cycle(forced):
    graph, start, _ = schedule_image(forced, variant_named("n8-l1"))
    bad = dict(start)
    bad[("first", 1, 0)] = bad[("first", 0, 0)]
    errors = check(graph, bad, limits=False)
    assert any(error.startswith("N used 2 times") for error in errors), errors


def test_checker_rejects_a_missing_node(forced):
    graph, start, _ = schedule_image(forced, variant_named("n8-l1"))
    bad = dict(start)
    del bad[("rcp",)]
    assert check(graph, bad) == [f"{('rcp',)} not placed"]


def test_checker_rejects_a_late_step(forced):
    graph, start, _ = schedule_image(forced, variant_named("n8-l1"))
    late = {name: cycle + 30 for name, cycle in start.items()}
    for name, node in graph.nodes.items():
        if node.fixed is not None:
            late[name] = node.fixed
    errors = check(graph, late)
    assert any(error.startswith("DAC write") for error in errors) and any(e.startswith("step work") for e in errors)


# Graph shape

def empty_image(m):
    return Image("empty", m, 2, [0], {0: []}, [[] for _ in range(4)], set(), [], list(range(8)))


def issued(graph, kind):
    return [name for name, node in graph.nodes.items() if name[0] == kind]


def test_identity_rows_drop_minors():
    # m = 4: twenty minors and five determinants of six products
    graph = build_graph(empty_image(4), Variant())
    assert len(issued(graph, "minor")) == 20
    assert [graph.nodes[("det", d)].beats for d in range(5)] == [2] * 5
    # m = 3: the M23 minors are G_2a or -r_2 exactly, and each determinant
    # keeps three products
    graph = build_graph(empty_image(3), Variant())
    assert sorted(name[1:] for name in issued(graph, "minor")) == [
        ("M01", 0, 1), ("M01", 0, 2), ("M01", 0, 4), ("M01", 1, 2), ("M01", 1, 4), ("M01", 2, 4)]
    assert len(issued(graph, "det")) == 4
    assert ("G", 2, 1) in [p for p, _ in graph.nodes[("det", 0)].inputs]
    # m = 2: det G and the numerators are single minors
    graph = build_graph(empty_image(2), Variant())
    assert sorted(name[1:] for name in issued(graph, "minor")) == [("M01", 0, 1), ("M01", 0, 4), ("M01", 1, 4)]
    assert issued(graph, "det") == []
    # m = 1: det G is G_00 and the numerator is the residual
    graph = build_graph(empty_image(1), Variant())
    assert issued(graph, "minor") == [] and issued(graph, "det") == []
    assert graph.nodes[("rne", "det")].inputs == [(("G", 0, 0), "bus")]
    assert graph.nodes[("copy", "numerator", 0)].inputs == [(("res", 0), "bus")]


def test_residual_beats_follow_the_banks():
    # Three g-terms on word 23 of three lanes all want slot 3
    terms = [(0, 23, 0), (1, 23, 0), (2, 23, 0)]
    assert ss.pack_residual(3, terms, 4) == (3, [0, 1, 2])
    assert ss.pack_residual(3, terms, 4, bank_rule=False)[0] == 2
    # Lane 3 reads groups 2 and 3, so its words 22 and 24 go to different beats
    beats, choice = ss.pack_residual(1, [(1, 22, 0), (3, 22, 8), (3, 23, 9), (3, 24, 10)], 4)
    assert beats == 2 and choice[1] == choice[2] != choice[3] and choice[0] != choice[1]


def test_variant_names():
    assert variant_named("n4-l2-add-sine") == Variant(4, 2, True, True)
    assert variant_named("n8-l1-anybank") == Variant(bank_rule=False)
    assert len({v.name for v in ss.VARIANTS}) == 16
    with pytest.raises(ScheduleError):
        variant_named("n6-l1")


# Forced converter

def test_forced_image(forced):
    assert (forced.m, forced.passes, forced.lanes) == (2, 2, [0, 1])
    assert forced.ties == {(0, 0), (0, 1), (1, 0), (1, 1)}
    assert [len(t) for t in forced.gterms] == [1, 1, 0, 0]
    assert sum(len(rows) for rows in forced.rows.values()) == 4


def test_forced_figures_within_hand_bounds(forced):
    # No PASS rows, so the final state is the state at T_state = 4. The
    # fastest chain to dw with one L: read at 4, R sum at 6 (the second of
    # its row at 7, done 15), residual at 16 (done 24), numerator minor at 25
    # (done 33), copy at 33, scale at 35 (done 42), so dw >= 43. Two L take
    # both R sums at 6, and the adder is two cycles faster. A list schedule
    # waits only for busy units, and the sums and the solve take 16 beats,
    # so dw is at most 16 more. out_done follows w by T_y, the DAC by T_dac.
    for variant in ss.VARIANTS:
        graph, start, times = schedule_image(forced, variant)
        assert check(graph, start) == [], variant.name
        assert times["final_state"] == 4
        second_sum = 0 if variant.long_units == 2 and not variant.adder else 1
        least = 6 + second_sum + (6 if variant.adder else 8) + 1 + 8 + 1 + 8 + 2 + 7 + 1
        assert least in (41, 42, 43)
        assert least <= times["dw"] <= least + 16, variant.name
        assert times["w"] >= times["dw"] + 9
        assert times["out_done"] >= times["w"] - 1 + ss.T_Y
        assert times["dac"] == times["out_done"] + ss.T_DAC
        assert times["admitted"] and times["dac"] <= 87 and times["end"] <= 90, variant.name
        # Eight G and R sums (every entry has a tie term), two residual rows,
        # three minors, two w and one j VADD; four first and four second
        # parts and two scales on N
        assert times["busy_L"] + times["busy_adder"] == 16
        assert times["busy_adder"] == (8 if variant.adder else 0)
        assert times["busy_N"] == 10
        assert times["words"] <= 90
        assert times["value_peak"] <= ss.VALUE_ENTRIES and times["operand_peak"] <= ss.OPERAND_ENTRIES


def test_forced_against_the_second_core(forced):
    comparison = ss.compare_second_core(forced)
    assert comparison["second"] == 49
    assert comparison["static"] < comparison["second"]


def test_command_line(tmp_path, capsys):
    writes, meta = compile_text(converter_text("forced"))
    path = tmp_path / "forced.image.json"
    from kinglet.compiler import write_image
    write_image(path, writes, meta)
    assert ss.main([str(path), "--variant", "n8-l1"]) == 0
    printed = capsys.readouterr().out
    assert "forced m=2 P=2* n8-l1:" in printed and "admitted yes" in printed
    assert ss.main([str(tmp_path / "missing.image.json")]) == 1
