# Interface solver: bit-exact core runs on a long step, solve latency, synthesis alone

SOLVER_BUILD := $(BUILD)/solver
SOLVER_RTL = rtl/core/kh_core_pkg.sv $(sort $(wildcard rtl/arith/kh_fdp.sv rtl/arith/kh_recip.sv)) \
  $(sort $(wildcard rtl/core/kh_solver*.sv))
SOLVER_PERIOD := 300

# The testbench rules come from tb.mk, which is read after this file, so the
# names used in prerequisites are set here
SOLVER_CORE_BIN := $(BUILD)/tb/core/obj/Vkh_core
SOLVER_IMAGES := lane1 lanes4 forced mixed natural natural_lines
SOLVER_IMAGE_lane1 := tests/cases/tb/lane1.image.json
SOLVER_IMAGE_lanes4 := tests/cases/tb/lanes4.image.json
SOLVER_IMAGE_forced := $(BUILD)/tb/cases/forced.image.json
SOLVER_IMAGE_mixed := $(BUILD)/tb/cases/mixed.image.json
SOLVER_IMAGE_natural := $(SOLVER_BUILD)/cases/natural.image.json
SOLVER_IMAGE_natural_lines := $(SOLVER_BUILD)/cases/natural_lines.image.json
SOLVER_CASES := $(SOLVER_IMAGE_natural) $(SOLVER_IMAGE_natural_lines)

