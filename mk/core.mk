# Solver core: lint, smoke run, out-of-context synthesis

CORE_BUILD := $(BUILD)/core
CORE_RTL := rtl/core/kh_core_pkg.sv $(sort $(wildcard rtl/arith/*.sv)) rtl/core/kh_table.sv \
	rtl/core/kh_lane.sv rtl/core/kh_solver.sv rtl/core/kh_sources.sv rtl/core/kh_core.sv
CORE_SMOKE := $(CORE_BUILD)/smoke/obj/Vkh_core_smoke

.PHONY: test-core-lint test-core-smoke core-latency core-synth core-units
TEST_TARGETS += test-core-lint test-core-smoke
FULL_TARGETS += core-latency core-synth core-units

# A copy with one unused signal must fail the same lint
test-core-lint:
	@mkdir -p $(CORE_BUILD)/plant
	verilator --lint-only -Wall --top-module kh_core $(CORE_RTL)
	yosys -q -p "read_slang $(CORE_RTL) --top kh_core"
	sed 's/^endmodule/    logic planted_spare;\nendmodule/' rtl/core/kh_core.sv > $(CORE_BUILD)/plant/kh_core.sv
	@if verilator --lint-only -Wall --top-module kh_core $(filter-out rtl/core/kh_core.sv,$(CORE_RTL)) \
	    $(CORE_BUILD)/plant/kh_core.sv > $(CORE_BUILD)/plant/lint.log 2>&1; then \
	    echo "test-core-lint: planted warning was not caught"; exit 1; \
	fi
	@grep -q "planted_spare" $(CORE_BUILD)/plant/lint.log
	@echo "test-core-lint: clean under verilator and slang, planted warning caught"

$(CORE_SMOKE): $(CORE_RTL) rtl/core/smoke/kh_core_smoke.sv
	@mkdir -p $(CORE_BUILD)/smoke
	verilator --binary --timing --timescale 1ns/1ps -j 8 --output-split 4000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module kh_core_smoke \
	    -Mdir $(CORE_BUILD)/smoke/obj $(CORE_RTL) rtl/core/smoke/kh_core_smoke.sv > $(CORE_BUILD)/smoke/build.log

# The step does not fit in 90 cycles yet, so the functional run uses a 180-cycle step
test-core-smoke: $(CORE_SMOKE)
	$(CORE_SMOKE) +period=180 +steps=8 > $(CORE_BUILD)/smoke/run.log
	@cat $(CORE_BUILD)/smoke/run.log | grep -v '^-'
	@grep -q '^PASS kh_core smoke' $(CORE_BUILD)/smoke/run.log
	@set -e; for p in 1 2 3; do \
	    $(CORE_SMOKE) +period=180 +steps=4 +plant=$$p > $(CORE_BUILD)/smoke/plant$$p.log; \
	    grep -q '^FAIL kh_core smoke' $(CORE_BUILD)/smoke/plant$$p.log; \
	done
	@echo "test-core-smoke: planted wrong expectations (w, CRC, overrun) caught"

# The smoke run again, with the cycle of each milestone of its second step
CORE_MILESTONES := $(CORE_BUILD)/milestones/obj/Vcore_milestones

$(CORE_MILESTONES): $(CORE_RTL) rtl/core/smoke/kh_core_smoke.sv tb/core/core_milestones.sv
	@mkdir -p $(CORE_BUILD)/milestones
	verilator --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module core_milestones \
	    -Mdir $(CORE_BUILD)/milestones/obj $(CORE_RTL) rtl/core/smoke/kh_core_smoke.sv tb/core/core_milestones.sv \
	    > $(CORE_BUILD)/milestones/build.log

core-latency: $(CORE_SMOKE) $(CORE_MILESTONES)
	@set -e; for p in 2 3 4; do \
	    $(CORE_MILESTONES) +period=300 +steps=4 +passes=$$p > $(CORE_BUILD)/milestones/p$$p.log; \
	    grep -q '^PASS kh_core smoke' $(CORE_BUILD)/milestones/p$$p.log; \
	    grep -q '^milestones:' $(CORE_BUILD)/milestones/p$$p.log; \
	    grep -E '^(latency|milestones)' $(CORE_BUILD)/milestones/p$$p.log; \
	done
	$(CORE_SMOKE) +period=90 +steps=8 > $(CORE_BUILD)/smoke/step90.log
	@grep -v '^-' $(CORE_BUILD)/smoke/step90.log
	@grep -q '^PASS kh_core smoke' $(CORE_BUILD)/smoke/step90.log

core-synth: $(CORE_BUILD)/ooc/kh_core_routed.json

$(CORE_BUILD)/ooc/kh_core.json: $(CORE_RTL)
	@mkdir -p $(CORE_BUILD)/ooc
	yosys -l $(CORE_BUILD)/ooc/yosys.log -p "read_slang $(CORE_RTL) --top kh_core; \
	    synth_ecp5 -nowidelut -top kh_core -json $@; tee -o $(CORE_BUILD)/ooc/stat.txt stat" > /dev/null

$(CORE_BUILD)/ooc/kh_core_routed.json: $(CORE_BUILD)/ooc/kh_core.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --seed 1 \
	    --json $< --write $@ --report $(CORE_BUILD)/ooc/report.json \
	    -l $(CORE_BUILD)/ooc/nextpnr.log

# Logic cells of every unit of one core, hierarchy kept (outside CI, about 4 minutes)
.PHONY: core-breakdown
FULL_TARGETS += core-breakdown
core-breakdown: $(CORE_BUILD)/breakdown/stat.txt
	$(PYTHON) tools/cell_breakdown.py $< --top kh_core | tee $(CORE_BUILD)/breakdown/cells.txt

$(CORE_BUILD)/breakdown/stat.txt: $(CORE_RTL)
	@mkdir -p $(CORE_BUILD)/breakdown
	yosys -q -l $(CORE_BUILD)/breakdown/yosys.log -p "read_slang --keep-hierarchy $(CORE_RTL) --top kh_core; \
	    hierarchy -top kh_core; synth_ecp5 -nowidelut -noflatten -top kh_core; tee -q -o $@ stat"

# Each unit alone, the units inside it as black boxes, against its budget:
# top, black boxes, LUT4 limit, FF limit (- for none)
CORE_UNITS := lane sources core
CORE_UNIT_lane := kh_lane kh_fdp* 1500 -
CORE_UNIT_sources := kh_sources kh_sine* 1500 -
CORE_UNIT_core := kh_core kh_lane*,kh_solver*,kh_sources* 2000 2500

define core_unit_rule
$(CORE_BUILD)/units/$(1).stat: $(CORE_RTL)
	@mkdir -p $(CORE_BUILD)/units
	yosys -q -l $(CORE_BUILD)/units/$(1).log -p "read_slang --keep-hierarchy $(CORE_RTL) --top $(word 1,$(CORE_UNIT_$(1))); \
	    hierarchy -top $(word 1,$(CORE_UNIT_$(1))); $(foreach b,$(subst $(comma), ,$(word 2,$(CORE_UNIT_$(1)))),blackbox $(b);) \
	    synth_ecp5 -nowidelut -top $(word 1,$(CORE_UNIT_$(1))); tee -q -o $$@ stat" > /dev/null

core-units: core-unit-$(1)
.PHONY: core-unit-$(1)
core-unit-$(1): $(CORE_BUILD)/units/$(1).stat
	@lut=$$$$(awk '$$$$2 == "LUT4" {print $$$$1}' $$<); ff=$$$$(awk '$$$$2 == "TRELLIS_FF" {print $$$$1}' $$<); \
	  ram=$$$$(awk '$$$$2 == "TRELLIS_DPR16X4" {print $$$$1}' $$<); \
	  if [ -z "$$$$lut" ] || [ -z "$$$$ff" ]; then echo "core-unit-$(1): FAIL, no LUT4 or FF count in $$<"; exit 1; fi; \
	  echo "core-unit-$(1): $(word 1,$(CORE_UNIT_$(1))) without $(word 2,$(CORE_UNIT_$(1))): $$$$lut LUT4 (limit $(word 3,$(CORE_UNIT_$(1)))), $$$$ff FF (limit $(word 4,$(CORE_UNIT_$(1)))), $$$${ram:-0} DPR16X4"; \
	  if [ $$$$lut -gt $(word 3,$(CORE_UNIT_$(1))) ]; then echo "core-unit-$(1): FAIL, LUT4 over the limit"; exit 1; fi; \
	  if [ "$(word 4,$(CORE_UNIT_$(1)))" != - ] && [ $$$$ff -gt $(word 4,$(CORE_UNIT_$(1))) ]; then \
	    echo "core-unit-$(1): FAIL, FF over the limit"; exit 1; fi
endef
comma := ,
$(foreach u,$(CORE_UNITS),$(eval $(call core_unit_rule,$(u))))

# Planted faults in the new lane, core and source logic, each caught by the core testbench
.PHONY: core-plants
FULL_TARGETS += core-plants
core-plants: tb/core/make_hist_case.py tests/cases/tb/lane1.image.json
	@$(MAKE) --no-print-directory $(TB_CORE_BIN) $(TB_CORE_IMAGE_lanes4) $(TB_CORE_IMAGE_mixed)
	@mkdir -p $(CORE_BUILD)/cases
	$(PYTHON) tb/core/make_hist_case.py tests/cases/tb/lane1.image.json $(CORE_BUILD)/cases/lane1_hist.image.json
	tb/core/run_plants.sh tb/core/plants.tsv $(CORE_BUILD)/plants $(TB_CORE_BIN) lanes4=$(TB_CORE_IMAGE_lanes4) \
	    mixed=$(TB_CORE_IMAGE_mixed) lane1_hist=$(CORE_BUILD)/cases/lane1_hist.image.json
