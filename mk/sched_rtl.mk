# Scheduled core: lint, unit benches, hierarchical synthesis, out-of-context place and route

SCHED_BUILD := $(BUILD)/sched_rtl
SCHED_RTL := rtl/core/kh_core_pkg.sv rtl/arith/kh_fdp.sv rtl/arith/kh_recip.sv rtl/core/kh_table.sv \
	rtl/sched/kh_sched_pkg.sv rtl/sched/kh_sched_store.sv rtl/sched/kh_sched_sine.sv \
	rtl/sched/kh_sched_ucode.sv rtl/sched/kh_sched_core.sv

.PHONY: test-sched-lint
TEST_TARGETS += test-sched-lint

# A copy with one unused signal must fail the same lint
test-sched-lint:
	@mkdir -p $(SCHED_BUILD)/plant
	verilator --lint-only -Wall --top-module kh_sched_core $(SCHED_RTL)
	yosys -q -p "read_slang $(SCHED_RTL) --top kh_sched_core"
	sed 's/^endmodule/    logic planted_spare;\nendmodule/' rtl/sched/kh_sched_core.sv > $(SCHED_BUILD)/plant/kh_sched_core.sv
	@if verilator --lint-only -Wall --top-module kh_sched_core $(filter-out rtl/sched/kh_sched_core.sv,$(SCHED_RTL)) \
	    $(SCHED_BUILD)/plant/kh_sched_core.sv > $(SCHED_BUILD)/plant/lint.log 2>&1; then \
	    echo "test-sched-lint: planted warning was not caught"; exit 1; \
	fi
	@grep -q "planted_spare" $(SCHED_BUILD)/plant/lint.log
	@echo "test-sched-lint: clean under verilator and slang, planted warning caught"