# The diode bridges (m = 4 and m = 3) are not admitted today, so they are
# compiled for model runs only
$(SOLVER_BUILD)/cases/%.image.json: tests/cases/converters/%.net $(wildcard host/kinglet/*.py)
	@mkdir -p $(@D)
	$(PYTHON) -m kinglet.compile --unadmitted $< -o $@ > $(@D)/$*.log
SOLVER_INJECT := halt parity_pass parity_g parity_hist overflow_g overflow_hist

.PHONY: test-solver-exact solver-latency solver-synth solver-plant
TEST_TARGETS += test-solver-exact
FULL_TARGETS += solver-latency solver-synth

# The core testbench on a step long enough for any schedule, so that only
# wrong values fail. A run must compare steps and report no error.
solver_exact_check = grep -q "steps [1-9][0-9]* compared" $(1) && grep -q "(0 errors)" $(1)

define solver_exact_run
.PHONY: solver-exact-$(1)-$(2)
solver-exact-$(1)-$(2): $(SOLVER_CORE_BIN) $(SOLVER_IMAGE_$(1))
	@mkdir -p $(SOLVER_BUILD)/exact
	@$(SOLVER_CORE_BIN) +image=$(SOLVER_IMAGE_$(1)) +inject=$(2) +period=$(SOLVER_PERIOD) +out_limit=$(SOLVER_PERIOD) \
	  > $(SOLVER_BUILD)/exact/$(1)-$(2).log 2>&1; \
	  if $(call solver_exact_check,$(SOLVER_BUILD)/exact/$(1)-$(2).log); then echo "solver-exact $(1) $(2): PASS"; \
	  else grep -m5 -E "ERROR|FAIL" $(SOLVER_BUILD)/exact/$(1)-$(2).log; echo "solver-exact $(1) $(2): FAIL"; exit 1; fi

SOLVER_EXACT_RUNS += solver-exact-$(1)-$(2)
endef
$(foreach i,$(SOLVER_IMAGES),$(eval $(call solver_exact_run,$(i),none)))
$(foreach j,$(SOLVER_INJECT),$(eval $(call solver_exact_run,lanes4,$(j))))

test-solver-exact: $(SOLVER_CORE_BIN) tb-top-cases $(SOLVER_CASES)
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(SOLVER_EXACT_RUNS)

# A copy of the solver with the residual's share term of column 2 added instead of
# subtracted must fail the same check
SOLVER_PLANT := s/l_a\[6\] = negate(coef_word(share_out\[0\]));/l_a[6] = coef_word(share_out[0]);/
solver-plant: $(SOLVER_IMAGE_lanes4)
	@rm -rf $(SOLVER_BUILD)/plant && mkdir -p $(SOLVER_BUILD)/plant/rtl
	@cp rtl/core/*.sv $(SOLVER_BUILD)/plant/rtl/
	@tb/tools/plant.sh rtl/core/kh_solver.sv $(SOLVER_BUILD)/plant/rtl/kh_solver.sv "$(SOLVER_PLANT)"
	@$(TB_VERILATOR) --Mdir $(SOLVER_BUILD)/plant/obj --top-module kh_core -CFLAGS "$(TB_CFLAGS)" \
	  $(SOLVER_BUILD)/plant/rtl/kh_core_pkg.sv $$(ls $(SOLVER_BUILD)/plant/rtl/*.sv | grep -v kh_core_pkg) \
	  $(wildcard rtl/arith/*.sv) tb/core/core_tb.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) \
	  > $(SOLVER_BUILD)/plant/build.log 2>&1 || { tail -20 $(SOLVER_BUILD)/plant/build.log; echo "solver-plant: FAIL, build"; exit 1; }
	@$(SOLVER_BUILD)/plant/obj/Vkh_core +image=$(SOLVER_IMAGE_lanes4) +inject=none +steps=40 \
	  +period=$(SOLVER_PERIOD) +out_limit=$(SOLVER_PERIOD) > $(SOLVER_BUILD)/plant/run.log 2>&1 || true
	@if $(call solver_exact_check,$(SOLVER_BUILD)/plant/run.log); then \
	  echo "solver-plant: FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "ERROR" $(SOLVER_BUILD)/plant/run.log
	@echo "solver-plant: caught"

# Solve milestones from the core testbench with the solver's trace compiled in
SOLVER_TRACE_BIN := $(SOLVER_BUILD)/trace/obj/Vkh_core

$(SOLVER_TRACE_BIN): mk/tb.mk mk/solver.mk tb/core/core_tb.cpp $(wildcard rtl/core/*.sv rtl/arith/*.sv model/*.cpp model/*.h)
	@mkdir -p $(SOLVER_BUILD)/trace
	@$(TB_VERILATOR) --Mdir $(SOLVER_BUILD)/trace/obj --top-module kh_core -DKH_SOLVER_TRACE -CFLAGS "$(TB_CFLAGS)" \
	  $(TB_CORE_RTL) tb/core/core_tb.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) > $(SOLVER_BUILD)/trace/build.log 2>&1 \
	  || { tail -30 $(SOLVER_BUILD)/trace/build.log; echo "solver-latency: FAIL, build"; exit 1; }

# Each milestone as the largest cycle count over the steps, from go and from lanes_final
solver-latency: $(SOLVER_TRACE_BIN) tb-top-cases $(SOLVER_CASES)
	@rm -f $(SOLVER_BUILD)/trace/summary.txt
	@set -e; for i in $(SOLVER_IMAGES); do \
	  case $$i in lane1) image=$(SOLVER_IMAGE_lane1);; lanes4) image=$(SOLVER_IMAGE_lanes4);; \
	    forced) image=$(SOLVER_IMAGE_forced);; mixed) image=$(SOLVER_IMAGE_mixed);; \
	    natural) image=$(SOLVER_IMAGE_natural);; natural_lines) image=$(SOLVER_IMAGE_natural_lines);; esac; \
	  $(SOLVER_TRACE_BIN) +image=$$image +inject=none +steps=100 +period=$(SOLVER_PERIOD) +out_limit=$(SOLVER_PERIOD) \
	    > $(SOLVER_BUILD)/trace/$$i.log 2>&1 || true; \
	  grep -q "(0 errors)" $(SOLVER_BUILD)/trace/$$i.log || { echo "solver-latency: FAIL, $$i has errors"; exit 1; }; \
	  grep -q "^solver-trace w " $(SOLVER_BUILD)/trace/$$i.log || { echo "solver-latency: FAIL, no trace from $$i"; exit 1; }; \
	  awk -v image=$$i '/^solver-trace / { if (!($$2 in go) || $$3 > go[$$2]) go[$$2] = $$3; \
	      if (!($$2 in final) || $$4 > final[$$2]) final[$$2] = $$4; if (!($$2 in seen)) order[n++] = $$2; seen[$$2] = 1 } \
	    END { line = image; for (k = 0; k < n; k++) line = line sprintf(" %s %d/%d", order[k], go[order[k]], final[order[k]]); print line }' \
	    $(SOLVER_BUILD)/trace/$$i.log | tee -a $(SOLVER_BUILD)/trace/summary.txt; \
	done

# kh_solver alone, against the area limits of the specification's solver
SOLVER_LUT_LIMIT := 9500
SOLVER_FF_LIMIT := 6000

solver-synth: $(SOLVER_RTL)
	@mkdir -p $(SOLVER_BUILD)/synth
	yosys -l $(SOLVER_BUILD)/synth/yosys.log -p "read_slang $(SOLVER_RTL) --top kh_solver; \
	  synth_ecp5 -nowidelut -top kh_solver; tee -o $(SOLVER_BUILD)/synth/stat.txt stat" > /dev/null
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|MULT18X18D)$$" $(SOLVER_BUILD)/synth/stat.txt
	@awk -v lut=$(SOLVER_LUT_LIMIT) -v ff=$(SOLVER_FF_LIMIT) '$$2 == "LUT4" { l = $$1 } $$2 == "TRELLIS_FF" { f = $$1 } \
	  END { if (l == "" || f == "") { print "solver-synth: FAIL, no cell counts"; exit 1 } \
	    if (l > lut || f > ff) { printf "solver-synth: FAIL, %d LUT4 and %d FF against %d and %d\n", l, f, lut, ff; exit 1 } \
	    printf "solver-synth: PASS, %d LUT4 and %d FF against %d and %d\n", l, f, lut, ff }' $(SOLVER_BUILD)/synth/stat.txt
