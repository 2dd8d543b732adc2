# Arithmetic units: lint in CI, out-of-context timing on request

ARITH_BUILD := $(BUILD)/arith

# Unit configurations
ARITH_UNITS := lane long gsum adder source recip sine
ARITH_TOP_lane       := kh_fdp
ARITH_TOP_long       := kh_fdp
ARITH_TOP_gsum       := kh_fdp
ARITH_TOP_adder      := kh_fdp
ARITH_TOP_source     := kh_fdp
ARITH_TOP_recip      := kh_recip
ARITH_TOP_sine       := kh_sine
ARITH_PARAM_lane     := LONG=0 TERMS=8 SLOTS=4 PASS=1
ARITH_PARAM_long     := LONG=1 TERMS=8 SLOTS=4 PASS=1
ARITH_PARAM_gsum     := LONG=1 TERMS=0 SLOTS=1 PASS=4
ARITH_PARAM_adder    := LONG=1 TERMS=0 SLOTS=1 PASS=5
ARITH_PARAM_source   := LONG=0 TERMS=1 SLOTS=1 PASS=1 PASS_OPERAND=1
ARITH_PARAM_recip    :=
ARITH_PARAM_sine     :=

ARITH_SEEDS ?= 1 2 3 4
ARITH_LUTS  ?= nowidelut

.PHONY: test-arith-lint ooc-arith ooc-arith-runs ooc-arith-ports
TEST_TARGETS += test-arith-lint

# Lint, every warning fatal. ARITH_RTL points the check at another copy of
# the sources, which is how a planted warning is shown to fail it.
ARITH_RTL ?= rtl/arith

test-arith-lint:
	$(foreach unit,$(ARITH_UNITS),verilator --lint-only -Wall \
	  --top-module $(ARITH_TOP_$(unit)) $(addprefix -G,$(ARITH_PARAM_$(unit))) \
	  -y $(ARITH_RTL) $(ARITH_RTL)/$(ARITH_TOP_$(unit)).sv &&) true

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

# Reciprocal table: regenerate on request, and in CI prove the committed
# table exact for every divisor
.PHONY: recip-table test-recip-table
TEST_TARGETS += test-recip-table

recip-table:
	$(PYTHON) tools/gen_recip.py

test-recip-table:
	$(PYTHON) tools/gen_recip.py --check
