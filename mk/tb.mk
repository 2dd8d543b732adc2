# Testbenches

TB_BUILD := $(BUILD)/tb
TB_VERILATOR := verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
TB_CFLAGS := -std=c++17 -O1 -I$(CURDIR)/tb/arith -I$(CURDIR)/model
TB_ARITH_MODEL := $(CURDIR)/model/kh_arith_c.cpp $(CURDIR)/model/arith.cpp

.PHONY: test-tb-arith test-arith-latency
TEST_TARGETS += test-tb-arith test-arith-latency
TB_JOBS ?= 4

# Each test target runs its parts in parallel and fails if any part fails
test-tb-arith:
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(TB_ARITH_RUNS)

# Latency targets of the units that the core uses, apart from the results
test-arith-latency:
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(TB_TARGET_RUNS)

# A missing unit or model fails the build step, never skips it
tb_require = @for f in $(1); do test -f $$f || { echo "$@: FAIL, $$f is missing"; exit 1; }; done

# FDP configurations: LONG, TERMS, SLOTS, PASS, PASS_OPERAND, round modes, latency symbols of the
# result and of the sign in the core table, and the latency targets of result and sign (- for none,
# a symbol for the table's figure). Other parameters are in TB_FDP_PARAM_<name>.
TB_FDP_CONFIGS := lane long long0 gsum adder vadd scale source ncore lcore
TB_FDP_lane   := 0 8 4 1 0 15 L_n L_sign 7 5
TB_FDP_long   := 1 8 4 1 0 15 L_l - 8 -
TB_FDP_long0  := 1 8 4 0 0 15 - - - -
TB_FDP_gsum   := 1 0 1 4 0 12 L_g - 4 -
TB_FDP_adder  := 1 0 1 5 0 15 L_add - 4 -
TB_FDP_vadd   := 1 0 0 2 0 8 L_add - - -
TB_FDP_scale  := 0 1 1 1 0 15 - - - -
TB_FDP_source := 0 1 1 1 1 15 - - 6 -
TB_FDP_ncore  := 0 8 8 1 0 15 L_n L_sign L_n L_sign
TB_FDP_lcore  := 1 8 4 1 0 15 L_l - L_l -
TB_FDP_PARAM_ncore := MULT_ALIGN=6
TB_FDP_PARAM_lcore := SPLIT=1 MULT_ALIGN=4

# N and L of the scheduled core, whose microprogram counts on their latencies,
# so these must equal the table's figures rather than stay within them
TB_FDP_EXACT := ncore lcore

# A figure from the core table, or -1 for none
tb_table = $(if $(filter -,$(1)),-1,$$$$($(PYTHON) tb/tools/doc_latency.py doc/core.rst $(1)))
tb_limit = $(if $(filter -,$(1)),-1,$(if $(filter L_%,$(1)),$(call tb_table,$(1)),$(1)))
tb_exact = $(if $(filter $(1),$(TB_FDP_EXACT)),+exact=1)

tb_fdp_gflags = -GLONG=$(word 1,$(TB_FDP_$(1))) -GTERMS=$(word 2,$(TB_FDP_$(1))) -GSLOTS=$(word 3,$(TB_FDP_$(1))) \
  -GPASS=$(word 4,$(TB_FDP_$(1))) -GPASS_OPERAND=$(word 5,$(TB_FDP_$(1))) $(addprefix -G,$(TB_FDP_PARAM_$(1)))
tb_fdp_defines = -DFDP_LONG=$(word 1,$(TB_FDP_$(1))) -DFDP_TERMS=$(word 2,$(TB_FDP_$(1))) -DFDP_SLOTS=$(word 3,$(TB_FDP_$(1))) \
  -DFDP_PASS=$(word 4,$(TB_FDP_$(1))) -DFDP_OPERAND=$(word 5,$(TB_FDP_$(1))) -DFDP_ROUNDS=$(word 6,$(TB_FDP_$(1))) \
  $(addprefix -DFDP_,$(TB_FDP_PARAM_$(1)))
TB_FDP_SOURCES := mk/tb.mk tb/arith/fdp_tb.cpp tb/arith/fdp_gen.h tb/arith/fdp_ref.h tb/arith/model_ops.h tb/arith/fdp_wrap.sv

define tb_fdp_rule
$(TB_BUILD)/arith/fdp_$(1)/Vfdp_wrap: $(TB_FDP_SOURCES) $$(wildcard rtl/arith/kh_fdp.sv $(TB_ARITH_MODEL))
	$$(call tb_require,rtl/arith/kh_fdp.sv $(TB_ARITH_MODEL))
	@mkdir -p $(TB_BUILD)/arith
	@$(TB_VERILATOR) --Mdir $(TB_BUILD)/arith/fdp_$(1) --top-module fdp_wrap $(call tb_fdp_gflags,$(1)) \
	  -CFLAGS "$(TB_CFLAGS) -DFDP_NAME=\\\"fdp_$(1)\\\" $(call tb_fdp_defines,$(1))" \
	  tb/arith/fdp_wrap.sv rtl/arith/kh_fdp.sv tb/arith/fdp_tb.cpp $(TB_ARITH_MODEL) > $(TB_BUILD)/arith/fdp_$(1).build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/arith/fdp_$(1).build.log; echo "fdp_$(1): FAIL, build"; exit 1; }

