# scan flush of a gate-level netlist and four-state reset simulation of the rtl
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= eq_lane
NETLIST ?=
LANE_NETLIST ?=
CHAINS ?= build/$(LEVEL)/reports/scan_chains.txt
LANE_CHAINS ?= build/eq_lane/reports/scan_chains.txt
BREAK ?=

.PHONY: scan-netlist scan-flush xprop

# plain netlist of a database, for example a placement before clock-tree synthesis
scan-netlist:
	@test -n "$(ODB)" -a -n "$(NETLIST)" || { echo "scan-netlist needs ODB= and NETLIST="; exit 1; }
	mkdir -p $(dir $(NETLIST))
	ODB=$(ODB) NETLIST=$(NETLIST) openroad -no_init -exit -threads 2 tests/scan/write_netlist.tcl

# seward_eq is flushed flat, with LANE_NETLIST as each of its four lanes
scan-flush:
	@test -n "$(NETLIST)" || { echo "scan-flush needs NETLIST="; exit 1; }
	mkdir -p build/scan
	python3 tests/scan/scan_flush.py --level $(LEVEL) --netlist $(NETLIST) --chains $(CHAINS) \
		$(if $(filter seward_eq,$(LEVEL)),--lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS)) \
		$(if $(BREAK),--break $(BREAK)) \
		2>&1 | tee build/scan/$(LEVEL)$(if $(BREAK),_broken).log

xprop:
	mkdir -p build/xprop
	python3 tests/xprop/xprop.py 2>&1 | tee build/xprop/run.log

# long-life derates and limits in force, one session for each mode and corner
CHECK_STAGE ?= 6_final
.PHONY: check-longlife
check-longlife:
	mkdir -p build/$(LEVEL)/reports
	for mode in func shift; do for corner in slow fast; do \
		LEVEL=$(LEVEL) BUILD=build/$(LEVEL) THREADS=2 CORNER=$$corner FLOW_SDC=constraints/$(LEVEL)_$$mode.sdc \
		CHECK_SDC=constraints/$(LEVEL)_$$mode.sdc CHECK_ODB=build/$(LEVEL)/$(CHECK_STAGE).odb \
		openroad -no_init -exit scripts/longlife_check.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license' || exit 1; \
	done; done

# flat timing of the top with its four lanes, each mode and corner in a session of its own
.PHONY: flat-timing
flat-timing:
	mkdir -p build/seward_eq/reports; status=0; \
	for mode in func shift; do for corner in slow fast; do \
		log=build/seward_eq/reports/flat_$${mode}_$$corner.log; \
		MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -h "^flat \|FLAT-TIMING-FAIL\|^Error" $$log; \
		grep -q "^flat $$mode $$corner:" $$log || status=1; \
	done; done; exit $$status

# insertion delay and skew of a level's clock trees, one corner a session
CLOCK_SOURCE ?= 6_final
CLOCK_SDC ?= constraints/$(LEVEL)_func.sdc
.PHONY: clock-report
clock-report:
	mkdir -p build/$(LEVEL)/reports
	for corner in slow fast; do \
		LEVEL=$(LEVEL) BUILD=build/$(LEVEL) THREADS=2 CORNER=$$corner CLOCK_SOURCE=$(CLOCK_SOURCE) FLOW_SDC=$(CLOCK_SDC) \
		openroad -no_init -exit scripts/clock_report.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license' || exit 1; \
	done

# The kit's antenna deck with each diode counted only from the metal that joins it: a copy edited
# in the output folder, since the kit's deck counts a diode that only a higher metal joins. It
# reads the whole layout, the memories' and lanes' gates and wires included.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= build/$(LEVEL)/6_final.gds
ANTENNA_TOP ?= $(LEVEL)
ANTENNA_OUT ?= build/$(LEVEL)/antenna
ANTENNA_THREADS ?= 4
.PHONY: check-antenna check-antenna-case
check-antenna:
	rm -rf $(ANTENNA_OUT) && mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd threads=$(ANTENNA_THREADS) \
		-rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb > $(ANTENNA_OUT)/run.log 2>&1
	python3 scripts/antenna_report.py --deck $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/antenna.lyrdb | tee $(ANTENNA_OUT)/summary.txt

# the check on a layout made to break the rule, which it must fail with the case's ratio
check-antenna-case:
	mkdir -p build/antenna_case
	$(PYTHON_EXE) tests/cases/antenna/make_case.py build/antenna_case/case.gds
	! $(MAKE) --no-print-directory check-antenna ANTENNA_GDS=build/antenna_case/case.gds ANTENNA_TOP=antenna_case \
		ANTENNA_OUT=build/antenna_case/run
	grep -q "ratio 55388 at Metal2, over" build/antenna_case/run/summary.txt
	@echo "antenna case: the check failed on the case, as it must"
