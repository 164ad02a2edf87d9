# ==============================================================================
# Makefile : flow stages from technology to GDS
# ==============================================================================

# A stage reruns only when the hash of its inputs changes. The hash is part of the
# stamp's name, and each hash includes the one of the stage before, so dates never
# count and a change reaches every later stage.

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW     := $(ROOT)/flow
TECH     := $(ROOT)/build/tech7
BUILD    ?= $(ROOT)/build/flow
STAMPS   := $(BUILD)/stamps
THREADS  := 8
# Address-space randomization is turned off for openroad: with it, two runs of
# the tree stage from the same placement mirrored three hold buffers
# differently, and without it they wrote identical databases.
OPENROAD := setarch $(shell uname -m) -R openroad -no_init -exit -threads $(THREADS)
KIT      := $(FLOW_HOME)/platforms/asap7
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/ivy_sft/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/ivy_sft/base

SHELL    := /bin/bash
.SHELLFLAGS := -o pipefail -ec

hash = $(firstword $(shell (cat $(1); echo '$(2)') | sha256sum))

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
SOURCES ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))

CONSTRAINTS := $(wildcard $(FLOW)/constraints/ivy_sft_func.sdc)
SDC ?= $(if $(CONSTRAINTS),$(CONSTRAINTS),$(ROOT)/build/flow/provisional.sdc)

# The platform overwrites DONT_USE_CELLS, so it goes on ORFS's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TECH_INPUTS := $(FLOW)/tech/make_tech7.py \
  $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl \
  $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/config.mk

SYNTH_INPUTS := $(SOURCES) $(FLOW)/config.mk $(SDC)

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW)/scripts/,settings.tcl floorplan.tcl macros.tcl pins.tcl taps.tcl pdn.tcl) \
  $(wildcard $(FLOW)/scripts/scan_swap.tcl)

PLACE_SCRIPTS := $(addprefix $(FLOW)/scripts/,settings.tcl place.tcl) \
  $(wildcard $(FLOW)/scripts/scan_stitch.tcl)

CTS_SCRIPTS   := $(addprefix $(FLOW)/scripts/,settings.tcl clock_balance.tcl cts.tcl)
ROUTE_SCRIPTS := $(addprefix $(FLOW)/scripts/,settings.tcl timing.tcl route.tcl droute.tcl)
ECO_SCRIPTS   := $(addprefix $(FLOW)/scripts/,settings.tcl timing.tcl clock_balance.tcl eco.tcl droute.tcl)
# Repair rounds on extracted parasitics, each a session of its own
ECO_ROUNDS    := 2
# Resume at a later round from eco_<round - 1>.odb (part of the stage's hash)
ECO_FIRST_ROUND ?= 1
# Threshold-voltage swaps on the last route's extraction
TRIM_SCRIPTS  := $(addprefix $(FLOW)/scripts/,settings.tcl timing.tcl clock_balance.tcl trim.tcl)
FINAL_SCRIPTS := $(addprefix $(FLOW)/scripts/,settings.tcl timing.tcl final.tcl)
VIEWS_SCRIPTS := $(addprefix $(FLOW)/scripts/,settings.tcl views.tcl)
VIEWS         ?= $(ROOT)/build/views
SHIFT_SDC     ?= $(FLOW)/constraints/ivy_sft_shift.sdc

TECH_HASH      := $(call hash,$(TECH_INPUTS))
SYNTH_HASH     := $(call hash,$(SYNTH_INPUTS),$(TECH_HASH) $(DONT_USE) $(SYNTH_HIERARCHICAL))
FLOORPLAN_HASH := $(call hash,$(FLOORPLAN_SCRIPTS) $(SDC),$(SYNTH_HASH) $(OPENROAD))
PLACE_HASH     := $(call hash,$(PLACE_SCRIPTS) $(SDC),$(FLOORPLAN_HASH))
CTS_HASH       := $(call hash,$(CTS_SCRIPTS) $(SDC),$(PLACE_HASH))
ROUTE_HASH     := $(call hash,$(ROUTE_SCRIPTS) $(SDC),$(CTS_HASH))
ECO_HASH       := $(call hash,$(ECO_SCRIPTS) $(SDC),$(ROUTE_HASH) $(ECO_ROUNDS) $(ECO_FIRST_ROUND))
TRIM_HASH      := $(call hash,$(TRIM_SCRIPTS) $(SDC),$(ECO_HASH))
FINAL_HASH     := $(call hash,$(FINAL_SCRIPTS) $(SDC),$(TRIM_HASH))
VIEWS_HASH     := $(call hash,$(VIEWS_SCRIPTS) $(SDC) $(SHIFT_SDC),$(FINAL_HASH))

