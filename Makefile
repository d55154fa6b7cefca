SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
BANK := build/btb_bank
TOP := build/btb_top

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base

RTL_COMMON := rtl/btb_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_BANK := $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
BANK_SHARED := flow/lib.tcl flow/btb_bank/settings.tcl
TOP_SHARED := flow/lib.tcl flow/btb_top/settings.tcl
# the top's timing-driven stages read the bank's timing views, so they rerun when the views'
# content changes (the abstract alone stays the same when only the bank's timing moves)
BANK_TIMING := $(BANK)/views/btb_bank_slow.lib $(BANK)/views/btb_bank_typical.lib $(BANK)/views/btb_bank_fast.lib

.PHONY: synth-bank floorplan-bank pdn-bank scan-bank global-place-bank place-bank views-bank
.PHONY: synth-top floorplan-top pdn-top scan-top global-place-top place-top
.PHONY: ci-flow check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-fails clean-flow FORCE

synth-bank: $(BANK)/1_synth.odb
floorplan-bank: $(BANK)/2_floorplan.odb
pdn-bank: $(BANK)/3_pdn.odb
scan-bank: $(BANK)/4_scan.odb
global-place-bank: $(BANK)/5_global_place.odb
place-bank: $(BANK)/6_place.odb
views-bank: $(BANK)/views/btb_bank.lef

synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
global-place-top: $(TOP)/5_global_place.odb
place-top: $(TOP)/6_place.odb

# a stage reruns when the content of its inputs changes: each stamp holds their hashes and
# is rewritten only when they differ
stamp = @mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# openroad stage: level, stage name, script, environment
define stage
	@mkdir -p build/$(1)
	@start=$$(date +%s); \
	if ! LEVEL=$(1) $(4) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit $(3) \
	  > build/$(1)/$(2).log 2>&1; then tail -20 build/$(1)/$(2).log; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > build/$(1)/$(2).time
	@cat build/$(1)/$(2).time
endef

# synthesis
$(BANK)/synth.stamp: $(RTL_COMMON) $(RTL_BANK) flow/btb_bank/config.mk constraints/btb_bank.func.sdc FORCE
	$(stamp)

$(BANK)/1_synth.odb: $(BANK)/synth.stamp
	@start=$$(date +%s); \
	$(call ORFS,btb_bank) clean_synth > /dev/null; \
	$(call ORFS,btb_bank) synth > $(BANK)/1_synth.log 2>&1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(BANK)/1_synth.time
	cp $(call ORFS_RESULTS,btb_bank)/1_synth.odb $@
	cp $(call ORFS_RESULTS,btb_bank)/1_2_yosys.v $(BANK)/1_synth.v
	cp build/btb_bank/orfs/reports/asap7/btb_bank/base/synth_stat.txt $(BANK)/1_synth.rpt
	@cat $(BANK)/1_synth.time

$(TOP)/synth.stamp: $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP) flow/btb_top/config.mk flow/btb_top/canonicalize.tcl \
  constraints/btb_top.func.sdc \
  $(BANK)/views/btb_bank.lef FORCE
	$(stamp)

$(TOP)/1_synth.odb: $(TOP)/synth.stamp
	@start=$$(date +%s); \
	$(call ORFS,btb_top) clean_synth > /dev/null; \
	$(call ORFS,btb_top) synth > $(TOP)/1_synth.log 2>&1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(TOP)/1_synth.time
	cp $(call ORFS_RESULTS,btb_top)/1_synth.odb $@
	cp $(call ORFS_RESULTS,btb_top)/1_2_yosys.v $(TOP)/1_synth.v
	cp build/btb_top/orfs/reports/asap7/btb_top/base/synth_stat.txt $(TOP)/1_synth.rpt
	@cat $(TOP)/1_synth.time

# bank stages
$(BANK)/floorplan.stamp: flow/btb_bank/floorplan.tcl $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/2_floorplan.odb: $(BANK)/1_synth.odb $(BANK)/floorplan.stamp
	$(call stage,btb_bank,2_floorplan,flow/btb_bank/floorplan.tcl)

$(BANK)/pdn.stamp: flow/btb_bank/pdn.tcl $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/3_pdn.odb: $(BANK)/2_floorplan.odb $(BANK)/pdn.stamp
	$(call stage,btb_bank,3_pdn,flow/btb_bank/pdn.tcl)

