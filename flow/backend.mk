ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef
BANK_GDS := $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
BANK_VIEWS := $(foreach corner,slow typical fast,$(BANK)/views/btb_bank_$(corner).lib)

.PHONY: cts-bank global-route-bank route-bank finish-bank gds-bank handoff-bank

cts-bank: $(BANK)/7_cts.odb
global-route-bank: $(BANK)/8_global_route.odb
route-bank: $(BANK)/9_route.odb
finish-bank: $(BANK)/final.odb
gds-bank: $(BANK)/final.gds
handoff-bank: $(BANK)/final.gds $(BANK_VIEWS)

# clock tree
$(BANK)/cts.stamp: flow/cts.tcl flow/scan_chains.tcl constraints/btb_bank.func.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/7_cts.odb: $(BANK)/6_place.odb $(BANK)/cts.stamp
	$(call stage,btb_bank,7_cts,flow/cts.tcl,DATABASE=$< DATABASE_OUT=$@)

# routing
$(BANK)/global_route.stamp: flow/global_route.tcl constraints/btb_bank.func.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/8_global_route.odb: $(BANK)/7_cts.odb $(BANK)/global_route.stamp
	$(call stage,btb_bank,8_global_route,flow/global_route.tcl,DATABASE=$< DATABASE_OUT=$@)

$(BANK)/route.stamp: flow/route.tcl constraints/btb_bank.func.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/9_route.odb: $(BANK)/8_global_route.odb $(BANK)/route.stamp
	$(call stage,btb_bank,9_route,flow/route.tcl,DATABASE=$< DATABASE_OUT=$@)

# fill, final database, DEF, netlist and parasitics
$(BANK)/finish.stamp: flow/finish.tcl constraints/btb_bank.func.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/final.odb: $(BANK)/9_route.odb $(BANK)/finish.stamp
	$(call stage,btb_bank,10_finish,flow/finish.tcl,DATABASE=$< DATABASE_OUT=$@)

# the technology file names its LEFs relative to the DEF's folder; streamed from elsewhere,
# the GDS loses its vias with only a warning. fakeram has no layout and stays an empty cell.
$(BANK)/final.gds: $(BANK)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BANK)/klayout.lyt --lef-files $(BANK_LEFS) --reference-dir $(BANK)
	@start=$$(date +%s); \
	if ! GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=btb_bank \
	  -rd in_def=$(BANK)/final.def -rd in_files="$(BANK_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BANK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BANK)/10_gds.log 2>&1; then tail -20 $(BANK)/10_gds.log; rm -f $@; exit 1; fi; \
	echo "10_gds $$(( $$(date +%s) - start )) s" > $(BANK)/10_gds.time
	@cat $(BANK)/10_gds.time

# hand-off views of the routed bank, one corner a session. write_timing_model counts the
# clock port's driving cell into every arc, so the views are timed without set_driving_cell.
$(BANK)/views/btb_bank.views.sdc: constraints/btb_bank.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BANK)/handoff.stamp: flow/handoff.tcl $(BANK)/views/btb_bank.views.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/views/btb_bank_%.lib: $(BANK)/final.odb $(BANK)/handoff.stamp
	$(call stage,btb_bank,11_views_$*,flow/handoff.tcl,DATABASE=$< VIEW_CORNER=$* VIEWS=$(@D) SDC=$(BANK)/views/btb_bank.views.sdc)
