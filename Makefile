# Grid memory build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Delete a stage's outputs when it fails
# A stage writes its database before its last checks, and make would take a failed stage's
# database as built.
.DELETE_ON_ERROR:

# Tools, each pinned to four threads so that runs repeat exactly
# The partitions' detailed route and ECO, and the top's detailed route, run at the thread count
# of their command line, also pinned, since the library's kit reader sets four threads. The
# transfer unit's ECO reroutes about half its nets, nearly a full detailed route, and each of its
# sessions took about 19 GB at four threads.
THREADS := 4
ROUTE_THREADS := 6
OPENROAD := openroad -threads $(THREADS) -no_splash -exit

# Threads of each partition's detailed route and ECO
# The bank tile keeps the count that its signed-off layout was routed at. The transfer unit's
# route and ECO sessions are the longest of its build, about 1.5 hours and 1 hour a pass at six
# threads, so they run at twelve.
bank_tile_ROUTE_THREADS := $(ROUTE_THREADS)
transfer_unit_ROUTE_THREADS := 12
YOSYS := yosys -q

# Passes of each partition's timing ECO
# The transfer unit repairs again on its first pass's routed layout and extraction, since the
# first pass's repair timed about 2,000 new nets without wires (+5.2 ps on its estimate,
# -39.3 ps extracted).
transfer_unit_ECO_PASSES := 2

# The ECO writes its extraction beside its layout
# The final stage reads the constraints with it, and the transfer unit's final stage swaps the
# last hold misses to RVT on it. Each file is named, since make deletes a file that only a
# pattern names when the build ends.
build/bank_tile/5_eco.spef build/transfer_unit/5_eco.spef: build/%/5_eco.spef: build/%/5_eco.odb ;

# RTL of each level, packages first
bank_tile_RTL ?= rtl/grid_memory_pkg.sv rtl/bank_tile_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
  $(filter-out rtl/bank_tile_pkg.sv,$(sort $(wildcard rtl/bank_tile*.sv)))
transfer_unit_RTL ?= rtl/grid_memory_pkg.sv rtl/clock_gate.sv rtl/regfile_64x64.sv \
  $(sort $(wildcard rtl/transfer_arithmetic*.sv rtl/transfer_unit*.sv))
PARTITIONS := bank_tile transfer_unit

# Checksum files
# A stage depends on the checksums of its inputs, and a checksum file is rewritten only when
# the content changes, so a stage reruns on new content and never on a new date alone.
hashes = $(patsubst %,build/hash/%.sha256,$(1))

# The scratch file carries the shell's process number, so that two makes can run side by side.
build/hash/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

# Stages of one partition
# 1_synth.v from Yosys, 2_floorplan.odb with macros, pins, grid and taps, 3_place.odb placed
define partition_rules

build/$(1)/1_synth.v: $$(call hashes,$$($(1)_RTL) flow/synth.tcl flow/lib.tcl flow/$(1)/setup.tcl)
	@mkdir -p build/$(1)
	LEVEL=$(1) RTL_FILES="$$($(1)_RTL)" $$(YOSYS) -l build/$(1)/1_synth.log -c flow/synth.tcl

