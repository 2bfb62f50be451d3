# ------------------------------------------------------------------------------
# Makefile : vvp implementation flow
# ------------------------------------------------------------------------------
# Each stage is redone only when the content of its inputs changes: a stage
# depends on a stamp that holds the sums of its inputs, and the stamp is
# rewritten only when those sums differ.

THREADS   ?= 8
FIRST_CPU ?= 0
FLOW_DIR  ?= build/flow
PIN_ORDER ?= doc/west_pin_order.txt

# sources as the design file lists them for sign-off
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SDC = constraints/func.sdc

# timing corners from the clock tree on, and corners and modes of the hand-off views
CORNERS      ?= slow fast
VIEW_CORNERS ?= slow typ fast
VIEW_MODES   ?= func shift capture
SDC_FILES = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

include tools/flow.mk
-include tools/check.mk

.PHONY: all flow synth floorplan pins scan pdn place cts route eco gds final congestion-map views views-reports views-manifest views-format views-commit layout-run check-views picture check-floorplan clean-flow FORCE

all: gds

flow: place

# ==============================================================================
# Input stamps
# ==============================================================================

define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_SETUP = flow/setup.tcl

$(FLOW_DIR)/1_synth.md5: tools/synth.tcl $(RTL) $(SDC_FILES) FORCE
	$(call stamp,rtl=$(RTL) sdc=$(SDC))
$(FLOW_DIR)/2_floorplan.md5: flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp)
$(FLOW_DIR)/3_pins.md5: flow/pins.tcl $(FLOW_SETUP) $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PIN_ORDER))
$(FLOW_DIR)/4_scan.md5: flow/scan.tcl $(FLOW_SETUP) $(FLOW_DIR)/3_pins.odb FORCE
	$(call stamp)
$(FLOW_DIR)/5_pdn.md5: flow/pdn.tcl $(FLOW_SETUP) $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp)
$(FLOW_DIR)/6_place.md5: flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_SETUP) $(FLOW_DIR)/5_pdn.odb $(SDC_FILES) FORCE
	$(call stamp,sdc=$(SDC))
$(FLOW_DIR)/7_cts.md5: flow/cts.tcl $(FLOW_SETUP) $(FLOW_DIR)/6_place.odb $(SDC_FILES) FORCE
	$(call stamp,sdc=$(SDC) corners=$(CORNERS))
$(FLOW_DIR)/8_route.md5: flow/route.tcl $(FLOW_SETUP) $(FLOW_DIR)/7_cts.odb $(SDC_FILES) FORCE
	$(call stamp,sdc=$(SDC) corners=$(CORNERS))
$(FLOW_DIR)/8_eco.md5: flow/eco.tcl flow/extract.tcl $(FLOW_SETUP) $(FLOW_DIR)/8_route.odb $(SDC_FILES) FORCE
	$(call stamp,sdc=$(SDC) corners=$(CORNERS))
$(FLOW_DIR)/9_gds.md5: flow/gds.py $(FLOW_DIR)/final.def FORCE
	$(call stamp)
$(FLOW_DIR)/views.md5: flow/views.tcl flow/extract.tcl scripts/view_header.py $(FLOW_SETUP) $(FLOW_DIR)/final.odb $(SDC_FILES) FORCE
	$(call stamp,corners=$(VIEW_CORNERS) modes=$(VIEW_MODES))

# ==============================================================================
# Stages
# ==============================================================================

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.md5
	$(run_synth)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.md5
	$(call run_pnr,floorplan,2_floorplan)

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/3_pins.md5
	$(call run_pnr,pins,3_pins)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.md5
	$(call run_pnr,scan,4_scan)

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/5_pdn.md5
	$(call run_pnr,pdn,5_pdn)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.md5
	$(call run_pnr,place,6_place,$(PLACE_CHECKS))

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.md5
	$(call run_pnr,cts,7_cts,$(CTS_CHECKS),$(CORNERS))

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/8_route.md5
	$(call run_pnr,route,8_route,$(ROUTE_CHECKS),$(CORNERS))

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_eco.md5
	$(call run_pnr,eco,8_eco,$(ECO_CHECKS),$(CORNERS))

# the ECO round writes the final database, DEF and netlist
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/8_eco.odb
	@test -f $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/9_gds.md5
	$(run_gds)

# Views of an older run are cleared first. Grid reports of an older layout are
# dropped, since only make signoff writes them for the current one. The views
# that are committed lose the writer's banner and get a header of their own,
# and the spare cell list of the ECO stage goes with the views.
$(FLOW_DIR)/views/vvp.gds: $(FLOW_DIR)/views.md5 $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	find $(VIEW_DIR) -mindepth 1 -maxdepth 1 ! -name reports -exec rm -rf {} +
	$(run_views)
	cp $(FLOW_DIR)/spare_cells.tsv $(VIEW_DIR)/vvp_spare_cells.tsv
	$(MAKE) --no-print-directory views-format || { rm -f $@; exit 1; }
	@if [ -d $(HANDOFF_REPORT_DIR) ]; then find $(HANDOFF_REPORT_DIR) -type f ! -newer $(FLOW_DIR)/final.odb -delete; fi

