# ------------------------------------------------------------------------------
# seen_to_fail.mk : own checks run on the bad inputs of tests/cases
# ------------------------------------------------------------------------------

CASE_DIR = tests/cases

SEEN_FLOORPLAN = floorplan_macro_r180 floorplan_pin_south floorplan_spare_resized
SEEN_CASES     = $(SEEN_FLOORPLAN) ir_power_x20 tm2_strap_moved clock_slew_limit macro_bist_clock_cut \
                 scan_chain_broken reset_flop_unreset model_slow_as_fast view_tool_named turnaround_long_at_8

# folder of the case in hand, under OWN_CHECK_DIR
SEEN = $(OWN_CHECK_DIR)/$(@:seen-%=%)

# The checks read the layout in FLOW_DIR as it stands. check-floorplan depends
# on the placed database, so make is told not to rebuild it, because a stale
# stamp would otherwise rerun the flow inside FLOW_DIR.
LAYOUT_AS_IS = -o $(FLOW_DIR)/6_place.odb

.PHONY: seen-to-fail seen-to-fail-floorplan $(addprefix seen-,$(SEEN_CASES))

# ==============================================================================
# Cases
# ==============================================================================
# SEEN_FROM lists the files that the bad input SEEN_BAD is made from by the
# command SEEN_MAKE, and the first of them must differ from it. SEEN_CHECK is
# the check's make target with its input variables, and SEEN_LINE the line
# that the check must print.

# the floorplan check pinned like the other own checks
FLOORPLAN_PINNING = THREADS=$(OWN_CHECK_THREADS) FIRST_CPU=$(OWN_CHECK_CPU)

seen-floorplan_macro_r180: SEEN_FROM  = $(FLOW_DIR)/6_place.def
seen-floorplan_macro_r180: SEEN_BAD   = $(SEEN)/bad.def
seen-floorplan_macro_r180: SEEN_MAKE  = sed -f $(CASE_DIR)/floorplan_macro_r180.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-floorplan_macro_r180: SEEN_CHECK = check-floorplan $(LAYOUT_AS_IS) CHECK_INPUT=$(SEEN_BAD) $(FLOORPLAN_PINNING)
seen-floorplan_macro_r180: SEEN_LINE  = MISS macro band 1 +u_lane0.u_slab0.u_macro .*R180

seen-floorplan_pin_south: SEEN_FROM  = $(FLOW_DIR)/6_place.def
seen-floorplan_pin_south: SEEN_BAD   = $(SEEN)/bad.def
seen-floorplan_pin_south: SEEN_MAKE  = sed -f $(CASE_DIR)/floorplan_pin_south.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-floorplan_pin_south: SEEN_CHECK = check-floorplan $(LAYOUT_AS_IS) CHECK_INPUT=$(SEEN_BAD) $(FLOORPLAN_PINNING)
seen-floorplan_pin_south: SEEN_LINE  = MISS signal pins .*ring_in_valid south

seen-floorplan_spare_resized: SEEN_FROM  = $(FLOW_DIR)/6_place.def
seen-floorplan_spare_resized: SEEN_BAD   = $(SEEN)/bad.def
seen-floorplan_spare_resized: SEEN_MAKE  = sed -f $(CASE_DIR)/floorplan_spare_resized.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-floorplan_spare_resized: SEEN_CHECK = check-floorplan $(LAYOUT_AS_IS) CHECK_INPUT=$(SEEN_BAD) $(FLOORPLAN_PINNING)
seen-floorplan_spare_resized: SEEN_LINE  = MISS spare cells .*cluster 00 holds 0 sg13g2_sdfrbp_1

# Of several window tables only the first is scaled, as the one peak window.
seen-ir_power_x20: SEEN_FROM  = $(firstword $(POWER_ACTIVITY))
seen-ir_power_x20: SEEN_BAD   = $(SEEN)/power.tsv
seen-ir_power_x20: SEEN_MAKE  = awk -f $(CASE_DIR)/ir_power_x20.awk $(SEEN_FROM) > $(SEEN_BAD)
seen-ir_power_x20: SEEN_CHECK = check-ir-em POWER_ACTIVITY=$(SEEN_BAD)
seen-ir_power_x20: SEEN_LINE  = MISS drop slow VDD

