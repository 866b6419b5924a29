# Floorplan check cases

# The bad abstract, a bank tile abstract with one own M6 track left open, must fail on that track
BAD_ABSTRACT := tests/cases/abstract/bank_tile_open_track.lef

.PHONY: check-floorplan-bad-abstract
check-floorplan-bad-abstract:
	@mkdir -p build/check_floorplan
	@if FLOORPLAN_SETTINGS=tests/cases/abstract/bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee build/check_floorplan/bad_abstract.log | grep --line-buffered -E '^(check_floorplan|  )'; then \
	  echo "check_floorplan: the bad abstract passed, so the check is broken"; exit 1; \
	fi
	@grep -q 'abstract M6 tracks .* FAIL' build/check_floorplan/bad_abstract.log
	@track=$$(sed -n 's/^# Own M6 track left open at y \([0-9.]*\) um.*/\1/p' $(BAD_ABSTRACT)); \
	  test -n "$$track" && grep -q "own M6 track at y $$track um open" build/check_floorplan/bad_abstract.log
	@echo "check_floorplan: the bad abstract failed on its open M6 track, as it must"

# Run the bad abstract with the other checks for continuous integration
ci: check-floorplan-bad-abstract