$(BANK)/scan.stamp: flow/scan_replace.tcl $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/4_scan.odb: $(BANK)/3_pdn.odb $(BANK)/scan.stamp
	$(call stage,btb_bank,4_scan,flow/scan_replace.tcl)

$(BANK)/global_place.stamp: flow/global_place.tcl flow/scan_chains.tcl constraints/btb_bank.func.sdc $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/5_global_place.odb: $(BANK)/4_scan.odb $(BANK)/global_place.stamp
	$(call stage,btb_bank,5_global_place,flow/global_place.tcl)

$(BANK)/place.stamp: flow/place.tcl flow/report.tcl constraints/btb_bank.func.sdc constraints/btb_bank.shift.sdc \
  $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/6_place.odb: $(BANK)/5_global_place.odb $(BANK)/place.stamp
	$(call stage,btb_bank,6_place,flow/place.tcl)
	$(call stage,btb_bank,6_report_func,flow/report.tcl,MODE=func)
	$(call stage,btb_bank,6_report_shift,flow/report.tcl,MODE=shift)

# the bank's abstract and timing views, one corner a session. The top is built on the routed
# bank's views; BANK_ABSTRACT=placed writes them from the placed bank instead, as CI does.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
BANK_ABSTRACT ?= placed
endif
BANK_ABSTRACT ?= routed
ifeq ($(BANK_ABSTRACT),placed)
$(BANK)/views.stamp: flow/views.tcl constraints/btb_bank.func.sdc $(BANK)/6_place.odb $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/views/btb_bank.lef: $(BANK)/views.stamp
	@mkdir -p $(BANK)/views
	$(call stage,btb_bank,7_views_slow,flow/views.tcl,VIEW_CORNER=slow)
	$(call stage,btb_bank,7_views_typical,flow/views.tcl,VIEW_CORNER=typical)
	$(call stage,btb_bank,7_views_fast,flow/views.tcl,VIEW_CORNER=fast)
else
$(BANK)/views.stamp: flow/handoff.tcl $(BANK)/views/btb_bank.views.sdc $(BANK)/final.odb $(BANK_SHARED) FORCE
	$(stamp)
$(BANK)/views/btb_bank.lef: $(BANK)/views.stamp
	$(call stage,btb_bank,11_views_slow,flow/handoff.tcl,DATABASE=$(BANK)/final.odb VIEW_CORNER=slow VIEWS=$(@D) SDC=$(BANK)/views/btb_bank.views.sdc)
	$(call stage,btb_bank,11_views_typical,flow/handoff.tcl,DATABASE=$(BANK)/final.odb VIEW_CORNER=typical VIEWS=$(@D) SDC=$(BANK)/views/btb_bank.views.sdc)
	$(call stage,btb_bank,11_views_fast,flow/handoff.tcl,DATABASE=$(BANK)/final.odb VIEW_CORNER=fast VIEWS=$(@D) SDC=$(BANK)/views/btb_bank.views.sdc)
endif

# top stages
$(TOP)/floorplan.stamp: flow/btb_top/floorplan.tcl $(TOP_SHARED) FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP)/floorplan.stamp
	$(call stage,btb_top,2_floorplan,flow/btb_top/floorplan.tcl)

$(TOP)/pdn.stamp: flow/btb_top/pdn.tcl $(TOP_SHARED) FORCE
	$(stamp)
$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.stamp
	$(call stage,btb_top,3_pdn,flow/btb_top/pdn.tcl)

$(TOP)/scan.stamp: flow/scan_replace.tcl flow/btb_top/regions.tcl $(TOP_SHARED) FORCE
	$(stamp)
$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(TOP)/scan.stamp
	$(call stage,btb_top,4_scan,flow/scan_replace.tcl)
	$(call stage,btb_top,4_regions,flow/btb_top/regions.tcl,DATABASE=$@ REGIONS=hold)

$(TOP)/global_place.stamp: flow/global_place.tcl flow/scan_chains.tcl flow/btb_top/regions.tcl \
  constraints/btb_top.func.sdc $(TOP_SHARED) $(BANK_TIMING) FORCE
	$(stamp)
