# ------------------------------------------------------------------------------
# flow.mk : tool command lines of the implementation flow
# ------------------------------------------------------------------------------

SYNTH   := gatesyn
PNR     := laypnr
VIEWER  := openroad

# every run is pinned to THREADS cores, counted from FIRST_CPU
CPUS    = $(FIRST_CPU)-$(shell echo $$(($(FIRST_CPU) + $(THREADS) - 1)))
PINNED  = taskset -c $(CPUS)

# --no-guess stops the placement tools where a constraint names nothing or a
# value is defaulted; laypnr's run record then holds the reason.
PNR_ALLOW ?=
PNR_OPTIONS = -threads $(THREADS) --no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) -exit

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(SDC) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v \
           THREADS=$(THREADS) PIN_ORDER_FILE=$(PIN_ORDER)

# synthesis: netlist, reports and the stages for the equivalence check
define run_synth
	@mkdir -p $(FLOW_DIR)/1_synth $(FLOW_DIR)/logs
	SYNTH_DIR=$(FLOW_DIR)/1_synth SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(PINNED) $(SYNTH) tools/synth.tcl \
	    > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(FLOW_DIR)/logs/1_synth.log
endef

# end checks of the placement stage; the earlier stages keep laypnr's own choice
PLACE_CHECKS = placement power_grid clocked timed

# one layout stage: $(1) is the script in flow/, $(2) the stage name, $(3) its checks
define run_pnr
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) PNR_SCRIPT=flow/$(1).tcl PNR_CHECKS="$(3)" \
	$(PINNED) $(PNR) --run-record $(FLOW_DIR)/logs/$(2).json $(PNR_OPTIONS) tools/pnr_stage.tcl \
	    > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	@grep -E "^(floorplan|pdn|scan|place|pins):" $(FLOW_DIR)/logs/$(2).log | tail -12 || true
endef

# layout picture; laypnr draws none
define run_picture
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(PINNED) $(VIEWER) -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
endef

# floorplan check on the placed database
define run_check
	CHECK_DB=$(1) $(FLOW_ENV) $(PINNED) $(PNR) -threads $(THREADS) -exit scripts/check_floorplan.tcl
endef
