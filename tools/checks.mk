# ------------------------------------------------------------------------------
# checks.mk : the project's own checks beyond the sign-off command
# ------------------------------------------------------------------------------

FLOW_DIR          ?= build/flow
OWN_CHECK_DIR     ?= build/checks
OWN_CHECK_THREADS ?= 4
OWN_CHECK_CPU     ?= 11

OWN_CHECK_CPUS   = $(OWN_CHECK_CPU)-$(shell echo $$(($(OWN_CHECK_CPU) + $(OWN_CHECK_THREADS) - 1)))
OWN_CHECK_PINNED = taskset -c $(OWN_CHECK_CPUS)
OWN_CHECK_PNR    = $(OWN_CHECK_PINNED) laypnr -threads $(OWN_CHECK_THREADS) -exit
OWN_CHECK_SIM    = $(OWN_CHECK_PINNED) poppy sim --threads $(OWN_CHECK_THREADS) --seed 1

KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# ==============================================================================
# Inputs: the latest stage unless named on the command line
# ==============================================================================

# the newest database of a stage, since a stage may leave a step's database beside its own
LATEST_DB     ?= $(shell ls -t $(wildcard $(FLOW_DIR)/[0-9]_*.odb $(FLOW_DIR)/final.odb) /dev/null 2>/dev/null | head -1 | grep -v /dev/null)
UNPLACED_DBS   = $(addprefix $(FLOW_DIR)/,2_floorplan.odb 3_pins.odb 4_scan.odb 5_pdn.odb)
PRE_TREE_DBS   = $(UNPLACED_DBS) $(FLOW_DIR)/6_place.odb

IR_DB          ?= $(LATEST_DB)
POWER_ACTIVITY ?= $(wildcard build/signoff/vvp/power/instances.tsv build/signoff/vvp-acquire/power/instances.tsv)
WORKLOAD_LOG   ?=
ESTIMATE_MW    ?= 200
TM2_DEF        ?= $(firstword $(wildcard $(LATEST_DB:.odb=.def)) $(OWN_CHECK_DIR)/$(notdir $(LATEST_DB:.odb=.def)))
CLOCK_DB       ?= $(LATEST_DB)
CLOCK_MODES    ?= constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
CLOCK_CORNERS  ?= slow fast
SCAN_NETLIST   ?= $(shell ls -t $(wildcard $(FLOW_DIR)/[6-9]_*.v $(FLOW_DIR)/final.v) /dev/null 2>/dev/null | head -1 | grep -v /dev/null)
SCAN_CHAINS    ?= $(FLOW_DIR)/scan_chains.txt
RESET_NETLIST  ?= $(FLOW_DIR)/1_synth.v
RESET_STITCHED ?= $(wildcard $(SCAN_NETLIST))

.PHONY: own-checks check-ir-em check-tm2 check-clock check-scan-shift check-reset-x

# ==============================================================================
# Power grid
# ==============================================================================

check-ir-em:
	@mkdir -p $(OWN_CHECK_DIR)/ir_em
	CHECK_DB=$(IR_DB) POWER_ACTIVITY="$(POWER_ACTIVITY)" WORKLOAD_LOG=$(WORKLOAD_LOG) ESTIMATE_MW=$(ESTIMATE_MW) \
	REPORT_DIR=$(OWN_CHECK_DIR)/ir_em THREADS=$(OWN_CHECK_THREADS) \
	    $(OWN_CHECK_PNR) scripts/ir_em.tcl > $(OWN_CHECK_DIR)/ir_em/run.log 2>&1 \
	    || { cat $(OWN_CHECK_DIR)/ir_em/ir_em.rpt 2>/dev/null || tail -20 $(OWN_CHECK_DIR)/ir_em/run.log; exit 1; }
	@cat $(OWN_CHECK_DIR)/ir_em/ir_em.rpt

# a stage saved without its DEF gets one here
$(OWN_CHECK_DIR)/%.def: $(FLOW_DIR)/%.odb
	@mkdir -p $(dir $@)
	@printf 'read_db %s\nwrite_def %s\n' $< $@ > $@.tcl
	$(OWN_CHECK_PNR) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Only a DEF that this file writes is a prerequisite. The flow's own DEF has a
# rule in the flow, and make would rebuild the layout under the check.
check-tm2: $(filter $(OWN_CHECK_DIR)/%,$(TM2_DEF))
	@mkdir -p $(OWN_CHECK_DIR)
	python3 scripts/tm2_spacing.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(TM2_DEF) > $(OWN_CHECK_DIR)/tm2_spacing.rpt; \
	status=$$?; cat $(OWN_CHECK_DIR)/tm2_spacing.rpt; exit $$status

# ==============================================================================
# Clock tree, every corner and mode
# ==============================================================================

