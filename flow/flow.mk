# ------------------------------------------------------------------
# flow.mk   synthesis to final report through OpenROAD-flow-scripts
# ------------------------------------------------------------------
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
# Placement repeats exactly only at a fixed thread count; run 20, which met
# timing at global routing, placed on 7.
FLOW_THREADS := 7
FLOW_KIT     := $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/lce/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports/asap7/lce/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/lce/base
FLOW_PYTHON  ?= python3

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin: with it barred, every flop maps to DFFHQN, which
# the floorplan swaps for SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_CHECK = openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
             --config $(FLOW_CONFIG) --plan $(FLOW_BUILD)/plan/floorplan.json

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       LCE_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: macro-views synth floorplan place cts route final ci-place

# ------------------------------------------------------------------
# macro views
# ------------------------------------------------------------------
macro-views: $(FLOW_BUILD)/views/fakeram7_128x64.lib

$(FLOW_BUILD)/views/fakeram7_128x64.lib: $(FLOW_ROOT)/flow/macro_views.py
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/macro_views.py --out $(FLOW_BUILD)/views \
	    $(FLOW_KIT)/lib/NLDM/fakeram7_128x64.lib $(FLOW_KIT)/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------
# stages
# ------------------------------------------------------------------
synth: macro-views
	$(ORFS) synth

floorplan: synth
	mkdir -p $(FLOW_LOGS)
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py \
	    --stat $(FLOW_REPORTS)/synth_stat.txt \
	    --lef $(FLOW_KIT)/lef/fakeram7_128x64.lef $(FLOW_KIT)/lef/fakeregfile_64x64.lef \
	    --liberty $(FLOW_KIT)/lib/NLDM --out $(FLOW_BUILD)/plan
	$(ORFS) floorplan
	$(FLOW_CHECK) --stage floorplan --odb $(FLOW_RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) place
	$(FLOW_CHECK) --stage place --odb $(FLOW_RESULTS)/3_place.odb \
	    --chains $(FLOW_BUILD)/scan/chains_placed.txt

cts: place
	$(ORFS) cts
	$(FLOW_CHECK) --stage cts --odb $(FLOW_RESULTS)/4_cts.odb \
	    --chains $(FLOW_BUILD)/scan/chains.txt

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ------------------------------------------------------------------
# continuous integration: the flow through global placement
# ------------------------------------------------------------------
ci-place: floorplan
	$(ORFS) 3_3_place_gp
	rm -f $(FLOW_LOGS)/ci_place.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/ci_place.tcl RUN_LOG_NAME_STEM=ci_place
	tail -n 1 $(FLOW_LOGS)/ci_place.log | grep -qx 'CI_PLACE PASS'
	$(FLOW_CHECK) --stage global_place --odb $(FLOW_RESULTS)/3_3_place_gp.odb \
	    --chains $(FLOW_BUILD)/scan/chains_placed.txt

# ------------------------------------------------------------------
# timing repair on the routed database
# ------------------------------------------------------------------
# The ECO build is a folder of its own, filled from the routed run in
# ECO_FROM, so the routed run stays as it was and sign-off reads either.
ECO_FROM    ?= $(FLOW_ROOT)/build/flow
ECO_RESULTS  = $(ECO_FROM)/results/asap7/lce/base
# eco.tcl repairs with buffers and routes the changed nets; eco_swap.tcl
# (make eco-swap) swaps threshold voltages only and keeps every wire.
ECO_SCRIPT  ?= eco.tcl
# The buffer ECO ahead of the swap ECO needs only its final report's
# extraction, not a GDS.
ECO_GDS     ?= do-gds

.PHONY: eco eco-swap signoff-db

# The database that signs off: the buffer ECO of the routed run with the
# steps "slew hold" (hold buffers and slew repair, changed nets routed
# again), then the swap ECO of that, each in a build folder of its own, so
# that the routed run stays as it was. With no violation either ECO changes
# nothing and the database equals the routed one.
ECO_HOLD_BUILD ?= $(FLOW_ROOT)/build/eco-hold
SIGNOFF_BUILD  ?= $(FLOW_ROOT)/build/signoff-db

signoff-db: final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco \
	    ECO_FROM=$(FLOW_BUILD) FLOW_BUILD=$(ECO_HOLD_BUILD) \
	    LCE_ECO_STEPS="slew hold" LCE_ECO_HOLD_MARGIN=5 ECO_GDS=
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-swap \
	    ECO_FROM=$(ECO_HOLD_BUILD) FLOW_BUILD=$(SIGNOFF_BUILD)

eco-swap:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco ECO_SCRIPT=eco_swap.tcl

