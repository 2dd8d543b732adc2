# Scheduled core: lint, unit benches, hierarchical synthesis, out-of-context place and route

SCHED_BUILD := $(BUILD)/sched_rtl
SCHED_RTL_FILES := rtl/core/kh_core_pkg.sv rtl/arith/kh_fdp.sv rtl/arith/kh_recip.sv rtl/core/kh_table.sv \
	rtl/sched/kh_sched_pkg.sv rtl/sched/kh_sched_store.sv rtl/sched/kh_sched_sine.sv \
	rtl/sched/kh_sched_ucode.sv rtl/sched/kh_sched_lutram.sv rtl/sched/kh_sched_issue.sv \
	rtl/sched/kh_sched_sources.sv rtl/sched/kh_sched_switches.sv \
	rtl/sched/kh_sched_core.sv

# The table stores instantiate DP16KD for synthesis, whose model gives yosys its ports
SCHED_SLANG := --blackboxed-module DP16KD rtl/top/sim/DP16KD.sv

# Registers whose outputs are marked keep stay as written, as in flow/synth.tcl
SCHED_KEEP := setattr -set keep 1 w:* a:keep %i %ci1:+[Q] c:* %i

.PHONY: test-sched-lint
TEST_TARGETS += test-sched-lint

# A copy with one unused signal must fail the same lint
test-sched-lint:
	@mkdir -p $(SCHED_BUILD)/plant
	verilator --lint-only -Wall --top-module kh_sched_core $(SCHED_RTL_FILES)
	yosys -q -p "read_slang $(SCHED_SLANG) $(SCHED_RTL_FILES) --top kh_sched_core"
	sed 's/^endmodule/    logic planted_spare;\nendmodule/' rtl/sched/kh_sched_core.sv > $(SCHED_BUILD)/plant/kh_sched_core.sv
	@if verilator --lint-only -Wall --top-module kh_sched_core $(filter-out rtl/sched/kh_sched_core.sv,$(SCHED_RTL_FILES)) \
	    $(SCHED_BUILD)/plant/kh_sched_core.sv > $(SCHED_BUILD)/plant/lint.log 2>&1; then \
	    echo "test-sched-lint: planted warning was not caught"; exit 1; \
	fi
	@grep -q "planted_spare" $(SCHED_BUILD)/plant/lint.log
	@echo "test-sched-lint: clean under verilator and slang, planted warning caught"

# Logic cells of every unit with the hierarchy kept (outside CI, a few minutes)
.PHONY: sched-breakdown
FULL_TARGETS += sched-breakdown
sched-breakdown: $(SCHED_BUILD)/breakdown/stat.txt
	$(PYTHON) tools/cell_breakdown.py $< --top kh_sched_core | tee $(SCHED_BUILD)/breakdown/cells.txt

$(SCHED_BUILD)/breakdown/stat.txt: $(SCHED_RTL_FILES)
	@mkdir -p $(SCHED_BUILD)/breakdown
	yosys -q -l $(SCHED_BUILD)/breakdown/yosys.log -p "read_slang --keep-hierarchy $(SCHED_SLANG) $(SCHED_RTL_FILES) --top kh_sched_core; $(SCHED_KEEP); \
	    hierarchy -top kh_sched_core; synth_ecp5 -nowidelut -noflatten -top kh_sched_core; tee -q -o $@ stat"

# Flat synthesis and out-of-context place and route at the solver clock, seed
# 1 and seeds 2 to 4 (outside CI)
.PHONY: sched-route
FULL_TARGETS += sched-route
SCHED_SEEDS ?= 1 2 3 4

$(SCHED_BUILD)/ooc/kh_sched_core.json: $(SCHED_RTL_FILES)
	@mkdir -p $(SCHED_BUILD)/ooc
	yosys -l $(SCHED_BUILD)/ooc/yosys.log -p "read_slang $(SCHED_SLANG) $(SCHED_RTL_FILES) --top kh_sched_core; $(SCHED_KEEP); \
	    synth_ecp5 -nowidelut -top kh_sched_core -json $@; tee -o $(SCHED_BUILD)/ooc/stat.txt stat" > /dev/null

$(SCHED_BUILD)/ooc/seed%/routed.json: $(SCHED_BUILD)/ooc/kh_sched_core.json
	@mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93.75 --placer static --seed $* \
	    --json $< --write $@ --report $(dir $@)report.json -l $(dir $@)nextpnr.log > /dev/null 2>&1

sched-route: $(foreach s,$(SCHED_SEEDS),$(SCHED_BUILD)/ooc/seed$(s)/routed.json)
	@for s in $(SCHED_SEEDS); do \
	    echo "seed $$s: $$(grep -E "Max frequency for clock" $(SCHED_BUILD)/ooc/seed$$s/nextpnr.log | tail -1)"; \
	done

