# ------------------------------------------------------------------------------
# check.mk : sign-off, early constraint and equivalence targets
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/vvp.toml
CHECK_THREADS  ?= 4
FIRST_CPU      ?= 0
FLOW_DIR       ?= build/flow

# Mutants join the CI checks once the testbench passes on the RTL.
CI_CHECKS      ?= lock,design,bench,mutants,coverage

PLACED_DEF     ?= $(FLOW_DIR)/6_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/6_place.v
SYNTH_STAGES   ?= $(FLOW_DIR)/1_synth/stages
SIGNOFF_FILES  ?= $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

EQCHECK_DIR    ?= build/equivalence
EQCHECK_BUDGET ?= 1800

CHECK_CPUS   = $(FIRST_CPU)-$(shell echo $$(($(FIRST_CPU) + $(CHECK_THREADS) - 1)))
CHECK_PINNED = taskset -c $(CHECK_CPUS)
SIGNOFF_RUN  = $(CHECK_PINNED) signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS)

.PHONY: ci signoff-ci early equivalence signoff release tools-present

# ==============================================================================
# Continuous integration
# ==============================================================================

ci: tools-present
	$(MAKE) signoff-ci
	$(MAKE) flow
	$(MAKE) check-floorplan
	$(MAKE) seen-to-fail-floorplan
	$(MAKE) early
	$(MAKE) equivalence

tools-present:
	@for tool in signoff gatesyn laypnr openroad eqcheck python3 taskset; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

signoff-ci:
	$(SIGNOFF_RUN) --only $(CI_CHECKS) --out build/signoff-ci

early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out build/signoff-early

# The reference comes from the RTL of design.json, and the scan outputs are
# taken off both sides, since the RTL ties them low.
equivalence: $(PLACED_NETLIST)
	$(CHECK_PINNED) tools/eqcheck/run.sh design.json $(PLACED_NETLIST) $(SYNTH_STAGES) \
	    $(EQCHECK_DIR) $(CHECK_THREADS) $(EQCHECK_BUDGET)

# ==============================================================================
# Sign-off, outside CI
# ==============================================================================

# The whole run, which measures power in the turnaround window, and power and
# drop runs in the acquisition window and in the memory test's window (the
# law table run holds the test); then the project's own checks on the final
# layout with the heaviest of the three and the run's extracted parasitics,
# then the copy of the grid reports to the views. All always run; any failing
# fails the target.
# Both runs build the views first, since their rebuilt check compares the
# committed views with those of the layout in FLOW_DIR.
POWER_TABLES = build/signoff/vvp/power/instances.tsv build/signoff/vvp-acquire/power/instances.tsv \
               build/signoff/vvp-memtest/power/instances.tsv
SIGNOFF_SPEF = build/signoff/vvp/parasitics
BUILT_VIEWS  = $(FLOW_DIR)/views/vvp.gds

signoff: $(SIGNOFF_FILES) $(BUILT_VIEWS)
	@status=0; \
	$(SIGNOFF_RUN) -D flow_dir=$(FLOW_DIR) --out build/signoff/vvp || status=1; \
	$(SIGNOFF_RUN) -D flow_dir=$(FLOW_DIR) -D window=acquire --only power,ir --out build/signoff/vvp-acquire || status=1; \
	$(SIGNOFF_RUN) -D flow_dir=$(FLOW_DIR) -D window=memtest -D power_run=test=law_valid --only power,ir \
	    --out build/signoff/vvp-memtest || status=1; \
	$(MAKE) own-checks FLOW_DIR=$(FLOW_DIR) POWER_ACTIVITY="$(POWER_TABLES)" \
	    CLOCK_SPEF_slow=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef CLOCK_SPEF_fast=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) views-reports FLOW_DIR=$(FLOW_DIR) || status=1; \
	exit $$status

# The release bars on the same layout: nothing may stand on the pending list.
release: $(SIGNOFF_FILES) $(BUILT_VIEWS)
	$(SIGNOFF_RUN) -D flow_dir=$(FLOW_DIR) --release --out build/signoff/vvp-release