# A stamp without its output is stale.
forget = $(if $(wildcard $(2)),,$(shell rm -f $(1).*))
$(call forget,$(TECH)/stamp,$(TECH)/lef/asap7_tech_7lm.lef)
$(call forget,$(STAMPS)/synth,$(BUILD)/synth.v)
$(call forget,$(STAMPS)/floorplan,$(BUILD)/pdn.odb)
$(call forget,$(STAMPS)/place,$(BUILD)/place.odb)
$(call forget,$(STAMPS)/cts,$(BUILD)/cts.odb)
$(call forget,$(STAMPS)/route,$(BUILD)/route.odb)
$(call forget,$(STAMPS)/eco,$(BUILD)/eco.odb)
$(call forget,$(STAMPS)/trim,$(BUILD)/trim.odb)
$(call forget,$(STAMPS)/final,$(BUILD)/final.gds)
$(call forget,$(STAMPS)/views,$(VIEWS)/ivy_sft_fast.lib)

STAGE_ENV := IVY_BUILD=$(BUILD) IVY_TECH=$(TECH) IVY_SDC="$(SDC)"

.PHONY: tech synth floorplan place cts route eco trim final views check ci ir congestion picture picture-final picture-small early clean hashes
tech:      $(TECH)/stamp.$(TECH_HASH)
synth:     $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place:     $(STAMPS)/place.$(PLACE_HASH)
cts:       $(STAMPS)/cts.$(CTS_HASH)
route:     $(STAMPS)/route.$(ROUTE_HASH)
eco:       $(STAMPS)/eco.$(ECO_HASH)
trim:      $(STAMPS)/trim.$(TRIM_HASH)
final:     $(STAMPS)/final.$(FINAL_HASH)
views:     $(STAMPS)/views.$(VIEWS_HASH)

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
$(TECH)/stamp.$(TECH_HASH):
	rm -f $(TECH)/stamp.*
	mkdir -p $(TECH)
	python3 $(FLOW)/tech/make_tech7.py --out $(TECH) | tee $(TECH)/make_tech7.log
	echo $(TECH_HASH) > $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) \
  IVY_ROOT=$(ROOT) IVY_TECH=$(TECH) IVY_SOURCES="$(SOURCES)" IVY_SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE)"

$(STAMPS)/synth.$(SYNTH_HASH): | $(TECH)/stamp.$(TECH_HASH)
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/place.*
	mkdir -p $(STAMPS) $(BUILD)/reports $(BUILD)/logs
	test -n "$(SOURCES)" -a -f "$(SDC)"
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	tclsh $(FLOW)/scripts/flavours.tcl $(BUILD)/synth.v 2>&1 | tee $(BUILD)/reports/synth_flavours.txt
	echo $(SYNTH_HASH) > $@

