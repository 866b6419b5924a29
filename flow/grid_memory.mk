# Grid memory top build rules

# Top RTL, with port-only partitions written from their abstracts
grid_memory_RTL ?= rtl/grid_memory_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv \
  $(filter-out rtl/grid_memory_pkg.sv,$(sort $(wildcard rtl/grid_memory*.sv)))
GRID_MEMORY_ABSTRACTS := build/grid_memory/abstracts
GRID_MEMORY_STUBS := $(addprefix $(GRID_MEMORY_ABSTRACTS)/,$(addsuffix .sv,$(PARTITIONS)))
GRID_MEMORY_LEFS := $(addprefix $(GRID_MEMORY_ABSTRACTS)/,$(addsuffix .lef,$(PARTITIONS)))
GRID_MEMORY_SETUP := flow/lib.tcl flow/grid_memory/setup.tcl

# Abstract, port list and track grid of one partition, from its final or placed database
define grid_memory_abstract_rules

$(GRID_MEMORY_ABSTRACTS)/$(1).lef $(GRID_MEMORY_ABSTRACTS)/$(1).sv $(GRID_MEMORY_ABSTRACTS)/$(1).grid.tcl &: \
    $$(call hashes,$$(firstword $$(wildcard build/$(1)/6_final.odb) build/$(1)/3_place.odb) $$(wildcard build/$(1)/views/$(1).lef) \
    flow/$(1)/setup.tcl flow/grid_memory/abstract.tcl $(GRID_MEMORY_SETUP))
	@mkdir -p $(GRID_MEMORY_ABSTRACTS)
	PARTITION=$(1) $$(OPENROAD) flow/grid_memory/abstract.tcl 2>&1 | tee build/grid_memory/abstract_$(1).log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL'

endef
$(foreach partition,$(PARTITIONS),$(eval $(call grid_memory_abstract_rules,$(partition))))

# Synthesis with the partitions as black boxes
build/grid_memory/1_synth.v: $(call hashes,$(grid_memory_RTL) $(GRID_MEMORY_STUBS) flow/synth.tcl $(GRID_MEMORY_SETUP))
	@mkdir -p build/grid_memory
	LEVEL=grid_memory RTL_FILES="$(grid_memory_RTL) $(GRID_MEMORY_STUBS)" $(YOSYS) -l build/grid_memory/1_synth.log -c flow/synth.tcl

# Floorplan, partitions, ports, power grid and taps
build/grid_memory/2_floorplan.odb: $(call hashes,build/grid_memory/1_synth.v $(GRID_MEMORY_LEFS) \
    $(GRID_MEMORY_ABSTRACTS)/bank_tile.grid.tcl $(GRID_MEMORY_ABSTRACTS)/transfer_unit.grid.tcl \
    flow/grid_memory/floorplan.tcl flow/grid_memory/obstructions.tcl flow/grid_memory/power.tcl $(GRID_MEMORY_SETUP))
	$(OPENROAD) flow/grid_memory/floorplan.tcl 2>&1 | tee build/grid_memory/2_floorplan.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL'

# Placement in the channels and margins, then legalization in a session of its own
build/grid_memory/3_place.odb: $(call hashes,build/grid_memory/2_floorplan.odb flow/grid_memory/place.tcl \
    flow/grid_memory/place_legalize.tcl flow/grid_memory/groups.tcl flow/grid_memory/bisect.py flow/backend.tcl $(GRID_MEMORY_SETUP) constraints/grid_memory.func.sdc \
    $(wildcard $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_SS.lib)))
	$(OPENROAD) flow/grid_memory/place.tcl 2>&1 | tee build/grid_memory/3_place.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL|^ +slack|^worst|^tns|^wns'
	$(OPENROAD) flow/grid_memory/place_legalize.tcl 2>&1 | tee build/grid_memory/3_place_legalize.log | grep --line-buffered -E '^\[[0-9:]+\]|ERROR|FAIL|^ +slack|^worst|^tns|^wns'

