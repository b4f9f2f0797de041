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
DISCARD_ECO_INPUTS = eco/discard.tcl $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc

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
$(STAMPS)/discard_eco.in: $(DISCARD_ECO_INPUTS) $(STAMPS)/final.done
	$(call content_stamp,$@,$(DISCARD_ECO_INPUTS))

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
