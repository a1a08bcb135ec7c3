# -----------------------------------------------------------------------------
# Makefile  Build of the EoIB slice from netlist to GDS
# -----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK          := eoib_slice
BLOCK_DIR      := build/$(BLOCK)
NUM_THREADS    ?= 4
NETLIST        ?= $(BLOCK_DIR)/synth/1_synth.v
SDC            ?= constraints/$(BLOCK).sdc
DONT_USE       ?= build/cells/dont_use.txt
OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
CLOCK_CELLS    ?= build/cells/clock_cells.txt
VIEW_CORNERS   := slow typical fast

# Placement runs at NUM_THREADS, the stages after it at BACKEND_THREADS. Both
# are pinned, since the tools give the same result only at the same count.
# Eleven backend threads leave four of the machine's fifteen cores to a CI
# run beside a build; at eight, the route and ECO stages' detailed routes
# took 142 and 135 minutes (run record of the release ECO rebuild).
BACKEND_THREADS ?= 11

export NETLIST SDC DONT_USE NUM_THREADS PLATFORM_DIR BLOCK_DIR CLOCK_CELLS

.PHONY: all synth floorplan place cts route finish eco eco_final eco_port views release_views reports signoff check_floorplan \
        check_floorplan_cases clean_layout scan_shift scan_shift_bad FORCE

all: eco_port

# =============================================================================
# Synthesis
# =============================================================================

ifneq ($(wildcard flow/synth.mk),)
include flow/synth.mk
else
synth:
	@echo "synth: flow/synth.mk is not in this checkout" >&2
	@exit 1
endif

# =============================================================================
# Stage stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a fresh checkout's
# dates. Its prerequisites are the inputs, the previous database among them.
# The new hashes go to a file of the shell's own, because CI's chains judge
# the same stamp side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "$(1)"; $(OPENROAD) -version; } > $$new; \
	if cmp -s $@ $$new; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

define openroad_stage
	@mkdir -p $(BLOCK_DIR)/logs
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/$(1).tcl \
	    2>&1 | tee $(BLOCK_DIR)/logs/$(2).log
endef

define backend_stage
	@mkdir -p $(BLOCK_DIR)/logs
	NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) \
	    flow/$(1).tcl 2>&1 | tee $(BLOCK_DIR)/logs/$(2).log
endef

KIT_SCRIPTS := flow/kit.tcl flow/approved.tcl flow/ports.tcl $(DONT_USE)

# =============================================================================
# Floorplan
# =============================================================================

FLOORPLAN_INPUTS := $(NETLIST) $(KIT_SCRIPTS) flow/floorplan.tcl flow/pins.tcl \
                    flow/scan.tcl flow/pdn.tcl

$(BLOCK_DIR)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/stamps/floorplan
	$(call openroad_stage,floorplan,2_floorplan)

floorplan: $(BLOCK_DIR)/2_floorplan.odb

# =============================================================================
# Placement
# =============================================================================

