# Unit testbenches of the Ethernet path, capture and the DAC block

TBU_BUILD := $(BUILD)/tb_units
TBU_VERILATOR := verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
TBU_CFLAGS := -std=c++17 -O1 -I$(CURDIR)/tb/eth -I$(CURDIR)/model
TBU_JOBS ?= 4

# A missing tool or source fails the build step with its name
tbu_require = @for f in $(1); do test -f $$f || { echo "$@: FAIL, $$f is missing"; exit 1; }; done; \
  command -v verilator > /dev/null || { echo "$@: FAIL, verilator is not on PATH"; exit 1; }

# Verilator build: folder, top module, HDL sources, C++ sources, Verilator flags, C++ flags
define tbu_build
	@mkdir -p $(TBU_BUILD)
	@$(TBU_VERILATOR) --Mdir $(1) --top-module $(2) $(5) -CFLAGS "$(TBU_CFLAGS) $(6)" $(3) $(4) \
	  > $(1).build.log 2>&1 || { tail -30 $(1).build.log; echo "$@: FAIL, build"; exit 1; }
endef

.PHONY: test-tb-units test-tb-units-corners
TEST_TARGETS += test-tb-units test-tb-units-corners

test-tb-units:
	@$(MAKE) --no-print-directory -k -j$(TBU_JOBS) $(TBU_RUNS)

# Directed corner cases on which the RTL and the specification disagree, kept apart so
# that they do not hide a new failure of the random runs
test-tb-units-corners:
	@$(MAKE) --no-print-directory -k -j$(TBU_JOBS) $(TBU_CORNER_RUNS)

# Asynchronous FIFO, a small and a full-size depth
TBU_FIFO_DEPTHS := 4 9

define tbu_fifo_rule
$(TBU_BUILD)/fifo$(1)/Vkh_async_fifo: mk/tb_units.mk tb/eth/fifo_tb.cpp tb/eth/sim_clocks.h $$(wildcard rtl/eth/kh_async_fifo.sv)
	$$(call tbu_require,rtl/eth/kh_async_fifo.sv)
	$$(call tbu_build,$(TBU_BUILD)/fifo$(1),kh_async_fifo,rtl/eth/kh_async_fifo.sv,tb/eth/fifo_tb.cpp,-GWIDTH=36 -GDEPTH_LOG2=$(1),-DFIFO_DEPTH_LOG2=$(1))

.PHONY: tbu-fifo$(1)
tbu-fifo$(1): $(TBU_BUILD)/fifo$(1)/Vkh_async_fifo
	@set -o pipefail; $$< $(TBU_FIFO_ARGS) | tee $(TBU_BUILD)/fifo$(1).log

TBU_RUNS += tbu-fifo$(1)
endef
$(foreach d,$(TBU_FIFO_DEPTHS),$(eval $(call tbu_fifo_rule,$(d))))

# Ethernet block from the wire
TBU_ETH_BIN := $(TBU_BUILD)/eth/Vkh_eth
TBU_ETH_CPP := tb/eth/eth_tb.cpp tb/eth/frames.cpp

