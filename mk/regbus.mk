# Register bus fan-out: owner of the access, stray and late acknowledges, and three planted
# copies that the test must catch

REGBUS_BUILD := $(BUILD)/regbus
REGBUS_RTL := rtl/system/kh_regbus.sv
REGBUS_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# Planted copy: name, sed expression
define regbus_plant
	@mkdir -p $(REGBUS_BUILD)/plant/$(1)
	@sed '$(2)' $(REGBUS_RTL) > $(REGBUS_BUILD)/plant/$(1)/kh_regbus.sv
	@! cmp -s $(REGBUS_RTL) $(REGBUS_BUILD)/plant/$(1)/kh_regbus.sv || { echo "test-tb-regbus: FAIL, plant $(1) did not apply"; exit 1; }
	@$(REGBUS_VERILATOR) --top-module regbus_tb -Mdir $(REGBUS_BUILD)/plant/$(1)/obj \
	  $(abspath $(REGBUS_BUILD)/plant/$(1)/kh_regbus.sv) $(CURDIR)/tb/system/regbus_tb.sv \
	  > $(REGBUS_BUILD)/plant/$(1)/build.log 2>&1 || { echo "test-tb-regbus: FAIL, plant $(1) does not build"; exit 1; }
	@$(REGBUS_BUILD)/plant/$(1)/obj/Vregbus_tb > $(REGBUS_BUILD)/plant/$(1)/run.log 2>&1; true
	@grep -m1 "regbus_tb: FAIL" $(REGBUS_BUILD)/plant/$(1)/run.log | sed 's/^/test-tb-regbus: plant $(1) caught, /' | grep . \
	  || { echo "test-tb-regbus: FAIL, plant $(1) not caught"; exit 1; }
endef

.PHONY: test-tb-regbus

$(REGBUS_BUILD)/obj/Vregbus_tb: mk/regbus.mk tb/system/regbus_tb.sv $(wildcard $(REGBUS_RTL))
	@for f in $(REGBUS_RTL) tb/system/regbus_tb.sv; do test -f $$f || { echo "test-tb-regbus: FAIL, $$f is missing"; exit 1; }; done
	@mkdir -p $(REGBUS_BUILD)
	@$(REGBUS_VERILATOR) --top-module regbus_tb -Mdir $(REGBUS_BUILD)/obj $(addprefix $(CURDIR)/,$(REGBUS_RTL) tb/system/regbus_tb.sv) \
	  > $(REGBUS_BUILD)/build.log 2>&1 || { tail -20 $(REGBUS_BUILD)/build.log; echo "test-tb-regbus: FAIL, build"; exit 1; }

TEST_TARGETS += test-tb-regbus

test-tb-regbus: $(REGBUS_BUILD)/obj/Vregbus_tb
	@$< > $(REGBUS_BUILD)/run.log 2>&1; grep "regbus_tb" $(REGBUS_BUILD)/run.log
	@! grep -q "FAIL" $(REGBUS_BUILD)/run.log && grep -q "^regbus_tb: passed" $(REGBUS_BUILD)/run.log || { echo "test-tb-regbus: FAIL"; exit 1; }
	$(call regbus_plant,any_slave,s/m_ack   <= |(s_ack \& accept)/m_ack   <= |s_ack/)
	$(call regbus_plant,abort_kept,s/else if (m_ack || m_abort) owner <= .0;/else if (m_ack) owner <= '"'"'0;/)
	$(call regbus_plant,no_owing,s/owing <= (owing | (m_abort \&\& !m_ack ? owner : .0)) \& ~stray;/owing <= '"'"'0;/)
	@echo "test-tb-regbus: passed, planted faults caught"
