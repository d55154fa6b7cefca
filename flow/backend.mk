ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef
KIT_GDS := $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

btb_bank_LEFS := $(KIT_LEFS)
btb_bank_GDS := $(KIT_GDS)
btb_top_LEFS := $(KIT_LEFS) $(BANK)/views/btb_bank.lef
btb_top_GDS := $(KIT_GDS) $(BANK)/final.gds
btb_bank_CLOCK := 7_cts
btb_top_CLOCK := 7_balance
btb_bank_CTS := flow/cts.tcl
btb_top_CTS := flow/btb_top/cts.tcl
btb_bank_GLOBAL_ROUTE := flow/global_route.tcl
btb_top_GLOBAL_ROUTE := flow/btb_top/global_route.tcl flow/btb_top/repair.tcl
btb_bank_CLOCK_ECO := flow/clock_eco.tcl
btb_top_CLOCK_ECO := flow/btb_top/eco.tcl flow/btb_top/route_retry.tcl
btb_bank_ROUTED := $(BANK)/9_slew_eco.odb
btb_top_ROUTED := $(TOP)/9_skew_eco.odb
btb_bank_SLEW_INPUT := $(BANK)/9_clock_eco.odb
btb_top_SLEW_INPUT := $(TOP)/9_vt_eco.odb
btb_bank_SHARED := $(BANK_SHARED)
btb_top_SHARED := $(TOP_SHARED) $(BANK)/views/btb_bank.lef $(BANK)/views/btb_bank_slow.insertion $(BANK_TIMING)

# stages from the placed database to GDS; the top has its own tree, global-route and clock ECO
# scripts, the bank the shared ones
define backend
$(1)_DIR := build/$(1)

$$($(1)_DIR)/cts.stamp: $$($(1)_CTS) flow/scan_chains.tcl constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/6_place.odb $$($(1)_DIR)/cts.stamp
	$$(call stage,$(1),7_cts,$$(firstword $$($(1)_CTS)),DATABASE=$$< DATABASE_OUT=$$@)

$$($(1)_DIR)/global_route.stamp: $$($(1)_GLOBAL_ROUTE) constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/8_global_route.odb: $$($(1)_DIR)/$$($(1)_CLOCK).odb $$($(1)_DIR)/global_route.stamp
	$$(call stage,$(1),8_global_route,$$(firstword $$($(1)_GLOBAL_ROUTE)),DATABASE=$$< DATABASE_OUT=$$@)

$$($(1)_DIR)/route.stamp: flow/route.tcl constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/9_route.odb: $$($(1)_DIR)/8_global_route.odb $$($(1)_DIR)/route.stamp
	$$(call stage,$(1),9_route,flow/route.tcl,DATABASE=$$< DATABASE_OUT=$$@)

# clock nets whose driver stands far from its registers, buffered on the routed database; at the
# top the same stage also repairs setup and hold on the routed parasitics
$$($(1)_DIR)/clock_eco.stamp: $$($(1)_CLOCK_ECO) flow/scan_chains.tcl constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/9_clock_eco.odb: $$($(1)_DIR)/9_route.odb $$($(1)_DIR)/clock_eco.stamp
	$$(call stage,$(1),9_clock_eco,$$(firstword $$($(1)_CLOCK_ECO)),DATABASE=$$< DATABASE_OUT=$$@)

# the last slew misses on the routed parasitics, their drivers made stronger
$$($(1)_DIR)/slew_eco.stamp: flow/slew_eco.tcl flow/btb_top/route_retry.tcl constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/9_slew_eco.odb: $$($(1)_SLEW_INPUT) $$($(1)_DIR)/slew_eco.stamp
	$$(call stage,$(1),9_slew_eco,flow/slew_eco.tcl,DATABASE=$$< DATABASE_OUT=$$@)

# fill, final database, DEF, netlist and parasitics
$$($(1)_DIR)/finish.stamp: flow/finish.tcl constraints/$(1).func.sdc $$($(1)_SHARED) FORCE
	$$(stamp)
$$($(1)_DIR)/final.odb: $$($(1)_ROUTED) $$($(1)_DIR)/finish.stamp
	$$(call stage,$(1),10_finish,flow/finish.tcl,DATABASE=$$< DATABASE_OUT=$$@)

# the technology file names its LEFs relative to the DEF's folder; streamed from elsewhere,
# the GDS loses its vias with only a warning. fakeram has no layout and stays an empty cell.
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --output $$($(1)_DIR)/klayout.lyt --lef-files $$($(1)_LEFS) --reference-dir $$($(1)_DIR)
	@start=$$$$(date +%s); \
	if ! GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$$($(1)_DIR)/final.def -rd in_files="$$($(1)_GDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $$($(1)_DIR)/10_gds.log 2>&1; then tail -20 $$($(1)_DIR)/10_gds.log; rm -f $$@; exit 1; fi; \
	echo "10_gds $$$$(( $$$$(date +%s) - start )) s" > $$($(1)_DIR)/10_gds.time
	@cat $$($(1)_DIR)/10_gds.time
endef

# the top's last hold endpoints, each given a buffer on the routed database
$(TOP)/hold_eco.stamp: flow/hold_eco.tcl flow/btb_top/route_retry.tcl constraints/btb_top.func.sdc $(btb_top_SHARED) FORCE
	$(stamp)

$(TOP)/9_hold_eco.odb: $(TOP)/9_clock_eco.odb $(TOP)/hold_eco.stamp
	$(call stage,btb_top,9_hold_eco,flow/hold_eco.tcl,DATABASE=$< DATABASE_OUT=$@)