.PHONY: tb-fdp-$(1)
tb-fdp-$(1): $(TB_BUILD)/arith/fdp_$(1)/Vfdp_wrap
	@set -o pipefail; table=$(call tb_table,$(word 7,$(TB_FDP_$(1)))) && sign_table=$(call tb_table,$(word 8,$(TB_FDP_$(1)))) \
	  && $$< +table=$$$$table +sign_table=$$$$sign_table +limit=-1 +sign_limit=-1 $(call tb_exact,$(1)) $(TB_FDP_ARGS) \
	  | tee $(TB_BUILD)/arith/fdp_$(1).log

# The same testbench on the directed rows and a few random ones, held to the latency targets
.PHONY: tb-target-fdp-$(1)
tb-target-fdp-$(1): $(TB_BUILD)/arith/fdp_$(1)/Vfdp_wrap
	@set -o pipefail; limit=$(call tb_limit,$(word 9,$(TB_FDP_$(1)))) && sign_limit=$(call tb_limit,$(word 10,$(TB_FDP_$(1)))) \
	  && $$< +rows=2000 +table=-1 +sign_table=-1 +limit=$$$$limit +sign_limit=$$$$sign_limit $(call tb_exact,$(1)) \
	  | tee $(TB_BUILD)/arith/target_fdp_$(1).log | grep -E "latency|PASS|FAIL"

TB_ARITH_RUNS += tb-fdp-$(1)
TB_TARGET_RUNS += $(if $(filter-out - -,$(wordlist 9,10,$(TB_FDP_$(1)))),tb-target-fdp-$(1))
endef
$(foreach c,$(TB_FDP_CONFIGS),$(eval $(call tb_fdp_rule,$(c))))

