# Synthesis, packing, place and route of the whole design

FLOW_BUILD := $(BUILD)/flow
FLOW_SOURCES := $(sort $(wildcard rtl/*/*.sv rtl/top/sim/*.sv))
FLOW_LPF := constr/kinglet.lpf constr/clocks.lpf
FLOW_REPORT_ARGS := $(addprefix --lpf ,$(FLOW_LPF)) --crossings doc/system.rst
FLOW_DEVICE := --85k --package CABGA756 --speed 8
PNR_SEED := 1
PNR_OTHER_SEEDS := 2 3 4

.PHONY: synth pack-check full pnr-seeds test-report
TEST_TARGETS += pack-check test-report
FULL_TARGETS += full

# The report check on hand-written timing cases and planted faults
test-report:
	$(PYTHON) flow/test_report.py

# Synthesis, redone when the content of its inputs changes. The stamp is
# rewritten only when the hash differs, so a source edited while a synthesis
# runs still triggers the next one.
FLOW_STAMP := $(FLOW_BUILD)/inputs.sha256

.PHONY: flow-stamp
$(FLOW_STAMP): flow-stamp
	@mkdir -p $(FLOW_BUILD)
	@cat $(FLOW_SOURCES) flow/synth.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FLOW_BUILD)/kinglet.json: $(FLOW_STAMP)
	@mkdir -p $(FLOW_BUILD)
	FLOW_OUT=$(FLOW_BUILD) yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

synth: $(FLOW_BUILD)/kinglet.json
	$(PYTHON) flow/pins.py --check-netlist $<
	@echo "synth: passed"

# The netlist that is packed and placed: the two solver resets drive their
# flip-flops' LSR pins through DCCAs (flow/pnr_netlist.py)
$(FLOW_BUILD)/kinglet_pnr.json: $(FLOW_BUILD)/kinglet.json flow/pnr_netlist.py
	@set -o pipefail; $(PYTHON) flow/pnr_netlist.py $< $@ --expect 2 | tee $(FLOW_BUILD)/pnr_netlist.txt

# Pin plan and packing
pack-check: $(FLOW_BUILD)/kinglet.json $(FLOW_BUILD)/kinglet_pnr.json
	@! grep -m5 "Driver-driver conflict" $(FLOW_BUILD)/synth.log || { echo "pack-check: FAIL, signals with two drivers"; exit 1; }
	$(PYTHON) flow/pins.py --check-netlist $<
	$(PYTHON) flow/pins.py --lpf $(FLOW_BUILD)/kinglet.lpf
	cmp constr/kinglet.lpf $(FLOW_BUILD)/kinglet.lpf
	$(PYTHON) flow/pins.py --check-doc doc/system.rst
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_BUILD)/kinglet_pnr.json $(addprefix --lpf ,$(FLOW_LPF)) --pack-only -q -l $(FLOW_BUILD)/pack.log
	$(PYTHON) flow/report.py --pack-log $(FLOW_BUILD)/pack.log
	@echo "pack-check: passed"

# Place and route, committed seed and three more side by side. Each run
# records its exit status, so all four are reported before the verdict. The
# block RAMs and multipliers of each core are fixed in a band of their own
# (flow/anchors.py), which keeps every core's wiring local. A first placement
# of each seed then moves every hard block next to the cells it is wired to
# (flow/anchor_refine.py), and the second placement is routed. router1
# completes the route where router2 levels off at about 12,000 overused
# wires on every seed (runs/top-full-6.md); it runs on one thread and takes
# about an hour. Placement and routing are timing-driven for the closing
# runs (runs/top-full-7.md).
PNR_PLACE := nextpnr-ecp5 $(FLOW_DEVICE) $(addprefix --lpf ,$(FLOW_LPF)) --placer static --pre-place flow/anchors.py
PNR_ROUTE := --router router1 --threads 2

pnr-seeds: $(FLOW_BUILD)/kinglet_pnr.json
	@set -e; for seed in $(PNR_SEED) $(PNR_OTHER_SEEDS); do \
	    dir=$(FLOW_BUILD)/seed-$$seed; mkdir -p $$dir; rm -f $$dir/status $$dir/anchors.json $$dir/heat_*; \
	    ( set +e; KH_PLACEMENT=$$dir/first.json KH_PLACE_ONLY=1 $(PNR_PLACE) --json $< --seed $$seed \
	        --pre-route flow/dump_placement.py -q -l $$dir/first.log \
	      && $(PYTHON) flow/anchor_refine.py $$dir/first.json $$dir/anchors.json > $$dir/anchors.txt \
	      && KH_ANCHOR_MAP=$$dir/anchors.json KH_PLACEMENT=$$dir/placed.json /usr/bin/time -f "%e s" -o $$dir/time \
	        $(PNR_PLACE) --json $< --seed $$seed --pre-route flow/dump_placement.py \
	        $(PNR_ROUTE) --report $$dir/report.json --detailed-timing-report --placed-svg $$dir/placed.svg \
	        --textcfg $$dir/kinglet.config -q -l $$dir/pnr.log; echo $$? > $$dir/status ) & \
	done; wait

# System units with stand-in cores, placed and routed on the committed seed.
# It shows the clocks outside the cores with the real pins while the cores
# do not fit. Outside CI.
SYSTEM_BUILD := $(BUILD)/flow-system
.PHONY: system-pnr
FULL_TARGETS += system-pnr
$(SYSTEM_BUILD)/kinglet.json: $(FLOW_SOURCES) flow/synth.tcl flow/standin/kh_sched_core.sv
	@mkdir -p $(SYSTEM_BUILD)
	FLOW_OUT=$(SYSTEM_BUILD) FLOW_CORE_STANDIN=flow/standin/kh_sched_core.sv yosys -q -l $(SYSTEM_BUILD)/synth.log -c flow/synth.tcl

system-pnr: $(SYSTEM_BUILD)/kinglet.json
	@mkdir -p $(SYSTEM_BUILD)/seed-$(PNR_SEED)
	/usr/bin/time -f "%e s" -o $(SYSTEM_BUILD)/seed-$(PNR_SEED)/time nextpnr-ecp5 $(FLOW_DEVICE) --json $< \
	    $(addprefix --lpf ,$(FLOW_LPF)) --seed $(PNR_SEED) --placer static \
	    --report $(SYSTEM_BUILD)/seed-$(PNR_SEED)/report.json --detailed-timing-report \
	    --placed-svg $(SYSTEM_BUILD)/seed-$(PNR_SEED)/placed.svg -q -l $(SYSTEM_BUILD)/seed-$(PNR_SEED)/pnr.log; \
	    echo $$? > $(SYSTEM_BUILD)/seed-$(PNR_SEED)/status
	@set -o pipefail; $(PYTHON) flow/report.py $(SYSTEM_BUILD)/seed-$(PNR_SEED)/report.json \
	    $(SYSTEM_BUILD)/seed-$(PNR_SEED)/pnr.log $(FLOW_REPORT_ARGS) | tee $(SYSTEM_BUILD)/seed-$(PNR_SEED)/summary.txt
	@[ "$$(cat $(SYSTEM_BUILD)/seed-$(PNR_SEED)/status)" = 0 ] || \
	    { echo "system-pnr: FAIL, nextpnr exit $$(cat $(SYSTEM_BUILD)/seed-$(PNR_SEED)/status)"; exit 1; }
	@echo "system-pnr: passed"

full: pnr-seeds
	@set -e -o pipefail; rm -f $(FLOW_BUILD)/passed.tmp; for seed in $(PNR_SEED) $(PNR_OTHER_SEEDS); do \
	    dir=$(FLOW_BUILD)/seed-$$seed; \
	    echo "== seed $$seed: nextpnr exit $$(cat $$dir/status), $$(cat $$dir/time)"; \
	    grep -q "^Info: Routing complete" $$dir/pnr.log || { echo "seed $$seed: FAIL, the route did not complete"; continue; }; \
	    if $(PYTHON) flow/report.py $$dir/report.json $$dir/pnr.log $(FLOW_REPORT_ARGS) \
	        | tee $$dir/summary.txt && [ "$$(cat $$dir/status)" = 0 ]; then \
	        echo $$seed >> $(FLOW_BUILD)/passed.tmp; fi; \
	done; \
	grep -qx "$(PNR_SEED)" $(FLOW_BUILD)/passed.tmp 2>/dev/null || { rm -f $(FLOW_BUILD)/passed.tmp; echo "full: FAIL, committed seed $(PNR_SEED) misses timing"; exit 1; }; \
	[ $$(wc -l < $(FLOW_BUILD)/passed.tmp) -ge 2 ] || { rm -f $(FLOW_BUILD)/passed.tmp; echo "full: FAIL, no other seed meets timing"; exit 1; }; \
	rm -f $(FLOW_BUILD)/passed.tmp
	ecppack --compress $(FLOW_BUILD)/seed-$(PNR_SEED)/kinglet.config --bit $(FLOW_BUILD)/kinglet.bit
	@echo "full: passed"
