# Milkfish-BFE build

.PHONY: all test check check-function check-flow check-early model runs-pictures clean \
	signoff signoff-slice signoff-top signoff-own

all: slice top

# tool settings and flow stages
-include tools/tools.mk
-include flow/slice.mk
-include tools/equiv.mk
-include flow/top.mk
-include tools/scan.mk
-include tools/fourstate.mk
-include model/murphi/model.mk

test: check

# checks of every landing: the placed slice with its gates, equivalence and
# floorplan targets, early sign-off of both levels, then bench and mutants
SIGNOFF_JOBS ?= 12

check: check-flow check-early check-function

check-function:
	signoff run signoff/bfe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/check/bfe_top
	signoff run signoff/bfe_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/check/bfe_slice

check-flow: slice-gate slice-equiv slice-check

# The top is synthesized against the slice estimate, since the landing check routes no slice.
check-early: check-flow
	signoff run signoff/bfe_slice.toml --early $(SLICE_DIR)/3_3_place.def -j $(THREADS) --out build/check/bfe_slice.early
	$(MAKE) top-synth TOP_SLICE_SOURCE=estimate TOP_BUILD=build/check/top
	signoff run signoff/bfe_top.toml --early build/check/top/synth/bfe_top.v -D slice_views=build/check/top/slice_estimate \
		-j $(THREADS) --out build/check/bfe_top.early

clean:
	rm -rf build/*

# whole sign-off
# Both levels are built to GDS and views, the sign-off command judges the slice and then the top,
# and the project's own checks read the final layouts. Every check runs even when an earlier one
# fails, and the target fails if any did.
signoff:
	$(MAKE) slice top-gds top-abstract THREADS=$(THREADS)
	$(MAKE) -k signoff-slice signoff-top signoff-own

# Eight jobs: with twelve, the top's run ran out of memory on a 47 GB machine while its mutant
# proofs ran, and the kernel ended the sign-off command itself (signoff-top-9).
SIGNOFF_WHOLE_JOBS ?= 8

signoff-slice:
	signoff run signoff/bfe_slice.toml -j $(SIGNOFF_WHOLE_JOBS)

signoff-top:
	signoff run signoff/bfe_top.toml -j $(SIGNOFF_WHOLE_JOBS)

signoff-own:
	$(MAKE) -k slice-clocks top-clocks flat-timing scan-shift fourstate \
		slice-check SLICE_CHECK_STAGE=6_final top-check TOP_CHECK_STAGE=6_final

# layout pictures for the run records, reduced for the repository
runs-pictures: slice-pictures top-pictures top-route-pictures
	convert $(SLICE_DIR)/pictures/place.png -resize 1000x runs/pictures/slice_place.png
	convert $(SLICE_DIR)/pictures/floorplan.png -resize 1000x runs/pictures/slice_floorplan.png
	convert $(SLICE_DIR)/pictures/route.png -resize 1000x runs/pictures/slice_route.png
	convert $(SLICE_DIR)/pictures/clock.png -resize 1000x runs/pictures/slice_clock.png
	convert $(TOP_BUILD)/pictures/place.png -resize 1200x runs/pictures/top_place.png
	convert $(TOP_BUILD)/pictures/floorplan.png -resize 1000x runs/pictures/top_floorplan.png
	convert $(TOP_BUILD)/pictures/route.png -resize 1200x runs/pictures/top_route.png
	convert $(TOP_BUILD)/pictures/port_repeater.svg runs/pictures/top_port_repeater.png
	convert $(TOP_BUILD)/pictures/port_repeater_top.svg runs/pictures/top_port_repeater_top.png
	convert $(TOP_BUILD)/pictures/clock.png -resize 1000x runs/pictures/top_clock.png

# placed slice gate: constraints in every mode, macros and supplies
.PHONY: slice-gate
slice-gate: $(SLICE_DIR)/3_1_global_place.odb flow/common/check_placed.tcl
	@for mode in func shift capture; do \
	  log=$(SLICE_DIR)/logs/3_1_check_$$mode.log; \
	  echo "placed checks: bfe_slice, mode $$mode"; \
	  env $(SLICE_ENV) INPUT_DB=$< SIGNOFF_MODE=$$mode $(LAYOUT_TOOL) -threads $(THREADS) -no_splash \
	    -exit flow/common/check_placed.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  if grep -E "not found|does nothing" $$log; then echo "FAIL constraints: names that match nothing"; exit 1; fi; \
	done