seen-tm2_strap_moved: SEEN_FROM  = $(LATEST_DB:.odb=.def)
seen-tm2_strap_moved: SEEN_BAD   = $(SEEN)/bad.def
seen-tm2_strap_moved: SEEN_MAKE  = sed -f $(CASE_DIR)/tm2_strap_moved.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-tm2_strap_moved: SEEN_CHECK = check-tm2 TM2_DEF=$(SEEN_BAD)
seen-tm2_strap_moved: SEEN_LINE  = MISS VDD .* and VSS .*: 3\.00 um apart

seen-clock_slew_limit: SEEN_FROM  = $(CASE_DIR)/clock_slew_limit.sdc
seen-clock_slew_limit: SEEN_CHECK = check-clock CLOCK_MODES=$(SEEN_FROM) CLOCK_CORNERS=slow
seen-clock_slew_limit: SEEN_LINE  = MISS clk_core slew .* [1-9][0-9]* over

seen-macro_bist_clock_cut: SEEN_FROM  = $(LATEST_DB:.odb=.def)
seen-macro_bist_clock_cut: SEEN_BAD   = $(SEEN)/bad.def
seen-macro_bist_clock_cut: SEEN_MAKE  = sed -f $(CASE_DIR)/macro_bist_clock_cut.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-macro_bist_clock_cut: SEEN_CHECK = check-clock CLOCK_DB=$(SEEN_BAD) CLOCK_CORNERS=slow CLOCK_MODES=constraints/func.sdc
seen-macro_bist_clock_cut: SEEN_LINE  = MISS bist clock u_lane0.u_slab0.u_macro

seen-scan_chain_broken: SEEN_FROM  = $(SCAN_NETLIST) $(SCAN_CHAINS)
seen-scan_chain_broken: SEEN_BAD   = $(SEEN)/bad.v
seen-scan_chain_broken: SEEN_MAKE  = python3 $(CASE_DIR)/scan_chain_broken.py $(SEEN_FROM) $(SEEN_BAD)
seen-scan_chain_broken: SEEN_CHECK = check-scan-shift SCAN_NETLIST=$(SEEN_BAD)
seen-scan_chain_broken: SEEN_LINE  = scan_shift: chain 3: length

# The bad copy stands in for the stitched netlist, so the RTL and the
# synthesized netlist still run and pass beside it.
seen-reset_flop_unreset: SEEN_FROM  = $(SCAN_NETLIST)
seen-reset_flop_unreset: SEEN_BAD   = $(SEEN)/bad.v
seen-reset_flop_unreset: SEEN_MAKE  = python3 $(CASE_DIR)/reset_flop_unreset.py $(SEEN_FROM) $(SEEN_BAD)
seen-reset_flop_unreset: SEEN_CHECK = check-reset-x RESET_STITCHED=$(SEEN_BAD)
seen-reset_flop_unreset: SEEN_LINE  = reset_x: unknown at .*m_axis_tvalid

# The fast corner's functional model is the slow one renamed, as a session
# with both corners loaded would give it the slow clock-to-output. The check
# reads the views in FLOW_DIR and this model alone.
seen-model_slow_as_fast: SEEN_FROM  = $(VIEW_DIR)/vvp_func_slow.lib
seen-model_slow_as_fast: SEEN_BAD   = $(SEEN)/vvp_func_fast.lib
seen-model_slow_as_fast: SEEN_MAKE  = sed -f $(CASE_DIR)/model_slow_as_fast.sed $(SEEN_FROM) > $(SEEN_BAD)
seen-model_slow_as_fast: SEEN_CHECK = check-views VIEW_CHECK_CORNERS=fast VIEW_CHECK_MODES=func VIEW_MODEL_DIR=$(SEEN)
seen-model_slow_as_fast: SEEN_LINE  = MISS fast func m_axis clock_to_output_max: .* difference \+

