# Static schedule of the scheduled core: unit tests, and the figures of every test converter

SCHED_BUILD := $(BUILD)/sched
SCHED_CONVERTERS := forced natural natural_lines natural_light mixed
SCHED_IMAGES := $(addprefix $(SCHED_BUILD)/images/,$(addsuffix .image.json,$(SCHED_CONVERTERS) discharge)) \
                tests/cases/tb/lane1.image.json tests/cases/tb/lanes4.image.json

.PHONY: test-sched sched-table
TEST_TARGETS += test-sched
FULL_TARGETS += sched-table

test-sched:
	$(PYTHON) -m pytest -q -p no:cacheprovider host/tests/test_static_schedule.py

$(SCHED_BUILD)/images/%.image.json: tests/cases/converters/%.net $(wildcard host/kinglet/*.py)
	@mkdir -p $(@D)
	$(PYTHON) -m kinglet.compile --unadmitted $< -o $@ > $(@D)/$*.log

$(SCHED_BUILD)/images/discharge.image.json: tests/cases/discharge.net $(wildcard host/kinglet/*.py)
	@mkdir -p $(@D)
	$(PYTHON) -m kinglet.compile --unadmitted $< -o $@ > $(@D)/discharge.log

# Every image at P = 2, 3 and 4 in every variant, then the solve against
# the second core's cycle model and the chains that set out_done
sched-table: $(SCHED_IMAGES)
	$(PYTHON) -m kinglet.static_schedule $(SCHED_IMAGES) --passes 2 --passes 3 --passes 4 --markdown \
	  > $(SCHED_BUILD)/table.md
	$(PYTHON) -m kinglet.static_schedule $(SCHED_IMAGES) --variant n4-l1-sine > $(SCHED_BUILD)/second-core.txt
	$(PYTHON) -m kinglet.static_schedule $(SCHED_IMAGES) --variant n8-l1 --variant n8-l2-add --chain \
	  > $(SCHED_BUILD)/chains.txt
	@echo "wrote $(SCHED_BUILD)/table.md, second-core.txt and chains.txt"
