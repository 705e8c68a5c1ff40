# landing checks: sign-off of RTL and bench, the lane through global placement, early constraint checks
CI_OUT := build/ci
CI_STEPS := $(CI_OUT)/steps
CI_SIGNOFF_CORES ?= 6
CI_TOP_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_CHECKS := lock,design
CI_STEP_NAMES := model antenna-case top-function lane-function lane-flow lane-early lane-views top-synth top-early

.PHONY: ci ci-function ci-physical

# Each step leaves its exit status in a file of its own, and the count is taken from those
# files. A step that left no file did not run, which fails CI as well.
ci_step = @echo '$(2)'; ( $(2) ); status=$$?; echo $$status > $(CI_STEPS)/$(1); exit $$status

ci:
	rm -rf $(CI_STEPS) && mkdir -p $(CI_STEPS)
	-$(MAKE) -k -j2 ci-function ci-physical
	@passed=0; failed=0; missing=; \
	for step in $(CI_STEP_NAMES); do \
		if [ ! -f $(CI_STEPS)/$$step ]; then \
			missing="$$missing $$step"; \
		elif [ "$$(cat $(CI_STEPS)/$$step)" = 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "ci: $$step failed with status $$(cat $(CI_STEPS)/$$step)"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${missing:+, not run:$$missing}"; \
	[ $$failed -eq 0 ] && [ -z "$$missing" ]

ci-function:
	$(call ci_step,model,python3 -m model.test_datapath)
	$(call ci_step,antenna-case,$(MAKE) check-antenna-case)
	$(call ci_step,top-function,signoff run signoff/seward_eq.toml --only $(CI_TOP_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/seward_eq)
	$(call ci_step,lane-function,signoff run signoff/eq_lane.toml --only $(CI_LANE_CHECKS) --out $(CI_OUT)/eq_lane)

# the top is synthesized against lane views written from the lane's global placement
ci-physical:
	$(call ci_step,lane-flow,$(MAKE) ci-flow)
	$(call ci_step,lane-early,signoff run signoff/eq_lane.toml --early build/eq_lane/3_1_place_gp.odb --out $(CI_OUT)/eq_lane.early)
	$(call ci_step,lane-views,$(MAKE) LEVEL=eq_lane VIEW_SOURCE=3_1_place_gp views)
	$(call ci_step,top-synth,$(MAKE) LEVEL=seward_eq VIEW_SOURCE=3_1_place_gp synth)
	$(call ci_step,top-early,signoff run signoff/seward_eq.toml --early build/seward_eq/1_synth.v --out $(CI_OUT)/seward_eq.early)
