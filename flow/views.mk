# Chip views build rules

# Build folder of each level
# A partition's folder may name a kept copy of its final files while its stages are rebuilt,
# for example TRANSFER_UNIT_BUILD=build/backup/transfer_unit_1225.
GRID_MEMORY_BUILD ?= build/grid_memory
BANK_TILE_BUILD ?= build/bank_tile
TRANSFER_UNIT_BUILD ?= build/transfer_unit
grid_memory_BUILD = $(GRID_MEMORY_BUILD)
bank_tile_BUILD = $(BANK_TILE_BUILD)
transfer_unit_BUILD = $(TRANSFER_UNIT_BUILD)
VIEWS := build/views
VIEW_LEVELS := grid_memory $(PARTITIONS)
VIEW_MODES := func shift
VIEW_ENVIRONMENT = GRID_MEMORY_BUILD=$(GRID_MEMORY_BUILD) BANK_TILE_BUILD=$(BANK_TILE_BUILD) \
  TRANSFER_UNIT_BUILD=$(TRANSFER_UNIT_BUILD) VIEWS_DIR=$(VIEWS)
VIEWS_GREP := '^\[[0-9:]+\]|ERROR|FAIL|Error'

# Checksums of build products, taken without making them prerequisites
# The final databases and the partitions' views come from the long place-and-route runs, and
# the chip views must never start one of those runs. A missing file stops the views.
built_hashes = $(patsubst %,$(VIEWS)/hash/%.sha256,$(1))

$(VIEWS)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $* || { echo "views: $* is missing"; exit 1; }
	@sha256sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Copy a build product and check the copy against its checksum
copy_built = @mkdir -p $(dir $(2)) && bash flow/views/copy_checked.sh $(1) $(2) $(call built_hashes,$(1))

# Top timing views, one corner a run, and the raw abstract from the slow corner's run
TOP_VIEW_INPUTS = $(call built_hashes,$(GRID_MEMORY_BUILD)/6_final.odb $(GRID_MEMORY_BUILD)/6_final.spef \
  $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$($(partition)_BUILD)/views/$(partition)_$(corner).lib))) \
  $(call hashes,flow/views/top.tcl $(GRID_MEMORY_SETUP) flow/backend.tcl flow/grid_memory/backend.tcl constraints/grid_memory.flow.sdc)

$(VIEWS)/grid_memory/grid_memory_SS.lib $(VIEWS)/work/grid_memory_raw.lef $(VIEWS)/work/grid_memory_straps.txt &: $(TOP_VIEW_INPUTS)
	@mkdir -p $(VIEWS)/logs
	CORNER=SS $(VIEW_ENVIRONMENT) $(OPENROAD) flow/views/top.tcl 2>&1 | tee $(VIEWS)/logs/grid_memory_SS.log | grep --line-buffered -E $(VIEWS_GREP)

define top_corner_rules

$(VIEWS)/grid_memory/grid_memory_$(1).lib: $$(TOP_VIEW_INPUTS)
	@mkdir -p $(VIEWS)/logs
	CORNER=$(1) $$(VIEW_ENVIRONMENT) $$(OPENROAD) flow/views/top.tcl 2>&1 | tee $(VIEWS)/logs/grid_memory_$(1).log | grep --line-buffered -E $$(VIEWS_GREP)

endef
$(foreach corner,TT FF,$(eval $(call top_corner_rules,$(corner))))

# Top abstract, with M1 to M7 blocked and the supplies on the M8 and M9 straps
$(VIEWS)/grid_memory/grid_memory.lef: $(VIEWS)/work/grid_memory_raw.lef $(VIEWS)/work/grid_memory_straps.txt \
    $(call hashes,flow/views/abstract_lef.py)
	$(PYTHON) flow/views/abstract_lef.py --input $(VIEWS)/work/grid_memory_raw.lef --straps $(VIEWS)/work/grid_memory_straps.txt \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --output $@ 2>&1 | tee $(VIEWS)/logs/grid_memory_lef.log

# Merged top layout, after a check of one cell per partition master
# Each partition cell must also match the partition's own layout in its build folder.
$(VIEWS)/grid_memory/grid_memory.gds: $(call built_hashes,$(GRID_MEMORY_BUILD)/6_final.gds \
    $(foreach partition,$(PARTITIONS),$($(partition)_BUILD)/6_final.gds)) $(call hashes,flow/views/gds_check.py)
	@mkdir -p $(VIEWS)/logs
	$(PYTHON) flow/views/gds_check.py --gds $(GRID_MEMORY_BUILD)/6_final.gds --top grid_memory \
	  --block bank_tile=4 --block transfer_unit=1 \
	  $(foreach partition,$(PARTITIONS),--match $(partition)=$($(partition)_BUILD)/6_final.gds) 2>&1 | tee $(VIEWS)/logs/grid_memory_gds.log
	$(call copy_built,$(GRID_MEMORY_BUILD)/6_final.gds,$@)