.PHONY: grid_memory-abstracts grid_memory-synth grid_memory-floorplan grid_memory-place
grid_memory-abstracts: $(GRID_MEMORY_LEFS)
grid_memory-synth: build/grid_memory/1_synth.v
grid_memory-floorplan: build/grid_memory/2_floorplan.odb
grid_memory-place: build/grid_memory/3_place.odb

# Back-end stages of the top
# 3_scan.odb with the top's own chains, 4_clock.odb with the trees balanced to the partitions,
# 5_1_global.odb globally routed and repaired, 5_route.odb routed, 5_eco.odb repaired on
# extracted timing, 6_final.* filled, and 6_final.gds merged with the partitions' layouts.
# Each stage reads the partitions' timing views where they exist, and reruns when one changes.
GRID_MEMORY_BACKEND := $(GRID_MEMORY_SETUP) flow/backend.tcl flow/grid_memory/backend.tcl flow/grid_memory/groups.tcl \
  constraints/grid_memory.flow.sdc
GRID_MEMORY_VIEWS = $(wildcard $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),build/$(partition)/views/$(partition)_$(corner).lib)))
GRID_MEMORY_GREP := $(STAGE_GREP)'|^partition clock|^[0-9a-z_]+: '

build/grid_memory/3_scan.odb: $(call hashes,build/grid_memory/3_place.odb $(GRID_MEMORY_BACKEND) flow/grid_memory/scan.tcl)
	$(OPENROAD) flow/grid_memory/scan.tcl 2>&1 | tee build/grid_memory/3_scan.log | grep --line-buffered -E $(STAGE_GREP)

build/grid_memory/4_clock.odb: $(call hashes,build/grid_memory/3_scan.odb $(GRID_MEMORY_BACKEND) flow/grid_memory/clock.tcl $(GRID_MEMORY_VIEWS))
	$(OPENROAD) flow/grid_memory/clock.tcl 2>&1 | tee build/grid_memory/4_clock.log | grep --line-buffered -E $(GRID_MEMORY_GREP)

# Global route, repair and a second full route in one session, then setup repair and hold
# repair in a session each
build/grid_memory/5_1_global.odb build/grid_memory/5_1_global.rpt &: $(call hashes,build/grid_memory/4_clock.odb $(GRID_MEMORY_BACKEND) \
    flow/grid_memory/global_route.tcl flow/grid_memory/global_route_setup.tcl flow/grid_memory/global_route_hold.tcl $(GRID_MEMORY_VIEWS))
	$(OPENROAD) flow/grid_memory/global_route.tcl 2>&1 | tee build/grid_memory/5_1_global.log | grep --line-buffered -E $(GRID_MEMORY_GREP)
	$(OPENROAD) flow/grid_memory/global_route_setup.tcl 2>&1 | tee build/grid_memory/5_1_global_setup.log | grep --line-buffered -E $(GRID_MEMORY_GREP)
	$(OPENROAD) flow/grid_memory/global_route_hold.tcl 2>&1 | tee build/grid_memory/5_1_global_hold.log | grep --line-buffered -E $(GRID_MEMORY_GREP)

# The top's detailed route runs at 12 threads, the rest of the flow at four. Its script takes
# the count from the command line, since the kit reader sets four.
# It starts only from a global route with no overflow and slack above the stage's floors.
GRID_MEMORY_ROUTE_THREADS := 12

build/grid_memory/5_route.odb build/grid_memory/5_route.rpt &: $(call hashes,build/grid_memory/5_1_global.odb build/grid_memory/5_1_global.rpt $(GRID_MEMORY_BACKEND) \
    flow/grid_memory/route.tcl)
	openroad -threads $(GRID_MEMORY_ROUTE_THREADS) -no_splash -exit flow/grid_memory/route.tcl 2>&1 | tee build/grid_memory/5_route.log | grep --line-buffered -E $(GRID_MEMORY_GREP)

