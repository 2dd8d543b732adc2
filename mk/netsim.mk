# Whole-design netlist: smoke test in Verilator and four-state run in Icarus

NETSIM := $(BUILD)/netsim
NETSIM_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
NETSIM_YOSYS_CELLS = $(NETSIM_DATDIR)/ecp5/common_sim.vh $(NETSIM_DATDIR)/ecp5/ccu2c_sim.vh $(NETSIM_DATDIR)/simcells.v
NETSIM_MODELS := tb/netlist/mult18x18d.v $(addprefix rtl/top/sim/,DP16KD.sv EHXPLLL.sv DCSC.sv ODDRX1F.sv IDDRX1F.sv) \
  tb/netlist_top/dcca.v
NETSIM_PROBE := tb/netlist_top/probe_netlist.py

.PHONY: tb-netlist-top tb-netlist-top-plant tb-fourstate tb-fourstate-plant tb-fourstate-rtl
FULL_TARGETS += tb-netlist-top tb-fourstate tb-fourstate-rtl

# Smoke test on the netlist that pack-check packs. Verilator takes no
# tristate test on a pad's T input, so the SDRAM data pads become plain
# bidirectional buffers (tb/netlist_top/bidir_pad.v).
NETSIM_STEPS := 300
NETSIM_TOP_BENCH := tb/netlist_top/kinglet_top.sv tb/netlist_top/bidir_pad.v tb/top/sdram_model.sv tb/top/top_tb.sv
NETSIM_TOP_CPP = $(CURDIR)/tb/top/top_dpi.cpp $(CURDIR)/tb/top/frames.cpp $(addprefix $(CURDIR)/,$(TB_MODEL_LIB))

$(NETSIM)/top/kinglet_probed.json: $(FLOW_BUILD)/kinglet_pnr.json $(NETSIM_PROBE) tb/netlist_top/kinglet_top.sv
	@mkdir -p $(@D)
	$(PYTHON) $(NETSIM_PROBE) $< $@ --bench tb/netlist_top/kinglet_top.sv

# Netlist JSON to Verilog for Verilator, as module kinglet_netlist
netsim_verilator_netlist = yosys -q -p "read_json $(1); rename kinglet_top kinglet_netlist; \
  setparam -type bidir_pad -unset DIR t:TRELLIS_IO; write_verilog -noattr $(2)"

# Verilator build of the top-level bench around a netlist: netlist, object directory
netsim_verilator_build = $(call tb_require,$(NETSIM_YOSYS_CELLS) $(NETSIM_MODELS)) && \
  /usr/bin/time -f "%e s, %M kB" -o $(2).time verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timing --main -o Vtop_tb --Mdir $(2) --top-module top_tb -I$(NETSIM_DATDIR)/ecp5 \
  -CFLAGS "$(TB_CFLAGS) -I$(CURDIR)/tb/top" $(1) $(NETSIM_YOSYS_CELLS) $(NETSIM_MODELS) $(NETSIM_TOP_BENCH) \
  $(NETSIM_TOP_CPP) > $(2).log 2>&1 || { tail -30 $(2).log; echo "$@: FAIL, Verilator build"; exit 1; }

# The load test with the forced converter in core 0 alone: binary, log
netsim_smoke = figures=$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
  /usr/bin/time -f "%e s" -o $(2).time $(1) $$figures +test=load +steps=$(NETSIM_STEPS) \
  +image0=$(TB_TOP_CASES)/forced.image.json +stim=$(TB_TOP_CASES)/forced.stim > $(2) 2>&1

$(NETSIM)/top/kinglet_netlist.v: $(NETSIM)/top/kinglet_probed.json
	$(call netsim_verilator_netlist,$<,$@)

