from kinglet import schedule
from kinglet.schedule import LaneRows, admit, largest_pass


def test_forced_timeline():
    # No PASS rows, so G, dw and w follow T_state alone. The second OUT row
    # of lane 1 is issued at dw + 1 = 62 and done at 62 + 11 = 73, and its
    # last HIST row is issued at 64 and written at 64 + 11 + 7 = 82.
    lanes = [LaneRows([], [(3, 2)], []), LaneRows([], [(5, 2), (2, 2)], [(2, 1), (2, 1)])]
    times = admit(lanes, 2, [2, 2], 2)
    assert times["g_assembled"] == 4 + 0 + 2 + 7
    assert times["dw"] == 13 + 12 + 12 + 1 + 12 + 11
    assert times["last_output"] == 73
    assert times["dac"] == 73 + 17
    assert times["end"] == 82
    assert not times["admitted"]


def test_npc_rows_are_not_admitted():
    # Three legs of six four-term diode rows, the load lane without PASS rows.
    # At P = 2: G at 23 + 1 + 2 + 7 = 33, residual 33 + 1 + 12 = 46, dw
    # 46 + 25 + 11 = 82, OUT rows done at 93, DAC at 110. Every further
    # pass adds 19.
    legs = [LaneRows([4] * 6, [(4, 4)], []) for _ in range(3)]
    load = LaneRows([], [(2, 2)], [(2, 1)] * 4)
    times = admit(legs + [load], 4, [2, 2, 4, 4], 2)
    assert times["final_state"] == 4 + 2 + 6 + 11
    assert [admit(legs + [load], 4, [2, 2, 4, 4], p)["dac"] for p in (2, 3, 4)] == [110, 129, 148]
    assert largest_pass(legs + [load], 4, [2, 2, 4, 4]) == 0


def test_wide_diode_rows():
    # Six diode rows of five terms take two issue cycles each
    lane = LaneRows([5] * 6, [], [])
    times = admit([lane], 1, [1], 2)
    assert times["final_state"] == 4 + 2 + 12 + 11


def test_no_pass_rows_misses_the_dac_at_every_p():
    # m = 4: G at 4 + 1 + 2 + 7 = 14, residual 14 + 1 + 12 = 27, dw
    # 27 + 25 + 11 = 63, second OUT row issued at 64 and done at 75, DAC at 92
    lane = LaneRows([], [(4, 4)] * 2, [(4, 4)] * 2)
    assert [admit([lane] * 4, 4, [4] * 4, p)["dac"] for p in (2, 3, 4)] == [92, 92, 92]
    assert largest_pass([lane] * 4, 4, [4] * 4) == 0


def test_without_out_rows_the_dac_follows_w():
    # With the OUT rows taken away the DAC waits only for w = 63 + 7 = 70,
    # and the second HIST row, issued at 64, is written at 64 + 11 + 7 = 82
    lane = LaneRows([], [], [(4, 4)] * 2)
    times = admit([lane] * 4, 4, [4] * 4, 2)
    assert (times["dac"], times["end"]) == (87, 82)
    assert times["admitted"]


def test_largest_sizes_table():
    # The reference load misses the DAC at 92 without PASS rows (above), so
    # no count of PASS rows is admitted at any P and every entry is -1
    table = schedule.largest_sizes()
    assert [(entry["passes"], entry["width"]) for entry in table] == [(2, 4), (2, 8), (3, 4), (3, 8), (4, 4), (4, 8)]
    assert all(entry["pass_rows"] == -1 for entry in table)


def test_latency_table_matches_the_core_page():
    import os
    import re
    page = os.path.join(os.path.dirname(__file__), "..", "..", "doc", "core.rst")
    text = open(page).read().split("Latency budget")[0]
    table = dict(re.findall(r"\* - ``(\w+)``\n\s+- (\d+)\n", text))
    for symbol, cycles in schedule.LATENCY.items():
        assert int(table[symbol]) == cycles, symbol
