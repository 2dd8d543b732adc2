# PHY management: the system registers against a clause 22 PHY model, and a
# planted copy with the read opcode of a write, which the test must catch

MDIO_BUILD := $(BUILD)/mdio
MDIO_RTL := rtl/system/kh_sync.sv rtl/system/kh_mdio.sv rtl/system/kh_sysreg.sv
MDIO_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-tb-mdio
TEST_TARGETS += test-tb-mdio

$(MDIO_BUILD)/obj/Vmdio_tb: mk/mdio.mk tb/system/mdio_tb.sv $(wildcard $(MDIO_RTL))
	@for f in $(MDIO_RTL) tb/system/mdio_tb.sv; do test -f $$f || { echo "test-tb-mdio: FAIL, $$f is missing"; exit 1; }; done
	@mkdir -p $(MDIO_BUILD)
	@$(MDIO_VERILATOR) --top-module mdio_tb -Mdir $(MDIO_BUILD)/obj $(addprefix $(CURDIR)/,$(MDIO_RTL) tb/system/mdio_tb.sv) \
	  > $(MDIO_BUILD)/build.log 2>&1 || { tail -20 $(MDIO_BUILD)/build.log; echo "test-tb-mdio: FAIL, build"; exit 1; }

$(MDIO_BUILD)/plant/obj/Vmdio_tb: mk/mdio.mk tb/system/mdio_tb.sv $(wildcard $(MDIO_RTL))
	@mkdir -p $(MDIO_BUILD)/plant
	@sed "s/read ? 2'b10 : 2'b01/read ? 2'b01 : 2'b01/" rtl/system/kh_mdio.sv > $(MDIO_BUILD)/plant/kh_mdio.sv
	@! cmp -s rtl/system/kh_mdio.sv $(MDIO_BUILD)/plant/kh_mdio.sv || { echo "test-tb-mdio: FAIL, the plant did not apply"; exit 1; }
	@$(MDIO_VERILATOR) --top-module mdio_tb -Mdir $(MDIO_BUILD)/plant/obj $(CURDIR)/rtl/system/kh_sync.sv \
	  $(MDIO_BUILD)/plant/kh_mdio.sv $(CURDIR)/rtl/system/kh_sysreg.sv $(CURDIR)/tb/system/mdio_tb.sv \
	  > $(MDIO_BUILD)/plant/build.log 2>&1 || { tail -20 $(MDIO_BUILD)/plant/build.log; echo "test-tb-mdio: FAIL, plant build"; exit 1; }

test-tb-mdio: $(MDIO_BUILD)/obj/Vmdio_tb $(MDIO_BUILD)/plant/obj/Vmdio_tb
	@$(MDIO_BUILD)/obj/Vmdio_tb > $(MDIO_BUILD)/run.log 2>&1; cat $(MDIO_BUILD)/run.log | grep "mdio_tb"
	@! grep -q "FAIL" $(MDIO_BUILD)/run.log && grep -q "^mdio_tb: passed" $(MDIO_BUILD)/run.log || { echo "test-tb-mdio: FAIL"; exit 1; }
	@$(MDIO_BUILD)/plant/obj/Vmdio_tb > $(MDIO_BUILD)/plant/run.log 2>&1; true
	@grep -q "mdio_tb: FAIL, read of register 2" $(MDIO_BUILD)/plant/run.log || { echo "test-tb-mdio: FAIL, the planted opcode fault was not caught"; exit 1; }
	@echo "test-tb-mdio: passed, planted opcode fault caught"