$(TOP)/5_global_place.odb: $(TOP)/4_scan.odb $(TOP)/global_place.stamp
	$(call stage,btb_top,5_global_place,flow/global_place.tcl)
	$(call stage,btb_top,5_regions,flow/btb_top/regions.tcl,DATABASE=$@ REGIONS=release)

$(TOP)/place.stamp: flow/btb_top/place.tcl flow/btb_top/repair.tcl flow/report.tcl constraints/btb_top.func.sdc \
  constraints/btb_top.shift.sdc $(TOP_SHARED) $(BANK_TIMING) FORCE
	$(stamp)
$(TOP)/6_place.odb: $(TOP)/5_global_place.odb $(TOP)/place.stamp
	$(call stage,btb_top,6_place,flow/btb_top/place.tcl)
	$(call stage,btb_top,6_report_func,flow/report.tcl,MODE=func)
	$(call stage,btb_top,6_report_shift,flow/report.tcl,MODE=shift)

# continuous integration: the bank through global placement, held to its constraints
ci-flow: $(BANK)/5_global_place.odb
	$(call stage,btb_bank,ci_check_func,flow/ci_check.tcl,MODE=func)
	$(call stage,btb_bank,ci_check_shift,flow/ci_check.tcl,MODE=shift)
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(BANK)/ci_check_*.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi

# floorplan and scan targets
check-floorplan: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK)/6_place.odb
	LEVEL=btb_bank DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl | tee $(BANK)/check_floorplan.log
check-floorplan-top: $(TOP)/6_place.odb
	LEVEL=btb_top DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl | tee $(TOP)/check_floorplan.log

# the check must reject a placed bank with each kind of fault planted, and name the fault
FLOORPLAN_FAULTS := build/own_checks/floorplan_faults
FLOORPLAN_FAULT_LIST := \
  plant_utilization:'FAIL utilization ' \
  plant_channel:'FAIL T0 to T1 channel ' \
  move_pin:'FAIL req_valid on the left edge, found right' \
  plant_orientation:'FAIL T1 .* placed MY' \
  plant_slvt:'FAIL slvt share ' \
  plant_routing_layer:'FAIL signal and clock wires .* found above on M7'

check-floorplan-fails: $(BANK)/6_place.odb
	@mkdir -p $(FLOORPLAN_FAULTS)
	@status=0; for fault in $(FLOORPLAN_FAULT_LIST); do \
	  script=$${fault%%:*}; expected=$${fault#*:}; \
	  if ! LEVEL=btb_bank DATABASE=$< DATABASE_OUT=$(FLOORPLAN_FAULTS)/$$script.odb \
	    openroad -no_init -exit scripts/$$script.tcl > $(FLOORPLAN_FAULTS)/$$script.log 2>&1; then \
	    echo "$$script: fault not planted"; status=1; \
	  elif LEVEL=btb_bank DATABASE=$(FLOORPLAN_FAULTS)/$$script.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_FAULTS)/check_$$script.log 2>&1; then \
	    echo "$$script: check_floorplan passed"; status=1; \
	  elif ! found=$$(grep -m1 -E "^$$expected" $(FLOORPLAN_FAULTS)/check_$$script.log); then \
	    echo "$$script: check_floorplan failed without '$$expected'"; status=1; \
	  else echo "$$script: $$found"; \
	  fi; \
	done; exit $$status