# Long random runs outside CI, three seeds each
.PHONY: tb-arith-long
FULL_TARGETS += tb-arith-long
tb-arith-long:
	@rm -f $(TB_BUILD)/arith-long.log
	@for seed in 11 12 13; do \
	  rm -f $(TB_BUILD)/arith/*.log; $(MAKE) --no-print-directory -k test-tb-arith TB_FDP_ARGS="+seed=$$seed +rows=2000000" > /dev/null 2>&1; \
	  grep -h -E "^(fdp_[a-z0-9]*|recip): (PASS|FAIL)" $(TB_BUILD)/arith/*.log | sed "s/^/seed $$seed /" \
	    | tee -a $(TB_BUILD)/arith-long.log; \
	done
	@test -s $(TB_BUILD)/arith-long.log && ! grep -q FAIL $(TB_BUILD)/arith-long.log

# Reciprocal: define, top module, latency symbol, latency target
TB_UNITS := recip
TB_UNIT_recip := UNIT_RECIP recip_wrap L_rcp 6

define tb_unit_rule
$(TB_BUILD)/arith/$(1)/V$(word 2,$(TB_UNIT_$(1))): mk/tb.mk tb/arith/unit_tb.cpp tb/arith/fdp_ref.h tb/arith/recip_wrap.sv rtl/arith/kh_fdp.sv \
  $$(wildcard rtl/arith/kh_$(1).sv $(TB_ARITH_MODEL))
	$$(call tb_require,rtl/arith/kh_$(1).sv $(TB_ARITH_MODEL))
	@mkdir -p $(TB_BUILD)/arith
	@$(TB_VERILATOR) --Mdir $(TB_BUILD)/arith/$(1) --top-module $(word 2,$(TB_UNIT_$(1))) -y rtl/arith -y tb/arith \
	  -CFLAGS "$(TB_CFLAGS) -D$(word 1,$(TB_UNIT_$(1)))" \
	  $(if $(filter recip_wrap,$(word 2,$(TB_UNIT_$(1)))),tb/arith/recip_wrap.sv) rtl/arith/kh_$(1).sv tb/arith/unit_tb.cpp \
	  $(TB_ARITH_MODEL) > $(TB_BUILD)/arith/$(1).build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/arith/$(1).build.log; echo "$(1): FAIL, build"; exit 1; }

.PHONY: tb-$(1) tb-target-$(1)
tb-$(1): $(TB_BUILD)/arith/$(1)/V$(word 2,$(TB_UNIT_$(1)))
	@set -o pipefail; table=$(call tb_table,$(word 3,$(TB_UNIT_$(1)))) \
	  && $$< +table=$$$$table +limit=-1 $(TB_FDP_ARGS) | tee $(TB_BUILD)/arith/$(1).log

tb-target-$(1): $(TB_BUILD)/arith/$(1)/V$(word 2,$(TB_UNIT_$(1)))
	@set -o pipefail; $$< +table=-1 +limit=$(call tb_limit,$(word 4,$(TB_UNIT_$(1)))) \
	  | tee $(TB_BUILD)/arith/target_$(1).log | grep -E "latency|PASS|FAIL"

TB_ARITH_RUNS += tb-$(1)
TB_TARGET_RUNS += $(if $(filter-out -,$(word 4,$(TB_UNIT_$(1)))),tb-target-$(1))
endef
$(foreach u,$(TB_UNITS),$(eval $(call tb_unit_rule,$(u))))

# Planted faults in copies of kh_fdp: name, configuration, log line that must appear, sed expression
TB_PLANTS := ties ready window sign_late sign_value mult_fine mult_step mult_coarse
TB_PLANT_ties       := long MISMATCH s/: guard \&\& !sticky;/: 1'b0 \&\& guard \&\& !sticky;/
TB_PLANT_ready      := long in_ready.was.low s/else     hold <= accept && two_beats;/else     hold <= 1'b0;/
TB_PLANT_window     := long MISMATCH s/(dead\[l\] ? '0 : vector >> distance\[l\])/(dead[l] || distance[l] == SHIFT_W'(ALIGN_W - 1) ? '0 : vector >> distance[l])/
TB_PLANT_sign_late  := lane missing.sign.strobe s/assign sign_valid    = mag_valid;/assign sign_valid    = norm_valid;/
TB_PLANT_sign_value := lane SIGN.MISMATCH s/assign sign_positive = mag_positive;/assign sign_positive = !mag_negative;/
TB_PLANT_mult_fine  := ncore MISMATCH s/fine\[l\]\[p\] <= 16'd1 << (4'd15 - low);/fine[l][p] <= 16'd1 << (4'd15 - low - 4'(low == 4'd9));/
TB_PLANT_mult_step  := ncore MISMATCH s/? '0 : STEP_N'(1) << coarse;/? '0 : STEP_N'(1) << (coarse ^ 2'(coarse == 2'd2));/
TB_PLANT_mult_coarse := lcore MISMATCH s/(16 \* int'(distance\[l\]\[SHIFT_W-1:4\]) + 15)/(16 * int'(distance[l][SHIFT_W-1:4]) + (distance[l][SHIFT_W-1:4] == 4 ? 14 : 15))/

# The multiplier alignment of N and L has its plants in CI as well
.PHONY: test-fdp-mult-plant
TEST_TARGETS += test-fdp-mult-plant
test-fdp-mult-plant:
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) tb-plant-mult_fine tb-plant-mult_step tb-plant-mult_coarse

define tb_plant_rule
.PHONY: tb-plant-$(1)
tb-plant-$(1):
	$$(call tb_require,rtl/arith/kh_fdp.sv $(TB_ARITH_MODEL))
	@tb/tools/plant.sh rtl/arith/kh_fdp.sv $(TB_BUILD)/plant/$(1)/kh_fdp.sv "$(wordlist 3,99,$(TB_PLANT_$(1)))"
	@$(TB_VERILATOR) --Mdir $(TB_BUILD)/plant/$(1)/obj --top-module fdp_wrap \
	  $(call tb_fdp_gflags,$(word 1,$(TB_PLANT_$(1)))) \
	  -CFLAGS "$(TB_CFLAGS) -DFDP_NAME=\\\"plant_$(1)\\\" $(call tb_fdp_defines,$(word 1,$(TB_PLANT_$(1))))" \
	  tb/arith/fdp_wrap.sv $(TB_BUILD)/plant/$(1)/kh_fdp.sv tb/arith/fdp_tb.cpp $(TB_ARITH_MODEL) > $(TB_BUILD)/plant/$(1)/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/plant/$(1)/build.log; echo "tb-plant-$(1): FAIL, build"; exit 1; }
	@if $(TB_BUILD)/plant/$(1)/obj/Vfdp_wrap +table=-1 +sign_table=-1 +limit=-1 +sign_limit=-1 > $(TB_BUILD)/plant/$(1)/run.log; then \
	  echo "tb-plant-$(1): FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "$(word 2,$(TB_PLANT_$(1)))" $(TB_BUILD)/plant/$(1)/run.log || { echo "tb-plant-$(1): FAIL, wrong symptom"; tail -5 $(TB_BUILD)/plant/$(1)/run.log; exit 1; }
	@tail -1 $(TB_BUILD)/plant/$(1)/run.log
	@echo "tb-plant-$(1): caught"

tb-plant: tb-plant-$(1)
endef

.PHONY: tb-plant
$(foreach p,$(TB_PLANTS),$(eval $(call tb_plant_rule,$(p))))

# The latency limit itself, shown to fail with a target one cycle below the lane's figure
.PHONY: tb-plant-latency_limit
tb-plant-latency_limit: $(TB_BUILD)/arith/fdp_lane/Vfdp_wrap
	@mkdir -p $(TB_BUILD)/plant/latency_limit
	@if $< +rows=200 +table=-1 +sign_table=-1 +limit=6 +sign_limit=4 > $(TB_BUILD)/plant/latency_limit/run.log; then \
	  echo "tb-plant-latency_limit: FAIL, a limit below the unit's latency passed"; exit 1; fi
	@grep -m1 "OVER LIMIT" $(TB_BUILD)/plant/latency_limit/run.log || { echo "tb-plant-latency_limit: FAIL, wrong symptom"; exit 1; }
	@echo "tb-plant-latency_limit: caught"

tb-plant: tb-plant-latency_limit

# Planted faults in copies of kh_recip: name, unit, log line, sed expression
TB_UNIT_PLANTS := recip_edge
TB_UNIT_PLANT_recip_edge := recip MISMATCH s/: in_value\[42:35\] >= (carry ? 8'd252 : 8'd253);/: in_value[42:35] >= (carry ? 8'd251 : 8'd252);/

define tb_unit_plant_rule
.PHONY: tb-plant-$(1)
tb-plant-$(1):
	$$(call tb_require,rtl/arith/kh_$(word 1,$(TB_UNIT_PLANT_$(1))).sv $(TB_ARITH_MODEL))
	@tb/tools/plant.sh rtl/arith/kh_$(word 1,$(TB_UNIT_PLANT_$(1))).sv $(TB_BUILD)/plant/$(1)/kh_$(word 1,$(TB_UNIT_PLANT_$(1))).sv \
	  "$(wordlist 3,99,$(TB_UNIT_PLANT_$(1)))"
	@$(TB_VERILATOR) --Mdir $(TB_BUILD)/plant/$(1)/obj --top-module $(word 2,$(TB_UNIT_$(word 1,$(TB_UNIT_PLANT_$(1))))) \
	  -y rtl/arith -CFLAGS "$(TB_CFLAGS) -D$(word 1,$(TB_UNIT_$(word 1,$(TB_UNIT_PLANT_$(1)))))" \
	  $(if $(filter recip,$(word 1,$(TB_UNIT_PLANT_$(1)))),tb/arith/recip_wrap.sv) \
	  $(TB_BUILD)/plant/$(1)/kh_$(word 1,$(TB_UNIT_PLANT_$(1))).sv tb/arith/unit_tb.cpp $(TB_ARITH_MODEL) \
	  > $(TB_BUILD)/plant/$(1)/build.log 2>&1 || { tail -30 $(TB_BUILD)/plant/$(1)/build.log; echo "tb-plant-$(1): FAIL, build"; exit 1; }
	@if $(TB_BUILD)/plant/$(1)/obj/V$(word 2,$(TB_UNIT_$(word 1,$(TB_UNIT_PLANT_$(1))))) +table=-1 +limit=-1 > $(TB_BUILD)/plant/$(1)/run.log; then \
	  echo "tb-plant-$(1): FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "$(word 2,$(TB_UNIT_PLANT_$(1)))" $(TB_BUILD)/plant/$(1)/run.log || { echo "tb-plant-$(1): FAIL, wrong symptom"; tail -5 $(TB_BUILD)/plant/$(1)/run.log; exit 1; }
	@tail -1 $(TB_BUILD)/plant/$(1)/run.log
	@echo "tb-plant-$(1): caught"

tb-plant: tb-plant-$(1)
endef
$(foreach p,$(TB_UNIT_PLANTS),$(eval $(call tb_unit_plant_rule,$(p))))

# Model library linked into the Verilator benches
TB_MODEL_LIB = $(filter-out model/runner.cpp,$(wildcard model/*.cpp))

# Top-level testbench
TB_TOP_RTL = rtl/core/kh_core_pkg.sv rtl/core/kh_table.sv rtl/sched/kh_sched_pkg.sv \
  $(filter-out rtl/sched/kh_sched_pkg.sv,$(wildcard rtl/sched/*.sv)) $(wildcard rtl/arith/*.sv) \
  $(wildcard rtl/system/*.sv rtl/eth/*.sv rtl/capture/*.sv rtl/top/sim/*.sv) rtl/top/kinglet_top.sv
TB_TOP_BIN := $(TB_BUILD)/top/obj/Vtop_tb
TB_TOP_SOURCES := tb/top/top_tb.sv tb/top/sdram_model.sv tb/top/top_dpi.cpp tb/top/frames.cpp tb/top/frames.h
TB_TOP_TESTS := load phase fault clock_stop rxc_stop resets restart duplicate pll_lock pll_resume capture \
  relock_retry relock_crc late_fault late_history load_history safe_transfer scan_read
TB_TOP_STEPS := 300
TB_TOP_IMAGE_SINE := tests/cases/tb/lane1.image.json

# The tests that run mixed_currents (the NPC torn at its phase currents), which
# the scheduled core cannot run in its step, run apart from the others, so that
# the known overrun is reported on its own. The resets and resume tests run alone.
TB_TOP_STEP_TESTS := load fault
TB_TOP_LINK_TESTS := restart duplicate rxc_stop pll_lock capture phase clock_stop

# Resume after a solver clock loss, faults found after the DAC codes left, and
# history terms set by a load, with faults in the first step after it
TB_TOP_RELOCK_TESTS := relock_retry relock_crc late_fault late_history load_history

# A lock loss during a safe-code transfer, and configuration reads during a CRC scan
TB_TOP_MEET_TESTS := safe_transfer scan_read

.PHONY: test-tb-top test-tb-top-link test-tb-top-steps test-tb-top-resets test-tb-top-resume test-tb-top-relock \
  test-tb-top-meet tb-top-cases
TEST_TARGETS += test-tb-top-link test-tb-top-steps test-tb-top-resets test-tb-top-resume test-tb-top-relock test-tb-top-meet

test-tb-top-resets: tb-top-resets

test-tb-top-resume: tb-top-pll_resume

test-tb-top: $(TB_TOP_BIN) tb-top-cases
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(TB_TOP_RUNS)

test-tb-top-link: $(TB_TOP_BIN) tb-top-cases
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(addprefix tb-top-,$(TB_TOP_LINK_TESTS))

test-tb-top-steps: $(TB_TOP_BIN) tb-top-cases
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(addprefix tb-top-,$(TB_TOP_STEP_TESTS))

test-tb-top-relock: $(TB_TOP_BIN) tb-top-cases
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(addprefix tb-top-,$(TB_TOP_RELOCK_TESTS))

test-tb-top-meet: $(TB_TOP_BIN) tb-top-cases
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(addprefix tb-top-,$(TB_TOP_MEET_TESTS))

$(TB_TOP_BIN): mk/tb.mk $(TB_TOP_SOURCES) $(wildcard $(TB_TOP_RTL) model/*.cpp model/*.h)
	$(call tb_require,rtl/top/kinglet_top.sv rtl/arith/kh_recip.sv model/kh_model_c.h)
	@mkdir -p $(TB_BUILD)/top
	@$(TB_VERILATOR) --timing --main -o Vtop_tb --Mdir $(TB_BUILD)/top/obj --top-module top_tb \
	  -CFLAGS "$(TB_CFLAGS) -I$(CURDIR)/tb/top" $(TB_TOP_RTL) tb/top/sdram_model.sv tb/top/top_tb.sv \
	  $(CURDIR)/tb/top/top_dpi.cpp $(CURDIR)/tb/top/frames.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) \
	  > $(TB_BUILD)/top/build.log 2>&1 || { tail -30 $(TB_BUILD)/top/build.log; echo "top_tb: FAIL, build"; exit 1; }

# Converter images and gate stimulus from the compiler
TB_TOP_CASES := $(TB_BUILD)/cases
$(TB_TOP_CASES)/forced.image.json $(TB_TOP_CASES)/mixed_currents.image.json &: $(wildcard host/kinglet/*.py tests/cases/converters/*.net)
	@mkdir -p $(TB_TOP_CASES)
	$(PYTHON) -m kinglet.compile --unadmitted tests/cases/converters/forced.net -o $(TB_TOP_CASES)/forced.image.json > $(TB_TOP_CASES)/forced.log
	$(PYTHON) -m kinglet.compile --unadmitted tests/cases/converters/mixed_currents.net -o $(TB_TOP_CASES)/mixed_currents.image.json > $(TB_TOP_CASES)/mixed_currents.log
	$(PYTHON) -m kinglet.converters --duration 0.002 $(TB_TOP_CASES) forced mixed_currents > /dev/null
	$(PYTHON) tb/tools/merge_stim.py $(TB_TOP_CASES)/both.stim $(TB_TOP_CASES)/forced.stim:0 $(TB_TOP_CASES)/mixed_currents.stim:12

tb-top-cases: $(TB_TOP_CASES)/forced.image.json $(TB_TOP_CASES)/mixed_currents.image.json

define tb_top_run
.PHONY: tb-top-$(1)
tb-top-$(1): $(TB_TOP_BIN) tb-top-cases
	@set -o pipefail; figures=$$$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
	  $(TB_TOP_BIN) $$$$figures +test=$(1) +steps=$(TB_TOP_STEPS) +image0=$(TB_TOP_CASES)/forced.image.json \
	  +image1=$(TB_TOP_CASES)/mixed_currents.image.json +image_sine=$(TB_TOP_IMAGE_SINE) +stim=$(TB_TOP_CASES)/both.stim $(TB_TOP_ARGS) \
	  2>&1 | tee $(TB_BUILD)/top/$(1).log

TB_TOP_RUNS += tb-top-$(1)
endef
$(foreach t,$(TB_TOP_TESTS),$(eval $(call tb_top_run,$(t))))

# Planted faults in copies of the top-level RTL: file, test, log line that must appear, sed expression
TB_TOP_PLANTS := hold config halt fallback abandon relock_session relock_block late_commit late_safe late_drop \
  load_hidden load_marked load_w_index halt_late
TB_TOP_PLANT_hold     := rtl/system/kh_osc_supervisor.sv pll_lock fewer.than.1024 s/solver_ctl_hold <= !solver_trusted ||/solver_ctl_hold <= pll_a_bad || monitor_bad ||/
TB_TOP_PLANT_config   := rtl/top/kinglet_top.sv pll_lock fallback.write.of.0.on.DAC.channel.0, s/.rst_in(solver_cfg_hold)/.rst_in(solver_cfg_hold || solver_ctl_hold)/
TB_TOP_PLANT_halt     := rtl/sched/kh_sched_core.sv pll_lock before.the.host.resumed s/if (halt_all) running <= 1'b0;/if (1'b0) running <= 1'b0;/;s/(!faulted || clear_write) \&\& !halt_all/(!faulted || clear_write)/;s/go_ready \&\& !halt_all;/go_ready;/
TB_TOP_PLANT_fallback := rtl/system/kh_osc_supervisor.sv pll_lock not.at.its.safe.code.1.92.us.after.PLL s/fallback *<= !solver_trusted;/fallback <= !solver_trusted \&\& lock_a;/
TB_TOP_PLANT_abandon  := rtl/sched/kh_sched_core.sv pll_resume read.of.[1-3]01[67][0-9a-f]*.gives s/assign commit = finish_q \&\& fault_q == '0;/assign commit = (finish_q || rst_ctl \&\& in_step) \&\& fault_q == '0;/
TB_TOP_PLANT_relock_session := rtl/eth/kh_eth_exec.sv relock_retry not.answered.in.time s/      session_open <= 1'b0;/      session_open <= session_open;/;s/      current_session <= '0;/      current_session <= current_session;/;s/      last_sequence <= '0;/      last_sequence <= last_sequence;/
TB_TOP_PLANT_relock_block := rtl/eth/kh_eth_exec.sv relock_crc reply.status.0.to.opcode.3.at.100000,.expected.1 s/check\[c\] <= WAIT_SCAN/check[c] <= CHECKED/
TB_TOP_PLANT_late_commit := rtl/sched/kh_sched_core.sv late_fault stored.state.of.core.0.changed s/assign commit = finish_q \&\& fault_q == '0;/assign commit = finish_q;/
TB_TOP_PLANT_late_safe := rtl/system/kh_dac_channel.sv late_fault not.at.its.safe.code.two.steps s/wire late_event  = fault_now \&\& !safe_before;/wire late_event  = 1'b0;/
TB_TOP_PLANT_late_drop := rtl/system/kh_dac_channel.sv late_history j00.of.the.faulted.step.after.the.resume s/ \&\& !held_drop;/;/
TB_TOP_PLANT_load_hidden := rtl/sched/kh_sched_core.sv load_history trip.lines.00,.model.18 s/load_shown <= load_write/load_shown <= 1'b0 \&\& load_write/
TB_TOP_PLANT_load_marked := rtl/system/kh_dac_channel.sv load_history DAC.channel.6.wrote.555.after.the.fault.at.out_done s/ \&\& !res_load\[c\];/;/
TB_TOP_PLANT_halt_late := rtl/sched/kh_sched_core.sv late_history which.the.model.did.not.run s/if (halt_request \&\& !in_step \&\& !pro_busy) begin/if (1'b0) begin/
TB_TOP_PLANT_load_w_index := rtl/sched/kh_sched_core.sv load_history differs.in.word.10: s/{4'b0100, load_index\[1:0\]}/{4'b0100, 2'b00}/

define tb_top_plant_rule
.PHONY: tb-plant-top-$(1)
tb-plant-top-$(1): tb-top-cases
	@rm -rf $(TB_BUILD)/plant/top-$(1) && mkdir -p $(TB_BUILD)/plant/top-$(1)
	@tb/tools/plant.sh $(word 1,$(TB_TOP_PLANT_$(1))) $(TB_BUILD)/plant/top-$(1)/$(notdir $(word 1,$(TB_TOP_PLANT_$(1)))) \
	  "$(wordlist 4,99,$(TB_TOP_PLANT_$(1)))"
	@$(TB_VERILATOR) --timing --main -o Vtop_tb --Mdir $(TB_BUILD)/plant/top-$(1)/obj --top-module top_tb \
	  -CFLAGS "$(TB_CFLAGS) -I$(CURDIR)/tb/top" $(filter-out $(word 1,$(TB_TOP_PLANT_$(1))),$(TB_TOP_RTL)) \
	  $(TB_BUILD)/plant/top-$(1)/$(notdir $(word 1,$(TB_TOP_PLANT_$(1)))) tb/top/sdram_model.sv tb/top/top_tb.sv \
	  $(CURDIR)/tb/top/top_dpi.cpp $(CURDIR)/tb/top/frames.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) \
	  > $(TB_BUILD)/plant/top-$(1)/build.log 2>&1 || { tail -20 $(TB_BUILD)/plant/top-$(1)/build.log; echo "tb-plant-top-$(1): FAIL, build"; exit 1; }
	@figures=$$$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
	  if $(TB_BUILD)/plant/top-$(1)/obj/Vtop_tb $$$$figures +test=$(word 2,$(TB_TOP_PLANT_$(1))) +steps=$(TB_TOP_STEPS) \
	    +image0=$(TB_TOP_CASES)/forced.image.json +image1=$(TB_TOP_CASES)/mixed_currents.image.json +image_sine=$(TB_TOP_IMAGE_SINE) \
	    +stim=$(TB_TOP_CASES)/both.stim \
	    > $(TB_BUILD)/plant/top-$(1)/run.log 2>&1; then echo "tb-plant-top-$(1): FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "$(word 3,$(TB_TOP_PLANT_$(1)))" $(TB_BUILD)/plant/top-$(1)/run.log || { echo "tb-plant-top-$(1): FAIL, wrong symptom"; \
	  tail -5 $(TB_BUILD)/plant/top-$(1)/run.log; exit 1; }
	@echo "tb-plant-top-$(1): caught"

tb-plant: tb-plant-top-$(1)
endef
$(foreach p,$(TB_TOP_PLANTS),$(eval $(call tb_top_plant_rule,$(p))))

# Four-state run of the elaborated RTL in Icarus
TB_XCHECK := $(TB_BUILD)/xcheck
TB_PRIMITIVES := EHXPLLL DCSC ODDRX1F IDDRX1F IFS1P3DX OFS1P3DX DP16KD
tb_rtl_to_verilog = yosys -q -l $(2).log -p "read_slang --keep-hierarchy --allow-use-before-declare \
  $(addprefix --blackboxed-module ,$(TB_PRIMITIVES)) --top kinglet_top $(1); \
  hierarchy -top kinglet_top; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $(2)"
TB_RTL_ALL = $(sort $(wildcard rtl/*/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))

