# Logic cells of the system units, with the hierarchy kept and the cores as stand-ins

SYS_AREA_BUILD := $(BUILD)/sys_area
SYS_AREA_PACKAGES := $(sort $(wildcard rtl/*/*_pkg.sv))
SYS_AREA_SOURCES := $(SYS_AREA_PACKAGES) \
  $(filter-out $(SYS_AREA_PACKAGES) rtl/sched/kh_sched_core.sv,$(sort $(wildcard rtl/*/*.sv rtl/top/sim/*.sv))) \
  flow/standin/kh_sched_core.sv
SYS_AREA_PRIMITIVES := EHXPLLL DCSC ODDRX1F IDDRX1F IFS1P3DX OFS1P3DX DP16KD

.PHONY: sys-area
FULL_TARGETS += sys-area

sys-area: $(SYS_AREA_BUILD)/stat.txt
	$(PYTHON) tools/cell_breakdown.py $< --top kinglet_top | tee $(SYS_AREA_BUILD)/cells.txt

$(SYS_AREA_BUILD)/stat.txt: $(SYS_AREA_SOURCES)
	@mkdir -p $(SYS_AREA_BUILD)
	yosys -q -l $(SYS_AREA_BUILD)/yosys.log -p "read_slang --keep-hierarchy --allow-use-before-declare \
	    $(addprefix --blackboxed-module ,$(SYS_AREA_PRIMITIVES)) --top kinglet_top $(SYS_AREA_SOURCES); \
	    hierarchy -top kinglet_top; synth_ecp5 -nowidelut -noflatten -top kinglet_top; tee -q -o $@.part stat"
	@mv $@.part $@
