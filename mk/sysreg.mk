# Heartbeat and safe-state requests that meet in one cycle and the clear toggle across a
# configuration reset, on the system registers, and three planted copies that the test must catch

SYSREG_BUILD := $(BUILD)/sysreg
SYSREG_RTL := rtl/system/kh_sync.sv rtl/system/kh_mdio.sv rtl/system/kh_sysreg.sv
SYSREG_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# Planted copy: name, sed expression
define sysreg_plant
	@mkdir -p $(SYSREG_BUILD)/plant/$(1)
	@sed '$(2)' rtl/system/kh_sysreg.sv > $(SYSREG_BUILD)/plant/$(1)/kh_sysreg.sv
	@! cmp -s rtl/system/kh_sysreg.sv $(SYSREG_BUILD)/plant/$(1)/kh_sysreg.sv || { echo "test-tb-sysreg: FAIL, plant $(1) did not apply"; exit 1; }
	@$(SYSREG_VERILATOR) --top-module sysreg_tb -Mdir $(SYSREG_BUILD)/plant/$(1)/obj $(CURDIR)/rtl/system/kh_sync.sv \
	  $(CURDIR)/rtl/system/kh_mdio.sv $(abspath $(SYSREG_BUILD)/plant/$(1)/kh_sysreg.sv) $(CURDIR)/tb/system/sysreg_tb.sv \
	  > $(SYSREG_BUILD)/plant/$(1)/build.log 2>&1 || { echo "test-tb-sysreg: FAIL, plant $(1) does not build"; exit 1; }
	@$(SYSREG_BUILD)/plant/$(1)/obj/Vsysreg_tb > $(SYSREG_BUILD)/plant/$(1)/run.log 2>&1; true
	@grep -m1 "sysreg_tb: FAIL" $(SYSREG_BUILD)/plant/$(1)/run.log | sed 's/^/test-tb-sysreg: plant $(1) caught, /' | grep . \
	  || { echo "test-tb-sysreg: FAIL, plant $(1) not caught"; exit 1; }
endef

.PHONY: test-tb-sysreg

$(SYSREG_BUILD)/obj/Vsysreg_tb: mk/sysreg.mk tb/system/sysreg_tb.sv $(wildcard $(SYSREG_RTL))
	@for f in $(SYSREG_RTL) tb/system/sysreg_tb.sv; do test -f $$f || { echo "test-tb-sysreg: FAIL, $$f is missing"; exit 1; }; done
	@mkdir -p $(SYSREG_BUILD)
	@$(SYSREG_VERILATOR) --top-module sysreg_tb -Mdir $(SYSREG_BUILD)/obj $(addprefix $(CURDIR)/,$(SYSREG_RTL) tb/system/sysreg_tb.sv) \
	  > $(SYSREG_BUILD)/build.log 2>&1 || { tail -20 $(SYSREG_BUILD)/build.log; echo "test-tb-sysreg: FAIL, build"; exit 1; }

TEST_TARGETS += test-tb-sysreg

test-tb-sysreg: $(SYSREG_BUILD)/obj/Vsysreg_tb
	@$< > $(SYSREG_BUILD)/run.log 2>&1; grep "sysreg_tb" $(SYSREG_BUILD)/run.log
	@! grep -q "FAIL" $(SYSREG_BUILD)/run.log && grep -q "^sysreg_tb: passed" $(SYSREG_BUILD)/run.log || { echo "test-tb-sysreg: FAIL"; exit 1; }
	$(call sysreg_plant,early,s/(heartbeat_timer >= heartbeat_limit)/(heartbeat_timer + 1 >= heartbeat_limit)/)
	$(call sysreg_plant,leave_wins,s/if (enter) cause_command <= 1.b1;/if (enter \&\& !leave) cause_command <= 1'"'"'b1;/)
	$(call sysreg_plant,toggle_reset,s/if (!rst_cfg && !rst_ctl && leave && !live)/if (rst_cfg) clear_toggle <= 0; else if (!rst_ctl \&\& leave \&\& !live)/)
	@echo "test-tb-sysreg: passed, planted faults caught"