# The abstract names the router in a comment below its first statement, where
# the banner is not looked for.
seen-view_tool_named: SEEN_FROM  = $(VIEW_DIR)/vvp.lef
seen-view_tool_named: SEEN_BAD   = $(SEEN)/vvp.lef
seen-view_tool_named: SEEN_MAKE  = awk -v name=$(PNR) -f $(CASE_DIR)/view_tool_named.awk $(SEEN_FROM) > $(SEEN_BAD)
seen-view_tool_named: SEEN_CHECK = views-format VIEW_FORMAT_FILES=$(SEEN_BAD)
seen-view_tool_named: SEEN_LINE  = view_header: .*vvp.lef line [0-9]+ names

# The design, model and bench are copied, and the copy is built at 8 pixels a
# cycle with a turnaround of about 1,600 cycles. The bench must hold it to the
# bound at 8, although the turnaround alone would suggest a width of 4.
TURNAROUND_COPY = $(SEEN)/design

seen-turnaround_long_at_8: SEEN_FROM  = rtl/vvp_proj.sv rtl/vvp_config.sv
seen-turnaround_long_at_8: SEEN_BAD   = $(TURNAROUND_COPY)/rtl/vvp_proj.sv
seen-turnaround_long_at_8: SEEN_MAKE  = rm -rf $(TURNAROUND_COPY) && mkdir -p $(TURNAROUND_COPY) \
    && cp -r design.json rtl model tb $(TURNAROUND_COPY)/ \
    && sed -i -f $(CASE_DIR)/turnaround_long_at_8.sed $(TURNAROUND_COPY)/rtl/vvp_proj.sv $(TURNAROUND_COPY)/rtl/vvp_config.sv \
    && grep -q "MERGE_PIXELS = 8;" $(TURNAROUND_COPY)/rtl/vvp_config.sv
seen-turnaround_long_at_8: SEEN_CHECK = bench-copy BENCH_COPY=$(TURNAROUND_COPY) BENCH_ARGS=+test=workload
seen-turnaround_long_at_8: SEEN_LINE  = ERROR +turnaround of [0-9]+ cycles, limit 1100

# ==============================================================================
# One case
# ==============================================================================
# A case passes only when the check exits non-zero and prints its line, so a
# check that stops for another reason, such as a missing file, does not count.

$(addprefix seen-,$(SEEN_CASES)):
	@mkdir -p $(SEEN)
	@expected='$(SEEN_LINE)'; \
	verdict="NOT SHOWN"; \
	missing=$$(for file in $(SEEN_FROM); do [ -f "$$file" ] || echo "$$file"; done); \
	if [ -z "$(strip $(SEEN_FROM))" ] || [ -n "$$missing" ]; then \
	    seen="no input $${missing:-given}"; \
	elif ! { $(or $(SEEN_MAKE),true); } > $(SEEN)/input.log 2>&1; then \
	    seen="no bad input, $$(tail -1 $(SEEN)/input.log)"; \
	elif [ -n "$(SEEN_BAD)" ] && cmp -s $(firstword $(SEEN_FROM)) $(SEEN_BAD); then \
	    seen="no bad input, $(SEEN_BAD) equals $(firstword $(SEEN_FROM))"; \
	else \
	    $(MAKE) --no-print-directory $(SEEN_CHECK) OWN_CHECK_DIR=$(SEEN)/check > $(SEEN)/check.log 2>&1; \
	    status=$$?; \
	    line=$$(grep -E -o -m1 "$$expected.*" $(SEEN)/check.log | tr -s ' '); \
	    seen="exit $$status, $${line:-no such line}"; \
	    [ $$status -ne 0 ] && [ -n "$$line" ] && verdict=fails; \
	fi; \
	printf '%-22s %-9s expected /%s/, seen %s\n' $(@:seen-%=%) "$$verdict" "$$expected" "$$seen"; \
	[ "$$verdict" = fails ]

# ==============================================================================
# All cases
# ==============================================================================

seen-to-fail seen-to-fail-floorplan:
	@echo "seen-to-fail: layout $(FLOW_DIR)"
	@shown=0; total=0; \
	for case in $(if $(filter seen-to-fail-floorplan,$@),$(SEEN_FLOORPLAN),$(SEEN_CASES)); do \
	    total=$$((total + 1)); \
	    $(MAKE) --no-print-directory seen-$$case && shown=$$((shown + 1)); \
	done; \
	echo "seen-to-fail: $$shown of $$total cases failed as expected"; \
	[ $$shown -eq $$total ]
