# Autonoe-HJE build: synthesis, layout stages, sign-off runs and the checks CI runs.

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := hje_lane hje_join hje_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/grid_em.mk
include eco/eco.mk

.PHONY: help
help:
	@echo "make ci                  what CI runs (the README's test command)"
	@echo "make bench               the testbench on the RTL, through the sign-off command"
	@echo "make synth               synthesis of every level"
	@echo "make place-LEVEL         floorplan, power grid and placement of a level"
	@echo "make early               constraints and taps of every level before routing"
	@echo "make mutants             mutant runs of every level"
	@echo "make designs             rewrite designs/*.json from the source folders"
	@echo "make signoff             every level of both revisions to GDS, the sign-off command on each, and the own checks"
	@echo "make release             make signoff with every sign-off run at the release bars (--release)"
	@echo "make signoff-b           revision B alone, from revision A's routed databases"
	@echo "make handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of every level, with a manifest"
	@echo "                         (HANDOFF_REVISION=rev_b for the second revision)"
	@echo "make pin-table           the pin table of the integration notes, from the hand-off abstracts"

# Design files for the sign-off command
.PHONY: designs check-designs
designs:
	python3 scripts/gen_designs.py

check-designs:
	python3 scripts/gen_designs.py --check

# Sign-off runs
# Each run gets a folder of its own, since a run empties its folder first.
signoff_only = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --only $(2) --out build/signoff/$(1).$(3)

.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%: check-designs
	$(call signoff_only,$*,lock$(,)design$(,)bench,bench)

.PHONY: mutants $(addprefix mutants-,$(LEVELS))
mutants: $(addprefix mutants-,$(LEVELS))
$(addprefix mutants-,$(LEVELS)): mutants-%: check-designs
	$(call signoff_only,$*,mutants,mutants)

.PHONY: coverage $(addprefix coverage-,$(LEVELS))
coverage: $(addprefix coverage-,$(LEVELS))
$(addprefix coverage-,$(LEVELS)): coverage-%: check-designs
	$(call signoff_only,$*,coverage,coverage)

# Early sign-off: the lane on its placed layout, the others on their netlists
.PHONY: early early-hje_lane early-hje_join early-hje_top
early: early-hje_lane early-hje_join early-hje_top
early-hje_lane: build/hje_lane/3_place.def
	$(SIGNOFF) run signoff/hje_lane.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/hje_lane.early
early-hje_join: build/hje_join/synth.v
	$(SIGNOFF) run signoff/hje_join.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/hje_join.early
early-hje_top: build/hje_top/synth.v
	$(SIGNOFF) run signoff/hje_top.toml -D partitions=rtl -j $(SIGNOFF_CORES) --early $< --out build/signoff/hje_top.early

# Equivalence of the placed lane with its RTL
.PHONY: equiv-placed-hje_lane
equiv-placed-hje_lane: build/hje_lane/3_place.v
	$(MAKE) equiv-hje_lane EQUIV_NETLIST=build/hje_lane/3_place.v EQUIV_DIR=build/hje_lane/equiv_placed

# Whole sign-off, outside CI
# Every level of revision A is rebuilt to GDS from this checkout (the two partitions side by
# side). Two streams then run side by side. Revision A: its two partitions are signed off side by
# side, then its top, since the top's run reads theirs, then the equivalence tool proves each
# level's final netlist equal to the RTL, then the project's own checks. Revision B:
# the change stages run on A's routed databases (eco-layouts), the equivalence tool proves each
# level's final netlist equal to the patched RTL, and its two partitions are signed off side by
# side. Revision B's top is signed off once its partitions' runs and A's top run have ended, so
# that one top runs at a time, and the own checks of revision B follow (checks-b, scan shift
# included). The output of A's checks and of B's partition stream goes to build/signoff/logs/
# and is printed when each ends. A failed level does not stop the others; the target fails at
# the end. SIGNOFF_FLAGS goes to every sign-off run: `make release` is this target with every
# run at the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs
.PHONY: signoff release signoff-layouts signoff-partitions-b $(addprefix signoff-,$(LEVELS))
signoff:
	$(MAKE) -j 2 signoff-layouts
	$(MAKE) $(CHECKS_CELLS)
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k signoff-partitions-b > $(SIGNOFF_LOGS)/revision_b_partitions.log 2>&1 & partitions_b=$$!; \
	$(MAKE) -j 2 -k signoff-hje_lane signoff-hje_join || status=1; \
	$(MAKE) signoff-hje_top || status=1; \
	$(MAKE) -k $(addprefix equiv-final-,$(LEVELS)) || status=1; \
	$(MAKE) -k checks > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	wait $$partitions_b || status=1; \
	cat $(SIGNOFF_LOGS)/revision_b_partitions.log; \
	$(MAKE) signoff-hje_top-b || status=1; \
	$(MAKE) -k checks-b || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/checks.log; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-layouts: gds-hje_lane gds-hje_join views-hje_lane views-hje_join gds-hje_top

signoff-partitions-b:
	$(MAKE) -j 2 eco-layouts
	status=0; \
	$(MAKE) -k $(addprefix equiv-,$(addsuffix -b,$(LEVELS))) || status=1; \
	$(MAKE) -j 2 -k signoff-hje_lane-b signoff-hje_join-b || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Hand-off views