# Constraints of each top mode, as the chip applies them
define top_mode_rules

$(VIEWS)/grid_memory/grid_memory_$(1).sdc: $$(call hashes,constraints/grid_memory.$(1).sdc flow/views/mode_sdc.py)
	@mkdir -p $$(@D)
	$$(PYTHON) flow/views/mode_sdc.py --input constraints/grid_memory.$(1).sdc --output $$@ --design grid_memory --mode $(1)

endef
$(foreach mode,$(VIEW_MODES),$(eval $(call top_mode_rules,$(mode))))

# Views of one partition
# Its abstract and timing views are the ones that flow/partition/views.tcl wrote, and its
# budgets come from its own mode constraints, checked against every port of its netlist.
define partition_view_rules

$(VIEWS)/$(1)/$(1).lef: $$(call built_hashes,$$($(1)_BUILD)/views/$(1).lef)
	$$(call copy_built,$$($(1)_BUILD)/views/$(1).lef,$$@)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS)/$(1)/$(1)_$(corner).lib: $$(call built_hashes,$$($(1)_BUILD)/views/$(1)_$(corner).lib)
	$$(call copy_built,$$($(1)_BUILD)/views/$(1)_$(corner).lib,$$@)
)

$(VIEWS)/$(1)/$(1).gds: $$(call built_hashes,$$($(1)_BUILD)/6_final.gds) $$(call hashes,flow/views/gds_check.py)
	@mkdir -p $(VIEWS)/logs
	$$(PYTHON) flow/views/gds_check.py --gds $$($(1)_BUILD)/6_final.gds --top $(1) 2>&1 | tee $(VIEWS)/logs/$(1)_gds.log
	$$(call copy_built,$$($(1)_BUILD)/6_final.gds,$$@)

$(foreach mode,$(VIEW_MODES),
$(VIEWS)/$(1)/$(1)_$(mode)_budget.sdc: $$(call built_hashes,$$($(1)_BUILD)/6_final.v) $$(call hashes,constraints/$(1).$(mode).sdc flow/views/mode_sdc.py)
	@mkdir -p $$(@D)
	$$(PYTHON) flow/views/mode_sdc.py --input constraints/$(1).$(mode).sdc --output $$@ --design $(1) --mode $(mode) \
	  --budget --netlist $$($(1)_BUILD)/6_final.v
)

endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_view_rules,$(partition))))

# Netlist and parasitics of every level
# The kit has one set of extraction rules, so one SPEF file serves every corner.
define level_copy_rules

$(VIEWS)/$(1)/$(1).v: $$(call built_hashes,$$($(1)_BUILD)/6_final.v)
	$$(call copy_built,$$($(1)_BUILD)/6_final.v,$$@)

$(VIEWS)/$(1)/$(1).spef: $$(call built_hashes,$$($(1)_BUILD)/6_final.spef)
	$$(call copy_built,$$($(1)_BUILD)/6_final.spef,$$@)

endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_copy_rules,$(level))))

# Every view of every level
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level),.lef .v .spef .gds \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/grid_memory/grid_memory_$(mode).sdc \
    $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)/$(partition)_$(mode)_budget.sdc))

# Guide to the views, written once every view is there
$(VIEWS)/README.rst: $(VIEW_FILES) $(call hashes,flow/views/readme.py)
	$(PYTHON) flow/views/readme.py --views $(VIEWS) $(foreach level,$(VIEW_LEVELS),--source $(level)=$($(level)_BUILD))

.PHONY: views views-check pin-order
views: $(VIEWS)/README.rst

# Read every abstract and timing view back, then show that damaged copies fail
views-check: views
	VIEWS_DIR=$(VIEWS) bash tests/views/run.sh

# Top pin order from the final layout, into doc/pin_order.csv and doc/pin_order.rst
pin-order: $(call built_hashes,$(GRID_MEMORY_BUILD)/6_final.odb)
	@mkdir -p $(VIEWS)/logs
	PIN_ORDER_DB=$(GRID_MEMORY_BUILD)/6_final.odb $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(VIEWS)/logs/pin_order.log \
	  | grep --line-buffered -E '^(pin_order|\[)'

# The views and their check run in continuous integration