# Smoke run on a hand-written microprogram with exact values, and planted faults
SCHED_SMOKE := $(SCHED_BUILD)/smoke/obj/Vsched_smoke
.PHONY: test-sched-smoke
TEST_TARGETS += test-sched-smoke

$(SCHED_SMOKE): $(SCHED_RTL_FILES) tb/sched_rtl/sched_smoke.sv
	@mkdir -p $(SCHED_BUILD)/smoke
	verilator --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
	    --assert --top-module sched_smoke -Mdir $(SCHED_BUILD)/smoke/obj $(SCHED_RTL_FILES) tb/sched_rtl/sched_smoke.sv \
	    > $(SCHED_BUILD)/smoke/build.log

test-sched-smoke: $(SCHED_SMOKE)
	$(SCHED_SMOKE) > $(SCHED_BUILD)/smoke/run.log 2>&1 || true
	@grep -E '^(PASS|FAIL)|Error' $(SCHED_BUILD)/smoke/run.log | head -20
	@grep -q '^PASS kh_sched_core smoke' $(SCHED_BUILD)/smoke/run.log
	@! grep -q '%Error' $(SCHED_BUILD)/smoke/run.log
	@set -e; for p in 1 2 3 4; do \
	    $(SCHED_SMOKE) +plant=$$p > $(SCHED_BUILD)/smoke/plant$$p.log 2>&1 || true; \
	    if grep -q '^PASS' $(SCHED_BUILD)/smoke/plant$$p.log; then echo "test-sched-smoke: plant $$p not caught"; exit 1; fi; \
	done
	@echo "test-sched-smoke: planted program faults (operand index, two-beat row, source offset, CRC expectation) caught"
	@set -e; while IFS='|' read -r p message; do \
	    $(SCHED_SMOKE) +plant=$$p > $(SCHED_BUILD)/smoke/plant$$p.log 2>&1 || true; \
	    if ! grep -q "$$message" $(SCHED_BUILD)/smoke/plant$$p.log; then \
	        echo "test-sched-smoke: plant $$p not caught by its assertion ($$message)"; exit 1; fi; \
	done < tb/sched_rtl/rule_plants.txt
	@echo "test-sched-smoke: $$(wc -l < tb/sched_rtl/rule_plants.txt) programs that break a timing rule caught by their assertions"
	@mkdir -p $(SCHED_BUILD)/smoke/overflow_plant
	sed "s/op_value\[42:35\] == 8'hfe \&\&/op_value[42:35] == 8'hfd \&\&/" rtl/sched/kh_sched_core.sv \
	    > $(SCHED_BUILD)/smoke/overflow_plant/kh_sched_core.sv
	@! cmp -s rtl/sched/kh_sched_core.sv $(SCHED_BUILD)/smoke/overflow_plant/kh_sched_core.sv
	verilator --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --assert \
	    --top-module sched_smoke -Mdir $(SCHED_BUILD)/smoke/overflow_plant/obj $(filter-out rtl/sched/kh_sched_core.sv,$(SCHED_RTL_FILES)) \
	    $(SCHED_BUILD)/smoke/overflow_plant/kh_sched_core.sv tb/sched_rtl/sched_smoke.sv > $(SCHED_BUILD)/smoke/overflow_plant/build.log
	$(SCHED_BUILD)/smoke/overflow_plant/obj/Vsched_smoke > $(SCHED_BUILD)/smoke/overflow_plant/run.log 2>&1 || true
	@grep -q "RNE18 overflow of" $(SCHED_BUILD)/smoke/overflow_plant/run.log
	@echo "test-sched-smoke: a planted RNE18 overflow formula caught by its assertion"
	@mkdir -p $(SCHED_BUILD)/smoke/load_plant
	sed "s/load_shown_value <= load_value;/load_shown_value <= '0;/" rtl/sched/kh_sched_core.sv \
	    > $(SCHED_BUILD)/smoke/load_plant/kh_sched_core.sv
	@! cmp -s rtl/sched/kh_sched_core.sv $(SCHED_BUILD)/smoke/load_plant/kh_sched_core.sv
	verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --assert \
	    --top-module sched_smoke -Mdir $(SCHED_BUILD)/smoke/load_plant/obj $(filter-out rtl/sched/kh_sched_core.sv,$(SCHED_RTL_FILES)) \
	    $(SCHED_BUILD)/smoke/load_plant/kh_sched_core.sv tb/sched_rtl/sched_smoke.sv > $(SCHED_BUILD)/smoke/load_plant/build.log
	$(SCHED_BUILD)/smoke/load_plant/obj/Vsched_smoke > $(SCHED_BUILD)/smoke/load_plant/run.log 2>&1 || true
	@grep -q "FAIL first load: load value 0 is" $(SCHED_BUILD)/smoke/load_plant/run.log
	@echo "test-sched-smoke: a load presenting zero for its values caught"