PLACE_INPUTS := $(BLOCK_DIR)/2_floorplan.odb $(sort $(wildcard constraints/*.sdc) $(SDC)) \
                $(KIT_SCRIPTS) flow/place.tcl flow/scan.tcl scripts/layout_picture.py

$(BLOCK_DIR)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/stamps/place
	$(call openroad_stage,place,3_place)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BLOCK_DIR)/3_place.def $(BLOCK_DIR)/3_place.png

place: $(BLOCK_DIR)/3_place.odb

# =============================================================================
# Later stages
# =============================================================================

TIMED_INPUTS := $(sort $(wildcard constraints/*.sdc) $(SDC)) flow/corners.tcl \
                flow/approved.tcl flow/site_gaps.tcl $(DONT_USE)

# =============================================================================
# Clock tree
# =============================================================================

CTS_INPUTS := $(BLOCK_DIR)/3_place.odb $(TIMED_INPUTS) $(CLOCK_CELLS) flow/cts.tcl flow/clock_twins.tcl \
              flow/ports.tcl flow/scan.tcl flow/scan_order.tcl

$(BLOCK_DIR)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/stamps/cts
	$(call backend_stage,cts,4_cts)

cts: $(BLOCK_DIR)/4_cts.odb

# =============================================================================
# Routing
# =============================================================================

ROUTE_INPUTS := $(BLOCK_DIR)/4_cts.odb $(TIMED_INPUTS) flow/route.tcl

$(BLOCK_DIR)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/stamps/route
	$(call backend_stage,route,5_route)

route: $(BLOCK_DIR)/5_route.odb

# =============================================================================
# Fill, final database, GDS and parasitics
# =============================================================================

FINISH_INPUTS := $(BLOCK_DIR)/5_route.odb flow/kit.tcl flow/finish.tcl flow/fillers.tcl flow/outputs.tcl flow/supplies.tcl

$(BLOCK_DIR)/stamps/finish: $(FINISH_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/stamps/finish
	$(call backend_stage,finish,6_final)

finish: $(BLOCK_DIR)/6_final.odb

# =============================================================================
# ECO
# =============================================================================

# The ECO rewrites final/ when it changes the layout, and passes the
# database through when there is nothing to fix.
ECO_INPUTS := $(BLOCK_DIR)/6_final.odb $(TIMED_INPUTS) $(CLOCK_CELLS) flow/eco.tcl flow/clock_twins.tcl flow/fillers.tcl flow/outputs.tcl flow/supplies.tcl \
              scripts/layout_picture.py

$(BLOCK_DIR)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/7_eco.odb: $(BLOCK_DIR)/stamps/eco
	$(call backend_stage,eco,7_eco)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BLOCK_DIR)/final/$(BLOCK).def \
	    $(BLOCK_DIR)/final/$(BLOCK).png

eco: $(BLOCK_DIR)/7_eco.odb

# =============================================================================
# Final ECO
# =============================================================================

# Flavour swaps for slew and setup, and buffers for far loads, on the ECO's
# routed database and its own extraction, with every other wire kept. The
# extraction runs in a session of its own, since it drops the router's
# patches from the database in memory. The stage rewrites final/.
ECO_FINAL_INPUTS := $(BLOCK_DIR)/7_eco.odb $(TIMED_INPUTS) flow/extract.tcl flow/eco_final.tcl \
                    flow/fillers.tcl flow/outputs.tcl flow/supplies.tcl scripts/layout_picture.py

$(BLOCK_DIR)/stamps/eco_final: $(ECO_FINAL_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/8_eco_final.odb: $(BLOCK_DIR)/stamps/eco_final
	@mkdir -p $(BLOCK_DIR)/logs
	ODB=$(BLOCK_DIR)/7_eco.odb SPEF_PREFIX=$(BLOCK_DIR)/7_eco NUM_THREADS=$(BACKEND_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) flow/extract.tcl \
	    2>&1 | tee $(BLOCK_DIR)/logs/7_eco_extract.log
	$(call backend_stage,eco_final,8_eco_final)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BLOCK_DIR)/final/$(BLOCK).def \
	    $(BLOCK_DIR)/final/$(BLOCK).png

eco_final: $(BLOCK_DIR)/8_eco_final.odb

# =============================================================================
# Port ECO
# =============================================================================

# Hold and the clocks of the port registers, timed at FF alone in mode func
# with the parasitics read ahead of the SDC, as sign-off times them, on the
# final ECO's database and its own extraction. Every wire is routed again
# from the guides. The stage rewrites final/ when it changes the layout, and
# passes the database through otherwise.
ECO_PORT_INPUTS := $(BLOCK_DIR)/8_eco_final.odb $(TIMED_INPUTS) flow/extract.tcl flow/eco_port.tcl \
                   flow/fillers.tcl flow/outputs.tcl flow/supplies.tcl scripts/layout_picture.py

$(BLOCK_DIR)/stamps/eco_port: $(ECO_PORT_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(BACKEND_THREADS))

$(BLOCK_DIR)/9_eco_port.odb: export PORT_SDC := constraints/$(BLOCK)_func.sdc
$(BLOCK_DIR)/9_eco_port.odb: $(BLOCK_DIR)/stamps/eco_port
	@mkdir -p $(BLOCK_DIR)/logs
	ODB=$(BLOCK_DIR)/8_eco_final.odb SPEF_PREFIX=$(BLOCK_DIR)/8_eco_final NUM_THREADS=$(BACKEND_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) flow/extract.tcl \
	    2>&1 | tee $(BLOCK_DIR)/logs/8_eco_final_extract.log
	$(call backend_stage,eco_port,9_eco_port)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BLOCK_DIR)/final/$(BLOCK).def \
	    $(BLOCK_DIR)/final/$(BLOCK).png

eco_port: $(BLOCK_DIR)/9_eco_port.odb

# =============================================================================
# Hand-off views
# =============================================================================

# One session a corner, since with several loaded the fast model gets the
# slow clock-to-output, and one session a mode for the resolved SDC.
VIEWS_DIR    := $(BLOCK_DIR)/views
VIEW_FIGURES := $(BLOCK_DIR)/view_figures
VIEW_THREADS ?= 3
VIEW_INPUTS  := $(BLOCK_DIR)/9_eco_port.odb flow/views.tcl $(TIMED_INPUTS)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
EARLY_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner)_early.lib)
VIEW_FILES   := $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(BLOCK)_physical.v \
                $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib $(BLOCK)_$(corner)_early.lib \
                $(BLOCK)_$(corner).spef) \
                $(BLOCK)_func.sdc $(BLOCK)_shift.sdc

define view_session
	@mkdir -p $(BLOCK_DIR)/logs $(VIEWS_DIR)
	VIEW=$(1) NUM_THREADS=$(VIEW_THREADS) $(OPENROAD) -no_init -no_splash -exit \
	    -threads $(VIEW_THREADS) flow/views.tcl 2>&1 | tee $(BLOCK_DIR)/logs/views_$(1).log
endef

# A corner's session also measures the block's earliest and latest change
# at each output, from which its hold model is written.
$(VIEW_LIBS): $(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEW_INPUTS)
	$(call view_session,$*)

# Hold models, read with read_liberty -min beside the corner's model
$(EARLY_LIBS): $(VIEWS_DIR)/$(BLOCK)_%_early.lib: $(VIEWS_DIR)/$(BLOCK)_%.lib scripts/early_view.py
	python3 scripts/early_view.py --model $< --figures $(VIEW_FIGURES)/$(BLOCK)_$*_outputs.tsv \
	    --library-name $(BLOCK)_$*_early --out $@

$(VIEWS_DIR)/$(BLOCK)_%.sdc: $(VIEW_INPUTS)
	$(call view_session,$*)

$(VIEWS_DIR)/$(BLOCK).lef: $(VIEW_INPUTS)
	$(call view_session,abstract)

views: release_views

release_views: $(VIEW_LIBS) $(EARLY_LIBS) $(VIEWS_DIR)/$(BLOCK)_func.sdc $(VIEWS_DIR)/$(BLOCK)_shift.sdc \
       $(VIEWS_DIR)/$(BLOCK).lef
	cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

# The views read under a top that holds one slice, against the final
# database. A hold model with one table 1 ps late must fail.
READBACK_DIR := $(BLOCK_DIR)/readback

.PHONY: readback readback_bad
readback: release_views
	@mkdir -p $(READBACK_DIR)
	@status=0; python3 scripts/readback.py --final $(BLOCK_DIR)/final --views $(VIEWS_DIR) --work $(READBACK_DIR) \
	    --threads $(VIEW_THREADS) > $(READBACK_DIR)/readback.log 2>&1 || status=$$?; \
	cat $(READBACK_DIR)/readback.log; exit $$status

readback_bad: release_views
	@mkdir -p $(READBACK_DIR)
	! python3 scripts/readback.py --spoiled --corners fast --final $(BLOCK_DIR)/final --views $(VIEWS_DIR) \
	    --work $(READBACK_DIR)/bad --threads $(VIEW_THREADS) > $(READBACK_DIR)/bad.log 2>&1
	grep -q "^  miss: fast eth_rx_tready fall: .* later than the block" $(READBACK_DIR)/bad.log
	grep -q "^readback: 1 of 1200 earliest output changes" $(READBACK_DIR)/bad.log

# =============================================================================
# Cell list and Vt mix
# =============================================================================

# Every netlist that the build writes against the approved list, and the Vt
# mix of the final one. The synthesized netlist with three barred cells in
# its place must fail.
REPORTS_DIR := $(BLOCK_DIR)/reports

reports: $(CELLS_DIR)/cells.json
	python3 scripts/vt_mix_report.py --block-dir $(BLOCK_DIR) --out $(REPORTS_DIR)/cells_vt.rpt
	! python3 scripts/vt_mix_report.py --netlist synth=tests/cases/bad_cells.v --signoff synth \
	    --out $(REPORTS_DIR)/bad/cells_vt.rpt > /dev/null
	grep -q "^synth .*FAIL (SLVT cell on a clock net: 1; .* 9 inputs: 1; .*fractional drive: 1)" \
	    $(REPORTS_DIR)/bad/cells_vt.rpt

# =============================================================================
# Sign-off
# =============================================================================

# The whole sign-off run on the final layout, then the project's own checks
# of what it does not measure, each with a spoiled input that must fail. The
# sign-off command's verdict is its own; this target fails on FAIL or ERROR,
# on a failed ECO and on any own check that misses.
OWN_DIR   := build/own
OWN_STEPS := cells_synth cells_final cells_bad scan_shift_final scan_shift_final_bad \
             four_state four_state_bad floorplan floorplan_cases routing_layers routing_layers_bad \
             reports
FINAL_DIR := $(BLOCK_DIR)/final

own_cells_synth: synth
	$(MAKE) --no-print-directory check-cells

own_cells_final: $(BLOCK_DIR)/6_final.odb
	python3 scripts/check_cells.py --odb $(FINAL_DIR)/$(BLOCK).odb --report $(OWN_DIR)/cells_final.rpt

own_cells_bad:
	$(MAKE) --no-print-directory check-cells-bad

own_scan_shift_final: $(BLOCK_DIR)/6_final.odb
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_DIR)/$(BLOCK).v \
	    --chains $(BLOCK_DIR)/4_scan_chains.txt --out $(OWN_DIR)/scan_shift

own_scan_shift_final_bad: $(BLOCK_DIR)/6_final.odb
	! python3 scripts/scan_shift_sim.py --spoiled --netlist $(FINAL_DIR)/$(BLOCK).v \
	    --chains $(BLOCK_DIR)/4_scan_chains.txt --out $(OWN_DIR)/scan_shift_bad

own_four_state:
	python3 scripts/four_state_sim.py --out $(OWN_DIR)/four_state

own_four_state_bad:
	! python3 scripts/four_state_sim.py --spoiled --out $(OWN_DIR)/four_state_bad

own_floorplan: check_floorplan

own_reports: reports

own_floorplan_cases: check_floorplan_cases

own_routing_layers: $(BLOCK_DIR)/6_final.odb
	ODB=$(FINAL_DIR)/$(BLOCK).odb $(OPENROAD) -no_init -no_splash -exit scripts/check_routing_layers.tcl

# An M8 segment added to one signal net must fail
own_routing_layers_bad: $(BLOCK_DIR)/6_final.odb
	! ODB=$(FINAL_DIR)/$(BLOCK).odb SPOIL=1 $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_routing_layers.tcl

.PHONY: own signoff_run $(addprefix own_,$(OWN_STEPS))
own:
	@mkdir -p $(OWN_DIR); passed=0; failed=0; missed=""; \
	for step in $(OWN_STEPS); do \
	    echo "=== own: $$step"; \
	    if $(MAKE) --no-print-directory own_$$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed own checks:$$missed"; \
	echo "own: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff_run: $(BLOCK_DIR)/6_final.odb
	signoff run signoff/$(BLOCK).toml --record

# Each ECO stage rewrites final/ only when it ends; if one stops, the
# sign-off run and the own checks judge the last layout written, and the
# target fails.
signoff: $(BLOCK_DIR)/6_final.odb
	@status=0; $(MAKE) --no-print-directory eco_port || { echo "signoff: an ECO stage failed"; status=1; }; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status

# =============================================================================
# Floorplan and scan check
# =============================================================================

CHECK_INPUTS := ODB=$(BLOCK_DIR)/3_place.odb CHAINS=$(BLOCK_DIR)/scan_chains.txt

check_floorplan: $(BLOCK_DIR)/3_place.odb
	$(CHECK_INPUTS) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(BLOCK_DIR)/logs/check_floorplan.log

# Each case spoils one property of a copy of the placed database, and the
# check must reject every one of them.
check_floorplan_cases: $(BLOCK_DIR)/3_place.odb
	$(CHECK_INPUTS) scripts/check_floorplan_cases.sh

clean_layout:
	rm -rf $(BLOCK_DIR)/stamps $(BLOCK_DIR)/2_*.odb $(BLOCK_DIR)/3_*.odb

# =============================================================================
# Scan shift simulation
# =============================================================================

scan_shift: $(BLOCK_DIR)/3_place.odb
	python3 scripts/scan_shift_sim.py --out $(BLOCK_DIR)/scan_shift

# Two SI nets of chain 3 swapped in a copy of the netlist must fail
scan_shift_bad: $(BLOCK_DIR)/3_place.odb
	! python3 scripts/scan_shift_sim.py --spoiled --out $(BLOCK_DIR)/scan_shift_bad

# =============================================================================
# Continuous integration
# =============================================================================

# Each step runs even after another has failed, so that one run reports all
# of them. The last line counts the steps in the form test runners use.
# Steps run in chains side by side, each into its own log, printed in order
# at the end: the placement chain, the steps that need no layout, and after
# placement the checks of the placed design and the two scan simulations.
# A step whose chain stopped before it has no status and counts as failed.
CI_DIR      := build/ci
CI_STEPS    := function cells cells_bad place floorplan_check floorplan_cases early four_state four_state_bad \
               scan_shift scan_shift_bad
CI_UNPLACED := function cells_bad four_state four_state_bad
CI_PLACED   := floorplan_check floorplan_cases early

ci_function:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci_cells: synth
	$(MAKE) --no-print-directory check-cells

ci_cells_bad:
	$(MAKE) --no-print-directory check-cells-bad

ci_place: place

ci_floorplan_check: place
	$(MAKE) --no-print-directory check_floorplan

ci_floorplan_cases: place
	$(MAKE) --no-print-directory check_floorplan_cases

ci_early: place
	signoff run signoff/$(BLOCK).toml --early $(BLOCK_DIR)/3_place.odb --out $(CI_DIR)/early

ci_four_state:
	python3 scripts/four_state_sim.py --out $(CI_DIR)/four_state

ci_scan_shift: scan_shift

ci_scan_shift_bad: scan_shift_bad

# A copy of the RTL with one control register's reset removed must fail
ci_four_state_bad:
	! python3 scripts/four_state_sim.py --spoiled --out $(CI_DIR)/four_state_bad

.PHONY: ci $(addprefix ci_,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)/logs; mkdir -p $(CI_DIR)/logs; \
	steps() { for step in "$$@"; do \
	    $(MAKE) --no-print-directory ci_$$step > $(CI_DIR)/logs/$$step.log 2>&1; \
	    echo $$? > $(CI_DIR)/logs/$$step.status; \
	done; }; \
	echo "ci: $(words $(CI_STEPS)) steps, logs in $(CI_DIR)/logs"; \
	$(MAKE) --no-print-directory cells > $(CI_DIR)/logs/cells_list.log 2>&1; \
	steps $(CI_UNPLACED) & \
	{ steps cells place; \
	  if [ "$$(cat $(CI_DIR)/logs/place.status)" = 0 ]; then \
	      steps $(CI_PLACED) & steps scan_shift & steps scan_shift_bad & wait; \
	  fi; } & \
	wait; \
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if [ -f $(CI_DIR)/logs/$$step.log ]; then cat $(CI_DIR)/logs/$$step.log; else echo "not run"; fi; \
	    if [ "$$(cat $(CI_DIR)/logs/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