check-clock:
	@mkdir -p $(OWN_CHECK_DIR)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for sdc in $(CLOCK_MODES); do \
	        log=$(OWN_CHECK_DIR)/clock/$$corner.$$(basename $$sdc .sdc).log; \
	        CHECK_DB=$(CLOCK_DB) CORNER=$$corner MODE_SDC=$$sdc SPEF_slow=$(CLOCK_SPEF_slow) SPEF_fast=$(CLOCK_SPEF_fast) \
	        THREADS=$(OWN_CHECK_THREADS) $(OWN_CHECK_PNR) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	        grep -E "^(clock_tree|ok |MISS|     |       )" $$log || tail -20 $$log; \
	        grep -q "^clock_tree: .*: \(PASS\|NOT JUDGED\)" $$log || status=1; \
	    done; \
	done; \
	exit $$status

# ==============================================================================
# Simulations
# ==============================================================================
# Both run four-state from X, with the kit's cell and SRAM models and no
# specify blocks.

$(OWN_CHECK_DIR)/scan/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv > $@

check-scan-shift: $(OWN_CHECK_DIR)/scan/files.f
	@echo "scan_shift: netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)"
	$(OWN_CHECK_SIM) -f $< --top scan_shift_tb +chains=$(SCAN_CHAINS) > $(OWN_CHECK_DIR)/scan/run.log 2>&1; \
	status=$$?; cat $(OWN_CHECK_DIR)/scan/run.log; exit $$status

$(OWN_CHECK_DIR)/reset/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(RTL) scripts/reset_x_tb.sv > $@

$(OWN_CHECK_DIR)/reset/netlist.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(RESET_NETLIST) scripts/reset_x_tb.sv > $@

$(OWN_CHECK_DIR)/reset/stitched.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(RESET_STITCHED) scripts/reset_x_tb.sv > $@

# The stitched netlist is run as well, since only there scan_out is driven by
# the chains and not tied low.
check-reset-x: $(OWN_CHECK_DIR)/reset/rtl.f $(OWN_CHECK_DIR)/reset/netlist.f $(if $(RESET_STITCHED),$(OWN_CHECK_DIR)/reset/stitched.f)
	@echo "reset_x: RTL $(RTL)"
	@echo "reset_x: netlist $(RESET_NETLIST), stitched netlist $(or $(RESET_STITCHED),none)"
	@status=0; \
	for design in rtl netlist $(if $(RESET_STITCHED),stitched); do \
	    echo "reset_x: run on $$design"; \
	    $(OWN_CHECK_SIM) -f $(OWN_CHECK_DIR)/reset/$$design.f --top reset_x_tb > $(OWN_CHECK_DIR)/reset/$$design.log 2>&1 \
	        || status=1; \
	    cat $(OWN_CHECK_DIR)/reset/$$design.log; \
	done; \
	exit $$status

# ==============================================================================
# All that apply to the latest stage
# ==============================================================================
# The power grid check joins at placement, the clock check once a stage after
# placement exists, and the scan shift once the chains are stitched.

own-checks:
	@echo "own-checks: latest layout $(LATEST_DB)"
	@status=0; \
	for target in check-reset-x \
	              $(if $(and $(wildcard $(SCAN_CHAINS)),$(SCAN_NETLIST)),check-scan-shift) \
	              $(if $(filter-out $(UNPLACED_DBS),$(LATEST_DB)),check-ir-em) \
	              $(if $(filter-out $(UNPLACED_DBS),$(LATEST_DB)),check-tm2) \
	              $(if $(filter-out $(PRE_TREE_DBS),$(LATEST_DB)),check-clock); do \
	    echo "==== $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	$(if $(filter-out $(PRE_TREE_DBS),$(LATEST_DB)),,echo "own-checks: check-clock left out, no clock tree in $(LATEST_DB)";) \
	exit $$status

# ==============================================================================
# Testbench on a copy of the design
# ==============================================================================
# The bench runs once in the simulator, four-state, with the kit's cell and
# memory models, from the sources that the design file in BENCH_COPY lists,
# with BENCH_ARGS and the first clock's period. It fails unless the run prints
# BENCH PASS and no failure.

BENCH_COPY  ?= .
BENCH_ARGS  ?= +test=workload

BENCH_JSON    = import json; design = json.load(open("$(BENCH_COPY)/design.json"))
BENCH_TOP     = $(shell python3 -c '$(BENCH_JSON); print(design["bench"]["top"])')
BENCH_PERIOD  = $(shell python3 -c '$(BENCH_JSON); print(design["clocks"][0]["period_ns"])')
BENCH_SOURCES = $(addprefix $(BENCH_COPY)/,$(shell python3 -c '$(BENCH_JSON); print(*dict.fromkeys(design["files"] + design["bench"]["files"]))'))

.PHONY: bench-copy

bench-copy:
	@mkdir -p $(OWN_CHECK_DIR)/bench
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(BENCH_SOURCES) > $(OWN_CHECK_DIR)/bench/files.f
	$(OWN_CHECK_SIM) -f $(OWN_CHECK_DIR)/bench/files.f --top $(BENCH_TOP) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) \
	    > $(OWN_CHECK_DIR)/bench/run.log 2>&1; \
	status=$$?; \
	cat $(OWN_CHECK_DIR)/bench/run.log; \
	[ $$status -eq 0 ] && grep -qx "BENCH PASS" $(OWN_CHECK_DIR)/bench/run.log && ! grep -q "BENCH FAIL" $(OWN_CHECK_DIR)/bench/run.log
