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

# The bad obstructions, the top's floorplan with one M6 obstruction over tile 2 destroyed, must
# fail on that tile's partition M6 obstructions alone
# The case is made from the top's floorplan as it stands, which this target never rebuilds.
BAD_OBSTRUCTIONS_LOG := build/check_floorplan/bad_obstructions.log

.PHONY: check-floorplan-bad-obstructions
check-floorplan-bad-obstructions:
	@if [ ! -f build/grid_memory/2_floorplan.odb ]; then \
	  echo "check_floorplan: build/grid_memory/2_floorplan.odb is missing, so the bad obstructions cannot be made. Build the top's floorplan first."; exit 1; \
	fi
	@mkdir -p build/check_floorplan
	@$(OPENROAD) tests/cases/obstructions/make_bad_obstructions.tcl 2>&1 \
	  | tee build/check_floorplan/make_bad_obstructions.log | grep --line-buffered -E '^make_bad_obstructions'
	@if FLOORPLAN_SETTINGS=tests/cases/obstructions/bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(BAD_OBSTRUCTIONS_LOG) | grep --line-buffered -E '^(check_floorplan|  )'; then \
	  echo "check_floorplan: the bad obstructions passed, so the check is broken"; exit 1; \
	fi
	@failed=$$(grep -E '^  .* FAIL$$' $(BAD_OBSTRUCTIONS_LOG)); \
	  if [ "$$(printf '%s\n' "$$failed" | grep -c .)" != 1 ] \
	      || ! printf '%s\n' "$$failed" | grep -qE '^  partition M6 obstructions +tile\\\[2\\\]\.bank .* 1 missing, 0 extra '; then \
	    echo "check_floorplan: the bad obstructions failed on other rules than tile 2's partition M6 obstructions"; exit 1; \
	  fi
	@rect=$$(sed -n 's/^make_bad_obstructions: destroyed the M6 obstruction at \(x .* um\) over .*/\1/p' build/check_floorplan/make_bad_obstructions.log); \
	  if [ -z "$$rect" ] || ! grep -qF "tile\[2\].bank, M6 obstruction missing at $$rect" $(BAD_OBSTRUCTIONS_LOG); then \
	    echo "check_floorplan: the bad obstructions did not name the destroyed obstruction"; exit 1; \
	  fi
	@echo "check_floorplan: the bad obstructions failed on tile 2's destroyed M6 obstruction, as they must"

# Run the bad obstructions with the other checks for continuous integration
ci: check-floorplan-bad-obstructions