build/$(1)/2_floorplan.odb: $$(call hashes,build/$(1)/1_synth.v flow/lib.tcl flow/$(1)/setup.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/power.tcl constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/floorplan.tcl 2>&1 | tee build/$(1)/2_floorplan.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL'

build/$(1)/3_place.odb: $$(call hashes,build/$(1)/2_floorplan.odb flow/lib.tcl flow/$(1)/setup.tcl \
    flow/$(1)/place.tcl constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/place.tcl 2>&1 | tee build/$(1)/3_place.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL|^ +slack|^worst|^tns|^wns|utilization'

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1): $(1)-place

endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# Back-end stages of one partition
# 3_scan.odb with scan chains, 4_clock.odb with the tree, 5_1_global.odb globally routed and
# repaired, 5_route.odb routed, 5_eco.odb repaired on extracted timing, 6_final.* filled,
# 6_final.gds merged, and views/ with the abstract and one timing view per corner. Each stage
# script is a partition wrapper around a common body in flow/partition/.
BACKEND_SETUP = flow/lib.tcl flow/backend.tcl flow/$(1)/setup.tcl flow/$(1)/backend.tcl

# Clock stage body of each partition
# The transfer unit's clock stage is a script of its own, which balances its gated branches.
bank_tile_CLOCK := flow/partition/clock.tcl
transfer_unit_CLOCK :=
VIEW_CORNERS := SS TT FF
STAGE_GREP := '^\[[0-9:]+\]|ERROR|FAIL|^[0-9a-z_]+ (setup|hold) |^clock arrival'

define backend_rules

build/$(1)/3_scan.odb: $$(call hashes,build/$(1)/3_place.odb $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/scan.tcl flow/partition/scan.tcl constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/scan.tcl 2>&1 | tee build/$(1)/3_scan.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/4_clock.odb: $$(call hashes,build/$(1)/3_scan.odb $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/clock.tcl $$($(1)_CLOCK) constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/clock.tcl 2>&1 | tee build/$(1)/4_clock.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/5_1_global.odb: $$(call hashes,build/$(1)/4_clock.odb $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/global_route.tcl flow/partition/global_route.tcl constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/global_route.tcl 2>&1 | tee build/$(1)/5_1_global.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/5_route.odb: $$(call hashes,build/$(1)/5_1_global.odb $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/route.tcl flow/partition/route.tcl)
	openroad -threads $$($(1)_ROUTE_THREADS) -no_splash -exit flow/$(1)/route.tcl 2>&1 | tee build/$(1)/5_route.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/5_eco_1.odb: $$(call hashes,build/$(1)/5_route.odb $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/eco.tcl flow/partition/eco.tcl flow/partition/spef_merge.py constraints/$(1).flow.sdc)
	ECO_OUTPUT=5_eco_1 openroad -threads $$($(1)_ROUTE_THREADS) -no_splash -exit flow/$(1)/eco.tcl 2>&1 | tee build/$(1)/5_eco_1.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/5_eco.odb: $$(call hashes,build/$(1)/$(if $(filter 2,$($(1)_ECO_PASSES)),5_eco_1,5_route).odb \
    $$(call BACKEND_SETUP,$(1)) flow/$(1)/eco.tcl flow/partition/eco.tcl flow/partition/spef_merge.py constraints/$(1).flow.sdc)
	ECO_INPUT=$(if $(filter 2,$($(1)_ECO_PASSES)),5_eco_1,5_route) openroad -threads $$($(1)_ROUTE_THREADS) -no_splash -exit flow/$(1)/eco.tcl 2>&1 | tee build/$(1)/5_eco.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: \
    $$(call hashes,build/$(1)/5_eco.odb build/$(1)/5_eco.spef $$(call BACKEND_SETUP,$(1)) \
    flow/$(1)/final.tcl flow/partition/final.tcl constraints/$(1).flow.sdc)
	$$(OPENROAD) flow/$(1)/final.tcl 2>&1 | tee build/$(1)/6_final.log | grep --line-buffered -E $$(STAGE_GREP)

# GDS from the routed DEF and the kit's cell layouts, with KLayout
# The kit ships no layout of its fake memories, which stay empty cells.
build/$(1)/6_final.gds: $$(call hashes,build/$(1)/6_final.def flow/gds.py)
	$$(PYTHON) flow/gds.py --def build/$(1)/6_final.def --top $(1) --output $$@ \
	  --technology $$(ASAP7)/KLayout/asap7.lyt --empty 'fake(ram|regfile)_.*' \
	  $$(addprefix --lef ,$$(ASAP7_LEFS) $$(addprefix $$(ASAP7)/lef/,$$(addsuffix .lef,$$($(1)_MACROS)))) \
	  $$(addprefix --gds ,$$(ASAP7_GDS)) 2>&1 | tee build/$(1)/6_final_gds.log

# Timing views, one corner a session, and the abstract from the slow corner's session
build/$(1)/views/$(1)_SS.lib build/$(1)/views/$(1).lef &: $$(call hashes,build/$(1)/6_final.odb build/$(1)/6_final.spef \
    $$(call BACKEND_SETUP,$(1)) flow/$(1)/views.tcl flow/partition/views.tcl constraints/$(1).flow.sdc)
	CORNER=SS $$(OPENROAD) flow/$(1)/views.tcl 2>&1 | tee build/$(1)/views_SS.log | grep --line-buffered -E $$(STAGE_GREP)

build/$(1)/views/$(1)_%.lib: $$(call hashes,build/$(1)/6_final.odb build/$(1)/6_final.spef \
    $$(call BACKEND_SETUP,$(1)) flow/$(1)/views.tcl flow/partition/views.tcl constraints/$(1).flow.sdc)
	CORNER=$$* $$(OPENROAD) flow/$(1)/views.tcl 2>&1 | tee build/$(1)/views_$$*.log | grep --line-buffered -E $$(STAGE_GREP)

.PHONY: $(1)-scan $(1)-clock $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views scan-flush-$(1) signoff-$(1)
$(1)-scan: build/$(1)/3_scan.odb
$(1)-clock: build/$(1)/4_clock.odb
$(1)-global-route: build/$(1)/5_1_global.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_eco.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-views: build/$(1)/views/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),build/$(1)/views/$(1)_$$(corner).lib)

# Scan flush of the final netlist: every chain must return a random pattern
scan-flush-$(1): build/$(1)/6_final.v
	scripts/scan_flush --top $(1) --name $(1)_final build/$(1)/6_final.v

# Full sign-off of the partition
signoff-$(1): build/$(1)/6_final.odb build/$(1)/6_final.gds
	signoff run signoff/$(1).toml --out $$(or $$(SIGNOFF_OUT),build/signoff/$(1))

endef

# Kit views for the GDS merge
PYTHON := $(or $(PYTHON_EXE),python3)
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
ASAP7_GDS := $(foreach tag,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
bank_tile_MACROS := fakeram_256x128
transfer_unit_MACROS := fakeregfile_64x64
$(foreach partition,$(PARTITIONS),$(eval $(call backend_rules,$(partition))))

# Every partition through placement
.PHONY: place
place: $(addsuffix -place,$(PARTITIONS))

# Bank tile constraints in every mode, then global placement
# Fails on a name that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
.PHONY: ci-place
ci-place: build/bank_tile/2_floorplan.odb
	@for mode in flow func shift; do \
	  LEVEL=bank_tile MODE=$$mode $(OPENROAD) flow/check_constraints.tcl 2>&1 \
	    | tee build/bank_tile/check_$$mode.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL|^  ' || exit 1; \
	  grep -q "$$mode constraints PASS" build/bank_tile/check_$$mode.log || exit 1; \
	done
	$(OPENROAD) flow/ci_place.tcl 2>&1 | tee build/bank_tile/ci_place.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL|PASS'
	@grep -q "placement check PASS" build/bank_tile/ci_place.log

# Early sign-off of each partition's constraints and taps
.PHONY: early-bank_tile early-transfer_unit
early-bank_tile: ci-place
	signoff run signoff/bank_tile.toml --early build/bank_tile/ci_place.odb

early-transfer_unit: build/transfer_unit/2_floorplan.odb
	signoff run signoff/transfer_unit.toml --early build/transfer_unit/2_floorplan.odb

# Model tests, the generated cases and the word map proof
.PHONY: model-check
model-check:
	python3 -m pytest -q model/tests
	python3 model/make_cases.py --check
	python3 model/word_map.py

# Unit benches of the bank tile, the transfer unit, its arithmetic, the top and its crossings
.PHONY: unit-tests
unit-tests:
	bash tests/unit/bank_tile/run.sh
	bash tests/unit/transfer_arithmetic/run.sh
	bash tests/unit/transfer_unit/run.sh
	bash tests/unit/grid_memory/run.sh
	bash tests/unit/reset_crossing/run.sh

# Function checks of the top by the sign-off command
# The bank tile's run adds its own bench, which the top's configuration does not run.
.PHONY: function-check
function-check:
	signoff run signoff/grid_memory.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	signoff run signoff/bank_tile.toml --only design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function_bank_tile

# Bad inputs of the project's own sign-off scripts
.PHONY: script-cases
script-cases: place bank_tile-scan grid_memory-place
	bash tests/cases/scripts/run.sh

# Checks for continuous integration
.PHONY: ci
ci: model-check unit-tests function-check ci-place early-bank_tile early-transfer_unit early-grid_memory \
    check-floorplan check-floorplan-bad-case script-cases

# Top level rules
-include flow/grid_memory.mk

# Hand-off views and the project's own checks
-include flow/views.mk
-include flow/checks.mk

# Every level from the RTL to GDS, the sign-off command at every level, then the project's own
# sign-off scripts, which read the sign-off runs' netlists and parasitics, and the chip views
.PHONY: signoff own-scripts
signoff: signoff-bank_tile signoff-transfer_unit signoff-grid_memory
	$(MAKE) own-scripts
	$(MAKE) views views-check

# Every script runs even after another fails, and the target fails at the end.
OWN_SCRIPTS := scripts/reset_four_state \
  "openroad -exit -no_init -no_splash scripts/slvt_share.tcl" \
  "openroad -exit -no_init -no_splash scripts/check_scan_paths.tcl" \
  "sta -no_splash -exit scripts/flat_timing.tcl" \
  "openroad -exit -no_init -no_splash scripts/clock_slew.tcl" \
  "openroad -exit -no_init -no_splash scripts/clock_report.tcl" \
  scripts/scan_flush \
  "$(MAKE) check-floorplan"

own-scripts:
	@failed=""; for script in $(OWN_SCRIPTS); do \
	  echo "own-scripts: $$script"; \
	  $$script || failed="$$failed\n  $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "own-scripts: FAIL in$$failed"; exit 1; fi; \
	echo "own-scripts: PASS"

# Remove the stage databases, keeping the checksums of sources
.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(PARTITIONS)) build/hash/build