$(TBU_ETH_BIN): mk/tb_units.mk $(TBU_ETH_CPP) tb/eth/frames.h tb/eth/sim_clocks.h $(wildcard rtl/eth/*.sv)
	$(call tbu_require,rtl/eth/kh_eth.sv rtl/eth/kh_eth_rx.sv rtl/eth/kh_eth_tx.sv rtl/eth/kh_eth_exec.sv rtl/eth/kh_async_fifo.sv)
	$(call tbu_build,$(TBU_BUILD)/eth,kh_eth,$(sort $(wildcard rtl/eth/*.sv)),$(TBU_ETH_CPP))

.PHONY: tbu-eth
tbu-eth: $(TBU_ETH_BIN)
	@set -o pipefail; $< $(TBU_ETH_ARGS) | tee $(TBU_BUILD)/eth.log

TBU_RUNS += tbu-eth

# Capture block from result streams to readout frames
TBU_MODEL_ARITH := $(CURDIR)/model/kh_arith_c.cpp $(CURDIR)/model/arith.cpp
TBU_CAPTURE_BIN := $(TBU_BUILD)/capture/Vkh_capture
TBU_CAPTURE_RTL = $(sort $(wildcard rtl/capture/*.sv)) rtl/eth/kh_async_fifo.sv

$(TBU_CAPTURE_BIN): mk/tb_units.mk tb/capture/capture_tb.cpp tb/capture/capture.vlt tb/capture/sdram_model.h \
  tb/eth/sim_clocks.h $(wildcard $(TBU_CAPTURE_RTL) model/kh_arith_c.* model/arith.*)
	$(call tbu_require,rtl/capture/kh_capture.sv rtl/eth/kh_async_fifo.sv model/kh_arith_c.h tb/capture/capture.vlt $(TBU_MODEL_ARITH))
	$(call tbu_build,$(TBU_BUILD)/capture,kh_capture,tb/capture/capture.vlt $(TBU_CAPTURE_RTL),tb/capture/capture_tb.cpp $(TBU_MODEL_ARITH),-GSDRAM_INIT_CYCLES=200,-I$(CURDIR)/tb/capture)

.PHONY: tbu-capture
tbu-capture: $(TBU_CAPTURE_BIN)
	@set -o pipefail; $< $(TBU_CAPTURE_ARGS) | tee $(TBU_BUILD)/capture.log

TBU_RUNS += tbu-capture

.PHONY: tbu-capture-late
tbu-capture-late: $(TBU_CAPTURE_BIN)
	@set -o pipefail; $< +late_fault=1 $(TBU_CAPTURE_ARGS) | tee $(TBU_BUILD)/capture-late.log

TBU_CORNER_RUNS += tbu-capture-late

# Record store, SDRAM controller and readout with made-up record numbers
TBU_RING_BIN := $(TBU_BUILD)/ring/Vring_wrap
TBU_RING_RTL := rtl/capture/kh_record_store.sv rtl/capture/kh_sdram_ctrl.sv rtl/capture/kh_readout.sv

$(TBU_RING_BIN): mk/tb_units.mk tb/capture/ring_tb.cpp tb/capture/ring_wrap.sv tb/capture/sdram_model.h tb/eth/sim_clocks.h \
  $(wildcard $(TBU_RING_RTL))
	$(call tbu_require,$(TBU_RING_RTL))
	$(call tbu_build,$(TBU_BUILD)/ring,ring_wrap,$(TBU_RING_RTL) tb/capture/ring_wrap.sv,tb/capture/ring_tb.cpp,,-I$(CURDIR)/tb/capture)

.PHONY: tbu-ring
tbu-ring: $(TBU_RING_BIN)
	@set -o pipefail; $< $(TBU_RING_ARGS) | tee $(TBU_BUILD)/ring.log

TBU_RUNS += tbu-ring

.PHONY: tbu-ring-huge
tbu-ring-huge: $(TBU_RING_BIN)
	@set -o pipefail; $< +huge=1 $(TBU_RING_ARGS) | tee $(TBU_BUILD)/ring-huge.log

TBU_CORNER_RUNS += tbu-ring-huge

# SDRAM controller and pin registers against the timed SDRAM model of the top-level
# testbench, at the two ends of the clock-to-pad range of the interface budget
TBU_PADS_BIN := $(TBU_BUILD)/pads/Vpads_tb
TBU_PADS_RTL := rtl/capture/kh_sdram_ctrl.sv rtl/capture/kh_sdram_pads.sv \
  $(addprefix rtl/top/sim/,ODDRX1F.sv OFS1P3DX.sv OFS1P3BX.sv IFS1P3DX.sv BB.sv)
TBU_PADS_SOURCES := tb/capture/pads_tb.sv tb/top/sdram_model.sv

$(TBU_PADS_BIN): mk/tb_units.mk $(wildcard $(TBU_PADS_SOURCES) $(TBU_PADS_RTL))
	$(call tbu_require,$(TBU_PADS_SOURCES) $(TBU_PADS_RTL))
	@mkdir -p $(TBU_BUILD)
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(TBU_BUILD)/pads --top-module pads_tb \
	  $(TBU_PADS_SOURCES) $(TBU_PADS_RTL) > $(TBU_BUILD)/pads.build.log 2>&1 \
	  || { tail -30 $(TBU_BUILD)/pads.build.log; echo "$@: FAIL, build"; exit 1; }

# Output delay of the pins with their traces, fast and slow
TBU_PADS_CORNERS := fast slow
TBU_PADS_fast := 2.5
TBU_PADS_slow := 5.0

define tbu_pads_rule
.PHONY: tbu-pads-$(1)
tbu-pads-$(1): $(TBU_PADS_BIN)
	@set -o pipefail; figures=$$$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
	  $$< $$$$figures +out_ns=$(TBU_PADS_$(1)) $(TBU_PADS_ARGS) | grep -v "^- " | tee $(TBU_BUILD)/pads-$(1).log
	@grep -q "^pads_tb: PASS" $(TBU_BUILD)/pads-$(1).log

TBU_RUNS += tbu-pads-$(1)
endef
$(foreach c,$(TBU_PADS_CORNERS),$(eval $(call tbu_pads_rule,$(c))))

# The same bench with the SDRAM clock 2 ns behind (72 degrees) must lose the last word of each burst
.PHONY: tbu-pads-early-clock
tbu-pads-early-clock: $(TBU_PADS_BIN)
	@figures=$$($(PYTHON) tb/tools/doc_sdram.py doc/capture.rst) || exit 1; \
	  if $< $$figures +out_ns=$(TBU_PADS_fast) +phase_ns=2 > $(TBU_BUILD)/pads-early.log 2>&1; then \
	    echo "$@: FAIL, a 72 degree SDRAM clock was not caught"; exit 1; fi
	@grep -m2 "word 7 read as" $(TBU_BUILD)/pads-early.log || { echo "$@: FAIL, wrong symptom"; tail -3 $(TBU_BUILD)/pads-early.log; exit 1; }
	@echo "$@: caught"

TBU_RUNS += tbu-pads-early-clock

# DAC block with the pad cells of the top level. DAC_RTL_DIR points the bench at another
# copy of the block's sources.
DAC_RTL_DIR ?= rtl/system
TBU_DAC_BIN := $(TBU_BUILD)/dac/Vdac_wrap
TBU_DAC_RTL := $(filter-out %/kh_dac_fallback.sv,$(sort $(wildcard $(DAC_RTL_DIR)/kh_dac_*.sv))) \
  $(addprefix $(DAC_RTL_DIR)/,kh_rne18.sv kh_result_tap.sv kh_trip.sv) \
  rtl/top/sim/ODDRX1F.sv

$(TBU_DAC_BIN): mk/tb_units.mk tb/system/dac_tb.cpp tb/system/dac_wrap.sv tb/eth/sim_clocks.h \
  $(wildcard $(TBU_DAC_RTL) model/kh_arith_c.* model/arith.*)
	$(call tbu_require,$(DAC_RTL_DIR)/kh_dac_block.sv $(TBU_DAC_RTL) model/kh_arith_c.h $(TBU_MODEL_ARITH))
	$(call tbu_build,$(TBU_BUILD)/dac,dac_wrap,$(TBU_DAC_RTL) tb/system/dac_wrap.sv,tb/system/dac_tb.cpp $(TBU_MODEL_ARITH))

# T_dac of the core page's latency table, or TBU_DAC_TDAC when it is set. A value's code is final for the I/O register
# T_dac - 3 cycles after it is presented, an owed write that meets a settings write may
# come up to TBU_DAC_DEPTH cycles late, and a forced safe write comes within TBU_DAC_LATE
# cycles of the first free cycle after its step's writes.
TBU_DAC_CORE_DOC ?= doc/core.rst
TBU_DAC_DEPTH := 5
TBU_DAC_LATE := 2
TBU_DAC_RULE = tdac=$(if $(TBU_DAC_TDAC),$(TBU_DAC_TDAC),$$($(PYTHON) tb/tools/doc_latency.py $(TBU_DAC_CORE_DOC) T_dac)) || exit 1; \
  rule="+tdac=$$tdac +tcode=$$((tdac - 1)) +depth=$(TBU_DAC_DEPTH) +late_slack=$(TBU_DAC_LATE)"

.PHONY: tbu-dac
tbu-dac: $(TBU_DAC_BIN)
	@set -o pipefail; $(TBU_DAC_RULE); $< $$rule $(TBU_DAC_ARGS) | tee $(TBU_BUILD)/dac.log

TBU_RUNS += tbu-dac

# The same bench at two result streams a core, the planned core's count
TBU_DAC2_BIN := $(TBU_BUILD)/dac2/Vdac_wrap

$(TBU_DAC2_BIN): mk/tb_units.mk tb/system/dac_tb.cpp tb/system/dac_wrap.sv tb/eth/sim_clocks.h \
  $(wildcard $(TBU_DAC_RTL) model/kh_arith_c.* model/arith.*)
	$(call tbu_require,$(DAC_RTL_DIR)/kh_dac_block.sv $(TBU_DAC_RTL) model/kh_arith_c.h $(TBU_MODEL_ARITH))
	$(call tbu_build,$(TBU_BUILD)/dac2,dac_wrap,$(TBU_DAC_RTL) tb/system/dac_wrap.sv,tb/system/dac_tb.cpp $(TBU_MODEL_ARITH),-GSTREAMS=2,-DDAC_STREAMS=2)

.PHONY: tbu-dac-s2
tbu-dac-s2: $(TBU_DAC2_BIN)
	@set -o pipefail; $(TBU_DAC_RULE); $< $$rule $(TBU_DAC_ARGS) | tee $(TBU_BUILD)/dac2.log

TBU_RUNS += tbu-dac-s2

# DAC code pipeline alone, against the model on random and constructed operands
TBU_ARITH_BIN := $(TBU_BUILD)/arith/Varith_wrap
TBU_ARITH_RTL := $(DAC_RTL_DIR)/kh_dac_grid.sv $(DAC_RTL_DIR)/kh_dac_arith.sv

$(TBU_ARITH_BIN): mk/tb_units.mk tb/system/arith_tb.cpp tb/system/arith_wrap.sv tb/eth/sim_clocks.h \
  $(wildcard $(TBU_ARITH_RTL) model/kh_arith_c.* model/arith.*)
	$(call tbu_require,$(TBU_ARITH_RTL) model/kh_arith_c.h $(TBU_MODEL_ARITH))
	$(call tbu_build,$(TBU_BUILD)/arith,arith_wrap,$(TBU_ARITH_RTL) tb/system/arith_wrap.sv,tb/system/arith_tb.cpp $(TBU_MODEL_ARITH))

.PHONY: tbu-dac-arith
tbu-dac-arith: $(TBU_ARITH_BIN)
	@set -o pipefail; $< $(TBU_ARITH_ARGS) | tee $(TBU_BUILD)/arith.log

TBU_RUNS += tbu-dac-arith

# Planted faults, each in a copy of one RTL file under the build folder. Every one must make
# its testbench fail with the named symptom.
TBU_fifo_TOP := kh_async_fifo
TBU_fifo_RTL := rtl/eth/kh_async_fifo.sv
TBU_fifo_REST := tb/eth/fifo_tb.cpp
TBU_fifo_FLAGS := -GWIDTH=36 -GDEPTH_LOG2=4 -CFLAGS -DFIFO_DEPTH_LOG2=4
TBU_eth_TOP := kh_eth
TBU_eth_RTL := $(sort $(wildcard rtl/eth/*.sv))
TBU_eth_REST := $(TBU_ETH_CPP)
TBU_capture_TOP := kh_capture
TBU_capture_RTL := $(TBU_CAPTURE_RTL)
TBU_capture_REST := tb/capture/capture.vlt tb/capture/capture_tb.cpp $(TBU_MODEL_ARITH)
TBU_capture_FLAGS := -GSDRAM_INIT_CYCLES=200 -CFLAGS -I$(CURDIR)/tb/capture
TBU_ring_TOP := ring_wrap
TBU_ring_RTL := $(TBU_RING_RTL)
TBU_ring_REST := tb/capture/ring_wrap.sv tb/capture/ring_tb.cpp
TBU_ring_FLAGS := -CFLAGS -I$(CURDIR)/tb/capture
TBU_dac_TOP := dac_wrap
TBU_dac_RTL := $(TBU_DAC_RTL)
TBU_dac_REST := tb/system/dac_wrap.sv tb/system/dac_tb.cpp $(TBU_MODEL_ARITH)
TBU_arith_TOP := arith_wrap
TBU_arith_RTL := $(TBU_ARITH_RTL)
TBU_arith_REST := tb/system/arith_wrap.sv tb/system/arith_tb.cpp $(TBU_MODEL_ARITH)

TBU_PLANTS := fifo_open eth_replay eth_abort capture_ties capture_generation ring_mode ring_flag dac_ties dac_order trip_equal dac_cut dac_ready dac_written \
  dac_any_done dac_settings_ready dac_out_fault dac_forced dac_zero_operand dac_owed_safe dac_tail_drop \
  dac_mark_now dac_held_wait dac_stale_mark dac_tail_gate dac_load_ignored dac_load_any_core dac_load_late \
  dac_select_ready dac_select_early

TBU_PLANT_fifo_open_UNIT := fifo
TBU_PLANT_fifo_open_FILE := rtl/eth/kh_async_fifo.sv
TBU_PLANT_fifo_open_SYMPTOM := wr_full low while
TBU_PLANT_fifo_open_SED := s/assign wr_full = !wr_open || wr_near_full;/assign wr_full = wr_near_full;/

TBU_PLANT_eth_replay_UNIT := eth
TBU_PLANT_eth_replay_FILE := rtl/eth/kh_eth_exec.sv
TBU_PLANT_eth_replay_SYMPTOM := repeat: [0-9]* bus accesses
TBU_PLANT_eth_replay_SED := s/action = REPLAY;/action = EXECUTE;/

TBU_PLANT_eth_abort_UNIT := eth
TBU_PLANT_eth_abort_FILE := rtl/eth/kh_eth_exec.sv
TBU_PLANT_eth_abort_SYMPTOM := repeat after the receive reset
TBU_PLANT_eth_abort_SED := s/if (cmd_abort) begin/if (0 == 1) begin/

TBU_PLANT_capture_ties_UNIT := capture
TBU_PLANT_capture_ties_FILE := rtl/capture/kh_capture_slots.sv
TBU_PLANT_capture_ties_SYMPTOM := signal [0-9]* is
TBU_PLANT_capture_ties_SED := s/value\[11\] \&\& (value\[12\] || value\[10:0\] != .0)/value[11]/

TBU_PLANT_capture_generation_UNIT := capture
TBU_PLANT_capture_generation_FILE := rtl/capture/kh_capture_writer.sv
TBU_PLANT_capture_generation_SYMPTOM := generation went from
TBU_PLANT_capture_generation_SED := s/if ((cfg_reset_last \&\& !cfg_reset_flag) || (write_control/if (cfg_reset_flag) generation_count <= 0; else if ((write_control/

TBU_PLANT_ring_mode_UNIT := ring
TBU_PLANT_ring_mode_FILE := rtl/capture/kh_sdram_ctrl.sv
TBU_PLANT_ring_mode_SYMPTOM := mode word other than
TBU_PLANT_ring_mode_SED := s/MODE_WORD = 13.h0033;/MODE_WORD = 35;/

TBU_PLANT_ring_flag_UNIT := ring
TBU_PLANT_ring_flag_FILE := rtl/capture/kh_readout.sv
TBU_PLANT_ring_flag_SYMPTOM := without the flag
TBU_PLANT_ring_flag_SED := s/ahead\[20\] \&\& ahead\[19:0\]/ahead[20] \&\& ahead[19:5]/

TBU_PLANT_dac_ties_UNIT := dac
TBU_PLANT_dac_ties_FILE := $(DAC_RTL_DIR)/kh_rne18.sv
TBU_PLANT_dac_ties_SYMPTOM := channel [0-9]*: code
TBU_PLANT_dac_ties_SED := s/round_up     = mantissa\[17\] .*;/round_up     = mantissa[17];/

# Plants marked +steps=0 run the directed cases alone, so the symptom is that of the case
TBU_PLANT_dac_order_UNIT := dac
TBU_PLANT_dac_order_FILE := $(DAC_RTL_DIR)/kh_dac_bus.sv
TBU_PLANT_dac_order_SYMPTOM := worst case: channel
TBU_PLANT_dac_order_SED := s/return want\[0\] ? 3'b001 :/return want[0] \&\& !want[1] ? 3'b001 :/
TBU_PLANT_dac_order_ARGS := +steps=0

TBU_PLANT_trip_equal_UNIT := dac
TBU_PLANT_trip_equal_FILE := $(DAC_RTL_DIR)/kh_trip.sv
TBU_PLANT_trip_equal_SYMPTOM := trip [0-7] is 1, expected 0
TBU_PLANT_trip_equal_SED := s/return !difference\[25\] \&\& !equal;/return !difference[25];/

TBU_PLANT_dac_cut_UNIT := arith
TBU_PLANT_dac_cut_FILE := $(DAC_RTL_DIR)/kh_dac_arith.sv
TBU_PLANT_dac_cut_SYMPTOM := (offset cut): code
TBU_PLANT_dac_cut_SED := s/product_great ? offset_1 \& \(product_\)\{0,1\}cut_mask : offset_1;/offset_1;/

TBU_PLANT_dac_ready_UNIT := dac
TBU_PLANT_dac_ready_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_ready_SYMPTOM := channel [0-9]*: code
TBU_PLANT_dac_ready_SED := s/wire ready = quiet \&\& .*;/wire ready = 1'b1;/

TBU_PLANT_dac_written_UNIT := dac
TBU_PLANT_dac_written_FILE := $(DAC_RTL_DIR)/kh_dac_block.sv
TBU_PLANT_dac_written_SYMPTOM := reads nonzero after the configuration reset
TBU_PLANT_dac_written_SED := s/< CHANNELS \&\& channel_written\[bus_addr\[8:5\]\]\[bus_addr\[3:2\]\];/< CHANNELS;/

TBU_PLANT_dac_any_done_UNIT := dac
TBU_PLANT_dac_any_done_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_any_done_SYMPTOM := split cores: channel
TBU_PLANT_dac_any_done_SED := s/wire done_now   = active \&\& tap_out_done\[core\];/wire done_now   = active \&\& |tap_out_done;/
TBU_PLANT_dac_any_done_ARGS := +steps=0

TBU_PLANT_dac_settings_ready_UNIT := dac
TBU_PLANT_dac_settings_ready_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_settings_ready_SYMPTOM := settings write: channel [0-9]*: code
TBU_PLANT_dac_settings_ready_SED := s/ || settings_change || settings_reset;/ || settings_reset;/;s/quiet \&\& !settings_change \&\& /quiet \&\& /
TBU_PLANT_dac_settings_ready_ARGS := +steps=0

TBU_PLANT_dac_out_fault_UNIT := dac
TBU_PLANT_dac_out_fault_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_out_fault_SYMPTOM := fault at out_done: channel [0-9]*: code
TBU_PLANT_dac_out_fault_SED := s/wire main_safe   = (done_now \&\& done_fault) || /wire main_safe   = /
TBU_PLANT_dac_out_fault_ARGS := +steps=0

TBU_PLANT_dac_forced_UNIT := dac
TBU_PLANT_dac_forced_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_forced_SYMPTOM := late fault at [0-9]*: channel [0-9]* safe write never came
TBU_PLANT_dac_forced_SED := s/assign late_request = (forced || late_event) \&\& !pending;/assign late_request = 1'b0;/
TBU_PLANT_dac_forced_ARGS := +steps=0

TBU_PLANT_dac_zero_operand_UNIT := dac
TBU_PLANT_dac_zero_operand_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_zero_operand_SYMPTOM := resets: channel [0-9]*: code
TBU_PLANT_dac_zero_operand_SED := s/      operand    <= '0;/      operand    <= operand;/
TBU_PLANT_dac_zero_operand_ARGS := +steps=0

TBU_PLANT_dac_owed_safe_UNIT := dac
TBU_PLANT_dac_owed_safe_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_owed_safe_SYMPTOM := move, wrong: old out_done with out_fault, s not presented, [^:]*: 3100 in d-9 3100 in d+[0-9]*.*, expected 3100 in d-9 6557
TBU_PLANT_dac_owed_safe_SED := s/ || (owed \&\& owed_safe) || / || /
TBU_PLANT_dac_owed_safe_ARGS := +steps=0 +wrong_list=1

TBU_PLANT_dac_tail_drop_UNIT := dac
TBU_PLANT_dac_tail_drop_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_tail_drop_SYMPTOM := late_hist, reported input, x = d+1, s = d+3, resume out_done d+40: .* 5000 in d+42
TBU_PLANT_dac_tail_drop_SED := s/ \&\& !held_drop;/;/
TBU_PLANT_dac_tail_drop_ARGS := +steps=0

TBU_PLANT_dac_mark_now_UNIT := dac
TBU_PLANT_dac_mark_now_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_mark_now_SYMPTOM := move, wrong: old out_done with out_fault, s at d-1, [^:]*: 3100 in d-9 6557 in d+[0-9]*.*, expected 3100 in d-9 5021
TBU_PLANT_dac_mark_now_SED := s/wire operand_faulted = take ? faulted_taken : move ? faulted_held : faulted_kept;/wire operand_faulted = faulted_kept;/
TBU_PLANT_dac_mark_now_ARGS := +steps=0 +wrong_list=1

TBU_PLANT_dac_held_wait_UNIT := dac
TBU_PLANT_dac_held_wait_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_held_wait_SYMPTOM := late_hist, reported input, x = d+1, s = d+3, resume out_done d+40: .* 555 in d+42
TBU_PLANT_dac_held_wait_SED := s/held_waits    <= held_tail_next \&\& .*;/held_waits    <= 1'b0;/
TBU_PLANT_dac_held_wait_ARGS := +steps=0

TBU_PLANT_dac_stale_mark_UNIT := dac
TBU_PLANT_dac_stale_mark_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_stale_mark_SYMPTOM := late_hist, y at d-1, s = d+3, step_fault, core kept, no new y:.* 3475 in d+42
TBU_PLANT_dac_stale_mark_SED := s/operand_mark  <= operand_bad_new || (operand_stale_new \&\& !pending);/operand_mark  <= operand_bad_new;/
TBU_PLANT_dac_stale_mark_ARGS := +steps=0

TBU_PLANT_dac_tail_gate_UNIT := dac
TBU_PLANT_dac_tail_gate_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_tail_gate_SYMPTOM := late_hist, wrong: term kept for s = d+8, r = d+2, core 1 out_done r+1 with out_fault, its term at s-1, [^:]*: .* 3725 in d+62, expected .* 5475 in d+62
TBU_PLANT_dac_tail_gate_SED := s/else capture_ok <= |match \&\& !dropped_next;/else capture_ok <= |match;/
TBU_PLANT_dac_tail_gate_ARGS := +steps=0 +wrong_list=1

# The load flag left unused
TBU_PLANT_dac_load_ignored_UNIT := dac
TBU_PLANT_dac_load_ignored_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_load_ignored_SYMPTOM := load: j00, .*: first write after the resume 6557, expected 2475
TBU_PLANT_dac_load_ignored_SED := s/ == 2'(c) \&\& !res_load\[c\];/ == 2'(c);/
TBU_PLANT_dac_load_ignored_ARGS := +steps=0

# The flag of any core's load taken for every core
TBU_PLANT_dac_load_any_core_UNIT := dac
TBU_PLANT_dac_load_any_core_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_load_any_core_SYMPTOM := load: core 1 loading beside .*: first write after the resume 5725, expected 6557
TBU_PLANT_dac_load_any_core_SED := s/ == 2'(c) \&\& !res_load\[c\];/ == 2'(c) \&\& !(|res_load);/
TBU_PLANT_dac_load_any_core_ARGS := +steps=0

# The flag taken a cycle after its value
TBU_PLANT_dac_load_late_UNIT := dac
TBU_PLANT_dac_load_late_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_load_late_SYMPTOM := load: j00, .*: first write after the resume 6557, expected 2475
TBU_PLANT_dac_load_late_SED := s/logic \[CORES-1:0\] stream_core;/logic [CORES-1:0] stream_core, load_last;/; \
  s/ == 2'(c) \&\& !res_load\[c\];/ == 2'(c) \&\& !load_last[c]; load_last <= res_load;/
TBU_PLANT_dac_load_late_ARGS := +steps=0

# A SELECT write taken as no settings change, so an owed write does not wait for it
TBU_PLANT_dac_select_ready_UNIT := dac
TBU_PLANT_dac_select_ready_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_select_ready_SYMPTOM := select_keep, wrong: signal 21 at d-1, r = d+3, [^:]*, alone on its bus: 3100 in d-10 2975 in d+5 .*, expected 3100 in d-10 2975 in d+9
TBU_PLANT_dac_select_ready_SED := s/ || settings_change || settings_reset;/ || gain_write || offset_write || settings_reset;/; \
  s/quiet \&\& !settings_change \&\& /quiet \&\& !gain_write \&\& !offset_write \&\& /
TBU_PLANT_dac_select_ready_ARGS := +steps=0 +wrong_list=1

# The new SELECT index compared a cycle early, so a value of the old signal in r + 1 is lost
TBU_PLANT_dac_select_early_UNIT := dac
TBU_PLANT_dac_select_early_FILE := $(DAC_RTL_DIR)/kh_dac_channel.sv
TBU_PLANT_dac_select_early_SYMPTOM := select_keep, wrong: signal 21 not in the step, r = d-1, old signal at r+1, new signal at r+1, alone on its bus: 3100 in d-10 5350 in d+6 .*, expected 3100 in d-10 3350 in d+6
TBU_PLANT_dac_select_early_SED := s/res_index\[i\] == select\[5:0\];/res_index[i] == 6'(settings_change \&\& !gain_write \&\& !offset_write ? write_operand : 26'(select));/
TBU_PLANT_dac_select_early_ARGS := +steps=0 +wrong_list=1

define tbu_plant_rule
.PHONY: tbu-plant-$(1)
tbu-plant-$(1): PLANT_DIR := $(TBU_BUILD)/plant/$(1)
tbu-plant-$(1): UNIT := $(TBU_PLANT_$(1)_UNIT)
tbu-plant-$(1):
	$$(call tbu_require,$$(TBU_$$(UNIT)_RTL))
	@rm -rf $$(PLANT_DIR) && mkdir -p $$(PLANT_DIR)/rtl && cp $$(TBU_$$(UNIT)_RTL) $$(PLANT_DIR)/rtl/
	@sed -e "$$(TBU_PLANT_$(1)_SED)" $$(TBU_PLANT_$(1)_FILE) > $$(PLANT_DIR)/rtl/$$(notdir $$(TBU_PLANT_$(1)_FILE))
	@! cmp -s $$(TBU_PLANT_$(1)_FILE) $$(PLANT_DIR)/rtl/$$(notdir $$(TBU_PLANT_$(1)_FILE)) \
	  || { echo "$$@: FAIL, the expression changed nothing"; exit 1; }
	@diff $$(TBU_PLANT_$(1)_FILE) $$(PLANT_DIR)/rtl/$$(notdir $$(TBU_PLANT_$(1)_FILE)) || true
	@$(TBU_VERILATOR) --Mdir $$(PLANT_DIR)/obj --top-module $$(TBU_$$(UNIT)_TOP) -CFLAGS "$(TBU_CFLAGS)" $$(TBU_$$(UNIT)_FLAGS) \
	  $$(addprefix $$(PLANT_DIR)/rtl/,$$(notdir $$(TBU_$$(UNIT)_RTL))) $$(TBU_$$(UNIT)_REST) > $$(PLANT_DIR)/build.log 2>&1 \
	  || { tail -20 $$(PLANT_DIR)/build.log; echo "$$@: FAIL, build"; exit 1; }
	@rule=; $(if $(filter dac,$(TBU_PLANT_$(1)_UNIT)),$$(TBU_DAC_RULE);) \
	  if $$(PLANT_DIR)/obj/V$$(TBU_$$(UNIT)_TOP) $$$$rule $$(TBU_PLANT_$(1)_ARGS) > $$(PLANT_DIR)/run.log; then echo "$$@: FAIL, the planted fault was not caught"; exit 1; fi
	@grep -m3 "$$(TBU_PLANT_$(1)_SYMPTOM)" $$(PLANT_DIR)/run.log || { echo "$$@: FAIL, wrong symptom"; tail -5 $$(PLANT_DIR)/run.log; exit 1; }
	@tail -1 $$(PLANT_DIR)/run.log
	@echo "$$@: caught"

tbu-plant: tbu-plant-$(1)
endef

.PHONY: tbu-plant
FULL_TARGETS += tbu-plant
$(foreach p,$(TBU_PLANTS),$(eval $(call tbu_plant_rule,$(p))))