# Microprogram memory against a word array, and two planted copies that must
# fail (a write of register 0 or 1 clears the bits of register 8, a write of
# register 8 overwrites the bytes it shares)
SCHED_UCODE_CHECK := $(SCHED_BUILD)/ucode
.PHONY: test-sched-ucode
TEST_TARGETS += test-sched-ucode

test-sched-ucode: rtl/sched/kh_sched_ucode.sv tb/sched_rtl/ucode_check.sv
	@mkdir -p $(SCHED_UCODE_CHECK)/plant1 $(SCHED_UCODE_CHECK)/plant2
	sed 's/we\[8\] ? wdata\[BIT\] : column\[9\*l + 8\]/we[8] ? wdata[BIT] : 1'"'"'b0/' $< > $(SCHED_UCODE_CHECK)/plant1/kh_sched_ucode.sv
	sed 's/we\[c\] ? wdata\[8\*l +: 8\] : column\[9\*l +: 8\]/wdata[8*l +: 8]/' $< > $(SCHED_UCODE_CHECK)/plant2/kh_sched_ucode.sv
	@set -e; for d in . plant1 plant2; do \
	    src=$$( [ $$d = . ] && echo $< || echo $(SCHED_UCODE_CHECK)/$$d/kh_sched_ucode.sv ); \
	    if [ $$d != . ] && cmp -s $< $$src; then echo "test-sched-ucode: $$d not planted"; exit 1; fi; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ucode_check \
	        -Mdir $(SCHED_UCODE_CHECK)/$$d/obj $$src tb/sched_rtl/ucode_check.sv > $(SCHED_UCODE_CHECK)/$$d/build.log 2>&1 \
	        || { tail -20 $(SCHED_UCODE_CHECK)/$$d/build.log; echo "test-sched-ucode: FAIL, build of $$d"; exit 1; }; \
	    $(SCHED_UCODE_CHECK)/$$d/obj/Vucode_check > $(SCHED_UCODE_CHECK)/$$d/run.log 2>&1 || true; \
	done
	@grep '^PASS kh_sched_ucode check' $(SCHED_UCODE_CHECK)/run.log || { cat $(SCHED_UCODE_CHECK)/run.log; echo "test-sched-ucode: FAIL"; exit 1; }
	@for p in plant1 plant2; do grep -q '^FAIL kh_sched_ucode check' $(SCHED_UCODE_CHECK)/$$p/run.log \
	    || { echo "test-sched-ucode: $$p not caught"; exit 1; }; done
	@echo "test-sched-ucode: equal to the word array, two planted faults caught"

# LUT RAM sources against their flip-flop form, free-running and under the
# core's source lock, and two planted faults that must fail
SCHED_SOURCES := $(SCHED_BUILD)/sources/obj/Vsources_equiv
.PHONY: test-sched-sources
TEST_TARGETS += test-sched-sources

$(SCHED_SOURCES): rtl/core/kh_core_pkg.sv rtl/sched/kh_sched_lutram.sv rtl/sched/kh_sched_sources.sv \
  tb/sched_rtl/sources_ref.sv tb/sched_rtl/sources_equiv.sv
	@mkdir -p $(SCHED_BUILD)/sources
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sources_equiv \
	    -Mdir $(SCHED_BUILD)/sources/obj $^ > $(SCHED_BUILD)/sources/build.log 2>&1 \
	    || { tail -20 $(SCHED_BUILD)/sources/build.log; echo "test-sched-sources: FAIL, build"; exit 1; }

test-sched-sources: $(SCHED_SOURCES)
	@set -e; for mode in 0 1; do \
	    $(SCHED_SOURCES) +lock=$$mode > $(SCHED_BUILD)/sources/lock$$mode.log 2>&1 || true; \
	    tail -2 $(SCHED_BUILD)/sources/lock$$mode.log; \
	    grep -q '^PASS sources equivalence' $(SCHED_BUILD)/sources/lock$$mode.log; \
	done
	@set -e; for plant in 1 2; do \
	    $(SCHED_SOURCES) +plant=$$plant > $(SCHED_BUILD)/sources/plant$$plant.log 2>&1 || true; \
	    if ! grep -q '^FAIL sources equivalence' $(SCHED_BUILD)/sources/plant$$plant.log; then \
	        echo "test-sched-sources: plant $$plant not caught"; exit 1; fi; \
	done
	@echo "test-sched-sources: equal to the flip-flop form with and without the lock, planted faults caught"
