# ==============================================================================
# Makefile : build, check and sign-off targets of the flow table
# ==============================================================================

SIGNOFF_CONFIG := signoff/ivy_sft.toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)
FLOW           := $(MAKE) --no-print-directory -f flow/Makefile
PLACED         := build/flow/place.odb

.PHONY: ci function bench model tech synth floorplan place check-floorplan early clean \
        own-checks xcheck scan-shift slvt-share power-share start-state stash-depth \
        final signoff signoff-run final-checks skew gds-layers views views-check

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# Lock, design description, testbench, mutants and coverage, as CI runs them
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# ------------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------------
model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------
tech synth floorplan place:
	$(FLOW) $@

check-floorplan: place
	$(FLOW) check

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# ------------------------------------------------------------------------------
# Own checks of targets that sign-off does not measure
# ------------------------------------------------------------------------------
CHECKS   := build/checks
CHECK_DB ?= $(PLACED)

own-checks: xcheck scan-shift slvt-share power-share

xcheck: synth
	bash scripts/xcheck.sh build/flow/synth.v $(CHECKS)/xcheck

scan-shift: place
	bash scripts/scan_shift.sh $(CHECK_DB) build/flow/scan_chains.txt $(CHECKS)/scan_shift

slvt-share: place
	tclsh scripts/slvt_share.tcl build/flow/synth.v
	SLVT_SHARE_INPUT=$(CHECK_DB) openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

power-share: place
	POWER_SHARE_INPUT=$(CHECK_DB) openroad -no_init -exit -threads 1 scripts/power_share.tcl

# Directed bench from random start-up states, seeds 1 to 20
start-state:
	bash scripts/start_state.sh $(CHECKS)/start_state

# Every bench run in the build with STASH_DEPTH = 8, which sign-off's bench
# cannot build
stash-depth:
	bash scripts/stash_depth.sh $(CHECKS)/stash_depth

# ------------------------------------------------------------------------------
# Layout to GDS, sign-off and hand-off views
# ------------------------------------------------------------------------------
FINAL     := build/flow/final.odb
STAGE_ENV := IVY_BUILD=$(CURDIR)/build/flow IVY_TECH=$(CURDIR)/build/tech7 \
             IVY_SDC=$(CURDIR)/flow/constraints/ivy_sft_func.sdc

cts route eco trim final:
	$(FLOW) $@

# Only SIGNOFF PASS passes, so that an open run leaves make signoff failed.
# The verdict line goes on with the design's name and counts, so its start
# is matched.
# make signoff RECORD=--record renews runs/signoff.csv.
RECORD ?=

signoff-run: final
	mkdir -p build/signoff
	$(SIGNOFF) $(RECORD) 2>&1 | tee build/signoff/ivy_sft.log
	tail -1 build/signoff/ivy_sft.log | grep -qE '^SIGNOFF PASS( |$$)'

# -k, so that one failing check does not hide the others
final-checks: final
	$(MAKE) -k --no-print-directory own-checks CHECK_DB=$(FINAL) || status=1; \
	$(MAKE) -k --no-print-directory skew gds-layers || status=1; \
	exit $${status:-0}

# make skew SKEW_STAGE=cts judges the clock-tree database on estimated wires
SKEW_STAGE ?= final

skew: $(SKEW_STAGE)
	CLOCK_SKEW_INPUT=build/flow/$(SKEW_STAGE).odb \
	CLOCK_SKEW_SPEF=$(if $(filter final,$(SKEW_STAGE)),build/flow/final.spef) $(STAGE_ENV) \
	  openroad -no_init -exit -threads 4 scripts/clock_skew.tcl

gds-layers: final
	$(PYTHON_EXE) scripts/gds_layers.py build/flow/final.gds

views: final
	$(FLOW) views

# Each view read back by its consumer, with the log in the views folder.
# make views-check VIEWS=DIR reads another folder, which make views also writes.
VIEWS         ?= build/views
VIEWS_THREADS ?= 4

views-check: views
	IVY_VIEWS=$(abspath $(VIEWS)) $(STAGE_ENV) \
	  openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/views_check.tcl

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/flow build/tech7 build/signoff build/views build/checks