# the top's SLVT stage must stop on its hold guard when its swaps would leave hold below its
# margin: a path that misses setup and has 1 ps of hold is planted in a copy of the constraints,
# and the stage is run unchanged on its own input database in a scratch folder
VT_GUARD := build/own_checks/vt_guard
.PHONY: check-vt-guard
check-vt-guard: $(TOP)/9_hold_eco.odb
	rm -rf $(VT_GUARD) && mkdir -p $(VT_GUARD)/constraints $(VT_GUARD)/build/btb_top
	ln -s $(CURDIR)/flow $(VT_GUARD)/flow && ln -s $(CURDIR)/build/btb_bank $(VT_GUARD)/build/btb_bank
	@if ! LEVEL=btb_top DATABASE=$< SDC_OUT=$(VT_GUARD)/planted.sdc openroad -no_init -threads $(ECO_THREADS) \
	  -exit scripts/plant_vt_hold.tcl > $(VT_GUARD)/plant.log 2>&1; then \
	  tail -5 $(VT_GUARD)/plant.log; echo "check-vt-guard: fault not planted"; exit 1; fi
	@grep -E "^(planted|LVT cells|setup)" $(VT_GUARD)/plant.log
	cat constraints/btb_top.func.sdc $(VT_GUARD)/planted.sdc > $(VT_GUARD)/constraints/btb_top.func.sdc
	@if (cd $(VT_GUARD) && LEVEL=btb_top DATABASE=$(CURDIR)/$< DATABASE_OUT=$(CURDIR)/$(VT_GUARD)/build/btb_top/9_vt_eco.odb \
	  openroad -no_init -threads $(ECO_THREADS) -exit flow/vt_eco.tcl > vt_eco.log 2>&1); then \
	  echo "check-vt-guard: the SLVT stage passed with the planted path"; exit 1; fi
	@grep -E '^round [0-9]+:' $(VT_GUARD)/vt_eco.log || { echo "check-vt-guard: no SLVT round ran"; exit 1; }
	@if ! line=$$(grep -m1 'hold went from' $(VT_GUARD)/vt_eco.log); then \
	  echo "check-vt-guard: the SLVT stage failed without its hold guard's message"; exit 1; fi; echo "$$line"; \
	if ! echo "$$line" | sed -E 's/.*hold went from (-?[0-9.]+) to (-?[0-9.]+) ps.*/\1 \2/' | \
	  awk 'NF == 2 && $$1 + 0 > 0 && $$2 + 0 < $$1 + 0 { ok = 1 } END { exit !ok }'; then \
	  echo "check-vt-guard: hold was not above zero before the swaps and worse after them"; exit 1; fi
	@if [ -e $(VT_GUARD)/build/btb_top/9_vt_eco.odb ]; then echo "check-vt-guard: a database was written"; exit 1; fi
	@echo "check-vt-guard: PASS, the SLVT stage stopped on the planted hold path"

# the port-skew stage run with its move step made to move nothing must stop on its last guard
SKEW_GUARD := build/skew_guard
.PHONY: check-skew-guard
check-skew-guard: $(TOP)/9_slew_eco.odb
	rm -rf $(SKEW_GUARD) && mkdir -p $(SKEW_GUARD)
	@if LEVEL=btb_top DATABASE=$< DATABASE_OUT=$(SKEW_GUARD)/9_skew_eco.odb openroad -no_init -threads $(ECO_THREADS) \
	  -exit scripts/plant_skew_eco.tcl > $(SKEW_GUARD)/9_skew_eco.log 2>&1; then \
	  echo "check-skew-guard: the port-skew stage passed with no register moved"; exit 1; fi
	@grep -q '^planted: ' $(SKEW_GUARD)/9_skew_eco.log || { tail -5 $(SKEW_GUARD)/9_skew_eco.log; \
	  echo "check-skew-guard: fault not planted"; exit 1; }
	@grep -q '^registers moved: 0,' $(SKEW_GUARD)/9_skew_eco.rpt || { echo "check-skew-guard: a register was moved"; exit 1; }
	@if ! line=$$(grep -m1 'a port register is still' $(SKEW_GUARD)/9_skew_eco.log); then tail -5 $(SKEW_GUARD)/9_skew_eco.log; \
	  echo "check-skew-guard: the stage failed without its guard's message"; exit 1; fi; echo "$$line"
	@echo "check-skew-guard: PASS, the port-skew stage stopped on the register it was kept from moving"

include flow/backend.mk

clean-flow:
	rm -rf $(BANK) $(TOP)

# functional checks and the project's own scripts
.PHONY: ci bench-signoff early-bank early-top xcheck xcheck-core-first xcheck-fails
.PHONY: bench-power-up bench-power-up-fails

bench-signoff:
	signoff run signoff/btb_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

early-bank: $(BANK)/5_global_place.odb
	signoff run signoff/btb_bank.toml --early $(BANK)/5_global_place.odb

early-top: $(TOP)/1_synth.odb
	signoff run signoff/btb_top.toml --early $(TOP)/1_synth.v

xcheck:
	scripts/xcheck.sh build/xcheck