# the top's last setup misses, their paths' cells made SLVT on the routed database
$(TOP)/vt_eco.stamp: flow/vt_eco.tcl constraints/btb_top.func.sdc $(btb_top_SHARED) FORCE
	$(stamp)

$(TOP)/9_vt_eco.odb: $(TOP)/9_hold_eco.odb $(TOP)/vt_eco.stamp
	$(call stage,btb_top,9_vt_eco,flow/vt_eco.tcl,DATABASE=$< DATABASE_OUT=$@)

# the top's port registers clocked further than sign-off's limit from the mean, each moved onto
# a leaf of the tree clocked at the mean, on the routed database
$(TOP)/skew_eco.stamp: flow/skew_eco.tcl flow/btb_top/route_retry.tcl constraints/btb_top.func.sdc $(btb_top_SHARED) FORCE
	$(stamp)

$(TOP)/9_skew_eco.odb: $(TOP)/9_slew_eco.odb $(TOP)/skew_eco.stamp
	$(call stage,btb_top,9_skew_eco,flow/skew_eco.tcl,DATABASE=$< DATABASE_OUT=$@)

$(eval $(call backend,btb_bank))
$(eval $(call backend,btb_top))

# at the top, each bank's clock branch is delayed until the banks' registers line up with the
# top's once the tree is legalised
$(TOP)/balance.stamp: flow/btb_top/clock_balance.tcl flow/scan_chains.tcl constraints/btb_top.func.sdc \
  $(btb_top_SHARED) FORCE
	$(stamp)
$(TOP)/7_balance.odb: $(TOP)/7_cts.odb $(TOP)/balance.stamp
	$(call stage,btb_top,7_balance,flow/btb_top/clock_balance.tcl,DATABASE=$< DATABASE_OUT=$@)

.PHONY: cts-bank global-route-bank route-bank finish-bank gds-bank handoff-bank
.PHONY: cts-top global-route-top route-top finish-top gds-top handoff-top

cts-bank: $(BANK)/7_cts.odb
global-route-bank: $(BANK)/8_global_route.odb
route-bank: $(BANK)/9_route.odb
finish-bank: $(BANK)/final.odb
gds-bank: $(BANK)/final.gds
handoff-bank: $(BANK)/handoff/btb_bank.gds

cts-top: $(TOP)/7_cts.odb
global-route-top: $(TOP)/8_global_route.odb
route-top: $(TOP)/9_route.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
handoff-top: $(TOP)/handoff/btb_top.gds

# the views are timed from the constraints without set_driving_cell or set_load, because
# write_timing_model counts the clock port's driving cell into every arc and the output load
# into every clock-to-output arc
$(BANK)/views/btb_bank.views.sdc: constraints/btb_bank.func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(TOP)/views/btb_top.views.sdc: constraints/btb_top.func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

# the top's abstract and timing views, one corner a session, for the chip's integration
$(TOP)/views.stamp: flow/handoff.tcl $(TOP)/views/btb_top.views.sdc $(TOP)/final.odb $(btb_top_SHARED) FORCE
	$(stamp)
$(TOP)/views/btb_top.lef: $(TOP)/views.stamp
	$(call stage,btb_top,11_views_slow,flow/handoff.tcl,DATABASE=$(TOP)/final.odb VIEW_CORNER=slow VIEWS=$(@D) SDC=$(TOP)/views/btb_top.views.sdc)
	$(call stage,btb_top,11_views_typical,flow/handoff.tcl,DATABASE=$(TOP)/final.odb VIEW_CORNER=typical VIEWS=$(@D) SDC=$(TOP)/views/btb_top.views.sdc)
	$(call stage,btb_top,11_views_fast,flow/handoff.tcl,DATABASE=$(TOP)/final.odb VIEW_CORNER=fast VIEWS=$(@D) SDC=$(TOP)/views/btb_top.views.sdc)

# the views stage writes the bank's insertion delay and timing views beside its abstract
$(BANK)/views/btb_bank_slow.insertion $(BANK_TIMING): $(BANK)/views/btb_bank.lef ;

# hand-off: database, GDS, abstract, timing views, netlist, parasitics and constraints
$(BANK)/handoff/btb_bank.gds: $(BANK)/final.gds $(BANK)/views/btb_bank.lef
	@mkdir -p $(@D)
	cp $(BANK)/final.odb $(@D)/btb_bank.odb
	cp $(BANK)/final.v $(@D)/btb_bank.v
	for corner in slow typical fast; do cp $(BANK)/final_$$corner.spef $(@D)/btb_bank_$$corner.spef; \
	  cp $(BANK)/views/btb_bank_$$corner.lib $(@D)/; done
	cp $(BANK)/views/btb_bank.lef constraints/btb_bank.func.sdc constraints/btb_bank.shift.sdc $(@D)/
	cp $< $@

$(TOP)/handoff/btb_top.gds: $(TOP)/final.gds $(TOP)/views/btb_top.lef
	@mkdir -p $(@D)
	cp $(TOP)/final.odb $(@D)/btb_top.odb
	cp $(TOP)/final.v $(@D)/btb_top.v
	for corner in slow typical fast; do cp $(TOP)/final_$$corner.spef $(@D)/btb_top_$$corner.spef; \
	  cp $(TOP)/views/btb_top_$$corner.lib $(@D)/; done
	cp $(TOP)/views/btb_top.lef constraints/btb_top.func.sdc constraints/btb_top.shift.sdc $(@D)/
	cp $< $@