$(FLOW_DIR)/6_place.png: $(FLOW_DIR)/6_place.odb flow/picture.tcl
	$(run_picture)

runs/routed.png: $(FLOW_DIR)/final.def flow/picture.tcl
	$(call run_picture,final,$@)

runs/layout.png: $(FLOW_DIR)/final.gds flow/gds_picture.py
	$(call run_gds_picture,$<,$@)

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pins:      $(FLOW_DIR)/3_pins.odb
scan:      $(FLOW_DIR)/4_scan.odb
pdn:       $(FLOW_DIR)/5_pdn.odb
place:     $(FLOW_DIR)/6_place.odb
cts:       $(FLOW_DIR)/7_cts.odb
route:     $(FLOW_DIR)/8_route.odb
eco:       $(FLOW_DIR)/8_eco.odb
final:     $(FLOW_DIR)/final.def
gds:       $(FLOW_DIR)/final.gds
picture:   $(FLOW_DIR)/6_place.png runs/routed.png runs/layout.png

# vertical route usage of the repaired global route, from its guides
congestion-map: $(FLOW_DIR)/8_route.odb
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/8_route.def --guides $(FLOW_DIR)/reports/route_guides.txt \
	    --png runs/congestion.png

# ==============================================================================
# Views
# ==============================================================================
# The views are checked and listed each time, even when none was rewritten.
# The list names the run of the layout, which only the caller knows.

LAYOUT_RUN ?=

views: layout-run $(FLOW_DIR)/views/vvp.gds
	@status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	cp $(VIEW_CHECK_DIR)/model_check.rpt $(VIEW_DIR)/vvp_model_check.rpt || status=1; \
	$(MAKE) --no-print-directory views-manifest || status=1; \
	exit $$status

layout-run:
	@test -n "$(LAYOUT_RUN)" || { echo "views: set LAYOUT_RUN to the run of the layout in $(FLOW_DIR)"; exit 1; }

views-manifest: layout-run
	python3 scripts/view_manifest.py --views $(VIEW_DIR) --database $(FLOW_DIR)/final.odb --run $(LAYOUT_RUN)

# ==============================================================================
# Committed views
# ==============================================================================
# The abstract, every model and the constraints of every mode are kept in
# views/, and the release run compares them with the ones built here. After a
# new layout they are built and copied over, then committed.

COMMITTED_VIEW_DIR = views
COMMITTED_VIEWS    = vvp.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),vvp_$(mode)_$(corner).lib)) \
                     $(foreach mode,$(VIEW_MODES),vvp_$(mode).sdc)
VIEW_FORMAT_FILES ?= $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS))

# The writer's banner gives way to a header of the project's, without date or
# tool name, and a view that still names a tool of the flow fails.
views-format:
	python3 scripts/view_header.py --forbid "$(TOOL_NAMES)" $(VIEW_FORMAT_FILES)

views-commit: $(FLOW_DIR)/views/vvp.gds
	@mkdir -p $(COMMITTED_VIEW_DIR)
	rm -f $(COMMITTED_VIEW_DIR)/vvp*.lef $(COMMITTED_VIEW_DIR)/vvp*.lib $(COMMITTED_VIEW_DIR)/vvp*.sdc
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/
	@echo "views-commit: $(words $(COMMITTED_VIEWS)) views in $(COMMITTED_VIEW_DIR)/, to be committed"

# ==============================================================================
# Timing model check
# ==============================================================================
# Each model is compared, port by port, with the block netlist that OpenSTA
# times from the same SPEF and constraints, at every corner and mode of the
# views. The constraints lose their port delays, which a model leaves out and
# the check sets one port at a time.

VIEW_CHECK_DIR     ?= $(OWN_CHECK_DIR)/views
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_CHECK_MODES   ?= $(VIEW_MODES)
VIEW_MODEL_DIR     ?= $(VIEW_DIR)
VIEW_CHECK_RUNS     = $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES),$(mode)_$(corner)))

# The runs share the CPUs of the flow, one thread each.
VIEW_CHECK_STA = $(PINNED) sta -threads 1 -no_init -no_splash -exit scripts/model_check.tcl