.PHONY: test-tb-xcheck tb-xcheck-plant
TEST_TARGETS += test-tb-xcheck

$(TB_XCHECK)/kinglet_rtl.v: $(TB_RTL_ALL) $(wildcard rtl/top/sim/*.sv)
	@mkdir -p $(TB_XCHECK)
	@$(call tb_rtl_to_verilog,$(TB_RTL_ALL) $(wildcard rtl/top/sim/*.sv),$@) || { echo "test-tb-xcheck: FAIL, elaboration"; exit 1; }

test-tb-xcheck: $(TB_XCHECK)/kinglet_rtl.v tb/xcheck/xcheck_tb.v
	iverilog -g2012 -o $(TB_XCHECK)/xcheck.vvp -s xcheck_tb $< $(wildcard rtl/top/sim/*.sv) tb/xcheck/xcheck_tb.v
	@set -o pipefail; vvp -n $(TB_XCHECK)/xcheck.vvp +pll_after=52000 +stop=60000 | tee $(TB_XCHECK)/xcheck.log
	@grep -q "^xcheck: PASS" $(TB_XCHECK)/xcheck.log

# The same run with the reset of the PHY reset counter taken out, which must leave phy_reset_n unknown
tb-xcheck-plant:
	@mkdir -p $(TB_XCHECK)/plant
	@tb/tools/plant.sh rtl/system/kh_osc_supervisor.sv $(TB_XCHECK)/plant/kh_osc_supervisor.sv \
	  "s/if (rst_osc) phy_count <= '0;/if (rst_osc) phy_count <= phy_count;/"
	@$(call tb_rtl_to_verilog,$(filter-out rtl/system/kh_osc_supervisor.sv,$(TB_RTL_ALL)) \
	  $(TB_XCHECK)/plant/kh_osc_supervisor.sv $(wildcard rtl/top/sim/*.sv),$(TB_XCHECK)/plant/kinglet_rtl.v)
	iverilog -g2012 -o $(TB_XCHECK)/plant/xcheck.vvp -s xcheck_tb $(TB_XCHECK)/plant/kinglet_rtl.v \
	  $(wildcard rtl/top/sim/*.sv) tb/xcheck/xcheck_tb.v
	@vvp -n $(TB_XCHECK)/plant/xcheck.vvp +pll_after=1e9 +stop=12000 | tee $(TB_XCHECK)/plant/xcheck.log
	@grep -q "^xcheck: FAIL" $(TB_XCHECK)/plant/xcheck.log && echo "tb-xcheck-plant: caught" \
	  || { echo "tb-xcheck-plant: FAIL, the planted fault was not caught"; exit 1; }

# Line coverage of the RTL from every top-level test, outside CI
TB_COVERAGE := $(TB_BUILD)/coverage
.PHONY: tb-coverage
FULL_TARGETS += tb-coverage

$(TB_COVERAGE)/obj/Vtop_tb: mk/tb.mk $(TB_TOP_SOURCES) $(wildcard $(TB_TOP_RTL) model/*.cpp model/*.h)
	@mkdir -p $(TB_COVERAGE)
	@$(TB_VERILATOR) --timing --main --coverage-line -o Vtop_tb --Mdir $(TB_COVERAGE)/obj --top-module top_tb \
	  -CFLAGS "$(TB_CFLAGS) -I$(CURDIR)/tb/top" $(TB_TOP_RTL) tb/top/sdram_model.sv tb/top/top_tb.sv \
	  $(CURDIR)/tb/top/top_dpi.cpp $(CURDIR)/tb/top/frames.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) \
	  > $(TB_COVERAGE)/build.log 2>&1 || { tail -30 $(TB_COVERAGE)/build.log; echo "tb-coverage: FAIL, build"; exit 1; }

tb-coverage: $(TB_COVERAGE)/obj/Vtop_tb tb-top-cases
	@rm -rf $(TB_COVERAGE)/runs
	@for t in $(TB_TOP_TESTS); do mkdir -p $(TB_COVERAGE)/runs/$$t; \
	  ($(TB_COVERAGE)/obj/Vtop_tb $$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) +test=$$t +steps=$(TB_TOP_STEPS) +verilator+coverage+file+$(TB_COVERAGE)/runs/$$t/coverage.dat \
	    +image0=$(TB_TOP_CASES)/forced.image.json +image1=$(TB_TOP_CASES)/mixed_currents.image.json +image_sine=$(TB_TOP_IMAGE_SINE) \
	    +stim=$(TB_TOP_CASES)/both.stim > $(TB_COVERAGE)/runs/$$t/run.log 2>&1; tail -1 $(TB_COVERAGE)/runs/$$t/run.log) & done; wait
	@$(PYTHON) tb/tools/coverage_summary.py $(TB_COVERAGE)/runs/*/coverage.dat --exclude rtl/top/sim --bar 90 \
	  > $(TB_COVERAGE)/summary.txt; status=$$?; cat $(TB_COVERAGE)/summary.txt; \
	  awk '$$1 ~ /^rtl\// { split($$1, part, "/"); lines[part[2]] += $$2; hit[part[2]] += $$3 } \
	    END { for (d in lines) printf "rtl/%-40s %6d %6d %6.1f\n", d "/", lines[d], hit[d], 100 * hit[d] / lines[d] }' \
	    $(TB_COVERAGE)/summary.txt | sort | tee $(TB_COVERAGE)/directories.txt; exit $$status

# Smoke test of the synthesized netlist with the ECP5 cell models of yosys. Yosys gives
# MULT18X18D and DP16KD without behaviour, so their models come from tb/netlist.
TB_NETLIST := $(TB_BUILD)/netlist
TB_CELL_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
TB_CELLS := $(TB_CELL_DIR)/common_sim.vh $(TB_CELL_DIR)/ccu2c_sim.vh
.PHONY: tb-netlist
FULL_TARGETS += tb-netlist

tb-netlist: $(BUILD)/flow/kinglet.json tb/xcheck/xcheck_tb.v tb/netlist/mult18x18d.v
	@mkdir -p $(TB_NETLIST)
	$(call tb_require,$(TB_CELLS) rtl/top/sim/DP16KD.sv)
	yosys -q -p "read_json $<; write_verilog -noattr $(TB_NETLIST)/kinglet_syn.v"
	iverilog -g2012 -I$(TB_CELL_DIR) -o $(TB_NETLIST)/smoke.vvp -s xcheck_tb $(TB_NETLIST)/kinglet_syn.v $(TB_CELLS) \
	  tb/netlist/mult18x18d.v rtl/top/sim/DP16KD.sv \
	  $(addprefix rtl/top/sim/,EHXPLLL.sv DCSC.sv ODDRX1F.sv IDDRX1F.sv) tb/xcheck/xcheck_tb.v
	@set -o pipefail; vvp -n $(TB_NETLIST)/smoke.vvp +pll_after=52000 +stop=60000 | tee $(TB_NETLIST)/smoke.log
	@grep -q "^xcheck: PASS" $(TB_NETLIST)/smoke.log
