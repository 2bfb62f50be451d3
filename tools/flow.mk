# ------------------------------------------------------------------------------
# flow.mk : tool command lines of the implementation flow
# ------------------------------------------------------------------------------

SYNTH   := gatesyn
PNR     := laypnr
VIEWER  := openroad

# tool names, which no committed view may carry
TOOL_NAMES := $(SYNTH) $(PNR) poppy eqcheck

# every run is pinned to THREADS cores, counted from FIRST_CPU
CPUS    = $(FIRST_CPU)-$(shell echo $$(($(FIRST_CPU) + $(THREADS) - 1)))
PINNED  = taskset -c $(CPUS)

# --no-guess stops the placement tools where a constraint names nothing or a
# value is defaulted; laypnr's run record then holds the reason.
PNR_ALLOW ?=
PNR_OPTIONS = -threads $(THREADS) --no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) -exit

# The ECO stage extracts the routed wires with OpenROAD's extractor, which
# sign-off uses: laypnr's extract_parasitics read 2.6% more capacitance on
# the same DEF and rules (580.3 against 565.6 pF, run 28's layout).
EXTRACTOR := openroad

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(SDC) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v \
           THREADS=$(THREADS) PIN_ORDER_FILE=$(PIN_ORDER) \
           EXTRACT_COMMAND="$(PINNED) $(EXTRACTOR) -no_splash -threads $(THREADS) -exit"
# Python with the klayout module; the machine names it in PYTHON_EXE
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# synthesis: netlist, reports and the stages for the equivalence check
define run_synth
	@mkdir -p $(FLOW_DIR)/1_synth $(FLOW_DIR)/logs
	SYNTH_DIR=$(FLOW_DIR)/1_synth SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(PINNED) $(SYNTH) tools/synth.tcl \
	    > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(FLOW_DIR)/logs/1_synth.log
endef

# end checks of the layout stages; the earlier stages keep laypnr's own choice
PLACE_CHECKS = placement power_grid clocked timed
CTS_CHECKS   = placement power_grid clocked timed hold
ROUTE_CHECKS = placement power_grid routed clocked timed
ECO_CHECKS   = placement power_grid routed route_violations antennas clocked timed hold

# The stages from the clock tree on time the slow and fast corners in one
# session, where commands without a scene take the first (STA-1556) on purpose.
# The router names the LEF rules that it leaves to others (DRT-9890): density
# goes to the DRC deck and current density to the grid's own check.
$(FLOW_DIR)/7_cts.odb: PNR_ALLOW = STA-1556
$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_eco.odb: PNR_ALLOW = STA-1556,DRT-9890

# one layout stage: $(1) is the script in flow/, $(2) the stage name, $(3) its
# checks and $(4) its timing corners (the slow one if none)
define run_pnr
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) PNR_SCRIPT=flow/$(1).tcl PNR_CHECKS="$(3)" FLOW_CORNERS="$(4)" \
	$(PINNED) $(PNR) --run-record $(FLOW_DIR)/logs/$(2).json $(PNR_OPTIONS) tools/pnr_stage.tcl \
	    > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	@grep -E "^(floorplan|pdn|scan|place|pins|cts|route|eco):" $(FLOW_DIR)/logs/$(2).log | tail -24 || true
endef

# layout picture, of the stage $(1) into the file $(2) where given; laypnr draws none
define run_picture
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_STAGE=$(or $(1),6_place) PICTURE_FILE=$(2) \
	$(PINNED) $(VIEWER) -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
endef

# GDS merge of the final DEF with the kit's cell layouts, in KLayout
define run_gds
	GDS_DEF=$(FLOW_DIR)/final.def GDS_OUT=$(FLOW_DIR)/final.gds $(PINNED) $(KLAYOUT_PYTHON) flow/gds.py \
	    > $(FLOW_DIR)/logs/9_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_gds.log; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/logs/9_gds.log
endef

# Hand-off views: the parasitics of every corner from one extraction, then a
# timing model for each corner and mode, each in a session of its own and from
# constraints without set_driving_cell, then the abstract, both netlists and
# the constraints of each mode.
VIEW_DIR = $(FLOW_DIR)/views
VIEW_PNR = $(PINNED) $(PNR) -threads $(THREADS) -exit flow/views.tcl

define run_views
	@mkdir -p $(VIEW_DIR)/sdc $(FLOW_DIR)/logs
	sed '/set_driving_cell/d' constraints/vvp.sdc > $(VIEW_DIR)/sdc/vvp.sdc
	cp $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(VIEW_DIR)/sdc/
	EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_PREFIX=$(VIEW_DIR)/vvp $(FLOW_ENV) \
	$(PINNED) $(EXTRACTOR) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(FLOW_DIR)/logs/views_extract.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/views_extract.log; exit 1; }
	$(FLOW_ENV) VIEW=parasitics VIEW_CORNERS="$(VIEW_CORNERS)" SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF) \
	$(VIEW_PNR) > $(FLOW_DIR)/logs/views_parasitics.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/views_parasitics.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        $(FLOW_ENV) FLOW_CORNERS=$$corner VIEW=timing VIEW_MODE=$$mode VIEW_SDC=$(VIEW_DIR)/sdc/$$mode.sdc \
	        $(VIEW_PNR) > $(FLOW_DIR)/logs/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(FLOW_DIR)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	$(FLOW_ENV) VIEW=abstract $(VIEW_PNR) > $(FLOW_DIR)/logs/views_abstract.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/views_abstract.log; exit 1; }
	for mode in $(VIEW_MODES); do \
	    $(FLOW_ENV) VIEW=constraints VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc \
	    $(VIEW_PNR) > $(FLOW_DIR)/logs/views_sdc_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/logs/views_sdc_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/vvp.gds
	@cat $(addprefix $(FLOW_DIR)/logs/views_,$(VIEW_LOGS)) | grep "^views:"
endef

VIEW_LOGS = parasitics.log $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode)_$(corner).log)) \
            abstract.log $(foreach mode,$(VIEW_MODES),sdc_$(mode).log)

# floorplan check on the placed database
define run_check
	CHECK_DB=$(1) $(FLOW_ENV) $(PINNED) $(PNR) -threads $(THREADS) -exit scripts/check_floorplan.tcl
endef

# small picture of the streamed GDS, in the kit's layer colours
define run_gds_picture
	GDS=$(1) PNG=$(2) LYP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	$(PINNED) klayout -zz -r flow/gds_picture.py > $(FLOW_DIR)/logs/gds_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/gds_picture.log; exit 1; }
endef
