ECO_BUILD := build/mtd_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/inhibit_rtl.patch eco/inhibit_tb.patch eco/inhibit_design.patch
ECO_NETLIST := $(ECO_BUILD)/synth/mtd.v
ECO_DB := $(ECO_BUILD)/final/mtd.odb
# the ECO is made on the base's final database unless another is named
BASE_ODB ?= $(BUILD)/final/mtd.odb
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/mtd_inhibit

.PHONY: eco_src eco_synth eco_inhibit eco_count eco_scan_shift eco_reset_sim eco_floorplan eco_handoff eco_drc_extra signoff_inhibit

# Each stamp below holds the hashes of what its stage reads, so that a change
# of the bench alone synthesizes nothing again, and a netlist that comes out
# the same leaves the ECO as it is.

# patched copy of the sources, and its description with paths from the project's root for sign-off
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,patch --version | head -n 1,design.json flow/synth.tcl $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)))

$(ECO_SRC)/mtd_inhibit.json: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/flow $(ECO_SRC)/design.json $@
	@mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb design.json $(ECO_SRC)/
	cp flow/synth.tcl $(ECO_SRC)/flow/
	for change in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$change; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json > $@

eco_src: $(ECO_SRC)/mtd_inhibit.json

# synthesis of the patched RTL, which reads its sources from the copy
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/mtd_inhibit.json FORCE
	$(call stamp,yosys -V,$(ECO_SRC)/design.json $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/rtl/*.sv)

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	$(call run,synth,SYNTH_OUT=$(abspath $(@D)) yosys -c $(ECO_SRC)/flow/synth.tcl)

eco_synth: $(ECO_NETLIST)

# the change made on the base database: edit, placement, route, hold repair, GDS
$(ECO_BUILD)/final/inputs.sha: $(ECO_NETLIST) FORCE | $(BASE_ODB)
	$(call stamp,openroad -version; klayout -v; sha256sum < $(BASE_ODB),$(FLOW) flow/eco_lib.tcl flow/eco_inhibit.tcl \
	  scripts/stream_gds.py $(ECO_NETLIST))

$(ECO_DB): $(ECO_BUILD)/final/inputs.sha
	$(call run,eco,ECO_BASE=$(BASE_ODB) ECO_NETLIST=$(ECO_NETLIST) ECO_BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco_inhibit.tcl)

eco_inhibit: $(ECO_DB)

# cells added, moved and removed against the base, with macros, block pins and clock tree
eco_count: $(ECO_DB)
	openroad -python -no_init -no_splash -exit scripts/eco_count.py $(BASE_ODB) $< \
	  --list $(ECO_BUILD)/final/reports/changed_cells.txt | tee $(ECO_BUILD)/final/reports/count.txt

# a shift through every chain of the revised netlist, at the lengths that the ECO traced
eco_scan_shift: $(ECO_DB)
	scripts/scan_shift.sh $< $(ECO_BUILD)/final/reports/chains.txt

# four-state reset simulation of the revised netlist, with the chains that the ECO traced
eco_reset_sim: $(ECO_DB)
	scripts/reset_sim.sh $(ECO_BUILD)/final/mtd.v $(ECO_BUILD)/final/reports/chains.txt

# floorplan and scan targets on the revised database
eco_floorplan: $(ECO_DB)
	CHECK_DB=$< CHECK_ROUTED=1 CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

eco_handoff: $(ECO_DB)
	$(call handoff_views,$(ECO_BUILD))

eco_drc_extra: $(ECO_DB)
	scripts/drc_extra.sh $(ECO_BUILD)/final/mtd.gds $(ECO_BUILD)/drc_extra

# Sign-off's [frozen] table names each removed base cell in its except list. The names are the
# base database's own, so a new base that names a removed cell otherwise stops the run here.
signoff_inhibit: $(ECO_DB) $(ECO_SRC)/mtd_inhibit.json
	@for name in $$(awk '$$1 == "removed" {print $$2}' $(ECO_BUILD)/final/reports/cells.txt); do \
	  grep -q -F "\"$$name\"" signoff/mtd_inhibit.toml || \
	    { echo "signoff_inhibit: removed cell $$name is not in the except list of signoff/mtd_inhibit.toml"; exit 1; }; \
	done
	signoff run signoff/mtd_inhibit.toml -D base=$(BASE_ODB) -D source=$(ECO_SRC) -D synth=$(ECO_NETLIST) \
	  -D layout=$(ECO_BUILD)/final $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
