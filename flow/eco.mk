ECO_BANK := $(ECO)/btb_bank
ECO_RTL = $(ECO)/src/rtl/btb_pkg.sv $(sort $(wildcard $(ECO)/src/rtl/lib/*.sv)) $(sort $(wildcard $(ECO)/src/rtl/bank/*.sv))
ECO_THREADS := 4

.PHONY: eco-synth-bank eco-bank

eco-synth-bank: $(ECO_BANK)/1_synth.v
eco-bank: $(ECO_BANK)/final.gds $(ECO_BANK)/views/btb_bank.lef

# synthesis of the patched bank with the base bank's settings, in a work folder of its own
$(ECO_BANK)/synth.stamp: $(ECO)/src/applied $(ECO)/src.stamp flow/btb_bank/config.mk constraints/btb_bank.func.sdc FORCE
	$(stamp)

$(ECO_BANK)/1_synth.v: $(ECO_BANK)/synth.stamp
	@start=$$(date +%s); \
	$(call ORFS,btb_bank) WORK_HOME=$(CURDIR)/$(ECO_BANK)/orfs NUM_CORES=$(ECO_THREADS) clean_synth > /dev/null; \
	$(call ORFS,btb_bank) WORK_HOME=$(CURDIR)/$(ECO_BANK)/orfs NUM_CORES=$(ECO_THREADS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" synth > $(ECO_BANK)/1_synth.log 2>&1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(ECO_BANK)/1_synth.time
	cp $(ECO_BANK)/orfs/results/asap7/btb_bank/base/1_2_yosys.v $@
	cp $(ECO_BANK)/orfs/reports/asap7/btb_bank/base/synth_stat.txt $(ECO_BANK)/1_synth.rpt
	@cat $(ECO_BANK)/1_synth.time

ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# the base bank's results are read by their content: they are made first when missing or out
# of date (order-only), and the ECO steps rerun when their content changes
ECO_BASE := $(BANK)/final.odb $(BANK)/final.v $(BANK)/final_slow.spef $(BANK)/final_fast.spef
eco_stamp = @mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) $(ECO_BASE) > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# openroad step: level, name, script, environment; logs go to the level's ECO folder
define eco_step
	@mkdir -p $(ECO)/$(1)
	@start=$$(date +%s); \
	if ! LEVEL=$(1) $(4) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(ECO_THREADS) -exit $(3) \
	  > $(ECO)/$(1)/$(2).log 2>&1; then tail -20 $(ECO)/$(1)/$(2).log; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(ECO)/$(1)/$(2).time
	@cat $(ECO)/$(1)/$(2).time
endef

ECO_SHARED := flow/lib.tcl flow/scan_chains.tcl flow/btb_bank/settings.tcl constraints/btb_bank.func.sdc

# functional patch, dead gates swept, new cells placed, clocked and stitched
$(ECO_BANK)/patch.stamp: flow/eco/patch.py flow/eco/patch.tcl $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/1_patch.odb: $(ECO_BANK)/1_synth.v $(ECO_BANK)/patch.stamp
	python3 flow/eco/patch.py --base $(BANK)/final.v --new $< --liberty $(ECO_LIBERTY) \
	  --tcl $(ECO_BANK)/patch.tcl --report $(ECO_BANK)/patch.rpt
	$(call eco_step,btb_bank,1_patch,flow/eco/patch.tcl,DATABASE=$(BANK)/final.odb DATABASE_OUT=$@ PATCH=$(ECO_BANK)/patch.tcl)

# setup and hold on the base bank's extracted parasitics
$(ECO_BANK)/repair.stamp: flow/eco/repair.tcl $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/2_repair.odb: $(ECO_BANK)/1_patch.odb $(ECO_BANK)/repair.stamp
	$(call eco_step,btb_bank,2_repair,flow/eco/repair.tcl,DATABASE=$< DATABASE_OUT=$@ BASE=$(BANK)/final)

# the changed nets routed again, then antennas
$(ECO_BANK)/route.stamp: flow/eco/route.tcl $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/3_route.odb: $(ECO_BANK)/2_repair.odb $(ECO_BANK)/route.stamp
	$(call eco_step,btb_bank,3_route,flow/eco/route.tcl,DATABASE=$< DATABASE_OUT=$@ BASE_NETS=$(ECO_BANK)/base_nets.txt)

# the last hold endpoints, each given a buffer on the routed database, as at the top (run 17d:
# one scan input 0.1 ps short at FF after the incremental route)
$(ECO_BANK)/hold.stamp: flow/hold_eco.tcl flow/btb_top/route_retry.tcl $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/3_hold.odb: $(ECO_BANK)/3_route.odb $(ECO_BANK)/hold.stamp
	$(call eco_step,btb_bank,3_hold,flow/hold_eco.tcl,DATABASE=$< DATABASE_OUT=$@)

# fill, final database, netlist and parasitics, as the base bank's finish
$(ECO_BANK)/finish.stamp: flow/finish.tcl $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/final.odb: $(ECO_BANK)/3_hold.odb $(ECO_BANK)/finish.stamp
	$(call eco_step,btb_bank,4_finish,flow/finish.tcl,DATABASE=$< DATABASE_OUT=$@)

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BANK)/klayout.lyt --lef-files $(btb_bank_LEFS) --reference-dir $(ECO_BANK)
	@start=$$(date +%s); \
	if ! GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=btb_bank \
	  -rd in_def=$(ECO_BANK)/final.def -rd in_files="$(btb_bank_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_BANK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_BANK)/5_gds.log 2>&1; then tail -20 $(ECO_BANK)/5_gds.log; rm -f $@; exit 1; fi; \
	echo "5_gds $$(( $$(date +%s) - start )) s" > $(ECO_BANK)/5_gds.time
	@cat $(ECO_BANK)/5_gds.time

# abstract and timing views, one corner a session
$(ECO_BANK)/views/btb_bank.views.sdc: constraints/btb_bank.func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(ECO_BANK)/views.stamp: flow/handoff.tcl $(ECO_BANK)/views/btb_bank.views.sdc $(ECO_BANK)/final.odb $(ECO_SHARED) FORCE | $(BANK)/final.odb
	$(eco_stamp)
$(ECO_BANK)/views/btb_bank.lef: $(ECO_BANK)/views.stamp
	$(call eco_step,btb_bank,6_views_slow,flow/handoff.tcl,DATABASE=$(ECO_BANK)/final.odb VIEW_CORNER=slow VIEWS=$(@D) SDC=$(ECO_BANK)/views/btb_bank.views.sdc)
	$(call eco_step,btb_bank,6_views_typical,flow/handoff.tcl,DATABASE=$(ECO_BANK)/final.odb VIEW_CORNER=typical VIEWS=$(@D) SDC=$(ECO_BANK)/views/btb_bank.views.sdc)
	$(call eco_step,btb_bank,6_views_fast,flow/handoff.tcl,DATABASE=$(ECO_BANK)/final.odb VIEW_CORNER=fast VIEWS=$(@D) SDC=$(ECO_BANK)/views/btb_bank.views.sdc)

# the unchanged base top on the ECO bank's views, retimed and repaired only where they break a path
ECO_TOP := $(ECO)/btb_top
ECO_TOP_BASE := $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef
.PHONY: eco-top

eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/top.stamp: flow/eco/top.tcl flow/lib.tcl flow/btb_top/settings.tcl constraints/btb_top.func.sdc \
  $(ECO_BANK)/views/btb_bank.lef FORCE | $(TOP)/final.odb
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) $(ECO_TOP_BASE) \
	  $(ECO_BANK)/views/btb_bank_slow.lib $(ECO_BANK)/views/btb_bank_fast.lib > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_TOP)/final.odb: $(ECO_TOP)/top.stamp
	$(call eco_step,btb_top,1_retime,flow/eco/top.tcl,DATABASE=$(TOP)/final.odb DATABASE_OUT=$@ BANK_VIEWS=$(ECO_BANK)/views)

# the GDS carries the time it was written, so the bank's GDS is a prerequisite by date only
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_BANK)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --lef-files $(KIT_LEFS) $(ECO_BANK)/views/btb_bank.lef --reference-dir $(ECO_TOP)
	@start=$$(date +%s); \
	if ! GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=btb_top \
	  -rd in_def=$(ECO_TOP)/final.def -rd in_files="$(KIT_GDS) $(ECO_BANK)/final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TOP)/2_gds.log 2>&1; then tail -20 $(ECO_TOP)/2_gds.log; rm -f $@; exit 1; fi; \
	echo "2_gds $$(( $$(date +%s) - start )) s" > $(ECO_TOP)/2_gds.time
	@cat $(ECO_TOP)/2_gds.time

# the ECO top's views: flow/handoff.tcl reads the bank's views from build/btb_bank/views, so it
# runs from a folder of links in which that path is the ECO bank's views
$(ECO_TOP)/views/btb_top.lef: $(ECO_TOP)/final.odb $(ECO_BANK)/views/btb_bank.lef flow/handoff.tcl $(TOP)/views/btb_top.views.sdc
	rm -rf $(ECO_TOP)/root && mkdir -p $(ECO_TOP)/root/build/btb_bank $(@D)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO_TOP)/root/
	ln -s $(CURDIR)/$(ECO_BANK)/views $(ECO_TOP)/root/build/btb_bank/views
	for corner in slow typical fast; do \
	  if ! (cd $(ECO_TOP)/root && LEVEL=btb_top DATABASE=$(CURDIR)/$(ECO_TOP)/final.odb VIEW_CORNER=$$corner \
	    VIEWS=$(CURDIR)/$(@D) SDC=$(CURDIR)/$(TOP)/views/btb_top.views.sdc QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(ECO_THREADS) -exit flow/handoff.tcl > $(CURDIR)/$(ECO_TOP)/3_views_$$corner.log 2>&1); then \
	    tail -20 $(ECO_TOP)/3_views_$$corner.log; exit 1; fi; \
	done

# hand-off of the ECO revision, as the base revision's
.PHONY: eco-handoff handoff
eco-handoff: $(ECO_BANK)/handoff/btb_bank.gds $(ECO_TOP)/handoff/btb_top.gds

$(ECO_BANK)/handoff/btb_bank.gds: $(ECO_BANK)/final.gds $(ECO_BANK)/views/btb_bank.lef
	@mkdir -p $(@D)
	cp $(ECO_BANK)/final.odb $(@D)/btb_bank.odb
	cp $(ECO_BANK)/final.v $(@D)/btb_bank.v
	for corner in slow typical fast; do cp $(ECO_BANK)/final_$$corner.spef $(@D)/btb_bank_$$corner.spef; \
	  cp $(ECO_BANK)/views/btb_bank_$$corner.lib $(@D)/; done
	cp $(ECO_BANK)/views/btb_bank.lef constraints/btb_bank.func.sdc constraints/btb_bank.shift.sdc $(@D)/
	cp $< $@

$(ECO_TOP)/handoff/btb_top.gds: $(ECO_TOP)/final.gds $(ECO_TOP)/views/btb_top.lef
	@mkdir -p $(@D)
	cp $(ECO_TOP)/final.odb $(@D)/btb_top.odb
	cp $(ECO_TOP)/final.v $(@D)/btb_top.v
	for corner in slow typical fast; do cp $(ECO_TOP)/final_$$corner.spef $(@D)/btb_top_$$corner.spef; \
	  cp $(ECO_TOP)/views/btb_top_$$corner.lib $(@D)/; done
	cp $(ECO_TOP)/views/btb_top.lef constraints/btb_top.func.sdc constraints/btb_top.shift.sdc $(@D)/
	cp $< $@

handoff: handoff-bank handoff-top eco-handoff
