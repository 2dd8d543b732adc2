# Arithmetic units: lint in CI, out-of-context timing on request

ARITH_BUILD := $(BUILD)/arith

# Unit configurations
ARITH_UNITS := lane long gsum adder source recip nunit lsplit
ARITH_TOP_lane       := kh_fdp
ARITH_TOP_long       := kh_fdp
ARITH_TOP_gsum       := kh_fdp
ARITH_TOP_adder      := kh_fdp
ARITH_TOP_source     := kh_fdp
ARITH_TOP_recip      := kh_recip
ARITH_TOP_nunit      := kh_fdp
ARITH_TOP_lsplit     := kh_fdp
ARITH_PARAM_lane     := LONG=0 TERMS=8 SLOTS=4 PASS=1
ARITH_PARAM_long     := LONG=1 TERMS=8 SLOTS=4 PASS=1
ARITH_PARAM_gsum     := LONG=1 TERMS=0 SLOTS=1 PASS=4
ARITH_PARAM_adder    := LONG=1 TERMS=0 SLOTS=1 PASS=5
ARITH_PARAM_source   := LONG=0 TERMS=1 SLOTS=1 PASS=1 PASS_OPERAND=1
ARITH_PARAM_recip    :=
ARITH_PARAM_nunit    := LONG=0 TERMS=8 SLOTS=8 PASS=1 PASS_OPERAND=2
ARITH_PARAM_lsplit   := LONG=1 TERMS=8 SLOTS=4 PASS=1 SPLIT=1

# N and L as the scheduled core instantiates them, product lanes aligned by
# multipliers
ARITH_CORE_UNITS := ncore lcore
ARITH_TOP_ncore      := kh_fdp
ARITH_TOP_lcore      := kh_fdp
ARITH_PARAM_ncore    := LONG=0 TERMS=8 SLOTS=8 PASS=1 MULT_ALIGN=6
ARITH_PARAM_lcore    := LONG=1 TERMS=8 SLOTS=4 PASS=1 SPLIT=1 MULT_ALIGN=4

ARITH_SEEDS ?= 1 2 3 4
ARITH_LUTS  ?= nowidelut

.PHONY: test-arith-lint ooc-arith ooc-arith-runs ooc-arith-ports
TEST_TARGETS += test-arith-lint

# Lint, every warning fatal. ARITH_RTL points the check at another copy of
# the sources, which is how a planted warning is shown to fail it.
ARITH_RTL ?= rtl/arith

test-arith-lint:
	$(foreach unit,$(ARITH_UNITS) $(ARITH_CORE_UNITS),verilator --lint-only -Wall \
	  --top-module $(ARITH_TOP_$(unit)) $(addprefix -G,$(ARITH_PARAM_$(unit))) \
	  -y $(ARITH_RTL) $(ARITH_RTL)/$(ARITH_TOP_$(unit)).sv &&) true

# Reciprocal table: regenerate on request, and in CI prove the committed
# table exact for every divisor
.PHONY: recip-table test-recip-table
TEST_TARGETS += test-recip-table

recip-table:
	$(PYTHON) tools/gen_recip.py

test-recip-table:
	$(PYTHON) tools/gen_recip.py --check

# Planted faults in copies of the reciprocal: one correction step lost, and
# one table line a quotient step high, which the testbench and the table
# proof must each catch
.PHONY: test-recip-plant recip-plant-step recip-plant-line
TEST_TARGETS += test-recip-plant
RECIP_PLANT := $(ARITH_BUILD)/plant

test-recip-plant:
	@$(MAKE) --no-print-directory -k -j2 recip-plant-step recip-plant-line

define recip_plant_bench
	@$(TB_VERILATOR) --Mdir $(RECIP_PLANT)/$(1)/obj --top-module recip_wrap -y rtl/arith -CFLAGS "$(TB_CFLAGS) -DUNIT_RECIP" \
	  tb/arith/recip_wrap.sv $(RECIP_PLANT)/$(1)/kh_recip.sv tb/arith/unit_tb.cpp $(TB_ARITH_MODEL) \
	  > $(RECIP_PLANT)/$(1)/build.log 2>&1 || { tail -30 $(RECIP_PLANT)/$(1)/build.log; echo "recip-plant-$(1): FAIL, build"; exit 1; }
	@if $(RECIP_PLANT)/$(1)/obj/Vrecip_wrap +table=-1 +limit=-1 > $(RECIP_PLANT)/$(1)/run.log; then \
	  echo "recip-plant-$(1): FAIL, the testbench passed the planted fault"; exit 1; fi
	@grep -m2 MISMATCH $(RECIP_PLANT)/$(1)/run.log || { echo "recip-plant-$(1): FAIL, wrong symptom"; tail -5 $(RECIP_PLANT)/$(1)/run.log; exit 1; }
	@tail -1 $(RECIP_PLANT)/$(1)/run.log
