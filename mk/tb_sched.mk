# Testbench of the scheduled core against the bit-exact model

# The RTL, the compiler and the model may come from other trees while they are built
SCHED_RTL ?= rtl/sched
SCHED_HOST ?= host
SCHED_MODEL ?= model
SCHED_UCODE ?= $(PYTHON) -m kinglet.ucode

TB_SCHED := $(BUILD)/tb_sched
TB_SCHED_ABS = $(abspath $(1))
TB_SCHED_RTL = $(wildcard $(SCHED_RTL)/../core/kh_core_pkg.sv) $(wildcard $(SCHED_RTL)/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard $(SCHED_RTL)/*.sv)) $(wildcard $(SCHED_RTL)/../core/kh_table.sv) \
  $(wildcard $(SCHED_RTL)/../arith/*.sv)
TB_SCHED_MODEL = $(call TB_SCHED_ABS,$(filter-out %/runner.cpp,$(wildcard $(SCHED_MODEL)/*.cpp)))
TB_SCHED_BIN := $(TB_SCHED)/obj/Vkh_sched_core
TB_SCHED_FLAGS := -std=c++17 -O1 -I$(call TB_SCHED_ABS,$(SCHED_MODEL))
TB_SCHED_DEADLINE := 87

.PHONY: test-tb-sched tb-sched-long tb-sched-plants tb-sched-images
TEST_TARGETS += test-tb-sched
FULL_TARGETS += tb-sched-long tb-sched-plants

# A missing RTL, model or image fails here with its name
tb_sched_require = @for f in $(1); do test -f $$f || { echo "$(2): FAIL, $$f is missing"; exit 1; }; done

# The paths are kept in a file that changes only with them, so that another tree rebuilds the bench
$(TB_SCHED)/paths.txt: tb-sched-paths
	@mkdir -p $(@D)
	@echo "$(abspath $(SCHED_RTL)) $(abspath $(SCHED_MODEL))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: tb-sched-paths
tb-sched-paths:

$(TB_SCHED_BIN): mk/tb_sched.mk tb/sched/sched_tb.cpp $(TB_SCHED)/paths.txt $(wildcard $(SCHED_RTL)/*.sv $(SCHED_MODEL)/*.cpp $(SCHED_MODEL)/*.h)
	$(call tb_sched_require,$(SCHED_RTL)/kh_sched_core.sv $(SCHED_MODEL)/device.h $(SCHED_MODEL)/core.cpp,sched_tb)
	@mkdir -p $(TB_SCHED)
	@$(TB_VERILATOR) --Mdir $(TB_SCHED)/obj --top-module kh_sched_core -CFLAGS "$(TB_SCHED_FLAGS)" \
	  $(TB_SCHED_RTL) tb/sched/sched_tb.cpp $(TB_SCHED_MODEL) > $(TB_SCHED)/build.log 2>&1 \
	  || { tail -30 $(TB_SCHED)/build.log; echo "sched_tb: FAIL, build of $(SCHED_RTL)"; exit 1; }
	@echo "sched_tb: built from $(SCHED_RTL), model $(SCHED_MODEL)"

TB_SCHED_CASES := $(TB_SCHED)/cases

# Images from the compiler in SCHED_HOST. An image without a microprogram gets one from the
# compiler's ucode module (tb/sched/add_ucode.py), and its log says so.
TB_SCHED_HOST_PATH = PYTHONPATH=$(call TB_SCHED_ABS,$(SCHED_HOST))
TB_SCHED_COMPILE = $(TB_SCHED_HOST_PATH) $(PYTHON) -m kinglet.compile
tb_sched_ucode = $(TB_SCHED_HOST_PATH) $(PYTHON) tb/sched/add_ucode.py $(1) -o $(2) >> $(2).log 2>&1 \
  || { cat $(2).log; echo "$(2): FAIL, no microprogram"; exit 1; }

$(TB_SCHED_CASES)/%.image.json: tests/cases/converters/%.net tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)/compiled
	$(TB_SCHED_COMPILE) $< -o $(@D)/compiled/$*.image.json > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, the compiler refused it"; exit 1; }
	@$(call tb_sched_ucode,$(@D)/compiled/$*.image.json,$@)

$(TB_SCHED_CASES)/discharge.image.json: tests/cases/discharge.net tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)/compiled
	$(TB_SCHED_COMPILE) $< -o $(@D)/compiled/discharge.image.json > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, the compiler refused it"; exit 1; }
	@$(call tb_sched_ucode,$(@D)/compiled/discharge.image.json,$@)

# The m = 4 images are not admitted, so the long-step run compiles them anyway
$(TB_SCHED_CASES)/long/mixed_currents.image.json: tests/cases/converters/mixed_currents.net tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)/compiled
	$(TB_SCHED_COMPILE) --unadmitted $< -o $(@D)/compiled/mixed_currents.image.json > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, no image"; exit 1; }
	@$(call tb_sched_ucode,$(@D)/compiled/mixed_currents.image.json,$@)

# The testbench images of the second core, and one with every lane in a 90-cycle step
$(TB_SCHED_CASES)/lane1.image.json $(TB_SCHED_CASES)/long/lanes4.image.json $(TB_SCHED_CASES)/all_lanes.image.json \
  $(TB_SCHED_CASES)/carry.image.json $(TB_SCHED_CASES)/carry_w.image.json: \
  tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)
	@rm -f $@.log
	@$(call tb_sched_ucode,tests/cases/tb/$(notdir $@),$@)
$(TB_SCHED_CASES)/lane1.image.json: tests/cases/tb/lane1.image.json
$(TB_SCHED_CASES)/all_lanes.image.json: tests/cases/tb/all_lanes.image.json
$(TB_SCHED_CASES)/carry.image.json: tests/cases/tb/carry.image.json
$(TB_SCHED_CASES)/carry_w.image.json: tests/cases/tb/carry_w.image.json

# A program written over an image's own leaves out a history term, which it then never writes
$(TB_SCHED_CASES)/%.drop.image.json: $(TB_SCHED_CASES)/%.image.json tb/sched/drop_history.py
	$(TB_SCHED_HOST_PATH) $(PYTHON) tb/sched/drop_history.py $< -o $@ > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, no program"; exit 1; }

# The same program as lane1 behind a prologue of 29 words, the longest the load and run test takes
$(TB_SCHED_CASES)/lane1_long.image.json: $(TB_SCHED_CASES)/lane1.image.json tb/sched/long_prologue.py
	$(TB_SCHED_HOST_PATH) $(PYTHON) tb/sched/long_prologue.py $< 29 -o $@ > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, no image"; exit 1; }

$(TB_SCHED_CASES)/forced.stim: $(TB_SCHED_CASES)/forced.image.json
	$(TB_SCHED_HOST_PATH) $(PYTHON) -m kinglet.converters --duration 0.002 $(TB_SCHED_CASES) forced > /dev/null

# Runs: image, test, stimulus (- for random gates)
TB_SCHED_RUNS := forced:steps:forced lane1:steps:- discharge:steps:- \
  lane1:load:- lane1:restart:- lane1:late:- lane1:parity:- lane1:overflow:- lane1:overflow_hist:- \
  lane1:refuse:- lane1:sources:- forced:sources:forced lane1:ucode:- forced:ucode:forced \
  lane1:control:- forced:control:forced \
  all_lanes:steps:- all_lanes:parity:- all_lanes:overflow:- forced:parity:forced forced:overflow:forced \
  lane1:reload:- all_lanes:reload:- all_lanes:reset_refresh:- lane1:reprogram:- all_lanes:reprogram:- \
  carry:carry:- carry_w:carry_w:- forced:lower_m:forced lane1:collide:- \
  discharge:load_run:- forced:load_run:forced all_lanes:load_run:- lane1_long:load_run:- \
  lane1:halt_phase:- forced:halt_phase:forced all_lanes:halt_phase:- \
  discharge:halt_prologue:- lane1:halt_prologue:- lane1_long:halt_prologue:-

tb_sched_word = $(word $(2),$(subst :, ,$(1)))
tb_sched_stim = $(if $(filter -,$(call tb_sched_word,$(1),3)),,+stim=$(TB_SCHED_CASES)/$(call tb_sched_word,$(1),3).stim)

define tb_sched_run
.PHONY: tb-sched-$(call tb_sched_word,$(1),1)-$(call tb_sched_word,$(1),2)
tb-sched-$(call tb_sched_word,$(1),1)-$(call tb_sched_word,$(1),2): $(TB_SCHED_BIN) $(TB_SCHED_CASES)/$(call tb_sched_word,$(1),1).image.json \
  $(if $(filter -,$(call tb_sched_word,$(1),3)),,$(TB_SCHED_CASES)/$(call tb_sched_word,$(1),3).stim) \
  $(if $(filter reprogram,$(call tb_sched_word,$(1),2)),$(TB_SCHED_CASES)/$(call tb_sched_word,$(1),1).drop.image.json) \
  $(if $(filter lower_m,$(call tb_sched_word,$(1),2)),$(TB_SCHED_CASES)/discharge.image.json)
	@set -o pipefail; tdac=$$$$($(PYTHON) tb/tools/doc_latency.py doc/core.rst T_dac) || exit 1; \
	  tstate=$$$$($(PYTHON) tb/tools/doc_latency.py doc/core.rst T_state) || exit 1; \
	  ack=$$$$($(PYTHON) tb/tools/doc_ack.py doc/units.rst kh_sched_core) || exit 1; \
	  $(TB_SCHED_BIN) +image=$(TB_SCHED_CASES)/$(call tb_sched_word,$(1),1).image.json +test=$(call tb_sched_word,$(1),2) \
	  $(call tb_sched_stim,$(1)) +out_limit=$$$$(( $(TB_SCHED_DEADLINE) - tdac - tstate + 1 )) +ack_limit=$$$$ack $(TB_SCHED_ARGS) \
	  | tee $(TB_SCHED)/$(call tb_sched_word,$(1),1)-$(call tb_sched_word,$(1),2).log

TB_SCHED_TARGETS += tb-sched-$(call tb_sched_word,$(1),1)-$(call tb_sched_word,$(1),2)
endef
$(foreach r,$(TB_SCHED_RUNS),$(eval $(call tb_sched_run,$(r))))

tb-sched-images: $(addprefix $(TB_SCHED_CASES)/,forced.image.json forced.stim lane1.image.json discharge.image.json \
  all_lanes.image.json carry.image.json carry_w.image.json lane1.drop.image.json all_lanes.drop.image.json \
  lane1_long.image.json)

test-tb-sched: $(TB_SCHED_BIN) tb-sched-images
	@$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(TB_SCHED_TARGETS)

# The m = 4 images at a long step, values judged and latency only reported (outside CI)
TB_SCHED_LONG_PERIOD := 200

tb-sched-long: $(TB_SCHED_BIN) $(TB_SCHED_CASES)/long/mixed_currents.image.json $(TB_SCHED_CASES)/long/lanes4.image.json
	@set -e; for image in mixed_currents lanes4; do \
	  $(TB_SCHED_BIN) +image=$(TB_SCHED_CASES)/long/$$image.image.json +test=steps +period=$(TB_SCHED_LONG_PERIOD) \
	    +long_step +out_limit=$(TB_SCHED_LONG_PERIOD) > $(TB_SCHED)/long-$$image.log || status=1; \
	  grep -v '^  ERROR' $(TB_SCHED)/long-$$image.log; grep -m5 '^  ERROR' $(TB_SCHED)/long-$$image.log || true; \
	done; exit $${status:-0}

# Planted faults, each caught by its own symptom: corrupted image words on the unchanged RTL,
# and sed plants in copies of the RTL
tb-sched-plants: $(TB_SCHED_BIN) tb-sched-images
	SCHED_RTL=$(SCHED_RTL) SCHED_MODEL=$(SCHED_MODEL) tb/sched/run_plants.sh tb/sched/plants.tsv $(TB_SCHED)/plants $(TB_SCHED_BIN) $(TB_SCHED_CASES)

# The same bench on the synthesized core (synth_ecp5 as in the flow, with the cell models of
# yosys and tb/netlist): the forced converter's steps and the load test must pass, and a
# corrupted microprogram must fail on the netlist as it does on the RTL
TB_NETLIST_SCHED := $(BUILD)/tb_netlist_sched
TB_NETLIST_SCHED_BIN := $(TB_NETLIST_SCHED)/obj/Vkh_sched_core
TB_NETLIST_CELLS = $(addprefix $(shell yosys-config --datdir 2>/dev/null)/ecp5/,common_sim.vh ccu2c_sim.vh)
.PHONY: test-tb-netlist-sched
TEST_TARGETS += test-tb-netlist-sched

$(TB_NETLIST_SCHED)/core_syn.v: $(SCHED_RTL_FILES) tb/netlist/sched_core_flat.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(SCHED_SLANG) $(SCHED_RTL_FILES) tb/netlist/sched_core_flat.sv --top kh_sched_core_flat; \
	  synth_ecp5 -nowidelut -top kh_sched_core_flat; write_verilog -noattr $@" > /dev/null

$(TB_NETLIST_SCHED_BIN): $(TB_NETLIST_SCHED)/core_syn.v tb/netlist/sched_core_wrap.sv rtl/top/sim/DP16KD.sv tb/netlist/mult18x18d.v \
  tb/sched/sched_tb.cpp $(wildcard model/*.cpp model/*.h)
	$(call tb_sched_require,$(TB_NETLIST_CELLS),test-tb-netlist-sched)
	@verilator --cc --exe --build -j 8 -Wno-fatal -Wno-lint -Wno-style --timing --Mdir $(TB_NETLIST_SCHED)/obj \
	  --top-module kh_sched_core -I$(dir $(firstword $(TB_NETLIST_CELLS))) -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model" \
	  rtl/core/kh_core_pkg.sv $< tb/netlist/sched_core_wrap.sv $(TB_NETLIST_CELLS) tb/netlist/mult18x18d.v rtl/top/sim/DP16KD.sv \
	  tb/sched/sched_tb.cpp $(call TB_SCHED_ABS,$(filter-out model/runner.cpp,$(wildcard model/*.cpp))) \
	  > $(TB_NETLIST_SCHED)/build.log 2>&1 || { tail -30 $(TB_NETLIST_SCHED)/build.log; echo "test-tb-netlist-sched: FAIL, build"; exit 1; }

# Images of its own, since the bench of the RTL may be building its images at the same time
TB_NETLIST_CASES := $(TB_NETLIST_SCHED)/cases

$(TB_NETLIST_CASES)/forced.image.json: tests/cases/converters/forced.net tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)/compiled
	$(TB_SCHED_COMPILE) $< -o $(@D)/compiled/forced.image.json > $@.log 2>&1 || { cat $@.log; echo "$@: FAIL, the compiler refused it"; exit 1; }
	@$(call tb_sched_ucode,$(@D)/compiled/forced.image.json,$@)

$(TB_NETLIST_CASES)/forced.stim: $(TB_NETLIST_CASES)/forced.image.json
	$(TB_SCHED_HOST_PATH) $(PYTHON) -m kinglet.converters --duration 0.002 $(TB_NETLIST_CASES) forced > /dev/null

$(TB_NETLIST_CASES)/lane1.image.json: tests/cases/tb/lane1.image.json tb/sched/add_ucode.py $(wildcard $(SCHED_HOST)/kinglet/*.py)
	@mkdir -p $(@D)
	@rm -f $@.log
	@$(call tb_sched_ucode,$<,$@)

test-tb-netlist-sched: $(TB_NETLIST_SCHED_BIN) $(addprefix $(TB_NETLIST_CASES)/,forced.image.json forced.stim lane1.image.json)
	@set -o pipefail; limit=$$(( $(TB_SCHED_DEADLINE) - $$($(PYTHON) tb/tools/doc_latency.py doc/core.rst T_dac) \
	  - $$($(PYTHON) tb/tools/doc_latency.py doc/core.rst T_state) + 1 )) || exit 1; \
	  $< +image=$(TB_NETLIST_CASES)/forced.image.json +test=steps +stim=$(TB_NETLIST_CASES)/forced.stim +out_limit=$$limit \
	    | tee $(TB_NETLIST_SCHED)/forced-steps.log || exit 1; \
	  $< +image=$(TB_NETLIST_CASES)/lane1.image.json +test=load +out_limit=$$limit | tee $(TB_NETLIST_SCHED)/lane1-load.log || exit 1; \
	  $(PYTHON) tb/sched/corrupt_image.py $(TB_NETLIST_CASES)/lane1.image.json negate -o $(TB_NETLIST_SCHED)/negate.image.json \
	    > /dev/null || exit 1; \
	  if $< +image=$(TB_NETLIST_SCHED)/negate.image.json +test=steps +out_limit=$$limit > $(TB_NETLIST_SCHED)/plant.log 2>&1; then \
	    echo "test-tb-netlist-sched: FAIL, the corrupted microprogram passed"; exit 1; fi; \
	  grep -m1 -E "index [0-9]+ is [0-9a-f]+, model" $(TB_NETLIST_SCHED)/plant.log \
	    || { echo "test-tb-netlist-sched: FAIL, wrong symptom of the corrupted microprogram"; exit 1; }; \
	  echo "test-tb-netlist-sched: netlist passes forced steps and lane1 load, corrupted microprogram caught"
