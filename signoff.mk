# sign-off of both levels, rebuilt to GDS
SIGNOFF_OUT ?= build/signoff
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps
SIGNOFF_SCRIPT_JOBS ?= 4
LANE_FINAL := build/eq_lane/6_final
TOP_FINAL := build/seward_eq/6_final

# levels, lane first
step.eq_lane-gds = $(MAKE) LEVEL=eq_lane THREADS=$(THREADS) gds
step.eq_lane-views = $(MAKE) LEVEL=eq_lane THREADS=$(THREADS) views
step.seward_eq-gds = $(MAKE) LEVEL=seward_eq THREADS=$(THREADS) gds

# sign-off runs, the lane's first since the top's levels check reads it
step.eq_lane-signoff = signoff run signoff/eq_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/eq_lane
step.seward_eq-signoff = signoff run signoff/seward_eq.toml -j $(THREADS) --out $(SIGNOFF_OUT)/seward_eq

# own checks, one or two threads each, SIGNOFF_SCRIPT_JOBS at a time
step.eq_lane-scan-flush = $(MAKE) LEVEL=eq_lane NETLIST=$(LANE_FINAL).v scan-flush
step.seward_eq-scan-flush = $(MAKE) LEVEL=seward_eq NETLIST=$(TOP_FINAL).v LANE_NETLIST=$(LANE_FINAL).v scan-flush
step.xprop = $(MAKE) xprop
step.flat-timing = $(MAKE) flat-timing
step.eq_lane-longlife = $(MAKE) LEVEL=eq_lane check-longlife
step.seward_eq-longlife = $(MAKE) LEVEL=seward_eq check-longlife
step.eq_lane-trunk = python3 scripts/trunk_report.py --odb $(LANE_FINAL).odb
step.seward_eq-trunk = python3 scripts/trunk_report.py --odb $(TOP_FINAL).odb
step.eq_lane-clock-report = $(MAKE) LEVEL=eq_lane clock-report
step.seward_eq-clock-report = $(MAKE) LEVEL=seward_eq clock-report
step.eq_lane-antenna = $(MAKE) LEVEL=eq_lane check-antenna
step.seward_eq-antenna = $(MAKE) LEVEL=seward_eq check-antenna
step.die-outline = python3 scripts/die_outline.py --cells build/eq_lane/reports/final_cells.txt

SIGNOFF_BUILD := eq_lane-gds eq_lane-views seward_eq-gds
SIGNOFF_RUNS := eq_lane-signoff seward_eq-signoff
SIGNOFF_SCRIPTS := eq_lane-scan-flush seward_eq-scan-flush xprop flat-timing eq_lane-longlife seward_eq-longlife \
	eq_lane-trunk seward_eq-trunk eq_lane-clock-report seward_eq-clock-report die-outline \
	eq_lane-antenna seward_eq-antenna
signoff_status = $(foreach step,$(1),$(SIGNOFF_STEPS)/$(step).status)

.PHONY: signoff signoff-summary

# A failed build leaves the later stages' outputs of the build before it, and the steps after
# it still run on those, so the summary names the build that failed.
signoff:
	rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/summary.txt && mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) -j1 $(call signoff_status,$(SIGNOFF_BUILD) $(SIGNOFF_RUNS))
	$(MAKE) -j$(SIGNOFF_SCRIPT_JOBS) --output-sync=target $(call signoff_status,$(SIGNOFF_SCRIPTS))
	$(MAKE) signoff-summary

# A step never stops make. Its exit status goes to a file of its own for the summary.
$(SIGNOFF_STEPS)/%.status: FORCE
	@mkdir -p $(@D)
	{ $(step.$*); } 2>&1 | tee $(SIGNOFF_STEPS)/$*.log; echo $${PIPESTATUS[0]} > $@

# A whole run passes on SIGNOFF PASS and is open on SIGNOFF OPEN, each with exit 0. PARTIAL,
# a crash or a missing verdict line fails.
signoff-summary:
	@failed=0; open=0; unbuilt=; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_SCRIPTS); do \
		status=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo "not run"); \
		result=FAIL; verdict=; \
		case " $(SIGNOFF_RUNS) " in \
		*" $$step "*) \
			verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_STEPS)/$$step.log 2>/dev/null | tail -n 1); \
			case "$$status:$$verdict" in \
			"0:SIGNOFF PASS"*) result=PASS ;; \
			"0:SIGNOFF OPEN"*) result=OPEN ;; \
			esac; \
			verdict=$${verdict:-no verdict line} ;; \
		*) \
			[ "$$status" = 0 ] && result=PASS ;; \
		esac; \
		[ "$$status" = "not run" ] && verdict="not run"; \
		[ $$result = FAIL ] && failed=$$((failed + 1)); \
		[ $$result = OPEN ] && open=$$((open + 1)); \
		if [ -n "$$verdict" ]; then \
			printf '%-4s  %-24s %s\n' $$result $$step "$$verdict"; \
		else \
			printf '%-4s  %s\n' $$result $$step; \
		fi; \
	done > $(SIGNOFF_OUT)/summary.txt; \
	for step in $(SIGNOFF_BUILD); do \
		[ "$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null)" = 0 ] || unbuilt="$$unbuilt $$step"; \
	done; \
	if [ -n "$$unbuilt" ]; then \
		echo "later steps read earlier results, since these builds failed or did not run:$$unbuilt" >> $(SIGNOFF_OUT)/summary.txt; \
	fi; \
	if [ $$failed -eq 0 ] && [ $$open -eq 0 ]; then \
		echo "signed off" >> $(SIGNOFF_OUT)/summary.txt; \
	else \
		echo "not signed off: $$failed failed, $$open open" >> $(SIGNOFF_OUT)/summary.txt; \
	fi; \
	cat $(SIGNOFF_OUT)/summary.txt; \
	[ $$failed -eq 0 ]