endef

recip-plant-step:
	@tb/tools/plant.sh rtl/arith/kh_recip.sv $(RECIP_PLANT)/step/kh_recip.sv \
	  "s/assign lower   = estimate - 18'd1;/assign lower   = estimate - 18'd0;/"
	$(call recip_plant_bench,step)
	@echo "recip-plant-step: caught"

recip-plant-line:
	@mkdir -p $(RECIP_PLANT)/line
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  lines[301] = '%08x' % (int(lines[301], 16) + 4); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" \
	  rtl/arith/recip_table.mem $(RECIP_PLANT)/line/recip_table.mem
	@if $(PYTHON) tools/gen_recip.py --check --table $(RECIP_PLANT)/line/recip_table.mem > $(RECIP_PLANT)/line/proof.log 2>&1; then \
	  echo "recip-plant-line: FAIL, the table proof passed the planted line"; exit 1; fi
	@grep -m2 "gives" $(RECIP_PLANT)/line/proof.log || { echo "recip-plant-line: FAIL, wrong symptom in the proof"; exit 1; }
	@tb/tools/plant.sh rtl/arith/kh_recip.sv $(RECIP_PLANT)/line/kh_recip.sv \
	  "s|\"rtl/arith/recip_table.mem\"|\"$(RECIP_PLANT)/line/recip_table.mem\"|"
	$(call recip_plant_bench,line)
	@echo "recip-plant-line: caught"

# Out-of-context runs, four nextpnr processes at a time
ooc-arith:
	$(MAKE) -j4 -k ooc-arith-runs; status=$$?; \
	$(PYTHON) flow/ooc/summary.py $(ARITH_BUILD)/ooc && exit $$status

