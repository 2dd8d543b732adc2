# Capture, trigger, SDRAM controller and readout

CAPTURE_RTL := $(sort $(wildcard rtl/capture/*.sv))
CAPTURE_FIFO := rtl/eth/kh_async_fifo.sv
CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_SEED ?= 1

.PHONY: test-capture-lint capture-ooc capture-ooc-sdram capture-ooc-block
TEST_TARGETS += test-capture-lint
FULL_TARGETS += capture-ooc

# Verilator and slang both read the sources, because slang rejects some
# declaration-order errors that Verilator lets through. The cell models give their
# power-up value as a declaration initializer, which PROCASSINIT would flag.
test-capture-lint:
	@test -n "$(CAPTURE_RTL)" || { echo "test-capture-lint: FAIL, no sources in rtl/capture"; exit 1; }
	@test -f $(CAPTURE_FIFO) || { echo "test-capture-lint: FAIL, $(CAPTURE_FIFO) is missing"; exit 1; }
	verilator --lint-only -Wall --top-module kh_capture $(CAPTURE_RTL) $(CAPTURE_FIFO)
	verilator --lint-only -Wall --top-module kh_sdram_ooc rtl/capture/kh_sdram_ctrl.sv rtl/capture/ooc/kh_sdram_ooc.sv
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module kh_sdram_pads rtl/capture/kh_sdram_pads.sv \
	  $(addprefix rtl/top/sim/,ODDRX1F.sv OFS1P3DX.sv OFS1P3BX.sv IFS1P3DX.sv BB.sv)
	@mkdir -p $(CAPTURE_BUILD)
	yosys -q -l $(CAPTURE_BUILD)/slang.log -p "read_slang --top kh_capture $(CAPTURE_RTL) $(CAPTURE_FIFO)"
	@echo "test-capture-lint: passed"

# Out-of-context timing at a third above the clocks: the SDRAM controller
# alone at 133 MHz, and the whole block with the solver side at 125 MHz
capture-ooc: capture-ooc-sdram capture-ooc-block

capture-ooc-sdram:
	@mkdir -p $(CAPTURE_BUILD)/ooc
	yosys -q -l $(CAPTURE_BUILD)/ooc/sdram_synth.log \
	  -p "read_slang --top kh_sdram_ooc rtl/capture/kh_sdram_ctrl.sv rtl/capture/ooc/kh_sdram_ooc.sv" \
	  -p "synth_ecp5 -top kh_sdram_ooc -json $(CAPTURE_BUILD)/ooc/sdram.json" \
	  -p "tee -o $(CAPTURE_BUILD)/ooc/sdram_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 133 --seed $(CAPTURE_SEED) \
	  --json $(CAPTURE_BUILD)/ooc/sdram.json --report $(CAPTURE_BUILD)/ooc/sdram_report.json \
	  --log $(CAPTURE_BUILD)/ooc/sdram_pnr.log > /dev/null
	$(PYTHON) rtl/capture/ooc/check_fmax.py $(CAPTURE_BUILD)/ooc/sdram_report.json clk=133

capture-ooc-block:
	@mkdir -p $(CAPTURE_BUILD)/ooc
	yosys -q -l $(CAPTURE_BUILD)/ooc/block_synth.log \
	  -p "read_slang --top kh_capture $(CAPTURE_RTL) $(CAPTURE_FIFO)" \
	  -p "synth_ecp5 -top kh_capture -json $(CAPTURE_BUILD)/ooc/block.json" \
	  -p "tee -o $(CAPTURE_BUILD)/ooc/block_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(CAPTURE_SEED) \
	  --pre-pack rtl/capture/ooc/clocks.py \
	  --json $(CAPTURE_BUILD)/ooc/block.json --report $(CAPTURE_BUILD)/ooc/block_report.json \
	  --log $(CAPTURE_BUILD)/ooc/block_pnr.log > /dev/null
	$(PYTHON) rtl/capture/ooc/check_fmax.py $(CAPTURE_BUILD)/ooc/block_report.json clk_solver=125 clk_sdram=133

# SDRAM pins in their I/O cells. The controller and the pin registers are packed on the
# board pins with PLL B, and every pin must be driven and sampled by its own I/O cell.
CAPTURE_DEVICE := --85k --package CABGA756 --speed 8
CAPTURE_IO_RTL := rtl/capture/ooc/kh_sdram_io.sv rtl/capture/kh_sdram_ctrl.sv rtl/system/kh_reset_sync.sv
CAPTURE_IO_CELLS := EHXPLLL ODDRX1F OFS1P3DX OFS1P3BX IFS1P3DX BB
CAPTURE_IO_PINS := 57

.PHONY: test-capture-io test-capture-io-plant
TEST_TARGETS += test-capture-io test-capture-io-plant

# Pack: folder, pin register source
define capture_io_pack
	@mkdir -p $(1)
	grep -E '"(osc_25m|sdram_[a-z_]+(\[[0-9]+\])?)"' constr/kinglet.lpf > $(1)/pins.lpf
	grep -E '"(osc_25m|clk_sdram|clk_sdram_pin)"' constr/clocks.lpf >> $(1)/pins.lpf
	yosys -q -l $(1)/synth.log \
	  -p "read_slang $(addprefix --blackboxed-module ,$(CAPTURE_IO_CELLS)) --top kh_sdram_io $(CAPTURE_IO_RTL) $(2) \
	      $(addprefix rtl/top/sim/,$(addsuffix .sv,$(CAPTURE_IO_CELLS)))" \
	  -p "synth_ecp5 -nowidelut -top kh_sdram_io -json $(1)/io.json"
	nextpnr-ecp5 $(CAPTURE_DEVICE) --json $(1)/io.json --lpf $(1)/pins.lpf --pack-only \
	  --write $(1)/packed.json -q -l $(1)/pack.log
endef

test-capture-io:
	$(call capture_io_pack,$(CAPTURE_BUILD)/io,rtl/capture/kh_sdram_pads.sv)
	$(PYTHON) rtl/capture/ooc/check_sdram_io.py $(CAPTURE_BUILD)/io/packed.json --pins $(CAPTURE_IO_PINS)

# Planted faults in copies of the pin registers, each of which the check must name
CAPTURE_IO_PLANTS := fabric_address fabric_release
CAPTURE_IO_PLANT_fabric_address_SYMPTOM := sdram_a\[7\]: pad .* is driven from the fabric
CAPTURE_IO_PLANT_fabric_address_SED := s/OFS1P3DX address_reg (\(.*\));/if (i == 7) begin : g_fabric\n always_ff @(posedge clk) address_pins[i] <= address_next[i];\n end else begin : g_cell\n OFS1P3DX address_reg (\1);\n end/
CAPTURE_IO_PLANT_fabric_release_SYMPTOM := sdram_dq\[[0-9]*\]: output enable is not the tristate register
CAPTURE_IO_PLANT_fabric_release_SED := s/\.T(release_pin)/.T(!dq_oe)/

define capture_io_plant_rule
.PHONY: capture-io-plant-$(1)
capture-io-plant-$(1): PLANT_DIR := $(CAPTURE_BUILD)/io-plant/$(1)
capture-io-plant-$(1):
	@rm -rf $$(PLANT_DIR) && mkdir -p $$(PLANT_DIR)
	@sed -e '$$(CAPTURE_IO_PLANT_$(1)_SED)' rtl/capture/kh_sdram_pads.sv > $$(PLANT_DIR)/kh_sdram_pads.sv
	@! cmp -s rtl/capture/kh_sdram_pads.sv $$(PLANT_DIR)/kh_sdram_pads.sv \
	  || { echo "$$@: FAIL, the expression changed nothing"; exit 1; }
	$(call capture_io_pack,$$(PLANT_DIR),$$(PLANT_DIR)/kh_sdram_pads.sv)
	@if $(PYTHON) rtl/capture/ooc/check_sdram_io.py $$(PLANT_DIR)/packed.json --pins $(CAPTURE_IO_PINS) > $$(PLANT_DIR)/check.log; then \
	  echo "$$@: FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "$$(CAPTURE_IO_PLANT_$(1)_SYMPTOM)" $$(PLANT_DIR)/check.log \
	  || { echo "$$@: FAIL, wrong symptom"; cat $$(PLANT_DIR)/check.log; exit 1; }
	@echo "$$@: caught"

test-capture-io-plant: capture-io-plant-$(1)
endef
$(foreach p,$(CAPTURE_IO_PLANTS),$(eval $(call capture_io_plant_rule,$(p))))