# ------------------------------------------------------------------------------
# Floorplan, macros, pins, taps and power grid
# ------------------------------------------------------------------------------
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	for stage in floorplan macros pins taps pdn; do \
	  $(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/$$stage.tcl 2>&1 | tee $(BUILD)/logs/$$stage.log; \
	done
	echo $(FLOORPLAN_HASH) > $@

# ------------------------------------------------------------------------------
# Placement, timing repair and placed timing
# ------------------------------------------------------------------------------
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	echo $(PLACE_HASH) > $@

# ------------------------------------------------------------------------------
# Clock trees, hold repair
# ------------------------------------------------------------------------------
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	echo $(CTS_HASH) > $@

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------
$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/route.tcl 2>&1 | tee $(BUILD)/logs/route.log
	IVY_DROUTE_INPUT=groute IVY_DROUTE_OUTPUT=route IVY_DROUTE_LABEL=route $(STAGE_ENV) \
	  $(OPENROAD) $(FLOW)/scripts/droute.tcl 2>&1 | tee $(BUILD)/logs/route_detailed.log
	echo $(ROUTE_HASH) > $@

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/eco.* $(STAMPS)/trim.* $(STAMPS)/final.*
	for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
	  IVY_ECO_ROUND=$$round IVY_ECO_ROUNDS=$(ECO_ROUNDS) $(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_$$round.log; \
	  output=$$([ $$round -eq $(ECO_ROUNDS) ] && echo eco || echo eco_$$round); \
	  IVY_DROUTE_INPUT=eco_$${round}_guided IVY_DROUTE_OUTPUT=$$output IVY_DROUTE_LABEL=eco_$$round $(STAGE_ENV) \
	    $(OPENROAD) $(FLOW)/scripts/droute.tcl 2>&1 | tee $(BUILD)/logs/eco_$${round}_detailed.log; \
	done
	echo $(ECO_HASH) > $@

# ------------------------------------------------------------------------------
# Threshold-voltage trim on the routed block (no new route)
# ------------------------------------------------------------------------------
$(STAMPS)/trim.$(TRIM_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/trim.* $(STAMPS)/final.*
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/trim.tcl 2>&1 | tee $(BUILD)/logs/trim.log
	echo $(TRIM_HASH) > $@

# ------------------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------------------
$(STAMPS)/final.$(FINAL_HASH): | $(STAMPS)/trim.$(TRIM_HASH)
	rm -f $(STAMPS)/final.* $(STAMPS)/views.*
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/final.log
	echo $(FINAL_HASH) > $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
$(STAMPS)/views.$(VIEWS_HASH): | $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(STAMPS)/views.*
	mkdir -p $(VIEWS)
	IVY_VIEWS=$(VIEWS) IVY_SHIFT_SDC=$(SHIFT_SDC) $(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/views.log
	echo $(VIEWS_HASH) > $@

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
# The flow reads the functional constraints only. In shift mode OpenSTA passes no
# edge through a clock gate whose SE is tied high, so check_setup there reports the
# gated registers as unconstrained; signoff's early run judges that mode.
check: place
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/check_place.tcl 2>&1 | tee $(BUILD)/logs/check_place.log
	$(STAGE_ENV) $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

ci: check

# ------------------------------------------------------------------------------
# Reports outside CI
# ------------------------------------------------------------------------------
ir: place
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/ir.tcl 2>&1 | tee $(BUILD)/logs/ir.log | grep '^ir '

congestion: place
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log | grep -A16 'Final congestion report'; test -z "$$(grep -l 'ERROR' $(BUILD)/logs/congestion.log)"

picture: place
	QT_QPA_PLATFORM=offscreen IVY_PICTURE=$(BUILD)/placed.png $(STAGE_ENV) \
	  $(OPENROAD) $(FLOW)/scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

picture-final: final
	QT_QPA_PLATFORM=offscreen IVY_PICTURE=$(BUILD)/routed.png IVY_PICTURE_STAGE=final $(STAGE_ENV) \
	  $(OPENROAD) $(FLOW)/scripts/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1

# The README's picture, 1,200 pixels wide
picture-small: final
	QT_QPA_PLATFORM=offscreen IVY_PICTURE=$(BUILD)/routed_small.png IVY_PICTURE_STAGE=final IVY_PICTURE_WIDTH=1200 \
	  $(STAGE_ENV) $(OPENROAD) $(FLOW)/scripts/picture.tcl > $(BUILD)/logs/picture_small.log 2>&1

early: place
	cd $(ROOT) && signoff run signoff/ivy_sft.toml --early $(BUILD)/place.odb --out $(BUILD)/early

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/synth.v

hashes:
	@echo "tech      $(TECH_HASH)"
	@echo "synth     $(SYNTH_HASH)"
	@echo "floorplan $(FLOORPLAN_HASH)"
	@echo "place     $(PLACE_HASH)"
	@echo "cts       $(CTS_HASH)"
	@echo "route     $(ROUTE_HASH)"
	@echo "eco       $(ECO_HASH)"
	@echo "trim      $(TRIM_HASH)"
	@echo "final     $(FINAL_HASH)"
	@echo "views     $(VIEWS_HASH)"