# the core reset ends before cfg_clk's first rising edge, and the port reset is released later
xcheck-core-first:
	scripts/xcheck.sh build/xcheck_core_first +core_first

# the four-state check must reject unknown macro data reaching pred_hit
xcheck-fails:
	rm -rf build/xcheck_fault && mkdir -p build/xcheck_fault
	git archive HEAD rtl | tar -x -C build/xcheck_fault
	patch -d build/xcheck_fault -p1 -s < tests/faults/xcheck_dead_qualifier.patch
	@if RTL_ROOT=build/xcheck_fault scripts/xcheck.sh build/xcheck_fault/out; then \
	  echo "xcheck passed a design with unknown hits"; exit 1; fi

# the power-up run with a write deposited in the port's request register at time 0; sign-off
# never builds it, because the deposit reaches inside the design
bench-power-up:
	BENCH_DEFINES=POWER_UP_REQUEST scripts/bench.sh build/bench_power_up +test=power_up

# the power-up run must reject a port that acts on its request register's power-up contents
bench-power-up-fails:
	rm -rf build/bench_power_up_fault && mkdir -p build/bench_power_up_fault
	git archive HEAD rtl | tar -x -C build/bench_power_up_fault
	patch -d build/bench_power_up_fault -p1 -s < tests/faults/port_idle_guard.patch
	@if RTL_ROOT=build/bench_power_up_fault BENCH_DEFINES=POWER_UP_REQUEST \
	  scripts/bench.sh build/bench_power_up_fault/out +test=power_up; then \
	  echo "the power-up run passed a port that performs its power-up request"; exit 1; fi

ci: bench-signoff xcheck xcheck-core-first xcheck-fails bench-power-up bench-power-up-fails ci-flow early-bank early-top \
  check-floorplan-bank check-floorplan-fails

# scan shift simulation through every chain, of the placed levels unless SCAN_STAGE=final
SCAN_STAGE ?= 6_place
.PHONY: scan-sim-bank scan-sim-top scan-sim-fails

scan-sim-bank: $(BANK)/$(SCAN_STAGE).odb
	LEVEL=btb_bank DATABASE=$< scripts/scan_shift.sh build/scan_sim/btb_bank

scan-sim-top: $(TOP)/$(SCAN_STAGE).odb $(BANK)/$(SCAN_STAGE).odb
	LEVEL=btb_top DATABASE=$< BANK_DATABASE=$(word 2,$^) scripts/scan_shift.sh build/scan_sim/btb_top

# the simulation must reject a placed bank in which one scan flop has scan_en tied low
scan-sim-fails: $(BANK)/6_place.odb
	rm -rf build/scan_sim_fault && mkdir -p build/scan_sim_fault
	LEVEL=btb_bank DATABASE=$< DATABASE_OUT=build/scan_sim_fault/btb_bank.odb \
	  openroad -no_init -exit tests/scan/break_scan_enable.tcl > build/scan_sim_fault/break.log
	@if LEVEL=btb_bank DATABASE=build/scan_sim_fault/btb_bank.odb scripts/scan_shift.sh build/scan_sim_fault/out; then \
	  echo "scan shift simulation passed a flop without scan enable"; exit 1; fi
	@grep '^chain .* FAIL' build/scan_sim_fault/out/run.log

# flat timing of the routed top with the bank's netlist and parasitics in each copy, one corner a session
FLAT_TOP ?= $(TOP)
FLAT_BANK ?= $(BANK)
FLAT_OUT ?= build/flat_timing
.PHONY: flat-timing flat-timing-eco
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner PARASITICS=spef TOP_NETLIST=$(FLAT_TOP)/final.v BANK_NETLIST=$(FLAT_BANK)/final.v \
	    TOP_SPEF=$(FLAT_TOP)/final_$$corner.spef BANK_SPEF=$(FLAT_BANK)/final_$$corner.spef SDC=constraints/btb_top.func.sdc \
	    REPORT=$(FLAT_OUT)/$$corner.rpt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -q "^PASS flat timing $$corner" $(FLAT_OUT)/$$corner.log || status=1; \
	  grep -E '^(PASS|FAIL) flat timing' $(FLAT_OUT)/$$corner.log || tail -5 $(FLAT_OUT)/$$corner.log; \
	done; exit $$status

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO)/btb_top FLAT_BANK=$(ECO)/btb_bank FLAT_OUT=build/flat_timing_eco