check-views:
	@mkdir -p $(VIEW_CHECK_DIR)/sdc
	sed '/set_input_delay\|set_output_delay/d' $(VIEW_DIR)/sdc/vvp.sdc > $(VIEW_CHECK_DIR)/sdc/vvp.sdc
	cp $(foreach mode,$(VIEW_CHECK_MODES),$(VIEW_DIR)/sdc/$(mode).sdc) $(VIEW_CHECK_DIR)/sdc/
	rm -f $(VIEW_CHECK_DIR)/model_check.rpt $(foreach run,$(VIEW_CHECK_RUNS),$(VIEW_CHECK_DIR)/$(run).log $(VIEW_CHECK_DIR)/$(run).netlist.log)
	-@$(MAKE) --no-print-directory -k -j $(THREADS) $(VIEW_CHECK_RUNS:%=check-view-%)
	@status=0; \
	for run in $(VIEW_CHECK_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    log=$(VIEW_CHECK_DIR)/$$run; \
	    echo "model_check: $$corner $$mode: model $(VIEW_MODEL_DIR)/vvp_$$run.lib, netlist $(VIEW_DIR)/vvp.v, SPEF $(VIEW_DIR)/vvp_$$corner.spef"; \
	    cat $$log.netlist.log $$log.log 2>/dev/null | grep -E "^(MISS|model_check:|group|[a-z_]+ +[a-z_]+ +[0-9]+ )"; \
	    grep -qx "model_check: $$corner $$mode: PASS" $$log.log 2>/dev/null \
	        || { status=1; for file in $$log.netlist.log $$log.log; do \
	                 grep -q "^model_check: $$corner $$mode: [0-9M]" $$file 2>/dev/null || tail -5 $$file 2>/dev/null; done; }; \
	done > $(VIEW_CHECK_DIR)/model_check.rpt; \
	cat $(VIEW_CHECK_DIR)/model_check.rpt; \
	exit $$status

# one mode at one corner: the netlist's timing, then the model's and the comparison
check-view-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CHECK_SIDE=netlist CORNER=$$corner MODE=$$mode WORK_DIR=$(VIEW_CHECK_DIR) NETLIST=$(VIEW_DIR)/vvp.v \
	SPEF=$(VIEW_DIR)/vvp_$$corner.spef SDC=$(VIEW_CHECK_DIR)/sdc/$$mode.sdc \
	    $(VIEW_CHECK_STA) > $(VIEW_CHECK_DIR)/$*.netlist.log 2>&1 \
	&& CHECK_SIDE=model CORNER=$$corner MODE=$$mode WORK_DIR=$(VIEW_CHECK_DIR) \
	   MODEL=$(VIEW_MODEL_DIR)/vvp_$*.lib $(VIEW_CHECK_STA) > $(VIEW_CHECK_DIR)/$*.log 2>&1

# ==============================================================================
# Hand-off reports
# ==============================================================================
# The grid check's drop and current reports at peak load go with the views. The
# folder is emptied first, and the copy is refused when the report names
# another database, is older than the final one, rests on the power estimate,
# could not run or has no verdict line.

GRID_REPORT_DIR    ?= $(OWN_CHECK_DIR)/ir_em
HANDOFF_REPORT_DIR  = $(FLOW_DIR)/views/reports
GRID_REPORTS        = ir_em.rpt $(foreach corner,typ slow,$(foreach net,VDD VSS,$(addprefix $(corner)_$(net),.vsrc .voltage.csv .em.csv)))

views-reports:
	rm -rf $(HANDOFF_REPORT_DIR)
	@report=$(GRID_REPORT_DIR)/ir_em.rpt; \
	test -f $$report || { echo "views-reports: no $$report"; exit 1; }; \
	grep -qxF "ir_em: database   $(FLOW_DIR)/final.odb" $$report \
	    || { echo "views-reports: $$report is not of $(FLOW_DIR)/final.odb"; exit 1; }; \
	for file in $(GRID_REPORTS); do \
	    test $(GRID_REPORT_DIR)/$$file -nt $(FLOW_DIR)/final.odb \
	        || { echo "views-reports: $(GRID_REPORT_DIR)/$$file is missing or older than $(FLOW_DIR)/final.odb"; exit 1; }; \
	done; \
	if grep -q "^ir_em: activity   none" $$report; then echo "views-reports: $$report rests on the power estimate"; exit 1; fi; \
	if grep -q "^MISS cannot run" $$report; then echo "views-reports: $$report did not run to the end"; exit 1; fi; \
	tail -1 $$report | grep -Eqx "ir_em: (PASS|[0-9]+ MISSES)" || { echo "views-reports: $$report has no verdict"; exit 1; }
	mkdir -p $(HANDOFF_REPORT_DIR)
	cp $(addprefix $(GRID_REPORT_DIR)/,$(GRID_REPORTS)) $(HANDOFF_REPORT_DIR)/
	@echo "views-reports: $(words $(GRID_REPORTS)) grid reports in $(HANDOFF_REPORT_DIR)"

CHECK_INPUT ?= $(FLOW_DIR)/6_place.odb

check-floorplan: $(FLOW_DIR)/6_place.odb
	$(call run_check,$(CHECK_INPUT))

clean-flow:
	rm -f $(FLOW_DIR)/*.md5 $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/final.gds
	rm -rf $(FLOW_DIR)/views
-include tools/checks.mk
include tests/seen_to_fail.mk