$(NETSIM)/top/obj/Vtop_tb: $(NETSIM)/top/kinglet_netlist.v $(NETSIM_TOP_BENCH) $(NETSIM_MODELS) tb/top/top_dpi.cpp \
  tb/top/frames.cpp tb/top/frames.h $(wildcard model/*.cpp model/*.h)
	@$(call netsim_verilator_build,$<,$(NETSIM)/top/obj)

# Every DAC write of the six channels must be compared, and any ERROR line
# fails the run, also one printed by a cell model
tb-netlist-top: $(NETSIM)/top/obj/Vtop_tb tb-top-cases
	@$(call netsim_smoke,$<,$(NETSIM)/top/smoke.log); status=$$?; \
	  grep -E "DAC writes checked|top_tb load" $(NETSIM)/top/smoke.log; \
	  echo "run time $$(cat $(NETSIM)/top/smoke.log.time)"; \
	  checked=$$(sed -n 's/.*DAC writes checked \([0-9]*\).*/\1/p' $(NETSIM)/top/smoke.log); \
	  if [ $$status -ne 0 ] || ! grep -q "^top_tb load: PASS" $(NETSIM)/top/smoke.log; then \
	    grep -m5 ERROR $(NETSIM)/top/smoke.log; echo "tb-netlist-top: FAIL"; exit 1; fi; \
	  if grep -m5 ERROR $(NETSIM)/top/smoke.log; then echo "tb-netlist-top: FAIL, error lines"; exit 1; fi; \
	  if [ -z "$$checked" ] || [ $$checked -lt $$(( 6 * ($(NETSIM_STEPS) - 2) )) ]; then \
	    echo "tb-netlist-top: FAIL, $${checked:-no} DAC writes checked"; exit 1; fi; \
	  echo "tb-netlist-top: PASS"

# Bit 3 of bus 0's solver DAC data stuck at 0 in a copy of the netlist: the
# model comparison must fail on a DAC code
tb-netlist-top-plant: $(NETSIM)/top/kinglet_probed.json tb/netlist_top/stuck_net.py tb-top-cases
	@mkdir -p $(NETSIM)/top-plant
	$(PYTHON) tb/netlist_top/stuck_net.py $< $(NETSIM)/top-plant/kinglet_probed.json solver_dac_data 3 0
	$(call netsim_verilator_netlist,$(NETSIM)/top-plant/kinglet_probed.json,$(NETSIM)/top-plant/kinglet_netlist.v)
	@$(call netsim_verilator_build,$(NETSIM)/top-plant/kinglet_netlist.v,$(NETSIM)/top-plant/obj)
	@$(call netsim_smoke,$(NETSIM)/top-plant/obj/Vtop_tb,$(NETSIM)/top-plant/smoke.log) \
	  && { echo "tb-netlist-top-plant: FAIL, the stuck bit was not caught"; exit 1; } || true
	@grep -m3 -E "DAC channel [0-2] code [0-9]+, model" $(NETSIM)/top-plant/smoke.log \
	  || { echo "tb-netlist-top-plant: FAIL, wrong symptom"; tail -5 $(NETSIM)/top-plant/smoke.log; exit 1; }
	@tail -1 $(NETSIM)/top-plant/smoke.log
	@echo "tb-netlist-top-plant: caught"

# Pin record of the top-level testbench for the four-state run. Core 0 is
# loaded over RGMII with an RC discharge and run with gates moving, and the
# capture streams once the SDRAM is ready. The image leaves out its zero
# writes, so that the core runs from 170 us rather than 1.9 ms. This file is
# read before tb.mk, so the prerequisites name the sources themselves.
NETSIM_RECORD := $(NETSIM)/record
NETSIM_RECORD_STEPS := 20
NETSIM_RECORD_IMAGE := $(NETSIM_RECORD)/rc_decay.image.json

$(NETSIM_RECORD_IMAGE): tests/cases/rc_decay.net tb/fourstate/sparse_image.py $(wildcard host/kinglet/*.py)
	@mkdir -p $(@D)
	$(PYTHON) -m kinglet.compile --unadmitted $< -o $(@D)/rc_decay.full.json > $(@D)/rc_decay.log
	$(PYTHON) tb/fourstate/sparse_image.py $(@D)/rc_decay.full.json $@

$(NETSIM_RECORD)/obj/Vtop_tb: tb/fourstate/record_test.svh $(wildcard tb/top/* rtl/*/*.sv rtl/top/sim/*.sv model/*.cpp model/*.h)
	@mkdir -p $(NETSIM_RECORD)
	@$(TB_VERILATOR) --timing --main -o Vtop_tb --Mdir $(@D) --top-module top_tb \
	  +define+TOP_TB_TESTS=\"record_test.svh\" -Itb/fourstate -CFLAGS "$(TB_CFLAGS) -I$(CURDIR)/tb/top" \
	  $(TB_TOP_RTL) tb/top/sdram_model.sv tb/top/top_tb.sv $(CURDIR)/tb/top/top_dpi.cpp $(CURDIR)/tb/top/frames.cpp \
	  $(addprefix $(CURDIR)/,$(TB_MODEL_LIB)) > $(NETSIM_RECORD)/build.log 2>&1 \
	  || { tail -30 $(NETSIM_RECORD)/build.log; echo "fourstate record: FAIL, build"; exit 1; }

# The record run compares every DAC write with the model, as the load test does
$(NETSIM_RECORD)/pins.txt $(NETSIM_RECORD)/expect.txt &: $(NETSIM_RECORD)/obj/Vtop_tb $(NETSIM_RECORD_IMAGE) \
  $(BUILD)/tb/cases/forced.image.json
	@figures=$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
	  $< $$figures +test=fourstate +steps=$(NETSIM_RECORD_STEPS) +image0=$(NETSIM_RECORD_IMAGE) \
	  +stim=$(TB_TOP_CASES)/forced.stim +record=$(NETSIM_RECORD)/pins.new +expect=$(NETSIM_RECORD)/expect.new \
	  > $(NETSIM_RECORD)/record.log 2>&1; \
	  grep -E "ns: |DAC writes checked|^top_tb" $(NETSIM_RECORD)/record.log; \
	  grep -q "^top_tb fourstate: PASS" $(NETSIM_RECORD)/record.log || { echo "fourstate record: FAIL"; exit 1; }
	@mv $(NETSIM_RECORD)/pins.new $(NETSIM_RECORD)/pins.txt && mv $(NETSIM_RECORD)/expect.new $(NETSIM_RECORD)/expect.txt

# Four-state run. Icarus cannot parse the RTL (unpacked array parameters,
# inside, a part select of a function result), so it runs on the packed
# netlist. The netlist keeps no mark of which registers have a power-on value
# in the RTL, so the list comes from the elaborated RTL, and every other
# flip-flop starts unknown (tb/fourstate/trellis_ff.v).
NETSIM_FOURSTATE_ARGS = +cycles=2000 +grace=4 +dac_needed=600 +sdram_needed=20 \
  +replay=$(NETSIM_RECORD)/pins.txt +expect=$(NETSIM_RECORD)/expect.txt
NETSIM_FOURSTATE_BENCH := tb/fourstate/trellis_ff.v tb/fourstate/fourstate_tb.v
NETSIM_PRIMITIVES := EHXPLLL DCSC ODDRX1F IDDRX1F IFS1P3DX OFS1P3DX DP16KD

# Netlist JSON and RTL tree to a compiled four-state run: netlist, tree, directory
define netsim_fourstate_rules
$(3)/power_on.txt: $(1)
	@mkdir -p $(3)
	cd $(2) && yosys -q -p "read_slang --allow-use-before-declare $(addprefix --blackboxed-module ,$(NETSIM_PRIMITIVES)) \
	  --top kinglet_top $$$$(ls rtl/*/*_pkg.sv | tr '\n' ' ') $$$$(ls rtl/*/*.sv rtl/top/sim/*.sv | grep -v _pkg.sv | tr '\n' ' '); \
	  hierarchy -top kinglet_top; proc; flatten; tee -q -o $(abspath $(3))/power_on.txt select -list w:* a:init %i"

$(3)/probed.json: $(1) $(3)/power_on.txt $(NETSIM_PROBE) tb/fourstate/fourstate_tb.v
	$(PYTHON) $(NETSIM_PROBE) $(1) $$@ --bench tb/fourstate/fourstate_tb.v --prefix dut --fourstate $(3)/power_on.txt

$(3)/kinglet_fourstate.v: $(3)/probed.json
	yosys -q -p "read_json $$<; write_verilog -noattr $$@"

$(3)/fourstate.vvp: $(3)/kinglet_fourstate.v $(NETSIM_FOURSTATE_BENCH) $(NETSIM_MODELS)
	$$(call tb_require,$(NETSIM_YOSYS_CELLS))
	iverilog -g2012 -I$(NETSIM_DATDIR)/ecp5 -o $$@ -s fourstate_tb $$< $(NETSIM_YOSYS_CELLS) $(NETSIM_MODELS) \
	  $(NETSIM_FOURSTATE_BENCH)
endef
$(eval $(call netsim_fourstate_rules,$(FLOW_BUILD)/kinglet_pnr.json,.,$(NETSIM)/fourstate))
$(eval $(call netsim_fourstate_rules,$(NETSIM)/fourstate-plant/flow/kinglet_pnr.json,$(NETSIM)/fourstate-plant/tree,$(NETSIM)/fourstate-plant))

# A diagnostic run may add +progress, and +trace=N +trace_from=NS to name the
# first N flip-flops with a reset that turn unknown
NETSIM_FOURSTATE_DEBUG ?=

tb-fourstate: $(NETSIM)/fourstate/fourstate.vvp $(NETSIM_RECORD)/pins.txt
	@set -o pipefail; /usr/bin/time -f "%e s" -o $(NETSIM)/fourstate/run.time vvp -n $< $(NETSIM_FOURSTATE_ARGS) \
	  $(NETSIM_FOURSTATE_DEBUG) \
	  | tee $(NETSIM)/fourstate/run.log
	@echo "run time $$(cat $(NETSIM)/fourstate/run.time)"
	@grep -q "^fourstate: PASS" $(NETSIM)/fourstate/run.log

# The same replay on the elaborated RTL of test-tb-xcheck, in about two
# minutes. Its registers start unknown unless the RTL declares a value, and its
# memories start at zero, as the EBRs and LUT RAMs do. It keeps the RTL's
# names, so it is the place to follow an unknown back to its cause.
NETSIM_RTL := $(NETSIM)/fourstate-rtl

$(NETSIM_RTL)/fourstate.vvp: $(BUILD)/tb/xcheck/kinglet_rtl.v tb/fourstate/zero_memories.py tb/fourstate/fourstate_tb.v \
  $(wildcard rtl/top/sim/*.sv)
	@mkdir -p $(@D)
	$(PYTHON) tb/fourstate/zero_memories.py $< $(@D)/kinglet_rtl.v
	iverilog -g2012 -o $@ -s fourstate_tb $(@D)/kinglet_rtl.v $(wildcard rtl/top/sim/*.sv) tb/fourstate/fourstate_tb.v

tb-fourstate-rtl: $(NETSIM_RTL)/fourstate.vvp $(NETSIM_RECORD)/pins.txt
	@set -o pipefail; /usr/bin/time -f "%e s" -o $(NETSIM_RTL)/run.time vvp -n $< $(NETSIM_FOURSTATE_ARGS) \
	  $(NETSIM_FOURSTATE_DEBUG) | tee $(NETSIM_RTL)/run.log
	@echo "run time $$(cat $(NETSIM_RTL)/run.time)"
	@grep -q "^fourstate: PASS" $(NETSIM_RTL)/run.log

# The fallback writer's slot counter moved into a process without reset in a
# copy of the RTL, synthesized as the flow does. The counter then stays unknown
# while the fallback lasts, and so do the DAC codes and strobes, which the
# first 10 us show. A register that only a running core reads, such as the
# core's halt request, is rebuilt by synthesis from registers with a reset, so
# that plant is taken on the RTL replay below.
NETSIM_PLANT_TREE := $(NETSIM)/fourstate-plant/tree

$(NETSIM)/fourstate-plant/flow/kinglet_pnr.json: $(FLOW_SOURCES) flow/synth.tcl flow/pnr_netlist.py
	@rm -rf $(NETSIM_PLANT_TREE) && mkdir -p $(NETSIM_PLANT_TREE)/flow $(@D)
	cp -r rtl $(NETSIM_PLANT_TREE)/ && cp flow/synth.tcl $(NETSIM_PLANT_TREE)/flow/
	tb/tools/plant.sh rtl/system/kh_dac_fallback.sv $(NETSIM_PLANT_TREE)/rtl/system/kh_dac_fallback.sv \
	  "/^      slot  <= '0;\$$/d; /^      slot <= (!fallback/d; \
	  /^  logic \[1:0\] slot;\$$/a\  always_ff @(posedge clk) slot <= (!fallback || slot == 2'd2) ? 2'd0 : slot + 1'b1;"
	cd $(NETSIM_PLANT_TREE) && FLOW_OUT=$(abspath $(@D)) yosys -q -l $(abspath $(@D))/synth.log -c flow/synth.tcl
	$(PYTHON) flow/pnr_netlist.py $(@D)/kinglet.json $@ --expect 2

tb-fourstate-plant: $(NETSIM)/fourstate-plant/fourstate.vvp $(NETSIM_RECORD)/pins.txt
	@/usr/bin/time -f "%e s" -o $(NETSIM)/fourstate-plant/run.time vvp -n $< +stop=10000 $(NETSIM_FOURSTATE_ARGS) \
	  > $(NETSIM)/fourstate-plant/run.log; grep -m8 ERROR $(NETSIM)/fourstate-plant/run.log; \
	  tail -8 $(NETSIM)/fourstate-plant/run.log; echo "run time $$(cat $(NETSIM)/fourstate-plant/run.time)"
	@grep -q "^  [a-z_]*: .*, [1-9][0-9]* unknown" $(NETSIM)/fourstate-plant/run.log \
	  && grep -q "^fourstate: FAIL" $(NETSIM)/fourstate-plant/run.log && echo "tb-fourstate-plant: caught" \
	  || { echo "tb-fourstate-plant: FAIL, the planted fault was not caught"; exit 1; }

# The core's halt request left out of its control reset in a copy of the RTL.
# The request starts unknown and is read only when the prologue or a step
# ends, so the fault shows once core 0 runs.
NETSIM_RTL_PLANT := $(NETSIM)/fourstate-rtl-plant
.PHONY: tb-fourstate-rtl-plant

tb-fourstate-rtl-plant: $(NETSIM_RECORD)/pins.txt
	@mkdir -p $(NETSIM_RTL_PLANT)
	@tb/tools/plant.sh rtl/sched/kh_sched_core.sv $(NETSIM_RTL_PLANT)/kh_sched_core.sv "/^            step_fault_held <= 1'b0;\$$/,/^            halt_request <= 1'b0;\$$/{/halt_request/d}"
	@$(call tb_rtl_to_verilog,$(filter-out rtl/sched/kh_sched_core.sv,$(TB_RTL_ALL)) \
	  $(NETSIM_RTL_PLANT)/kh_sched_core.sv $(wildcard rtl/top/sim/*.sv),$(NETSIM_RTL_PLANT)/elaborated.v)
	$(PYTHON) tb/fourstate/zero_memories.py $(NETSIM_RTL_PLANT)/elaborated.v $(NETSIM_RTL_PLANT)/kinglet_rtl.v
	iverilog -g2012 -o $(NETSIM_RTL_PLANT)/fourstate.vvp -s fourstate_tb $(NETSIM_RTL_PLANT)/kinglet_rtl.v \
	  $(wildcard rtl/top/sim/*.sv) tb/fourstate/fourstate_tb.v
	@vvp -n $(NETSIM_RTL_PLANT)/fourstate.vvp $(NETSIM_FOURSTATE_ARGS) > $(NETSIM_RTL_PLANT)/run.log; \
	  grep -m4 ERROR $(NETSIM_RTL_PLANT)/run.log; tail -8 $(NETSIM_RTL_PLANT)/run.log
	@grep -q "^  [a-z_]*: .*, [1-9][0-9]* unknown" $(NETSIM_RTL_PLANT)/run.log \
	  && grep -q "^fourstate: FAIL" $(NETSIM_RTL_PLANT)/run.log && echo "tb-fourstate-rtl-plant: caught" \
	  || { echo "tb-fourstate-rtl-plant: FAIL, the planted fault was not caught"; exit 1; }
