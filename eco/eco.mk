# RELEASE 1.1: DISCARDED-FRAME COUNTER
# The RTL and testbench of release 1.0 stay as they are. The patches in eco/
# are applied to a copy under build/, which the unchanged synthesis stage
# synthesizes for the equivalence checks, and eco/discard.tcl adds the new
# logic to release 1.0's final database.
DISCARD = discard
DISCARD_SOURCE = build/$(DISCARD)/source
DISCARD_RESULTS = $(WORK)/results/ihp-sg13g2/galium_vdsp/$(DISCARD)
DISCARD_PATCHES = $(sort $(wildcard eco/*.patch))
DISCARD_RTL = $(patsubst rtl/%,$(DISCARD_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: discard-source discard-synth discard-eco discard-final signoff-discard function-discard

# PATCHED SOURCE
$(DISCARD_SOURCE)/.done: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(DISCARD_PATCHES) design.json
	rm -rf $(DISCARD_SOURCE)
	mkdir -p $(DISCARD_SOURCE)
	cp -r rtl tb $(DISCARD_SOURCE)/
	for patch in $(DISCARD_PATCHES); do patch -d $(DISCARD_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(DISCARD_SOURCE)/rtl/#' -e 's#"tb/#"$(DISCARD_SOURCE)/tb/#' design.json > $(DISCARD_SOURCE)/design.json
	touch $@

discard-source: $(DISCARD_SOURCE)/.done

# SYNTHESIS OF THE PATCHED RTL
$(STAMPS)/discard_synth.in: $(SYNTH_INPUTS) $(DISCARD_SOURCE)/.done
	$(call content_stamp,$@,$(filter-out %/.done,$^) $(DISCARD_RTL))

$(STAMPS)/discard_synth.done: $(STAMPS)/discard_synth.in
	$(ORFS) FLOW_VARIANT=$(DISCARD) VERILOG_FILES="$(addprefix $(CURDIR)/,$(DISCARD_RTL))" \
	  do-yosys-canonicalize do-yosys do-1_synth
	touch $@

discard-synth: $(STAMPS)/discard_synth.done

# ECO ON RELEASE 1.0's FINAL DATABASE
# Release 1.0's final database comes from its finish stage, so it is hashed
# here rather than named as a prerequisite.
$(STAMPS)/discard_eco.in: eco/discard.tcl $(STAMPS)/final.done
	$(call content_stamp,$@,eco/discard.tcl $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc)

$(STAMPS)/discard_eco.done: $(STAMPS)/discard_eco.in
	mkdir -p $(DISCARD_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(DISCARD_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(DISCARD) GALIUM_RELEASE_DB=$(ECO_RESULTS)/6_final.odb \
	  RUN_SCRIPT=$(CURDIR)/eco/discard.tcl RUN_LOG_NAME_STEM=6_0_discard run
	$(call content_stamp,$(STAMPS)/discard_eco.out,$(DISCARD_RESULTS)/6_1_fill.odb)
	touch $@

$(STAMPS)/discard_final.done: $(STAMPS)/discard_eco.done
	$(ORFS) FLOW_VARIANT=$(DISCARD) do-6_report do-gds
	touch $@

discard-eco: $(STAMPS)/discard_eco.done
discard-final: $(STAMPS)/discard_final.done

# SIGN-OFF OF RELEASE 1.1
# The same checks as release 1.0's, on the ECO database, with the register
# file held to the same estimate.
SIGNOFF_DISCARD = build/signoff/discard
OWN_DISCARD = build/own/discard

signoff-discard: discard-final discard-synth discard-source
	@status=0; \
	signoff run signoff/galium_vdsp-discard.toml --out $(SIGNOFF_DISCARD) || status=1; \
	scripts/scan_shift_sim --work $(OWN_DISCARD)/scan $(DISCARD_RESULTS)/6_final.v || status=1; \
	scripts/xprop_sim --work $(OWN_DISCARD)/xprop $(DISCARD_RESULTS)/1_2_yosys.v $(DISCARD_RESULTS)/6_final.v || status=1; \
	scripts/check_targets --synthesized $(RESULTS)/1_synth.odb --floorplan $(RESULTS)/2_floorplan.odb \
	  --database $(DISCARD_RESULTS)/6_final.odb --gds $(DISCARD_RESULTS)/6_final.gds || status=1; \
	scripts/regfile_report --netlist $(DISCARD_RESULTS)/1_2_yosys.v --database $(DISCARD_RESULTS)/6_final.odb \
	  --spef $(SIGNOFF_DISCARD)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_DISCARD)/parasitics/fast_1p32V_m40C.spef \
	  --estimate-um2 $(REGFILE_ESTIMATE_UM2) --work $(OWN_DISCARD)/regfile --output $(OWN_DISCARD)/regfile_report.rst || status=1; \
	exit $$status

# Function checks of the patched copy, for continuous integration.
function-discard: discard-source
	signoff run signoff/galium_vdsp-discard.toml --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_discard

# HAND-OFF VIEWS OF RELEASE 1.1
DISCARD_VIEWS_SETTINGS = VIEWS=build/views_discard VIEWS_WORK=build/views_discard_work \
  VIEWS_DATABASE=$(DISCARD_RESULTS)/6_final.odb VIEWS_PARASITICS=$(SIGNOFF_DISCARD)/parasitics

.PHONY: views-discard check-views-discard run-images-discard
views-discard:
	$(MAKE) --no-print-directory views $(DISCARD_VIEWS_SETTINGS)

check-views-discard:
	$(MAKE) --no-print-directory check-views $(DISCARD_VIEWS_SETTINGS)

# Layout picture of release 1.1 with the ECO's cells marked.
run-images-discard: discard-final
	openroad -python -no_splash -exit runs/layout_images.py $(DISCARD_RESULTS)/6_final.odb \
	  --mark-added $(ECO_RESULTS)/6_final.odb --layout runs/layout_discard.png --density build/discard/density.png
