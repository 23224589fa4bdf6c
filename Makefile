SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/mtd
SIGNOFF_OUT := build/signoff

# installed kit and flow, where the environment names none
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# yosys-abc hangs with a long TMPDIR
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth/mtd.v
export SDC := flow/mtd.sdc

OPENROAD := openroad -no_init -no_splash -exit
FLOW := flow/settings.tcl flow/load.tcl flow/rc.tcl flow/parasitics.tcl flow/repair.tcl flow/reports.tcl flow/mtd.sdc

.PHONY: all synth floorplan pdn place_global place check ci clean FORCE
.PHONY: scan cts route_global route timing_eco timing_eco_2 check_scan scan_shift
.PHONY: final handoff reset_sim risk spare_reach signoff signoff_base signoff_eco drc_extra drc_extra_bad
all: place

# A stage reruns when the content of its inputs changes, not their dates: the
# checkout is laid anew while build/ persists. Each stamp holds the tool
# version and the hashes of the stage's files and of the stage before it, and
# is rewritten only when that text changes.
define stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs one stage into its folder's log and shows the end of the log if it fails
define run
	@rm -f $@
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; echo "$(1): failed, see $(@D)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# synthesis
# only the parts of design.json that synthesis reads, so that a new bench run leaves the layout alone
SYNTH_KEYS := python3 -c 'import json; d = json.load(open("design.json")); print(json.dumps({k: d[k] for k in ("top", "files", "inc", "macros")}))'

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,yosys -V; $(SYNTH_KEYS),flow/synth.tcl $(sort $(wildcard rtl/*.sv)))

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call run,synth,yosys -c flow/synth.tcl)

synth: $(NETLIST)

# floorplan, macros, pins and scan replacement
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/floorplan.tcl $<)

$(BUILD)/floorplan/mtd.odb: $(BUILD)/floorplan/inputs.sha $(NETLIST)
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/mtd.odb

# power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/pdn.tcl $<)

$(BUILD)/pdn/mtd.odb: $(BUILD)/pdn/inputs.sha $(BUILD)/floorplan/mtd.odb
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/pdn/mtd.odb

# global placement
$(BUILD)/place_global/inputs.sha: $(BUILD)/pdn/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/regions.tcl flow/place_global.tcl $<)

$(BUILD)/place_global/mtd.odb: $(BUILD)/place_global/inputs.sha $(BUILD)/pdn/mtd.odb
	$(call run,place_global,$(OPENROAD) flow/place_global.tcl)

place_global: $(BUILD)/place_global/mtd.odb

# detailed placement, repair, timing reports and the picture
$(BUILD)/place/inputs.sha: $(BUILD)/place_global/inputs.sha FORCE
	$(call stamp,openroad -version; klayout -v,$(FLOW) flow/spares.tcl flow/place.tcl scripts/layout_png.py $<)

$(BUILD)/place/mtd.odb: $(BUILD)/place/inputs.sha $(BUILD)/place_global/mtd.odb
	$(call run,place,$(OPENROAD) flow/place.tcl)

place: $(BUILD)/place/mtd.odb

# scan chains stitched by location
$(BUILD)/scan/inputs.sha: $(BUILD)/place/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_source.tcl flow/scan.tcl $<)

$(BUILD)/scan/mtd.odb: $(BUILD)/scan/inputs.sha $(BUILD)/place/mtd.odb
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

scan: $(BUILD)/scan/mtd.odb

# clock trees, then setup and hold repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/scan/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_tree.tcl scripts/trunk_spacing.py flow/cts.tcl $<)

$(BUILD)/cts/mtd.odb: $(BUILD)/cts/inputs.sha $(BUILD)/scan/mtd.odb
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/cts/mtd.odb

# global routing and timing on its parasitics
$(BUILD)/route_global/inputs.sha: $(BUILD)/cts/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_tree.tcl flow/route_global.tcl $<)

$(BUILD)/route_global/mtd.odb: $(BUILD)/route_global/inputs.sha $(BUILD)/cts/mtd.odb
	$(call run,route_global,$(OPENROAD) flow/route_global.tcl)

route_global: $(BUILD)/route_global/mtd.odb

# fill, detailed routing and timing on extracted parasitics
$(BUILD)/route/inputs.sha: $(BUILD)/route_global/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_tree.tcl flow/route.tcl $<)

$(BUILD)/route/mtd.odb: $(BUILD)/route/inputs.sha $(BUILD)/route_global/mtd.odb
	$(call run,route,$(OPENROAD) flow/route.tcl)

route: $(BUILD)/route/mtd.odb

# hold and setup repair on the extracted routed database, routed incrementally
$(BUILD)/timing_eco/inputs.sha: $(BUILD)/route/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_tree.tcl flow/timing_eco.tcl $<)

# the repair reads the parasitics that sign-off extracts at each corner from the routed database
$(BUILD)/timing_eco/mtd.odb: $(BUILD)/timing_eco/inputs.sha $(BUILD)/route/mtd.odb
	signoff run signoff/mtd.toml --only parasitics -D layout=$(BUILD)/route --out $(SIGNOFF_OUT)/route-parasitics \
	  > $(BUILD)/route/parasitics.log 2>&1 || { tail -n 20 $(BUILD)/route/parasitics.log; exit 1; }
	$(call run,timing_eco,SPEF_DIR=$(SIGNOFF_OUT)/route-parasitics/parasitics $(OPENROAD) flow/timing_eco.tcl)

timing_eco: $(BUILD)/timing_eco/mtd.odb

# a second round on the first round's routes
$(BUILD)/timing_eco_2/inputs.sha: $(BUILD)/timing_eco/inputs.sha FORCE
	$(call stamp,openroad -version,$(FLOW) flow/clock_tree.tcl flow/timing_eco.tcl flow/clock_window.tcl $<)

$(BUILD)/timing_eco_2/mtd.odb: $(BUILD)/timing_eco_2/inputs.sha $(BUILD)/timing_eco/mtd.odb
	signoff run signoff/mtd.toml --only parasitics -D layout=$(BUILD)/timing_eco --out $(SIGNOFF_OUT)/timing-eco-parasitics \
	  > $(BUILD)/timing_eco/parasitics.log 2>&1 || { tail -n 20 $(BUILD)/timing_eco/parasitics.log; exit 1; }
	$(call run,timing_eco_2,SPEF_DIR=$(SIGNOFF_OUT)/timing-eco-parasitics/parasitics ECO_INPUT=$(BUILD)/timing_eco/mtd.odb \
	  ECO_OUTPUT=$(BUILD)/timing_eco_2 $(OPENROAD) flow/timing_eco.tcl)

timing_eco_2: $(BUILD)/timing_eco_2/mtd.odb

# database, DEF, netlist, GDS and picture that sign-off and the chip level read
$(BUILD)/final/inputs.sha: $(BUILD)/timing_eco_2/inputs.sha FORCE
	$(call stamp,openroad -version; klayout -v,$(FLOW) flow/final.tcl scripts/stream_gds.py scripts/layout_png.py $<)

$(BUILD)/final/mtd.odb: $(BUILD)/final/inputs.sha $(BUILD)/timing_eco_2/mtd.odb
	$(call run,final,$(OPENROAD) flow/final.tcl)

final: $(BUILD)/final/mtd.odb

# hand-off views of the layout in build folder $(1): layout, abstract, Liberty and parasitics at
# each corner, netlist and constraints by mode; the abstract's pins must be those of doc/pin_order.rst
define handoff_views
	@mkdir -p $(1)/handoff
	@for corner in slow typ fast; do \
	  echo "handoff: $(1), $$corner corner"; \
	  BUILD_DIR=$(1) CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(1)/handoff/$$corner.log 2>&1 || \
	    { tail -n 40 $(1)/handoff/$$corner.log; echo "handoff: failed, see $(1)/handoff/$$corner.log"; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "handoff: $(1), $$mode constraints"; \
	  BUILD_DIR=$(1) MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl > $(1)/handoff/$$mode.log 2>&1 || \
	    { tail -n 40 $(1)/handoff/$$mode.log; echo "handoff: failed, see $(1)/handoff/$$mode.log"; exit 1; }; \
	done
	python3 scripts/pin_table.py $(1)/handoff/mtd.lef $(1)/handoff/pin_order.rst
	@cmp -s $(1)/handoff/pin_order.rst doc/pin_order.rst || \
	  { diff doc/pin_order.rst $(1)/handoff/pin_order.rst | head -n 20; \
	    echo "handoff: the abstract's pins differ from doc/pin_order.rst"; exit 1; }
	@echo "handoff: $$(ls $(1)/handoff/mtd* | wc -l) views in $(1)/handoff"
endef

handoff: $(BUILD)/final/mtd.odb
	$(call handoff_views,$(BUILD))
	cp $(BUILD)/final/reports/spares.txt $(BUILD)/handoff/mtd_spares.txt
	@echo "handoff: $$(($$(wc -l < $(BUILD)/handoff/mtd_spares.txt) - 1)) spare cells in $(BUILD)/handoff/mtd_spares.txt"

# slack of the hold decision, the read bus and the SRAM write data in both modes at every
# corner, on the parasitics that sign-off extracts from the final database
risk: $(BUILD)/final/mtd.odb
	signoff run signoff/mtd.toml --only parasitics -D layout=$(BUILD)/final --out $(SIGNOFF_OUT)/final-parasitics \
	  > $(BUILD)/final/parasitics.log 2>&1 || { tail -n 20 $(BUILD)/final/parasitics.log; exit 1; }
	scripts/risk_paths.sh $< $(SIGNOFF_OUT)/final-parasitics/parasitics $(BUILD)/risk
	@echo "risk paths on a slow-corner SPEF without the parasitics of clk_core, which must fail"
	python3 tests/cases/spef_drop_net.py $(SIGNOFF_OUT)/final-parasitics/parasitics/slow_1p08V_125C.spef clk_core \
	  $(BUILD)/risk/unannotated.spef
	@if CORNER=slow MODE=func RISK_DB=$< RISK_SPEF=$(BUILD)/risk/unannotated.spef \
	    openroad -no_init -no_splash -threads 1 -exit scripts/risk_paths.tcl > $(BUILD)/risk/unannotated.log 2>&1; then \
	  tail -n 20 $(BUILD)/risk/unannotated.log; echo "risk paths: passed a SPEF with an unannotated clock net"; exit 1; \
	fi
	@grep "^FAIL  .* loaded nets without parasitics" $(BUILD)/risk/unannotated.log
	@echo "risk paths: passed on sign-off's parasitics and failed on the bad input"

# the kit's extra DRC rules on the final GDS, which sign-off leaves out at this size; run once a
# layout, not in the sign-off target
drc_extra: $(BUILD)/final/mtd.odb
	scripts/drc_extra.sh $(BUILD)/final/mtd.gds $(BUILD)/drc_extra

# the same check on the layout of tests/cases/drc_extra_bad.py in two windows, which must fail
# with exactly its markers
drc_extra_bad:
	@mkdir -p $(BUILD)/drc_extra_bad
	$${PYTHON_EXE:-python3} tests/cases/drc_extra_bad.py $(BUILD)/drc_extra_bad/bad.gds
	@if DRC_WINDOWS=2 scripts/drc_extra.sh $(BUILD)/drc_extra_bad/bad.gds $(BUILD)/drc_extra_bad drc_extra_bad \
	    > $(BUILD)/drc_extra_bad/check.log 2>&1; then \
	  cat $(BUILD)/drc_extra_bad/check.log; echo "drc extra: passed a bad input"; exit 1; \
	fi
	@for expected in "M1.d 2" "M1Fil.b 1" "Slt.c.M1 1"; do \
	  set -- $$expected; \
	  awk -v rule=$$1 -v count=$$2 '$$1 == rule && $$2 == count {found = 1} END {exit !found}' \
	    $(BUILD)/drc_extra_bad/summary.txt || { cat $(BUILD)/drc_extra_bad/check.log; echo "drc extra: not $$2 $$1 markers on the bad input"; exit 1; }; \
	done
	@grep "^FAIL  drc extra: 4 markers" $(BUILD)/drc_extra_bad/summary.txt

# a generic spare cluster within the reach of every register, on the placed database, and on a
# copy without the pocket clusters and one grid column, which must fail
spare_reach: $(BUILD)/place/mtd.odb
	python3 scripts/spare_reach.py $(BUILD)/place/mtd.def $(BUILD)/spare_reach
	@mkdir -p $(BUILD)/spare_reach/bad
	python3 tests/cases/spare_reach_drop.py $(BUILD)/place/mtd.def $(BUILD)/spare_reach/bad/mtd.def north south 'g10?'
	@if python3 scripts/spare_reach.py $(BUILD)/spare_reach/bad/mtd.def $(BUILD)/spare_reach/bad \
	    > $(BUILD)/spare_reach/bad.log 2>&1; then \
	  tail -n 3 $(BUILD)/spare_reach/bad.log; echo "spare reach: passed a bad input"; exit 1; \
	fi
	@grep "^FAIL  spare reach" $(BUILD)/spare_reach/bad.log
	@python3 scripts/spare_reach.py $(BUILD)/place/mtd.def $(BUILD)/spare_reach | tail -n 1

# four-state reset simulation of the final netlist, and on tests/cases/reset_sim_state_unreset.sed,
# which must fail
reset_sim: $(BUILD)/final/mtd.odb
	scripts/reset_sim.sh $(BUILD)/final/mtd.v $(BUILD)/scan/reports/chains.txt
	@mkdir -p $(BUILD)/reset_sim
	sed -f tests/cases/reset_sim_state_unreset.sed $(BUILD)/final/mtd.v > $(BUILD)/reset_sim/state_unreset.v
	@if scripts/reset_sim.sh $(BUILD)/reset_sim/state_unreset.v $(BUILD)/scan/reports/chains.txt \
	    > $(BUILD)/reset_sim/state_unreset.log 2>&1; then \
	  cat $(BUILD)/reset_sim/state_unreset.log; echo "the reset simulation passed a bad input"; exit 1; \
	fi
	@grep "^reset simulation: FAIL" $(BUILD)/reset_sim/state_unreset.log
	@echo "reset simulation: passed on the final netlist and failed on the bad input"

# One check of the sign-off target, into the checks folder $(1): its output goes to a log and its
# last line to a result. A failure is recorded, and the next check still runs.
define check
	@if { $(3); } 2>&1 | tee $(1)/$(2).log; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  $(2): $$(grep -v 'finish called at' $(1)/$(2).log | tail -n 1)" \
	  > $(1)/$(2).result
endef

BASE_CHECKS := signoff scan_shift reset_sim floorplan handoff risk spare_reach
ECO_CHECKS := signoff count scan_shift reset_sim floorplan handoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
# cores for each sign-off run; the two revisions' checks can run side by side (make -j2 signoff)
SIGNOFF_JOBS ?= 7

# sign-off and the project's own checks on the final layout, with the hand-off views
signoff_base: $(BUILD)/final/mtd.odb
	@rm -rf $(BUILD)/checks
	@mkdir -p $(BUILD)/checks
	$(call check,$(BUILD)/checks,signoff,signoff run signoff/mtd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mtd)
	$(call check,$(BUILD)/checks,scan_shift,scripts/scan_shift.sh $< $(BUILD)/scan/reports/chains.txt)
	$(call check,$(BUILD)/checks,reset_sim,$(MAKE) --no-print-directory reset_sim)
	$(call check,$(BUILD)/checks,floorplan,CHECK_DB=$(BUILD)/place/mtd.odb CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl && CHECK_DB=$< CHECK_ROUTED=1 CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl)
	$(call check,$(BUILD)/checks,handoff,$(MAKE) --no-print-directory handoff)
	$(call check,$(BUILD)/checks,risk,$(MAKE) --no-print-directory risk)
	$(call check,$(BUILD)/checks,spare_reach,$(MAKE) --no-print-directory spare_reach)

# the same for the inhibit revision, made by ECO on the final layout (mk/inhibit.mk)
signoff_eco: $(BUILD)/final/mtd.odb
	@rm -rf $(ECO_BUILD)/checks
	@mkdir -p $(ECO_BUILD)/checks
	$(call check,$(ECO_BUILD)/checks,signoff,$(MAKE) --no-print-directory signoff_inhibit SIGNOFF_FLAGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)")
	$(call check,$(ECO_BUILD)/checks,count,$(MAKE) --no-print-directory eco_count)
	$(call check,$(ECO_BUILD)/checks,scan_shift,$(MAKE) --no-print-directory eco_scan_shift)
	$(call check,$(ECO_BUILD)/checks,reset_sim,$(MAKE) --no-print-directory eco_reset_sim)
	$(call check,$(ECO_BUILD)/checks,floorplan,$(MAKE) --no-print-directory eco_floorplan)
	$(call check,$(ECO_BUILD)/checks,handoff,$(MAKE) --no-print-directory eco_handoff)

# both revisions: every check runs, and the target fails if any failed
signoff: signoff_base signoff_eco
	@cat $(foreach name,$(BASE_CHECKS),$(BUILD)/checks/$(name).result)
	@cat $(foreach name,$(ECO_CHECKS),$(ECO_BUILD)/checks/$(name).result)
	@! grep -q "^FAIL" $(foreach name,$(BASE_CHECKS),$(BUILD)/checks/$(name).result) \
	  $(foreach name,$(ECO_CHECKS),$(ECO_BUILD)/checks/$(name).result)

# floorplan and scan targets on the placed design
check: $(BUILD)/place/mtd.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# floorplan and chain check on the stitched design, and a shift through every chain after the clock tree
check_scan: $(BUILD)/scan/mtd.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

scan_shift: $(BUILD)/cts/mtd.odb
	scripts/scan_shift.sh $< $(BUILD)/scan/reports/chains.txt

# continuous integration: the bench, the flow through global placement, the
# floorplan check on its database and on a bad input, and the early sign-off
ci:
	signoff run signoff/mtd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench
	$(MAKE) place_global
	CHECK_DB=$(BUILD)/place_global/mtd.odb CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl
	@echo "floorplan check on tests/cases/bad_settings, which must fail"
	@if CHECK_DB=$(BUILD)/place_global/mtd.odb CHECK_SETTINGS=tests/cases/bad_settings/settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bad_settings.log 2>&1; then \
	  cat $(BUILD)/bad_settings.log; echo "the check passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL  settings:(layers|utilization)" $(BUILD)/bad_settings.log
	@grep -q "^FAIL  settings:layers" $(BUILD)/bad_settings.log
	@grep -q "^FAIL  settings:utilization" $(BUILD)/bad_settings.log
	signoff run signoff/mtd.toml --early $(BUILD)/place_global/mtd.odb --out $(SIGNOFF_OUT)/ci-early

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)/ci-bench $(SIGNOFF_OUT)/ci-early

include mk/inhibit.mk