eco:
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/scan
	cp -r $(ECO_FROM)/views $(ECO_FROM)/plan $(FLOW_BUILD)/
	cp $(ECO_FROM)/scan/*.txt $(FLOW_BUILD)/scan/
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/
	cp $(ECO_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_0_routed.sdc
	cp $(ECO_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_0_routed.spef
	cp $(ECO_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_0_eco_round.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco
	for round in 2 3; do \
	  test -s $(FLOW_RESULTS)/6_0_eco_round.odb || break; \
	  mv $(FLOW_RESULTS)/6_0_eco_round.odb $(FLOW_RESULTS)/6_0_eco_round_in.odb; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_markers.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_round$$round LCE_ECO_ROUND=$$round; \
	done
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report $(ECO_GDS)

# ------------------------------------------------------------------
# hand-off views, one session for each corner and each mode
# ------------------------------------------------------------------
FLOW_VIEWS   ?= $(FLOW_BUILD)/handoff
FLOW_MODES   := func shift capture bist
FLOW_CORNERS := slow fast

# The flow's run target does not pass the tool's exit status on, so each
# session is judged by the files it writes or by the last line of its log.
FLOW_SESSION = start=$$(date +%s); \
    $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) LCE_VIEWS=$(FLOW_VIEWS) $(3) > /dev/null 2>&1; \
    echo "$(2) took $$(( $$(date +%s) - start )) s"

.PHONY: handoff handoff-views handoff-check sources

handoff: signoff-db
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views FLOW_BUILD=$(SIGNOFF_BUILD)

# The views alone, for a run that was built by other targets (make eco),
# then read back.
handoff-views:
	mkdir -p $(FLOW_LOGS) $(FLOW_VIEWS)
	rm -f $(FLOW_VIEWS)/lce*
	@$(foreach corner,$(FLOW_CORNERS),$(call FLOW_SESSION,$(FLOW_ROOT)/flow/handoff.tcl,handoff_$(corner),CORNERS=$(corner)); \
	    test -s $(FLOW_VIEWS)/lce_$(corner).lib && test -s $(FLOW_VIEWS)/lce_$(corner).spef || \
	    { echo "handoff: no $(corner) views, see $(FLOW_LOGS)/handoff_$(corner).log"; exit 1; };)
	test -s $(FLOW_VIEWS)/lce.lef && test -s $(FLOW_VIEWS)/lce.v && test -s $(FLOW_VIEWS)/lce.gds
	test -s $(FLOW_VIEWS)/lce_scan_order.json
	@$(foreach mode,$(FLOW_MODES),$(call FLOW_SESSION,$(FLOW_ROOT)/flow/handoff_sdc.tcl,handoff_sdc_$(mode),LCE_MODE=$(mode) CORNERS='$(FLOW_CORNERS)'); \
	    test -s $(FLOW_VIEWS)/lce_$(mode).sdc && test -s $(FLOW_VIEWS)/lce_$(mode).figures.json || \
	    { echo "handoff: no $(mode) constraints, see $(FLOW_LOGS)/handoff_sdc_$(mode).log"; exit 1; };)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/tap_map_check.py --work $(FLOW_BUILD)/handoff_work/tap_map \
	    --jobs $(FLOW_THREADS) --out $(FLOW_VIEWS)/lce_tap_map.json
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# Each view read back by the tool that consumes it. Every step runs, and
# the target fails if any did.
handoff-check:
	@failed=""; \
	$(foreach mode,$(FLOW_MODES),$(call FLOW_SESSION,$(FLOW_ROOT)/scripts/handoff_readback.tcl,readback_$(mode),LCE_MODE=$(mode) CORNERS='$(FLOW_CORNERS)'); \
	    grep -h "^readback" $(FLOW_LOGS)/readback_$(mode).log; \
	    grep -h "^READBACK FAIL" $(FLOW_LOGS)/readback_$(mode).log; \
	    tail -n 1 $(FLOW_LOGS)/readback_$(mode).log | grep -qx "READBACK PASS $(mode)" || failed="$$failed readback_$(mode)";) \
	$(call FLOW_SESSION,$(FLOW_ROOT)/scripts/handoff_abstract.tcl,readback_abstract,CORNERS='$(FLOW_CORNERS)'); \
	grep -h "^abstract\|^ABSTRACT FAIL" $(FLOW_LOGS)/readback_abstract.log; \
	tail -n 1 $(FLOW_LOGS)/readback_abstract.log | grep -qx "ABSTRACT PASS" || failed="$$failed abstract"; \
	start=$$(date +%s); \
	$${PYTHON_EXE:-python3} $(FLOW_ROOT)/scripts/handoff_gds_check.py --gds $(FLOW_VIEWS)/lce.gds --lef $(FLOW_VIEWS)/lce.lef \
	    --layers $(FLOW_KIT)/KLayout/asap7.lyt || failed="$$failed gds"; \
	echo "gds check took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_order_check.py $(FLOW_VIEWS)/lce_scan_order.json \
	    --netlist $(FLOW_VIEWS)/lce.v --chains $(FLOW_BUILD)/scan/chains.txt \
	    --work $(FLOW_BUILD)/handoff_work || failed="$$failed scan_order"; \
	echo "scan order check took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECK PASS"

# ------------------------------------------------------------------
# supply feed points for sign-off, from the floorplan
# ------------------------------------------------------------------
sources: floorplan
	openroad -python -exit $(FLOW_ROOT)/scripts/bump_sources.py \
	    --odb $(FLOW_RESULTS)/2_floorplan.odb --out $(FLOW_ROOT)/signoff/lce.sources.toml