# One folder a revision, build/handoff/REVISION/LEVEL/, with the GDS, abstract, netlist, Liberty and
# SPEF of each corner, and the constraints of each mode; a manifest lists every file with its
# sha256. This revision's databases are build/LEVEL/. The second revision's change stage writes
# build/rev_b/LEVEL/6_final.odb, 6_final.v and 6_final.gds; the views rules of the flow then write
# its abstract, models and parasitics beside them, and `make handoff HANDOFF_REVISION=rev_b`
# gathers them, with the constraints written into build/rev_b/constraints below. HANDOFF_SDC
# names another constraints folder.
HANDOFF_REVISION ?= rev_a
HANDOFF_LEVELS ?= $(LEVELS)
handoff_sdc_rev_a = constraints
handoff_sdc_rev_b = $(FLOW_BUILD)/rev_b/constraints
HANDOFF_SDC ?= $(handoff_sdc_$(HANDOFF_REVISION))
ifeq ($(filter rev_a rev_b,$(HANDOFF_REVISION)),)
$(error HANDOFF_REVISION is rev_a or rev_b, not $(HANDOFF_REVISION))
endif
handoff_source_rev_a = $(FLOW_BUILD)
handoff_source_rev_b = $(FLOW_BUILD)/rev_b
handoff_source = $(handoff_source_$(HANDOFF_REVISION))
HANDOFF_DIR = $(FLOW_BUILD)/handoff/$(HANDOFF_REVISION)
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(handoff_source)/$(level)/,6_final.gds 6_final.v \
  $(level).lef $(foreach corner,ss tt ff,$(level).$(corner).lib $(level).$(corner).spef)) \
  $(foreach mode,func shift,$(HANDOFF_SDC)/$(level).$(mode).sdc))

# Revision B's constraints of a level: revision A's, followed by the level's own revision B file
# where it has one (the join unit's new input)
$(FLOW_BUILD)/rev_b/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cat $< $(wildcard constraints/$(subst .,_b.,$*).sdc) > $@

.PHONY: handoff check-handoff test-handoff-check
handoff: $(handoff_inputs)
	python3 scripts/handoff.py gather --source $(handoff_source) --sdc $(HANDOFF_SDC) \
	  --revision $(HANDOFF_REVISION) --out $(HANDOFF_DIR) $(HANDOFF_LEVELS)
	$(MAKE) --no-print-directory check-handoff

check-handoff:
	python3 scripts/handoff.py check --out $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# The hand-off check must fail on a damaged copy of the hand-off folder: a missing view, a model
# of the wrong corner, a changed file and a stray one. The copy shares the views' data by hard
# links, and every damaged file is a new file, so the hand-off itself stays intact.
handoff_bad = $(FLOW_BUILD)/tests/handoff_bad
test-handoff-check:
	@first=$(firstword $(HANDOFF_LEVELS)); last=$(lastword $(HANDOFF_LEVELS)); \
	[ -f $(HANDOFF_DIR)/manifest.sha256 ] || { echo "test-handoff-check: no hand-off in $(HANDOFF_DIR); make handoff first"; exit 1; }; \
	rm -rf $(handoff_bad) && mkdir -p $(dir $(handoff_bad)) && cp -al $(HANDOFF_DIR) $(handoff_bad) && \
	rm $(handoff_bad)/$$first/$$first.ff.lib && \
	cp --remove-destination $(handoff_bad)/$$last/$$last.ss.lib $(handoff_bad)/$$last/$$last.tt.lib && \
	cp --remove-destination $(HANDOFF_DIR)/$$first/$$first.shift.sdc $(handoff_bad)/$$first/$$first.shift.sdc && \
	echo "set_max_fanout 8 [current_design]" >> $(handoff_bad)/$$first/$$first.shift.sdc && \
	touch $(handoff_bad)/$$first/6_final.odb && \
	log=$(FLOW_BUILD)/tests/handoff_bad.log; \
	if python3 scripts/handoff.py check --out $(handoff_bad) $(HANDOFF_LEVELS) > $$log 2>&1; then \
	  cat $$log; echo "test-handoff-check: the check passed a damaged hand-off"; exit 1; \
	fi; \
	for fault in "$$first/$$first.ff.lib: missing" "$$last/$$last.tt.lib: library $${last}_ss, expected $${last}_tt" \
	    "$$last/$$last.tt.lib differs from its listed hash" "$$first/$$first.shift.sdc differs from its listed hash" \
	    "$$first/6_final.odb: not a hand-off view"; do \
	  grep -qF "$$fault" $$log || { cat $$log; echo "test-handoff-check: no failure '$$fault'"; exit 1; }; \
	done; \
	cat $$log; echo "test-handoff-check: the damaged hand-off failed as expected"

# Pin table of the integration notes, from the hand-off abstracts unless PIN_TABLE_SOURCES names
# other LEF or DEF files, as LEVEL=FILE
PIN_TABLE_SOURCES ?= $(foreach level,$(LEVELS),$(level)=$(HANDOFF_DIR)/$(level)/$(level).lef)
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --out doc/pin_table.inc $(if $(PIN_TABLE_NOTE),--note "$(PIN_TABLE_NOTE)") $(PIN_TABLE_SOURCES)

# What CI runs
# The function checks of each level (bench, coverage, mutants), the lane's flow with its checks
# and equivalence, the tests of the project's own sign-off checks, and the early sign-off of
# every level, three at a time.
CI_JOBS ?= 3

.PHONY: ci ci-all ci-flow ci-checks $(addprefix ci-function-,$(LEVELS))
ci: check-designs
	$(MAKE) -j $(CI_JOBS) -O ci-all
	@echo "ci: every step passed"

ci-all: $(addprefix ci-function-,$(LEVELS)) ci-flow ci-checks early reset-fanout-synth

# The project's own sign-off checks, each on its bad inputs
ci-checks: test-checks

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(call signoff_only,$*,lock$(,)design$(,)bench$(,)coverage$(,)mutants,function)

ci-flow: place-hje_lane
	$(MAKE) check-flow-hje_lane check-floorplan-hje_lane test-check-floorplan test-check-flow \
	  equiv-placed-hje_lane test-equiv

, := ,