# The ECO's rounds route the changed nets in detail, at the route stage's thread count.
# The repair's crashes on the routed top came with recursions thousands of frames deep, so
# the stack limit is lifted.
build/grid_memory/5_eco.odb: $(call hashes,build/grid_memory/5_route.odb build/grid_memory/5_route.rpt $(GRID_MEMORY_BACKEND) flow/grid_memory/eco.tcl flow/grid_memory/extract.tcl flow/grid_memory/synchroniser_bound.tcl $(GRID_MEMORY_VIEWS))
	ulimit -s unlimited; openroad -threads $(GRID_MEMORY_ROUTE_THREADS) -no_splash -exit flow/grid_memory/eco.tcl 2>&1 | tee build/grid_memory/5_eco.log | grep --line-buffered -E $(GRID_MEMORY_GREP)

build/grid_memory/6_final.odb build/grid_memory/6_final.def build/grid_memory/6_final.v build/grid_memory/6_final.spef &: \
    $(call hashes,build/grid_memory/5_eco.odb $(GRID_MEMORY_BACKEND) flow/grid_memory/final.tcl flow/grid_memory/obstructions.tcl flow/grid_memory/synchroniser_bound.tcl $(GRID_MEMORY_VIEWS))
	$(OPENROAD) flow/grid_memory/final.tcl 2>&1 | tee build/grid_memory/6_final.log | grep --line-buffered -E $(GRID_MEMORY_GREP)

# GDS from the routed DEF, the kit's cell layouts and the partitions' own GDS
# The partitions' abstracts are the LEFs that the top was built with.
build/grid_memory/6_final.gds: $(call hashes,build/grid_memory/6_final.def flow/gds.py $(GRID_MEMORY_LEFS) \
    $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds))
	$(PYTHON) flow/gds.py --def build/grid_memory/6_final.def --top grid_memory --output $@ \
	  --technology $(ASAP7)/KLayout/asap7.lyt --empty 'fake(ram|regfile)_.*' \
	  $(addprefix --lef ,$(ASAP7_LEFS) $(GRID_MEMORY_LEFS)) $(addprefix --gds ,$(ASAP7_GDS)) \
	  $(foreach partition,$(PARTITIONS),--block build/$(partition)/6_final.gds) 2>&1 | tee build/grid_memory/6_final_gds.log

.PHONY: grid_memory-scan grid_memory-clock grid_memory-global-route grid_memory-route grid_memory-eco grid_memory-final \
  grid_memory-gds signoff-grid_memory
grid_memory-scan: build/grid_memory/3_scan.odb
grid_memory-clock: build/grid_memory/4_clock.odb
grid_memory-global-route: build/grid_memory/5_1_global.odb
grid_memory-route: build/grid_memory/5_route.odb
grid_memory-eco: build/grid_memory/5_eco.odb
grid_memory-final: build/grid_memory/6_final.odb
grid_memory-gds: build/grid_memory/6_final.gds

# Full sign-off of the top, after both partitions' sign-off runs
signoff-grid_memory: build/grid_memory/6_final.odb build/grid_memory/6_final.gds
	signoff run signoff/grid_memory.toml --out $(or $(SIGNOFF_OUT),build/signoff/grid_memory)

# Floorplan rules on the latest database of every level
.PHONY: check-floorplan check-floorplan-bad-case
check-floorplan:
	@mkdir -p build/check_floorplan
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/check_floorplan/check.log | grep --line-buffered -E '^(check_floorplan|  )'

# The bad case, a bank tile with one rotated macro, must fail on that rule
check-floorplan-bad-case:
	@mkdir -p build/check_floorplan
	@if FLOORPLAN_SETTINGS=tests/cases/floorplan/bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee build/check_floorplan/bad_case.log | grep --line-buffered -E '^(check_floorplan|  )'; then \
	  echo "check_floorplan: the bad case passed, so the check is broken"; exit 1; \
	fi
	@grep -q 'macro orientation .* FAIL' build/check_floorplan/bad_case.log
	@echo "check_floorplan: the bad case failed on the rotated macro, as it must"

# Early sign-off of the top's constraints and taps on its placement
.PHONY: early-grid_memory
early-grid_memory: build/grid_memory/3_place.odb
	signoff run signoff/grid_memory.toml --early build/grid_memory/3_place.odb
