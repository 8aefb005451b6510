# ============================================================================
# Makefile                   Ferrara-CCE build entry points
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
PYTHON_EXE  ?= python3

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
SYNTH_INPUTS     := $(sort $(wildcard rtl/*.v)) constraints/func.sdc flow/repair_sdc.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.csv flow/scan_replace.tcl \
                    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/config.mk flow/guides.tcl flow/place_report.tcl flow/scan_stitch.tcl \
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

.PHONY: all synth floorplan place check-floorplan region-density early placed-checks clean-flow ci function xcheck \
        drop-check

all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(FLOW_WORK)
	tclsh flow/repair_sdc.tcl constraints/func.sdc $(FLOW_WORK)/repair.sdc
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

region-density: place
	ODB=$(FLOW_WORK)/place.odb REPORT=$(FLOW_WORK)/region_density_place.txt \
	    openroad -no_init -exit scripts/region_density.tcl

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

# The drop count crossing across core resets, with probes inside the block.
# DROP_RTL names another RTL folder to run it on. The check passes only when
# the run exits cleanly and its last line is the pass line.
DROP_RTL   ?= rtl
DROP_CHECK := build/drop_check

drop-check:
	@mkdir -p $(DROP_CHECK)
	rm -rf $(DROP_CHECK)/obj
	verilator --binary --timing --quiet --no-sched-zero-delay -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module drop_handshake_tb --Mdir $(DROP_CHECK)/obj tb/drop_handshake_tb.v \
	    $(sort $(wildcard $(DROP_RTL)/*.v)) tb/models/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_L.v
	$(DROP_CHECK)/obj/Vdrop_handshake_tb > $(DROP_CHECK)/run.log 2>&1; status=$$?; \
	    grep -v '^- ' $(DROP_CHECK)/run.log; \
	    test $$status = 0 && test "$$(grep -v '^- ' $(DROP_CHECK)/run.log | tail -n 1)" = "DROP HANDSHAKE PASS"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: function checks, the reset X check, the drop count
# crossing, and the flow through detailed placement held to its constraints,
# taps, grid and floorplan.
ci: function xcheck drop-check place check-floorplan region-density early placed-checks

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

CTS_INPUTS    := flow/config.mk flow/cts.tcl flow/scan_hold.tcl constraints/func.sdc flow/repair_sdc.tcl
ROUTE_INPUTS  := flow/config.mk flow/route.tcl
FINISH_INPUTS := flow/config.mk flow/final.tcl
ECO_INPUTS    := flow/config.mk flow/eco.tcl flow/scan_hold.tcl constraints/func.sdc flow/repair_sdc.tcl
FINAL         := $(FLOW_WORK)/results/asap7/ferrara_cce/eco

.PHONY: cts route finish eco views handoff check-views clock-report region-density-final vt-share stack-check scan-sim signoff

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),do-cts,place,4_cts.odb)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),do-route,cts,5_route.odb)

finish: route
	$(call run_stage,finish,$(FINISH_INPUTS),do-finish do-gds,route,6_final.odb)

# Timing, slew, scan shift hold and port buffer repair on the routed block,
# then the final report and GDS of the repaired block (flow variant eco)
eco: finish
	@mkdir -p $(STAMPS)
	@hash=$$($(call content_hash,$(ECO_INPUTS),finish,)); \
	if [ -f $(FLOW_WORK)/eco.odb ] && [ "$$hash" = "$$(cat $(STAMPS)/eco.hash 2>/dev/null)" ]; then \
	    echo "eco: up to date"; \
	else \
	    rm -f $(STAMPS)/eco.hash $(FLOW_WORK)/eco.odb; \
	    ECO_INPUT=$(RESULTS)/6_final.odb ECO_RESULTS=$(FINAL) ECO_DONT_USE='$(DONT_USE)' \
	        openroad -exit -threads $(NUM_CORES) flow/eco.tcl && \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    cp $(FINAL)/6_final.odb $(FLOW_WORK)/eco.odb && \
	    echo "$$hash" > $(STAMPS)/eco.hash; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views and the project's own checks on the routed block
# ----------------------------------------------------------------------------

VIEWS := build/views

# One session a corner and mode, the corners side by side. The functional
# session writes the SPEF that the shift session reads. The views are
# written again when the repaired block or their script changes.
views: eco
	@mkdir -p $(VIEWS)
	@hash=$$({ cat $(STAMPS)/eco.hash; sha256sum flow/views.tcl constraints/func.sdc constraints/shift.sdc; } \
	        | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(VIEWS)/views.hash 2>/dev/null)" ]; then \
	    echo "views: up to date"; \
	else \
	    rm -f $(VIEWS)/views.hash; \
	    sessions=""; \
	    for corner in SS TT FF; do \
	        ( for mode in func shift; do \
	              CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) ODB=$(FINAL)/6_final.odb \
	                  openroad -no_init -exit flow/views.tcl > $(VIEWS)/views_$${corner}_$$mode.log 2>&1 || exit 1; \
	          done ) & \
	        sessions="$$sessions $$!"; \
	    done; \
	    failed=0; \
	    for session in $$sessions; do wait $$session || failed=1; done; \
	    grep -h '^views:' $(VIEWS)/views_*.log; \
	    if [ $$failed != 0 ]; then echo "views: a session failed, see $(VIEWS)/views_*.log"; exit 1; fi; \
	    cp $(FINAL)/6_final.gds $(VIEWS)/ferrara_cce.gds && echo "$$hash" > $(VIEWS)/views.hash; \
	fi

check-views: views
	for corner in SS TT FF; do \
	    for mode in func shift; do \
	        CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) ODB=$(FINAL)/6_final.odb \
	            openroad -no_init -exit scripts/check_views.tcl || exit 1; \
	    done; \
	done

# The folder that chip integration receives, written again from the views
# each time, with the pin table checked against the flow's
HANDOFF := build/handoff

handoff: views
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new/doc $(HANDOFF).new/model/tests
	cp $(VIEWS)/ferrara_cce.lef $(VIEWS)/ferrara_cce.gds $(VIEWS)/ferrara_cce.v \
	   $(VIEWS)/ferrara_cce.sdc $(VIEWS)/ferrara_cce_shift.sdc $(HANDOFF).new/
	for corner in SS TT FF; do \
	    for view in "" _early _shift _shift_early; do \
	        cp $(VIEWS)/ferrara_cce_$$corner$$view.lib $(HANDOFF).new/ || exit 1; \
	    done; \
	    cp $(VIEWS)/ferrara_cce_$$corner.spef $(HANDOFF).new/ || exit 1; \
	done
	python3 scripts/pin_table.py --lef $(VIEWS)/ferrara_cce.lef --pins flow/pins.csv \
	    --out $(HANDOFF).new/ferrara_cce_pins.csv
	cp doc/specification.rst doc/interface.rst doc/integration.rst $(HANDOFF).new/doc/
	cp -r model/cce_model.py model/make_cases.py tb/ferrara_cce_tb.v tb/models tb/cells \
	      $(HANDOFF).new/model/
	cp -r tests/cases $(HANDOFF).new/model/tests/
	{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	  echo "eco    $$(cat $(STAMPS)/eco.hash)"; \
	  echo "views  $$(cat $(VIEWS)/views.hash)"; } > $(HANDOFF).new/BUILD
	cd $(HANDOFF).new && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)
	@echo "handoff: $(HANDOFF), $$(wc -l < $(HANDOFF)/SHA256SUMS) files"

clock-report: views
	for corner in SS TT FF; do \
	    CORNER=$$corner ODB=$(FINAL)/6_final.odb SPEF=$(VIEWS)/ferrara_cce_$$corner.spef \
	        openroad -no_init -exit scripts/clock_report.tcl || exit 1; \
	done

region-density-final: eco
	ODB=$(FINAL)/6_final.odb REPORT=$(FLOW_WORK)/region_density_final.txt \
	    openroad -no_init -exit scripts/region_density.tcl

vt-share: eco
	ODB=$(FINAL)/6_final.odb openroad -no_init -exit scripts/vt_share.tcl

stack-check: eco
	$(PYTHON_EXE) scripts/stack_check.py $(FINAL)/6_final.gds --work build/stack_check

scan-sim: eco
	python3 scripts/scan_shift_sim.py --netlist $(FINAL)/6_final.v \
	    --chains $(RESULTS)/scan_chains.txt

# The whole sign-off: every stage from a clean checkout, then the command's
# full run and the project's own checks side by side. It takes hours. The
# target fails when either fails, or when either leaves no exit status.
SIGNOFF_ARGS ?=
OWN_CHECKS   := check-views clock-report vt-share stack-check scan-sim xcheck drop-check \
                region-density region-density-final

signoff: eco views
	rm -f build/signoff.status build/own_checks.status
	( signoff run signoff/ferrara_cce.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); echo $$? > build/signoff.status ) & \
	( $(MAKE) -j 6 $(OWN_CHECKS) > build/own_checks.log 2>&1; echo $$? > build/own_checks.status ); \
	wait
	cat build/own_checks.log
	@echo "signoff: command exit $$(cat build/signoff.status 2>/dev/null || echo none), own checks exit $$(cat build/own_checks.status 2>/dev/null || echo none)"
	test "$$(cat build/signoff.status 2>/dev/null)" = 0 && test "$$(cat build/own_checks.status 2>/dev/null)" = 0

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports \
	       $(FLOW_WORK)/objects $(STAMPS) $(FLOW_WORK)/*.odb
