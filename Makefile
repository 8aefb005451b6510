# ============================================================================
# Makefile                   Ferrara-CCE build entry points
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

FLOW_WORK   := $(CURDIR)/build/flow
STAMPS      := $(FLOW_WORK)/stamps
RESULTS     := $(FLOW_WORK)/results/asap7/ferrara_cce/base

# The platform overwrites DONT_USE_CELLS in its own file, so the list is
# given on the command line. SDF* and ICG* are free for scan and clock
# gating, and DFFHQx4 is barred because it has no scan equivalent.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS        := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(FLOW_WORK) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage's hash covers its own inputs, its part of the flow settings and
# the hash of the stage before. Synthesis reads the settings above the
# floorplan section only.
SYNTH_INPUTS     := $(sort $(wildcard rtl/*.v)) constraints/func.sdc
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.csv \
                    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/config.mk flow/guides.tcl flow/place_report.tcl \
                    flow/post_detail_place.tcl

SYNTH_SETTINGS   := sed '/^\# Floorplan/,$$d' flow/config.mk

content_hash = { echo '$(DONT_USE)'; cat $(STAMPS)/$(2).hash 2>/dev/null; \
                 $(3) 2>/dev/null; sha256sum $(1); } | sha256sum | cut -d' ' -f1

# Run ORFS targets $(3) for stage $(1) unless its hash and database match
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$($(call content_hash,$(2),$(4),$(6))); \
	if [ -f $(FLOW_WORK)/$(1).odb ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(STAMPS)/$(1).hash $(FLOW_WORK)/$(1).odb; \
	    $(ORFS) $(3) && \
	    cp $(RESULTS)/$(5) $(FLOW_WORK)/$(1).odb && \
	    echo "$$hash" > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: all synth floorplan place check-floorplan early placed-checks clean-flow ci function xcheck

all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),clean_synth synth,,1_synth.odb,$(SYNTH_SETTINGS))

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,synth,2_floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),do-place,floorplan,3_place.odb)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py \
	    --odb $(FLOW_WORK)/place.odb --synth-odb $(FLOW_WORK)/synth.odb \
	    --config flow/config.mk --pins flow/pins.csv

early: place
	signoff run signoff/ferrara_cce.toml --early $(FLOW_WORK)/place.odb -j $(NUM_CORES)

placed-checks: place
	signoff run signoff/ferrara_cce.toml --only placement,macros,grid \
	    -D odb=$(FLOW_WORK)/place.odb --out build/signoff/placed -j $(NUM_CORES)

function:
	signoff run signoff/ferrara_cce.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j $(NUM_CORES)

xcheck:
	python3 scripts/xcheck_reset.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: function checks, the reset X check, and the flow through
# detailed placement held to its constraints, taps, grid and floorplan.
ci: function xcheck place check-floorplan early placed-checks

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

.PHONY: cts route finish scan
cts route finish scan:
	@echo "$@: this stage is not in the flow yet"; exit 1

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports \
	       $(FLOW_WORK)/objects $(STAMPS) $(FLOW_WORK)/*.odb