define arith_ooc_unit
$(ARITH_BUILD)/ooc/$(1)-$(2)/$(ARITH_TOP_$(1)).json: $(wildcard rtl/arith/*.sv rtl/arith/*.mem) flow/ooc/synth.sh
	flow/ooc/synth.sh $(ARITH_BUILD)/ooc/$(1)-$(2) $(ARITH_TOP_$(1)) $(2) $(ARITH_PARAM_$(1))

$(foreach seed,$(ARITH_SEEDS),$(ARITH_BUILD)/ooc/$(1)-$(2)/seed$(seed).log): $(ARITH_BUILD)/ooc/$(1)-$(2)/seed%.log: $(ARITH_BUILD)/ooc/$(1)-$(2)/$(ARITH_TOP_$(1)).json flow/ooc/place.sh
	flow/ooc/place.sh $(ARITH_BUILD)/ooc/$(1)-$(2) $(ARITH_TOP_$(1)) $$*

ooc-arith-runs: $(foreach seed,$(ARITH_SEEDS),$(ARITH_BUILD)/ooc/$(1)-$(2)/seed$(seed).log)
endef

$(foreach unit,$(ARITH_UNITS),$(foreach luts,$(ARITH_LUTS),$(eval $(call arith_ooc_unit,$(unit),$(luts)))))

# The FDP units between port registers, committed seed only, for the paths
# through the logic in front of the row registers
ARITH_PORT_UNITS := lane long gsum adder source

define arith_ports_unit
$(ARITH_BUILD)/ports/$(1)/ooc_ports.json: $(wildcard rtl/arith/*.sv) flow/ooc/ooc_ports.sv flow/ooc/synth.sh
	flow/ooc/synth.sh $(ARITH_BUILD)/ports/$(1) ooc_ports nowidelut $(ARITH_PARAM_$(1))

$(ARITH_BUILD)/ports/$(1)/seed1.log: $(ARITH_BUILD)/ports/$(1)/ooc_ports.json flow/ooc/place.sh
	flow/ooc/place.sh $(ARITH_BUILD)/ports/$(1) ooc_ports 1

ooc-arith-ports-runs: $(ARITH_BUILD)/ports/$(1)/seed1.log
endef

$(foreach unit,$(ARITH_PORT_UNITS),$(eval $(call arith_ports_unit,$(unit))))

ooc-arith-ports:
	$(MAKE) -j4 -k ooc-arith-ports-runs; status=$$?; \
	$(PYTHON) flow/ooc/summary.py $(ARITH_BUILD)/ports && exit $$status

# Testbenches of the units with the pass-through kind chosen per row, in the
# form of the FDP configurations of mk/tb.mk: a narrow unit of eight slots
# and the pair of one product and one pass-through term. The long unit in
# lsplit takes the first half of a two-beat row ahead of the rest, as L does
# but with every lane on the barrel shifter. The generic rule there is
# expanded before this file could add to its list, so these configurations
# have their own copy of it.
TB_FDP_nunit    := 0 8 8 1 2 15 - - 7 5
TB_FDP_pairkind := 0 1 1 1 2 15 - - - -
TB_FDP_lsplit   := 1 8 4 1 0 15 - - - -
TB_FDP_PARAM_lsplit := SPLIT=1
ARITH_TB_CONFIGS := nunit pairkind lsplit
ARITH_TB_SOURCES := mk/arith.mk tb/arith/fdp_tb.cpp tb/arith/fdp_gen.h tb/arith/fdp_ref.h tb/arith/model_ops.h \
  tb/arith/fdp_wrap.sv rtl/arith/kh_fdp.sv model/kh_arith_c.cpp model/arith.cpp

define arith_tb_rule
$(BUILD)/tb/arith/fdp_$(1)/Vfdp_wrap: $(wildcard $(ARITH_TB_SOURCES))
	$$(call tb_require,$(ARITH_TB_SOURCES))
	@mkdir -p $$(TB_BUILD)/arith
	@$$(TB_VERILATOR) --Mdir $$(TB_BUILD)/arith/fdp_$(1) --top-module fdp_wrap $$(call tb_fdp_gflags,$(1)) \
	  -CFLAGS "$$(TB_CFLAGS) -DFDP_NAME=\\\"fdp_$(1)\\\" $$(call tb_fdp_defines,$(1))" \
	  tb/arith/fdp_wrap.sv rtl/arith/kh_fdp.sv tb/arith/fdp_tb.cpp $$(TB_ARITH_MODEL) > $$(TB_BUILD)/arith/fdp_$(1).build.log 2>&1 \
	  || { tail -30 $$(TB_BUILD)/arith/fdp_$(1).build.log; echo "fdp_$(1): FAIL, build"; exit 1; }

.PHONY: tb-fdp-$(1)
tb-fdp-$(1): $(BUILD)/tb/arith/fdp_$(1)/Vfdp_wrap
	@set -o pipefail; $$< +table=-1 +sign_table=-1 +limit=-1 +sign_limit=-1 $$(TB_FDP_ARGS) \
	  | tee $$(TB_BUILD)/arith/fdp_$(1).log

TB_ARITH_RUNS += tb-fdp-$(1)
endef
$(foreach c,$(ARITH_TB_CONFIGS),$(eval $(call arith_tb_rule,$(c))))

# Latency targets of the scheduled core plan, 7 to the result and 5 to the sign
.PHONY: tb-target-fdp-nunit
tb-target-fdp-nunit: $(BUILD)/tb/arith/fdp_nunit/Vfdp_wrap
	@set -o pipefail; $< +rows=2000 +table=-1 +sign_table=-1 +limit=$(word 9,$(TB_FDP_nunit)) \
	  +sign_limit=$(word 10,$(TB_FDP_nunit)) | tee $(TB_BUILD)/arith/target_fdp_nunit.log | grep -E "latency|PASS|FAIL"

TB_TARGET_RUNS += tb-target-fdp-nunit

# Planted faults: an operand row takes the placement of a value, and a split
# unit holds the rest of a row instead of its first half
ARITH_PLANTS := nunit_kind lsplit_half
ARITH_PLANT_nunit_kind  := nunit s/else if (in_pass_operand\[p\])/else if (1'b0)/
ARITH_PLANT_lsplit_half := lsplit s/if (SPLIT != 0 ? in_first : accept)/if (accept)/

define arith_plant_rule
.PHONY: tb-plant-$(1)
tb-plant-$(1):
	$$(call tb_require,rtl/arith/kh_fdp.sv $$(TB_ARITH_MODEL))
	@tb/tools/plant.sh rtl/arith/kh_fdp.sv $$(TB_BUILD)/plant/$(1)/kh_fdp.sv "$(wordlist 2,99,$(ARITH_PLANT_$(1)))"
	@$$(TB_VERILATOR) --Mdir $$(TB_BUILD)/plant/$(1)/obj --top-module fdp_wrap $$(call tb_fdp_gflags,$(word 1,$(ARITH_PLANT_$(1)))) \
	  -CFLAGS "$$(TB_CFLAGS) -DFDP_NAME=\\\"plant_$(1)\\\" $$(call tb_fdp_defines,$(word 1,$(ARITH_PLANT_$(1))))" \
	  tb/arith/fdp_wrap.sv $$(TB_BUILD)/plant/$(1)/kh_fdp.sv tb/arith/fdp_tb.cpp $$(TB_ARITH_MODEL) \
	  > $$(TB_BUILD)/plant/$(1)/build.log 2>&1 \
	  || { tail -30 $$(TB_BUILD)/plant/$(1)/build.log; echo "tb-plant-$(1): FAIL, build"; exit 1; }
	@if $$(TB_BUILD)/plant/$(1)/obj/Vfdp_wrap +table=-1 +sign_table=-1 +limit=-1 +sign_limit=-1 \
	    > $$(TB_BUILD)/plant/$(1)/run.log; then \
	  echo "tb-plant-$(1): FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "MISMATCH" $$(TB_BUILD)/plant/$(1)/run.log || { echo "tb-plant-$(1): FAIL, wrong symptom"; \
	  tail -5 $$(TB_BUILD)/plant/$(1)/run.log; exit 1; }
	@tail -1 $$(TB_BUILD)/plant/$(1)/run.log
	@echo "tb-plant-$(1): caught"

tb-plant: tb-plant-$(1)
endef
$(foreach p,$(ARITH_PLANTS),$(eval $(call arith_plant_rule,$(p))))

# N alone on seeds 1 to 4, with its synthesis cell counts. The verdict is the
# summary's: seed 1 and one other seed at 125 MHz, every seed reported.
.PHONY: ooc-nunit
ooc-nunit:
	-$(MAKE) -j4 -k $(foreach seed,$(ARITH_SEEDS),$(ARITH_BUILD)/ooc/nunit-nowidelut/seed$(seed).log)
	@mkdir -p $(ARITH_BUILD)/nunit && ln -sfn ../ooc/nunit-nowidelut $(ARITH_BUILD)/nunit/nunit-nowidelut
	@grep -E " (LUT4|CCU2C|TRELLIS_FF|MULT18X18D)$$" $(ARITH_BUILD)/ooc/nunit-nowidelut/stat.txt
	$(PYTHON) flow/ooc/summary.py $(ARITH_BUILD)/nunit

# N and L of the core on seeds 1 to 4 with the static placer of the chip
# flow. Every seed must reach 125 MHz, and a log without a routed frequency
# counts as a miss.
.PHONY: ooc-arith-core ooc-arith-core-runs

define arith_core_unit
$(ARITH_BUILD)/core/$(1)/kh_fdp.json: rtl/arith/kh_fdp.sv flow/ooc/synth.sh
	flow/ooc/synth.sh $(ARITH_BUILD)/core/$(1) kh_fdp nowidelut $(ARITH_PARAM_$(1))

# nextpnr fails a run below 125 MHz, which the verdict below reports by seed
$(foreach seed,$(ARITH_SEEDS),$(ARITH_BUILD)/core/$(1)/seed$(seed).log): $(ARITH_BUILD)/core/$(1)/seed%.log: $(ARITH_BUILD)/core/$(1)/kh_fdp.json
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static --seed $$* \
	  --json $$< --report $(ARITH_BUILD)/core/$(1)/seed$$*.json --log $$@.part > /dev/null 2>&1
	@mv $$@.part $$@

ooc-arith-core-runs: $(foreach seed,$(ARITH_SEEDS),$(ARITH_BUILD)/core/$(1)/seed$(seed).log)
endef
$(foreach unit,$(ARITH_CORE_UNITS),$(eval $(call arith_core_unit,$(unit))))

ooc-arith-core:
	-$(MAKE) -j8 -k ooc-arith-core-runs
	@for unit in $(ARITH_CORE_UNITS); do \
	  grep -E " (LUT4|CCU2C|TRELLIS_FF|MULT18X18D)$$" $(ARITH_BUILD)/core/$$unit/stat.txt | sed "s/^/$$unit /"; done
	@status=0; for unit in $(ARITH_CORE_UNITS); do for seed in $(ARITH_SEEDS); do \
	  log=$(ARITH_BUILD)/core/$$unit/seed$$seed.log; \
	  mhz=$$(grep -o "Max frequency for clock 'clk': [0-9.]* MHz" $$log 2>/dev/null | tail -1 | grep -o "[0-9.]*" | head -1); \
	  if ! grep -q "Routing complete" $$log 2>/dev/null || [ -z "$$mhz" ]; then \
	    echo "ooc-arith-core: FAIL, $$unit seed $$seed did not route"; status=1; \
	  elif awk "BEGIN { exit !($$mhz < 125) }"; then \
	    echo "ooc-arith-core: FAIL, $$unit seed $$seed $$mhz MHz"; status=1; \
	  else echo "ooc-arith-core: $$unit seed $$seed $$mhz MHz"; fi; done; done; exit $$status