# clock arrival at each level's port registers, by interface, from the final netlist and parasitics
.PHONY: port-clock port-clock-fails
port-clock:
	@mkdir -p build/port_clock
	@status=0; for level in btb_bank btb_top; do for corner in slow fast; do \
	  LEVEL=$$level CORNER=$$corner sta -no_init -no_splash -exit scripts/port_clock.tcl \
	    > build/port_clock/$${level}_$$corner.log 2>&1 || status=1; \
	  grep -q "^PASS port clock $$level $$corner" build/port_clock/$${level}_$$corner.log || status=1; \
	  grep -E '^(PASS|FAIL) port clock' build/port_clock/$${level}_$$corner.log || tail -5 build/port_clock/$${level}_$$corner.log; \
	done; done; exit $$status

# the top's netlist read with the bank's parasitics must fail
port-clock-fails:
	@mkdir -p build/port_clock
	@if LEVEL=btb_top CORNER=slow SPEF=$(BANK)/final_slow.spef REPORT=build/port_clock/fault.rpt \
	  sta -no_init -no_splash -exit scripts/port_clock.tcl > build/port_clock/fault.log 2>&1; then \
	  echo "port clock passed on the bank's parasitics"; exit 1; fi
	@grep -m1 "^FAIL port clock" build/port_clock/fault.log

# the top's supply feed points for the IR-drop run, to be copied into its sign-off configuration
.PHONY: ir-sources
ir-sources: $(TOP)/3_pdn.odb
	DATABASE=$< openroad -no_init -exit scripts/ir_sources.tcl

# ECO revision sources: the base RTL, model and testbench with eco/*.patch applied, in a copy
ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src

eco-src: $(ECO)/src/applied

$(ECO)/src.stamp: $(ECO_PATCHES) $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP) $(sort $(wildcard model/*.sv)) tb/btb_tb.sv FORCE
	$(stamp)

$(ECO)/src/applied: $(ECO)/src.stamp
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl model tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

include flow/eco.mk

# every level from a clean checkout to GDS and views, then sign-off and the project's own checks;
# hours long, so outside CI. Each level's sign-off waits only for its own database and, at the
# top, for its bank's sign-off (the top's levels item reads the bank's report), so that with
# make -k -j3 the bank's sign-off runs while the top is built and every result is reported
# SIGNOFF_FLAGS=--release applies the release bars instead, against the figures on record
# the two top sign-offs fit side by side in 47 GB but not with the own checks beside them (run
# 24), so the own checks wait for both through a lock and the sign-offs wait for them
.PHONY: signoff signoff-bank signoff-top signoff-bank-eco signoff-top-eco own-checks
SIGNOFF_FLAGS ?= --record
TOP_LOCK := build/top-memory.lock
signoff-bank: handoff-bank
	signoff run signoff/btb_bank.toml $(SIGNOFF_FLAGS)

signoff-top: handoff-top signoff-bank
	@mkdir -p build
	flock --shared $(TOP_LOCK) signoff run signoff/btb_top.toml $(SIGNOFF_FLAGS)

signoff-bank-eco: $(ECO_BANK)/handoff/btb_bank.gds
	signoff run signoff/btb_bank_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/btb_bank_eco

signoff-top-eco: $(ECO_TOP)/handoff/btb_top.gds signoff-bank-eco
	@mkdir -p build
	flock --shared $(TOP_LOCK) signoff run signoff/btb_top_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/btb_top_eco

own-checks: handoff
	@mkdir -p build
	flock --exclusive $(TOP_LOCK) $(MAKE) --no-print-directory flat-timing flat-timing-eco port-clock xcheck check-floorplan-bank check-floorplan-top check-vt-guard check-skew-guard
	$(MAKE) --no-print-directory scan-sim-bank scan-sim-top SCAN_STAGE=final
	LEVEL=btb_bank DATABASE=$(ECO)/btb_bank/final.odb scripts/scan_shift.sh build/scan_sim/btb_bank_eco

signoff: signoff-bank signoff-top signoff-bank-eco signoff-top-eco own-checks
