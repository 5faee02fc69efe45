# The project's own sign-off scripts: the targets that the sign-off command doesn't measure.
# Included by the top Makefile after the tools include, from the repository root.

CHECKS_BUILD ?= build
CHECKS_SIGNOFF ?= $(CHECKS_BUILD)/signoff
CHECKS_WORK ?= $(CHECKS_BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TCL ?= openroad -exit -no_init
CHECKS_STA ?= sta -exit -no_init

.PHONY: checks
checks: flat-timing clock-levels ir-split utilization scan-shift xcheck

.PHONY: test-checks
test-checks: test-flat-timing test-clock-levels test-ir-split test-utilization test-scan-shift test-xcheck

# A bad input must fail, with every failure it was made to cause: $(1) is the test's name,
# $(2) the command. The log stays in the work folder.
define checks_expect_failure
	@mkdir -p $(CHECKS_WORK)/test-$(1)
	@log=$(CHECKS_WORK)/test-$(1)/run.log; \
	if $(2) > $$log 2>&1; then \
	  cat $$log; echo "$@: the check passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $$log || { cat $$log; echo "$@: the check failed without a FAIL line"; exit 1; }; \
	for item in $$(cat tests/$(1)/expected_failures.txt); do \
	  grep -q "^FAIL $$item:" $$log || { echo "$@: no failure of $$item"; exit 1; }; \
	done; \
	echo "$@: the bad input failed as expected"
endef

# IR drop: each level's share and the sum per rail
.PHONY: ir-split test-ir-split
ir-split:
	python3 scripts/ir_split.py --report '$(CHECKS_SIGNOFF)/{level}/report.json'

test-ir-split:
	$(call checks_expect_failure,ir_split,python3 scripts/ir_split.py --report 'tests/ir_split/{level}.report.json')
