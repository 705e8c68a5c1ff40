# hand-off views of both levels, built from their final databases into build/handoff
HANDOFF := build/handoff
HANDOFF_LEVELS := eq_lane seward_eq
HANDOFF_RUN ?= build of commit $(shell git rev-parse --short HEAD)

.PHONY: handoff handoff-copy

handoff:
	$(MAKE) LEVEL=eq_lane gds views
	$(MAKE) LEVEL=seward_eq gds views
	$(MAKE) handoff-copy

# the views as the final databases stand, without bringing the levels up to date
handoff-copy:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
		out=$(HANDOFF)/$$level && mkdir -p $$out && \
		cp build/$$level/6_final.gds $$out/$$level.gds && \
		cp build/$$level/views/$$level.lef $$out/$$level.lef && \
		for corner in slow typ fast; do cp build/$$level/views/$${level}_$$corner.lib $$out/; done && \
		cp build/$$level/6_final.v $$out/$$level.v && \
		cp build/$$level/6_final_pg.v $$out/$${level}_pg.v && \
		cp build/$$level/6_final.spef $$out/$$level.spef && \
		for mode in func shift; do for corner in slow typ fast; do \
			LEVEL=$$level BUILD=build/$$level THREADS=2 MODE=$$mode CORNER=$$corner HANDOFF_DIR=$$out \
			openroad -no_init -exit flow/lib/handoff_sdc.tcl > build/$$level/logs/handoff_$${mode}_$$corner.log 2>&1 || \
			{ echo "handoff: the $$mode SDC of $$level at $$corner was not written, see build/$$level/logs"; exit 1; }; \
		done; done || exit 1; \
	done
	python3 scripts/handoff.py --out $(HANDOFF) --run "$(HANDOFF_RUN)"
